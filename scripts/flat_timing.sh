#!/bin/bash
set -u
cd "$(dirname "$0")/.."

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export FLAT_OUT=${FLAT_OUT:-build/flat_timing}
export CLUSTER_NETLIST=${CLUSTER_NETLIST:-build/xec_cluster/final.v}
export CLUSTER_SPEF=${CLUSTER_SPEF:-build/xec_cluster/final.spef}
export TILE_NETLIST=${TILE_NETLIST:-build/xec_tile/final.v}
export TILE_SPEF=${TILE_SPEF:-build/xec_tile/final.spef}
export EXTRA_SDC=${EXTRA_SDC:-}
modes=${MODES:-func shift capture}
corners=${CORNERS:-SS FF}

mkdir -p "$FLAT_OUT"
summary=$FLAT_OUT/summary.txt
: > "$summary.new"
status=0
for mode in $modes; do
  for corner in $corners; do
    session=$FLAT_OUT/${mode}_$corner
    rm -f "$session.txt"
    MODE=$mode CORNER=$corner sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$session.log" 2>&1
    result=$?
    if [ -f "$session.txt" ]; then
      grep -E '^(session|PASS|FAIL|clock|endpoints|check_setup|register|scan data|setup violations|hold violations)' "$session.txt" >> "$summary.new"
    fi
    if [ $result -ne 0 ]; then
      status=1
      if [ ! -f "$session.txt" ]; then
        { echo "FAIL session $mode $corner did not finish, see $session.log"; grep -E '^Error' "$session.log"; } \
          >> "$summary.new"
      fi
    fi
    echo >> "$summary.new"
  done
done
mv "$summary.new" "$summary"
cat "$summary"
if [ $status -ne 0 ]; then
  echo "flat timing FAILED"
else
  echo "flat timing passed"
fi
exit $status
