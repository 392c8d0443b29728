SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

export PLATFORM_DIR FLOW_HOME

.DELETE_ON_ERROR:
.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-scan tile-cts tile-route tile-eco tile-final tile-views tile-report \
  tile-all tile-check ci-flow check-floorplan-bad shift-exception FORCE

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is
# redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a tool with its log beside its outputs, and shows the end of the log when it fails.
define run
	$(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# tile
TILE := build/xec_tile
TILE_JSON := designs/xec_tile.json
TILE_RTL := $(if $(wildcard $(TILE_JSON)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON)),rtl/xec_pkg.sv $(filter-out rtl/xec_pkg.sv,$(sort $(wildcard rtl/xec_*.sv))))
TILE_FLOW := flow/xec_tile/setup.tcl $(wildcard flow/lib/*.tcl)
TILE_SDC := $(wildcard constraints/xec_tile/*.sdc)
# The flow reads the functional SDC, and the clock tree and global route stages add a hold pass in shift.
TILE_FLOW_SDC := constraints/xec_tile/func.sdc constraints/xec_tile/tile.sdc
TILE_SHIFT_SDC := constraints/xec_tile/shift.sdc
TILE_ABC_DELAY_PS := 1100

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/placed.odb
tile-scan: $(TILE)/scan.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/routed.odb
tile-eco: $(TILE)/eco.odb
tile-final: $(TILE)/final.gds $(TILE)/check_final.txt
tile-views: $(TILE)/views.done
tile-report: $(TILE)/report/summary.txt
tile-all: tile-final tile-views tile-report $(TILE)/final.png

$(TILE)/synth.stamp: $(TILE_RTL) flow/synth.tcl FORCE
	$(call stamp,$(TILE_RTL) $(TILE_ABC_DELAY_PS))

$(TILE)/synth.v: $(TILE)/synth.stamp
	$(call run,DESIGN=xec_tile OUT=$(TILE) RTL_FILES="$(TILE_RTL)" ABC_DELAY_PS=$(TILE_ABC_DELAY_PS) \
	  $(YOSYS) -c flow/synth.tcl,$(TILE)/synth.log)

$(TILE)/floorplan.stamp: $(TILE)/synth.v flow/xec_tile/floorplan.tcl flow/scan_swap.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) FORCE
	$(call stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/pdn.stamp: $(TILE)/floorplan.odb flow/xec_tile/pdn.tcl $(TILE_FLOW) FORCE
	$(call stamp)

$(TILE)/pdn.odb: $(TILE)/pdn.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/pdn.tcl,$(TILE)/pdn.log)

$(TILE)/place.stamp: $(TILE)/pdn.odb flow/xec_tile/place.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) FORCE
	$(call stamp)

$(TILE)/placed.odb: $(TILE)/place.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/place.tcl,$(TILE)/place.log)

$(TILE)/scan.stamp: $(TILE)/placed.odb flow/xec_tile/scan.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) FORCE
	$(call stamp)

$(TILE)/scan.odb: $(TILE)/scan.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/scan.tcl,$(TILE)/scan.log)

# the functional repair, then a hold pass in shift
$(TILE)/cts.stamp: $(TILE)/scan.odb flow/xec_tile/clock.tcl flow/xec_tile/shift_hold.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) \
  $(TILE_SHIFT_SDC) FORCE
	$(call stamp)

$(TILE)/cts.odb: $(TILE)/cts.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/clock.tcl,$(TILE)/cts.log)
	$(call run,BUILD=$(TILE) STAGE=cts $(OPENROAD) -no_splash -exit flow/xec_tile/shift_hold.tcl,$(TILE)/cts_shift.log)

$(TILE)/grt.stamp: $(TILE)/cts.odb flow/xec_tile/global_route.tcl flow/xec_tile/shift_hold.tcl $(TILE_FLOW) \
  $(TILE_FLOW_SDC) $(TILE_SHIFT_SDC) FORCE
	$(call stamp)

$(TILE)/grt.odb: $(TILE)/grt.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/global_route.tcl,$(TILE)/grt.log)
	$(call run,BUILD=$(TILE) STAGE=grt $(OPENROAD) -no_splash -exit flow/xec_tile/shift_hold.tcl,$(TILE)/grt_shift.log)

$(TILE)/route.stamp: $(TILE)/grt.odb flow/xec_tile/route.tcl $(TILE_FLOW) FORCE
	$(call stamp)

$(TILE)/routed.odb: $(TILE)/route.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/route.tcl,$(TILE)/route.log)

# ECO: the misses that extraction shows, repaired on the routed tile, and only the changed nets routed again
$(TILE)/eco.stamp: $(TILE)/routed.odb flow/xec_tile/eco.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp)

$(TILE)/eco.odb: $(TILE)/eco.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/eco.tcl,$(TILE)/eco.log)

# final database, DEF, netlist, SPEF and scan chain definition
$(TILE)/final.stamp: $(TILE)/eco.odb flow/xec_tile/final.tcl $(TILE_FLOW) FORCE
	$(call stamp)

$(TILE)/final.odb: $(TILE)/final.stamp
	$(call run,BUILD=$(TILE) $(OPENROAD) -no_splash -exit flow/xec_tile/final.tcl,$(TILE)/final.log)

$(TILE)/gds.stamp: $(TILE)/final.odb flow/xec_tile/stream.py FORCE
	$(call stamp)

$(TILE)/final.gds: $(TILE)/gds.stamp
	$(call run,klayout -zz -r flow/xec_tile/stream.py -rd def_file=$(TILE)/final.def -rd out_file=$@ \
	  -rd top=xec_tile,$(TILE)/gds.log)

$(TILE)/final.png: $(TILE)/final.gds flow/xec_tile/picture.py
	$(call run,klayout -zz -r flow/xec_tile/picture.py -rd gds_file=$< -rd png_file=$@,$(TILE)/picture.log)

# chains, pins and layers of the routed tile
$(TILE)/check_final.txt: $(TILE)/final.odb scripts/check_floorplan.py
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(TILE)/final.odb --settings flow/xec_tile/setup.tcl \
	  --chains $(TILE)/scan_chains.json --only pins,layers,keepouts,scan > $@.new; status=$$?; cat $@.new; \
	  [ $$status -eq 0 ] && mv $@.new $@

# timing views, one corner a session
# Each view is the model's pin list with tables measured on the extracted tile over the edge and load
# ranges of scripts/view_ranges.toml (scripts/view_tables.py). The corners run side by side.
TILE_VIEW_CORNERS := SS TT FF
VIEW_SCRIPTS := scripts/view_tables.py scripts/view_common.py scripts/view_timing.tcl scripts/view_ranges.toml
VIEW_THREADS := 4
$(TILE)/views.stamp: $(TILE)/final.odb flow/xec_tile/views.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) $(VIEW_SCRIPTS) FORCE
	$(call stamp)

# The abstract comes with the SS session. views.done lists what the sessions wrote.
$(TILE)/views.done: $(TILE)/views.stamp
	@mkdir -p $(TILE)/views
	for corner in $(TILE_VIEW_CORNERS); do \
	  ( $(call run,BUILD=$(TILE) VIEW_CORNER=$$corner $(OPENROAD) -no_splash -exit flow/xec_tile/views.tcl,$(TILE)/views/views_$$corner.log) && \
	  $(call run,$(PYTHON) scripts/view_tables.py --level xec_tile --corner $$corner \
	    --skeleton $(TILE)/views/skeleton/xec_tile_$$corner.lib --netlist $(TILE)/final.v --spef $(TILE)/final.spef \
	    --work $(TILE)/views/tables --out $(TILE)/views/xec_tile_$$corner.lib --threads $(VIEW_THREADS) \
	    --clock-points 4,$(TILE)/views/tables_$$corner.log) ) & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	sha256sum $(TILE)/views/xec_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/views/xec_tile_$(corner).lib \
	  $(TILE)/views/xec_tile_$(corner)_insertion.txt) > $@

# routed timing in every mode at SS and FF, one session each
TILE_MODES := func shift capture
TILE_REPORT_CORNERS := SS FF
$(TILE)/report.stamp: $(TILE)/final.odb flow/xec_tile/report.tcl $(TILE_FLOW) $(TILE_SDC) FORCE
	$(call stamp)

$(TILE)/report/summary.txt: $(TILE)/report.stamp
	@mkdir -p $(@D)
	for mode in $(TILE_MODES); do for corner in $(TILE_REPORT_CORNERS); do \
	  $(call run,BUILD=$(TILE) MODE=$$mode CORNER=$$corner $(OPENROAD) -no_splash -exit flow/xec_tile/report.tcl,$(@D)/$${mode}_$$corner.log); \
	done; done
	for mode in $(TILE_MODES); do for corner in $(TILE_REPORT_CORNERS); do \
	  echo "$$mode $$corner"; head -n 2 $(@D)/$${mode}_$$corner.txt; done; done > $@.new
	cat $(TILE)/final_cells.txt $(TILE)/final_drc.txt >> $@.new
	mv $@.new $@

# floorplan and scan targets
# The stitched database is checked, so that the chains are traced and held to their definition.
tile-check: $(TILE)/scan.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(TILE)/scan.odb \
	  --settings flow/xec_tile/setup.tcl --chains $(TILE)/scan_chains_placed.json \
	  | tee $(TILE)/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The check must fail on a floorplan that breaks its targets.
check-floorplan-bad:
	@mkdir -p $(TILE)
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --def tests/cases/floorplan_bad/xec_tile.def \
	  --settings tests/cases/floorplan_bad/setup.tcl > $(TILE)/check_floorplan_bad.txt 2>&1
	grep -q '^FAIL pins' $(TILE)/check_floorplan_bad.txt
	grep -q '^FAIL utilization' $(TILE)/check_floorplan_bad.txt
	grep -q '^FAIL scan' $(TILE)/check_floorplan_bad.txt
	grep -q '^FAIL layers' $(TILE)/check_floorplan_bad.txt
	@echo "check_floorplan.py fails on tests/cases/floorplan_bad, as it must"

# The shift-mode hold exceptions are proved on the stitched tile and cluster: with scan_en held high, the
# excepted D pins cannot change their registers, and every clock gate before them is open. The proof must
# fail on exceptions to SI pins.
SHIFT_PROOF = $(OPENROAD) -python -exit scripts/shift_exception_proof.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM
SHIFT_PROOF_ODB ?= $(TILE)/scan.odb

shift-exception: $(SHIFT_PROOF_ODB) shift-exception-cluster
	$(SHIFT_PROOF) --odb $(SHIFT_PROOF_ODB) --sdc constraints/xec_tile/shift.sdc
	! $(SHIFT_PROOF) --odb $(SHIFT_PROOF_ODB) --sdc tests/cases/shift_exception_bad/shift.sdc \
	  > $(TILE)/shift_exception_bad.txt 2>&1
	grep -q 'depends on SI' $(TILE)/shift_exception_bad.txt
	@echo "shift_exception_proof.py fails on an exception to the SI pins, as it must"

# The cluster's proof follows the excepted paths behind the tile pins into the tile's database. CI lays out
# no cluster, so it stitches one of its own on early views of the stitched tile; make signoff proves the final
# databases.
SHIFT_PROOF_CI := build/shift_proof
SHIFT_PROOF_CLUSTER_ODB ?= $(SHIFT_PROOF_CI)/xec_cluster/scan.odb

$(SHIFT_PROOF_CI)/xec_cluster/scan.odb: $(TILE)/stitched_views.done FORCE
	$(MAKE) cluster-scan CLUSTER=$(SHIFT_PROOF_CI)/xec_cluster TILE_VIEWS=$(TILE)/stitched_views

.PHONY: shift-exception-cluster
shift-exception-cluster: $(SHIFT_PROOF_CLUSTER_ODB) $(SHIFT_PROOF_ODB)
	@mkdir -p $(SHIFT_PROOF_CI)
	$(SHIFT_PROOF) --odb $(SHIFT_PROOF_CLUSTER_ODB) --block xec_tile=$(SHIFT_PROOF_ODB) \
	  --sdc constraints/xec_cluster/shift.sdc
	! $(SHIFT_PROOF) --odb $(SHIFT_PROOF_CLUSTER_ODB) --block xec_tile=$(SHIFT_PROOF_ODB) \
	  --sdc tests/cases/shift_exception_bad_cluster/shift.sdc > $(SHIFT_PROOF_CI)/cluster_bad.txt 2>&1
	grep -q '^FAIL .*shift.sdc:7: u_tile_n2/.* depends on SI' $(SHIFT_PROOF_CI)/cluster_bad.txt
	grep -q '^FAIL .*shift.sdc:11: u_memx.req_write.* depends on SI' $(SHIFT_PROOF_CI)/cluster_bad.txt
	grep -q '^FAIL .*shift.sdc:15: u_scan_clocks.u_gate_phase2.u_icg/ENA: .* depends on ENA' $(SHIFT_PROOF_CI)/cluster_bad.txt
	! $(SHIFT_PROOF) --odb $(SHIFT_PROOF_CLUSTER_ODB) --block xec_tile=$(SHIFT_PROOF_ODB) \
	  --sdc tests/cases/shift_exception_bad_cluster/unheld.sdc > $(SHIFT_PROOF_CI)/cluster_unheld.txt 2>&1
	grep -q '^FAIL .*unheld.sdc:6: u_tile_.2/.*: clock gate .* is not held open' $(SHIFT_PROOF_CI)/cluster_unheld.txt
	@echo "shift_exception_proof.py fails on exceptions to SI pins and a phase gate's enable, and with scan_en free, as it must"

# Every tile's reset register in the stitched cluster, and the check's failure on a copy with three of them
# broken. CI takes the cluster that it stitches for the shift-mode proof.
RESET_CHECK_ODB ?= $(SHIFT_PROOF_CLUSTER_ODB)
.PHONY: cluster-reset-check
cluster-reset-check: $(RESET_CHECK_ODB)
	@mkdir -p $(SHIFT_PROOF_CI)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(RESET_CHECK_ODB) --settings flow/xec_cluster/setup.tcl \
	  --only resets | tee $(SHIFT_PROOF_CI)/reset_check.txt; exit $${PIPESTATUS[0]}
	$(OPENROAD) -python -exit tests/cases/reset_bad/break_resets.py $(RESET_CHECK_ODB) $(SHIFT_PROOF_CI)/reset_bad.odb
	! $(OPENROAD) -python -exit scripts/check_floorplan.py --odb $(SHIFT_PROOF_CI)/reset_bad.odb \
	  --settings flow/xec_cluster/setup.tcl --only resets > $(SHIFT_PROOF_CI)/reset_bad.txt 2>&1
	grep -q 'u_tile_n2: its reset register .* is clocked from u_mux_core_column1' $(SHIFT_PROOF_CI)/reset_bad.txt
	grep -q 'u_tile_s3: its reset register .* stands .* um from the reset pin' $(SHIFT_PROOF_CI)/reset_bad.txt
	grep -q 'u_tile_s0: its reset register .* also drives u_tile_n0' $(SHIFT_PROOF_CI)/reset_bad.txt
	@echo "check_floorplan.py fails on a cluster with three tile reset registers broken, as it must"

# the tile through placement, with its checks
ci-flow: tile-place tile-check check-floorplan-bad shift-exception cluster-reset-check

include flow/xec_cluster/cluster.mk
include flow/scan_flush.mk
include flow/flat_timing.mk
include flow/checks.mk
include flow/handoff.mk
include flow/view_check.mk

# testbench and the project's own simulations
.PHONY: bench fourstate scan-clocks ci ci-function ci-early

bench:
	tb/run_bench.sh

# Each own check must also fail on its bad input.
fourstate:
	scripts/fourstate_check.sh
	! scripts/fourstate_check.sh +noreset > /dev/null
	@echo "fourstate_check.sh fails without a reset, as it must"

scan-clocks:
	scripts/scan_clocks_check.sh
	! scripts/scan_clocks_check.sh +no_clear > /dev/null
	@echo "scan_clocks_check.sh fails on a counter without its clear, as it must"

# sign-off of the sources at both levels
SIGNOFF_CI := build/signoff-ci

ci-function:
	signoff lock
	signoff run signoff/xec_cluster.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/xec_cluster
	signoff run signoff/xec_tile.toml --only lock,design,bench,mutants --out $(SIGNOFF_CI)/xec_tile

# constraints and taps before routing: the placed and stitched tile, the synthesized cluster
ci-early: tile-scan
	$(MAKE) cluster-synth TILE_VIEWS=$(TILE)/early_views
	signoff run signoff/xec_tile.toml --early $(TILE)/scan.odb
	signoff run signoff/xec_cluster.toml --early build/xec_cluster/synth.v -D tile_views=$(TILE)/early_views

# the test command of the README
ci: ci-function fourstate scan-clocks ci-flow ci-early

# every level to GDS, then the sign-off command and the project's own checks
.PHONY: signoff
# Each step runs even when one before it fails, and make signoff fails if any of them did. The project's
# checks run four at a time.
SIGNOFF_STEPS := fourstate scan-clocks scan-flush flat-timing ir-shift targets view-check
signoff: tile-all cluster-all
	status=0; \
	signoff run signoff/xec_tile.toml || status=1; \
	signoff run signoff/xec_cluster.toml || status=1; \
	$(MAKE) shift-exception SHIFT_PROOF_ODB=$(TILE)/final.odb SHIFT_PROOF_CLUSTER_ODB=$(CLUSTER)/final.odb || status=1; \
	$(MAKE) cluster-reset-check RESET_CHECK_ODB=$(CLUSTER)/final.odb || status=1; \
	$(MAKE) -k -j 4 $(SIGNOFF_STEPS) || status=1; \
	exit $$status
