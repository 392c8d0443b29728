# flat timing of the cluster, each tile instance with the tile's own netlist and SPEF
FLAT_TIMING ?= build/flat_timing
FLAT_CLUSTER_NETLIST ?= build/xec_cluster/final.v
FLAT_CLUSTER_SPEF ?= build/xec_cluster/final.spef
FLAT_TILE_NETLIST ?= build/xec_tile/final.v
FLAT_TILE_SPEF ?= build/xec_tile/final.spef
FLAT_TIMING_INPUTS := $(FLAT_CLUSTER_NETLIST) $(FLAT_CLUSTER_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
FLAT_TIMING_ENV := CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) \
  TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF)
.PHONY: flat-timing

build/xec_cluster/final.v build/xec_cluster/final.spef: build/xec_cluster/final.odb ;
build/xec_tile/final.v build/xec_tile/final.spef: build/xec_tile/final.odb ;

# The script must fail on a clock that reaches one tile late and on a missing SPEF, and must cut no SI
# check once scan_en is left free. The late clock is a clock path derate on every cell of u_tile_s3, large
# enough to make its registers the latest of the cluster.
flat-timing: $(FLAT_TIMING_INPUTS) scripts/flat_timing.tcl scripts/flat_timing.sh constraints/xec_cluster/flat.sdc
	@mkdir -p $(FLAT_TIMING)
	echo 'set_timing_derate -late -clock -cell_delay 6.0 [get_cells u_tile_s3/*]' > $(FLAT_TIMING)/late_tile.sdc
	! $(FLAT_TIMING_ENV) FLAT_OUT=$(FLAT_TIMING)/late_tile MODES=func CORNERS=SS EXTRA_SDC=$(FLAT_TIMING)/late_tile.sdc \
	  scripts/flat_timing.sh > $(FLAT_TIMING)/late_tile.log 2>&1
	grep -q '^FAIL clock clk_core *spread' $(FLAT_TIMING)/late_tile/summary.txt
	grep -q '^clock clk_core .* latest .*(u_tile_s3/' $(FLAT_TIMING)/late_tile/summary.txt
	! $(FLAT_TIMING_ENV) TILE_SPEF=$(FLAT_TIMING)/no_spef/xec_tile.spef FLAT_OUT=$(FLAT_TIMING)/no_spef MODES=func CORNERS=SS \
	  scripts/flat_timing.sh > $(FLAT_TIMING)/no_spef.log 2>&1
	grep -q 'input tile_spef is missing' $(FLAT_TIMING)/no_spef/summary.txt
	echo 'unset_case_analysis [get_ports scan_en]' > $(FLAT_TIMING)/scan_en_free.sdc
	! $(FLAT_TIMING_ENV) FLAT_OUT=$(FLAT_TIMING)/scan_en_free MODES=func CORNERS=SS EXTRA_SDC=$(FLAT_TIMING)/scan_en_free.sdc \
	  scripts/flat_timing.sh > $(FLAT_TIMING)/scan_en_free.log 2>&1
	grep -q '^scan data pins: 0 SI pins with SE at 0 cut' $(FLAT_TIMING)/scan_en_free/func_SS.txt
	@echo "flat_timing.sh fails on a late tile clock, on a missing SPEF, and cuts no SI check with scan_en free, as it must"
	$(FLAT_TIMING_ENV) FLAT_OUT=$(FLAT_TIMING) scripts/flat_timing.sh
