# hand-off to chip integration: layout, abstracts, timing views per corner, netlists, parasitics,
# constraints by mode, scan chain definitions, IR drop, and each view read back into its tool
# The steps read the final databases, views and sign-off results as they stand and build none of them, so a
# missing input fails its step instead of starting the flow. make handoff builds both levels first.
HANDOFF := build/handoff
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := xec_tile xec_cluster
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF
.PHONY: handoff handoff-views handoff-scan handoff-scan-bad handoff-ir handoff-ir-bad handoff-check handoff-view-check \
  handoff-check-bad handoff-readme

HANDOFF_STEPS := handoff-views handoff-scan handoff-ir handoff-check handoff-view-check handoff-readme
handoff: tile-all cluster-all
	for step in $(HANDOFF_STEPS); do $(MAKE) $$step || exit 1; done

# views
# Each mode's SDC goes with the project's files that it sources, at the same paths under the hand-off
# folder, which is where the constraints are read from.
handoff-views:
	rm -rf $(HANDOFF)/xec_tile $(HANDOFF)/xec_cluster $(HANDOFF)/constraints $(HANDOFF)/check $(HANDOFF)/README \
	  $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF)/xec_tile $(HANDOFF)/xec_cluster
	cp $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.spef $(TILE)/views/xec_tile.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/views/xec_tile_$(corner).lib) $(HANDOFF)/xec_tile/
	cp $(CLUSTER)/final.gds $(CLUSTER)/final.v $(CLUSTER)/final.spef $(CLUSTER)/views/xec_cluster.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(CLUSTER)/views/xec_cluster_$(corner).lib) $(HANDOFF)/xec_cluster/
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/constraints/$$level || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    sdc=constraints/$$level/$$mode.sdc; \
	    cp $$sdc $$(sed -n 's|^source \(constraints/[^ ]*\)$$|\1|p' $$sdc) $(HANDOFF)/constraints/$$level/ || exit 1; \
	  done; \
	done

# scan chains
# The table and the ScanDEF are written from the flow's chain definition, and the scan flush on the
# hand-off netlists must find the table's chains in it. It must fail on a table with two cells swapped.
SCAN_TABLE_TILE := $(HANDOFF)/xec_tile/scan/xec_tile_chains.txt
SCAN_TABLE_CLUSTER := $(HANDOFF)/xec_cluster/scan/xec_cluster_chains.txt
HANDOFF_FLUSH = $(PYTHON) scripts/scan_flush.py --compiled $(HANDOFF_WORK)/compiled
HANDOFF_FLUSH_TILE := --netlist $(HANDOFF)/xec_tile/final.v --chains $(HANDOFF)/xec_tile/scan/scan_chains.json
HANDOFF_FLUSH_CLUSTER := --netlist $(HANDOFF)/xec_cluster/final.v --chains $(HANDOFF)/xec_cluster/scan/scan_chains.json \
  --tile-netlist $(HANDOFF)/xec_tile/final.v --tile-chains $(HANDOFF)/xec_tile/scan/scan_chains.json

handoff-scan:
	@mkdir -p $(HANDOFF)/xec_tile/scan $(HANDOFF)/xec_cluster/scan $(HANDOFF_CHECK)
	cp $(TILE)/scan_chains.json $(HANDOFF)/xec_tile/scan/
	cp $(CLUSTER)/scan_chains.json $(HANDOFF)/xec_cluster/scan/
	$(PYTHON) scripts/scan_table.py --chains $(HANDOFF)/xec_tile/scan/scan_chains.json --table $(SCAN_TABLE_TILE) \
	  --scandef $(HANDOFF)/xec_tile/scan/xec_tile_scan.def
	$(PYTHON) scripts/scan_table.py --chains $(HANDOFF)/xec_cluster/scan/scan_chains.json \
	  --tile-chains $(HANDOFF)/xec_tile/scan/scan_chains.json --table $(SCAN_TABLE_CLUSTER) \
	  --scandef $(HANDOFF)/xec_cluster/scan/xec_cluster_scan.def
	$(HANDOFF_FLUSH) $(HANDOFF_FLUSH_TILE) --table $(SCAN_TABLE_TILE) --build $(HANDOFF_WORK)/flush_tile \
	  > $(HANDOFF_CHECK)/scan_flush_xec_tile.txt 2>&1; status=$$?; cat $(HANDOFF_CHECK)/scan_flush_xec_tile.txt; \
	  exit $$status
	$(HANDOFF_FLUSH) $(HANDOFF_FLUSH_CLUSTER) --table $(SCAN_TABLE_CLUSTER) --build $(HANDOFF_WORK)/flush_cluster \
	  > $(HANDOFF_CHECK)/scan_flush_xec_cluster.txt 2>&1; status=$$?; cat $(HANDOFF_CHECK)/scan_flush_xec_cluster.txt; \
	  exit $$status
	$(MAKE) handoff-scan-bad

handoff-scan-bad:
	@mkdir -p $(HANDOFF_WORK)
	awk '$$1 == "cell" && $$2 == "chain2" && $$3 == 10 { held = $$0; next } { print } \
	  $$1 == "cell" && $$2 == "chain2" && $$3 == 11 { print held }' $(SCAN_TABLE_TILE) > $(HANDOFF_WORK)/chains_bad.txt
	! $(HANDOFF_FLUSH) $(HANDOFF_FLUSH_TILE) --table $(HANDOFF_WORK)/chains_bad.txt \
	  --build $(HANDOFF_WORK)/flush_tile_bad > $(HANDOFF_CHECK)/scan_flush_bad.txt 2>&1
	grep -q '^FAIL table chain2: cell 10: ' $(HANDOFF_CHECK)/scan_flush_bad.txt
	@echo "scan_flush.py fails on a chain table with two cells swapped, as it must"

# static IR drop
# Functional figures are sign-off's ir items, from the newest run of each level that read the databases
# as they stand; the shift figures are make ir-shift's. Neither is run here.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_IR = $(PYTHON) scripts/ir_results.py --build $(dir $(TILE)) \
  --tile-signoff $(or $(wildcard $(HANDOFF_SIGNOFF)/xec_tile $(HANDOFF_SIGNOFF)/xec_tile_*),$(HANDOFF_SIGNOFF)/xec_tile) \
  --cluster-signoff $(or $(wildcard $(HANDOFF_SIGNOFF)/xec_cluster $(HANDOFF_SIGNOFF)/xec_cluster_*),$(HANDOFF_SIGNOFF)/xec_cluster)

handoff-ir:
	$(HANDOFF_IR) --tile-shift $(IR)/shift_tile.txt --cluster-shift $(IR)/shift_cluster.txt --out $(HANDOFF)
	$(MAKE) handoff-ir-bad

# The collection must fail without a shift report and on the other level's report.
handoff-ir-bad:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_CHECK)
	! $(HANDOFF_IR) --tile-shift $(IR)/missing.txt --cluster-shift $(IR)/shift_cluster.txt --out $(HANDOFF_WORK)/ir_bad \
	  > $(HANDOFF_CHECK)/ir_bad.txt 2>&1
	grep -q 'FAIL ir_results: .*missing.txt is missing' $(HANDOFF_CHECK)/ir_bad.txt
	! $(HANDOFF_IR) --tile-shift $(IR)/shift_cluster.txt --cluster-shift $(IR)/shift_cluster.txt \
	  --out $(HANDOFF_WORK)/ir_bad >> $(HANDOFF_CHECK)/ir_bad.txt 2>&1
	grep -q 'FAIL ir_results: .*shift_cluster.txt is not a report of xec_tile' $(HANDOFF_CHECK)/ir_bad.txt
	@echo "ir_results.py fails without a shift report and on the other level's, as it must"

# read-back
# Each view is read once by the tool that will use it, from the hand-off folder: the abstract with the
# layout in KLayout, each Liberty view against its abstract and through one instance in OpenROAD, and each
# mode's constraints on the linked netlist with its parasitics.
HANDOFF_READ = $(PYTHON) scripts/handoff_check.py
HANDOFF_MODE_CORNERS := SS TT FF
HANDOFF_ROOT := $(abspath $(HANDOFF))

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(HANDOFF_READ) layout --handoff $(HANDOFF) --design $$level --lef $$level/$$level.lef --gds $$level/final.gds \
	    --log $(HANDOFF_CHECK)/layout_$$level.log || status=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_READ) liberty --handoff $(HANDOFF) --design $$level --views $$level --corner $$corner \
	      --log $(HANDOFF_CHECK)/liberty_$${level}_$$corner.log || status=1; \
	  done; \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_MODE_CORNERS); do \
	    $(HANDOFF_READ) mode --handoff $(HANDOFF) --design $$level --views $$level --tile-views xec_tile \
	      --mode $$mode --corner $$corner --sdc constraints/$$level/$$mode.sdc \
	      --log $(HANDOFF_CHECK)/mode_$${level}_$${mode}_$$corner.log || status=1; \
	  done; done; \
	done > $(HANDOFF_CHECK)/report.txt; \
	cat $(HANDOFF_CHECK)/report.txt; \
	[ $$status -eq 0 ] && $(MAKE) handoff-check-bad

# Each read-back must fail on a bad view: a tile abstract with a pin moved 2 um and a wider outline, a
# tile Liberty view with a pin renamed, a cluster netlist with a tile of an unknown cell, and constraints
# with names that the tile's netlist does not have.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)/xec_tile $(HANDOFF_BAD)/xec_cluster
	awk '/^  PIN scan_in\[0\]$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 2; $$4 += 2; moving = 0 } \
	  $$1 == "SIZE" { $$2 += 0.054 } { print }' $(HANDOFF)/xec_tile/xec_tile.lef > $(HANDOFF_BAD)/xec_tile/xec_tile.lef
	! $(HANDOFF_READ) layout --handoff $(HANDOFF) --design xec_tile --lef work/bad/xec_tile/xec_tile.lef \
	  --gds xec_tile/final.gds --log $(HANDOFF_BAD)/layout.log > $(HANDOFF_BAD)/layout.txt
	grep -q 'FAIL pin scan_in\[0\] M5 ' $(HANDOFF_BAD)/layout.txt
	grep -q 'FAIL size: the GDS die area' $(HANDOFF_BAD)/layout.txt
	@mkdir -p $(HANDOFF_BAD)/liberty
	ln -sf $(HANDOFF_ROOT)/xec_tile/xec_tile.lef $(HANDOFF_BAD)/liberty/xec_tile.lef
	sed 's/^    pin("ring_out") {/    pin("ring_output") {/' $(HANDOFF)/xec_tile/xec_tile_SS.lib > $(HANDOFF_BAD)/liberty/xec_tile_SS.lib
	! $(HANDOFF_READ) liberty --handoff $(HANDOFF) --design xec_tile --views work/bad/liberty \
	  --log $(HANDOFF_BAD)/liberty.log > $(HANDOFF_BAD)/liberty.txt
	grep -q 'pin ring_out is in the LEF alone' $(HANDOFF_BAD)/liberty.txt
	grep -q 'pin ring_output is in the Liberty alone' $(HANDOFF_BAD)/liberty.txt
	sed '0,/^ xec_tile u_tile_n2 /s// xec_tile_spare u_tile_n2 /' $(HANDOFF)/xec_cluster/final.v > $(HANDOFF_BAD)/xec_cluster/final.v
	ln -sf $(HANDOFF_ROOT)/xec_cluster/final.spef $(HANDOFF_BAD)/xec_cluster/final.spef
	! $(HANDOFF_READ) mode --handoff $(HANDOFF) --design xec_cluster --views work/bad/xec_cluster --tile-views xec_tile \
	  --mode func --sdc constraints/xec_cluster/func.sdc --log $(HANDOFF_BAD)/link.log > $(HANDOFF_BAD)/link.txt
	grep -q 'ORD-2013.*u_tile_n2 LEF master xec_tile_spare not found' $(HANDOFF_BAD)/link.txt
	! $(HANDOFF_READ) mode --handoff $(HANDOFF) --design xec_tile --views xec_tile --mode func \
	  --sdc $(abspath tests/cases/handoff_bad/func.sdc) --log $(HANDOFF_BAD)/sdc.log > $(HANDOFF_BAD)/sdc.txt
	grep -q "FAIL sdc: .*port 'scan_enable' not found" $(HANDOFF_BAD)/sdc.txt
	grep -q "FAIL sdc: .*pin 'u_config.configuration_reg/D' not found" $(HANDOFF_BAD)/sdc.txt
	grep -q "FAIL sdc: .*instance 'u_ring_segment.segment_copy' not found" $(HANDOFF_BAD)/sdc.txt
	cat $(foreach step,layout liberty link sdc,$(HANDOFF_BAD)/$(step).txt) > $(HANDOFF_CHECK)/bad.txt
	@echo "handoff_check.py fails on a moved pin, a renamed Liberty pin, an unknown cell and unmatched names, as it must"

# README and manifest of the hand-off folder
handoff-readme:
	$(PYTHON) scripts/handoff_readme.py --handoff $(HANDOFF)

# views against the extracted layouts
handoff-view-check: view-check
	@mkdir -p $(HANDOFF_CHECK)
	for part in xec_tile xec_cluster in_place; do \
	  cp $(VIEW_CHECK)/$$part/report.txt $(HANDOFF_CHECK)/view_check_$$part.txt || exit 1; \
	done
