# cluster
# The tile is a hardened macro at this level: synthesis and layout read its abstract and Liberty views,
# and its RTL file stays out of the cluster's synthesis.
CLUSTER := build/xec_cluster
CLUSTER_JSON := design.json
CLUSTER_RTL := $(filter-out rtl/xec_tile.sv,$(if $(wildcard $(CLUSTER_JSON)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CLUSTER_JSON)),rtl/xec_pkg.sv $(filter-out rtl/xec_pkg.sv,$(sort $(wildcard rtl/xec_*.sv)))))
CLUSTER_FLOW := flow/xec_cluster/setup.tcl flow/xec_cluster/procs.tcl $(wildcard flow/lib/*.tcl)
CLUSTER_SDC := $(wildcard constraints/xec_cluster/*.sdc)
CLUSTER_FLOW_SDC := constraints/xec_cluster/func.sdc constraints/xec_cluster/cluster.sdc
CLUSTER_ABC_DELAY_PS := 1000
.PHONY: cluster-synth cluster-floorplan cluster-pdn cluster-place cluster-bumps cluster-picture cluster-scan \
  cluster-cts cluster-route cluster-eco cluster-final cluster-report cluster-all

cluster-synth: $(CLUSTER)/synth.v
cluster-floorplan: $(CLUSTER)/floorplan.odb
cluster-pdn: $(CLUSTER)/pdn.odb
cluster-place: $(CLUSTER)/placed.odb
cluster-bumps: $(CLUSTER)/bumps.toml
cluster-picture: $(CLUSTER)/placed.png
cluster-scan: $(CLUSTER)/scan.odb
cluster-cts: $(CLUSTER)/cts.odb
cluster-route: $(CLUSTER)/routed.odb
cluster-eco: $(CLUSTER)/eco.odb
cluster-final: $(CLUSTER)/final.gds $(CLUSTER)/scan_chains.json
cluster-report: $(CLUSTER)/report/summary.txt
cluster-all: cluster-final $(CLUSTER)/bumps.toml cluster-report $(CLUSTER)/final.png $(CLUSTER)/layout.png $(CLUSTER)/views.done

# tile views
# The cluster is built on the routed tile's views (tile-views). CI stops before the tile is routed, so
# it synthesizes the cluster on early views written from the placed tile, with
# TILE_VIEWS=$(TILE)/early_views: an abstract that blocks the tile's layers over its whole core and
# one Liberty model for each corner, each corner in a session of its own.
TILE_VIEWS ?= $(TILE)/views
TILE_VIEW_FILES := $(TILE_VIEWS)/xec_tile.lef $(TILE_VIEWS)/xec_tile_SS.lib

$(TILE_VIEWS)/xec_tile.lef $(TILE_VIEWS)/xec_tile_SS.lib $(TILE_VIEWS)/xec_tile_TT.lib $(TILE_VIEWS)/xec_tile_FF.lib \
  $(TILE_VIEWS)/xec_tile_SS_insertion.txt $(TILE_VIEWS)/xec_tile_FF_insertion.txt: $(TILE_VIEWS).done ;

$(TILE)/early_views.stamp: $(TILE)/placed.odb flow/xec_cluster/tile_views.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) FORCE
	$(call stamp)

$(TILE)/early_views.done: $(TILE)/early_views.stamp
	@mkdir -p $(TILE)/early_views
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(call run,BUILD=$(TILE) VIEWS=$(TILE)/early_views VIEW_SOURCE=placed VIEW_CORNER=$$corner $(OPENROAD) -no_splash -exit flow/xec_cluster/tile_views.tcl,$(TILE)/early_views/views_$$corner.log); \
	done
	sha256sum $(TILE)/early_views/xec_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/early_views/xec_tile_$(corner).lib) > $@

# The same views of the stitched tile, whose scan outputs are driven, for a cluster that CI stitches.
$(TILE)/stitched_views.stamp: $(TILE)/scan.odb flow/xec_cluster/tile_views.tcl $(TILE_FLOW) $(TILE_FLOW_SDC) FORCE
	$(call stamp)

$(TILE)/stitched_views.done: $(TILE)/stitched_views.stamp
	@mkdir -p $(TILE)/stitched_views
	for corner in $(TILE_VIEW_CORNERS); do \
	  $(call run,BUILD=$(TILE) VIEWS=$(TILE)/stitched_views VIEW_SOURCE=scan VIEW_CORNER=$$corner $(OPENROAD) -no_splash -exit flow/xec_cluster/tile_views.tcl,$(TILE)/stitched_views/views_$$corner.log); \
	done
	sha256sum $(TILE)/stitched_views/xec_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE)/stitched_views/xec_tile_$(corner).lib) > $@

# synthesis
$(CLUSTER)/synth.stamp: $(CLUSTER_RTL) flow/synth.tcl flow/xec_cluster/synth.tcl $(TILE_VIEWS)/xec_tile_SS.lib FORCE
	$(call stamp,$(CLUSTER_RTL) $(CLUSTER_ABC_DELAY_PS))

$(CLUSTER)/synth.v: $(CLUSTER)/synth.stamp
	$(call run,DESIGN=xec_cluster OUT=$(CLUSTER) RTL_FILES="$(CLUSTER_RTL)" TILE_VIEWS=$(TILE_VIEWS) \
	  ABC_DELAY_PS=$(CLUSTER_ABC_DELAY_PS) $(YOSYS) -c flow/xec_cluster/synth.tcl,$(CLUSTER)/synth.log)

# floorplan, power grid, placement
$(CLUSTER)/floorplan.stamp: $(CLUSTER)/synth.v $(TILE_VIEW_FILES) flow/xec_cluster/floorplan.tcl flow/scan_swap.tcl \
  $(CLUSTER_FLOW) $(CLUSTER_FLOW_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/floorplan.odb: $(CLUSTER)/floorplan.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/floorplan.tcl,$(CLUSTER)/floorplan.log)

$(CLUSTER)/pdn.stamp: $(CLUSTER)/floorplan.odb flow/xec_cluster/pdn.tcl $(CLUSTER_FLOW) FORCE
	$(call stamp)

$(CLUSTER)/pdn.odb: $(CLUSTER)/pdn.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/pdn.tcl,$(CLUSTER)/pdn.log)

$(CLUSTER)/place.stamp: $(CLUSTER)/pdn.odb $(TILE_VIEW_FILES) flow/xec_cluster/place.tcl $(CLUSTER_FLOW) $(CLUSTER_FLOW_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/placed.odb: $(CLUSTER)/place.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/place.tcl,$(CLUSTER)/place.log)

# bump map for the power sources of sign-off
$(CLUSTER)/bumps.toml: $(CLUSTER)/pdn.odb scripts/bumps.py
	$(call run,$(OPENROAD) -python -exit scripts/bumps.py $< $@,$(CLUSTER)/bumps.log)

# layout picture of the placed cluster
$(CLUSTER)/placed.png: $(CLUSTER)/placed.odb flow/xec_cluster/picture.py
	$(call run,$(OPENROAD) -python -exit flow/xec_cluster/picture.py $< $@,$(CLUSTER)/picture.log)

# scan chains of the top, clock trees, routing
# The clock tree aims the top's branches at the mean insertion of the tile's registers, which the routed
# tile's views give beside their models.
CLUSTER_REPAIR_VIEWS := $(TILE_VIEW_FILES) $(TILE_VIEWS)/xec_tile_FF.lib $(TILE_VIEWS)/xec_tile_SS_insertion.txt \
  $(TILE_VIEWS)/xec_tile_FF_insertion.txt

$(CLUSTER)/scan.stamp: $(CLUSTER)/placed.odb $(TILE_VIEW_FILES) flow/xec_cluster/scan.tcl $(CLUSTER_FLOW) $(CLUSTER_FLOW_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/scan.odb: $(CLUSTER)/scan.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/scan.tcl,$(CLUSTER)/scan.log)

# The tree is built at SS alone, and repair sees SS and FF in a session of its own.
$(CLUSTER)/cts.stamp: $(CLUSTER)/scan.odb $(CLUSTER_REPAIR_VIEWS) flow/xec_cluster/clock.tcl \
  flow/xec_cluster/clock_repair.tcl $(CLUSTER_FLOW) $(CLUSTER_FLOW_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/cts.odb: $(CLUSTER)/cts.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/clock.tcl,$(CLUSTER)/cts.log)
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/clock_repair.tcl,$(CLUSTER)/cts_repair.log)

$(CLUSTER)/grt.stamp: $(CLUSTER)/cts.odb $(CLUSTER_REPAIR_VIEWS) flow/xec_cluster/global_route.tcl $(CLUSTER_FLOW) $(CLUSTER_FLOW_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/grt.odb: $(CLUSTER)/grt.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/global_route.tcl,$(CLUSTER)/grt.log)

$(CLUSTER)/route.stamp: $(CLUSTER)/grt.odb flow/xec_cluster/route.tcl $(CLUSTER_FLOW) FORCE
	$(call stamp)

$(CLUSTER)/routed.odb: $(CLUSTER)/route.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/route.tcl,$(CLUSTER)/route.log)

# ECO: the misses that extraction shows, repaired on the routed cluster, and only the changed nets routed again
$(CLUSTER)/eco.stamp: $(CLUSTER)/routed.odb $(CLUSTER_REPAIR_VIEWS) flow/xec_cluster/eco.tcl $(CLUSTER_FLOW) $(CLUSTER_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/eco.odb: $(CLUSTER)/eco.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/eco.tcl,$(CLUSTER)/eco.log)

# final database, DEF, netlist and SPEF
$(CLUSTER)/final.stamp: $(CLUSTER)/eco.odb flow/xec_cluster/final.tcl $(CLUSTER_FLOW) FORCE
	$(call stamp)

$(CLUSTER)/final.odb: $(CLUSTER)/final.stamp
	$(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) $(OPENROAD) -no_splash -exit flow/xec_cluster/final.tcl,$(CLUSTER)/final.log)

# GDS: the kit's cells and the tiles as instances, each with the tile's own GDS
# The tile's GDS and chain definition are the routed tile's whenever the cluster is built on its views. Taken
# by wildcard, they were missing when make read this file in a clean build, so the cluster took the placed
# tile's chains, and its GDS was streamed again by the next make and no longer matched its sign-off run.
ROUTED_TILE_VIEWS := $(filter $(TILE)/views,$(TILE_VIEWS))
TILE_GDS := $(TILE)/final.gds
$(CLUSTER)/gds.stamp: $(CLUSTER)/final.odb $(TILE_VIEWS)/xec_tile.lef $(if $(ROUTED_TILE_VIEWS),$(TILE_GDS)) \
  flow/xec_cluster/stream.py FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/final.gds: $(CLUSTER)/gds.stamp
	$(call run,klayout -zz -r flow/xec_cluster/stream.py -rd def_file=$(CLUSTER)/final.def -rd out_file=$@ \
	  -rd top=xec_cluster -rd tile_lef=$(TILE_VIEWS)/xec_tile.lef -rd tile_gds=$(TILE_GDS) \
	  -rd black_boxes=fakeram_256x64,$(CLUSTER)/gds.log)

$(CLUSTER)/final.png: $(CLUSTER)/final.gds flow/xec_cluster/final_picture.py
	$(call run,klayout -zz -r flow/xec_cluster/final_picture.py -rd gds_file=$< -rd png_file=$@,$(CLUSTER)/final_picture.log)

# picture of the routed cluster with every tile's own cells, coloured by unit
$(CLUSTER)/layout.png: $(CLUSTER)/final.odb $(TILE)/final.odb flow/xec_cluster/picture.py
	$(call run,$(OPENROAD) -python -exit flow/xec_cluster/picture.py $(CLUSTER)/final.odb $@ $(TILE)/final.odb,$(CLUSTER)/layout_picture.log)

# scan chain definition, the tile segments by the tile's own definition
TILE_CHAINS := $(if $(ROUTED_TILE_VIEWS),$(TILE)/scan_chains.json,$(TILE)/scan_chains_placed.json)
$(CLUSTER)/scan_chains.json: $(CLUSTER)/final.odb $(TILE_CHAINS) flow/xec_cluster/scan_chains.py
	$(call run,$(OPENROAD) -python -exit flow/xec_cluster/scan_chains.py $(CLUSTER)/final.odb $(TILE_CHAINS) $@,$(CLUSTER)/scan_chains.log)

# timing views of the cluster, one corner a session
# The tables are measured on the cluster flat, every tile by its own netlist and parasitics, the corners
# side by side.
$(CLUSTER)/views.stamp: $(CLUSTER)/final.odb $(CLUSTER_REPAIR_VIEWS) flow/xec_cluster/views.tcl $(CLUSTER_FLOW) \
  $(CLUSTER_FLOW_SDC) $(TILE)/final.odb $(VIEW_SCRIPTS) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/views.done: $(CLUSTER)/views.stamp
	@mkdir -p $(CLUSTER)/views
	for corner in $(TILE_VIEW_CORNERS); do \
	  ( $(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) VIEW_CORNER=$$corner $(OPENROAD) -no_splash -exit flow/xec_cluster/views.tcl,$(CLUSTER)/views/views_$$corner.log) && \
	  $(call run,$(PYTHON) scripts/view_tables.py --level xec_cluster --corner $$corner \
	    --skeleton $(CLUSTER)/views/skeleton/xec_cluster_$$corner.lib --netlist $(CLUSTER)/final.v \
	    --spef $(CLUSTER)/final.spef --tile-netlist $(TILE)/final.v --tile-spef $(TILE)/final.spef \
	    --work $(CLUSTER)/views/tables --out $(CLUSTER)/views/xec_cluster_$$corner.lib --threads $(VIEW_THREADS) \
	    --data-points 5,$(CLUSTER)/views/tables_$$corner.log) ) & jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status
	sha256sum $(CLUSTER)/views/xec_cluster.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(CLUSTER)/views/xec_cluster_$(corner).lib) > $@

# routed timing in every mode at SS and FF, one session each
CLUSTER_MODES := func shift capture
CLUSTER_REPORT_CORNERS := SS FF
$(CLUSTER)/report.stamp: $(CLUSTER)/final.odb $(CLUSTER_REPAIR_VIEWS) flow/xec_cluster/report.tcl $(CLUSTER_FLOW) $(CLUSTER_SDC) FORCE
	$(call stamp,$(TILE_VIEWS))

$(CLUSTER)/report/summary.txt: $(CLUSTER)/report.stamp
	@mkdir -p $(@D)
	for mode in $(CLUSTER_MODES); do for corner in $(CLUSTER_REPORT_CORNERS); do \
	  $(call run,BUILD=$(CLUSTER) TILE_VIEWS=$(TILE_VIEWS) MODE=$$mode CORNER=$$corner $(OPENROAD) -no_splash -exit flow/xec_cluster/report.tcl,$(@D)/$${mode}_$$corner.log); \
	done; done
	for mode in $(CLUSTER_MODES); do for corner in $(CLUSTER_REPORT_CORNERS); do \
	  echo "$$mode $$corner"; head -n 2 $(@D)/$${mode}_$$corner.txt; grep -h 'spread\|mean insertion' $(@D)/$${mode}_$$corner.txt; \
	done; done > $@.new
	cat $(CLUSTER)/final_cells.txt $(CLUSTER)/final_drc.txt >> $@.new
	mv $@.new $@
