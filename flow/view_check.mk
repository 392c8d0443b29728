# hand-off views against the extracted layouts, pin by pin from each block's own clock pin: each level
# alone at the ends of its pins' ranges, and the tiles in place in the cluster
VIEW_CHECK := build/view_check
VIEW_CHECK_RUN = $(PYTHON) scripts/view_check.py
VIEW_CHECK_INPUTS := $(TILE)/views.done $(CLUSTER)/views.done $(TILE)/final.odb $(CLUSTER)/final.odb $(VIEW_SCRIPTS) \
  scripts/view_check.py $(wildcard constraints/xec_cluster/*.sdc)
.PHONY: view-check view-check-bad

# A passed check leaves its stamp, so make handoff after make signoff does not repeat it on the same views.
view-check: $(VIEW_CHECK)/passed

$(VIEW_CHECK)/inputs.stamp: $(VIEW_CHECK_INPUTS) FORCE
	$(call stamp)

$(VIEW_CHECK)/passed: $(VIEW_CHECK)/inputs.stamp
	$(MAKE) view-check-bad
	status=0; \
	$(VIEW_CHECK_RUN) alone --level xec_tile --netlist $(TILE)/final.v --spef $(TILE)/final.spef --views $(TILE)/views \
	  --out $(VIEW_CHECK)/xec_tile --threads $(VIEW_THREADS) > $(VIEW_CHECK)/xec_tile.log 2>&1 || status=1; \
	$(VIEW_CHECK_RUN) alone --level xec_cluster --netlist $(CLUSTER)/final.v --spef $(CLUSTER)/final.spef \
	  --tile-netlist $(TILE)/final.v --tile-spef $(TILE)/final.spef --views $(CLUSTER)/views \
	  --out $(VIEW_CHECK)/xec_cluster --threads $(VIEW_THREADS) > $(VIEW_CHECK)/xec_cluster.log 2>&1 || status=1; \
	$(VIEW_CHECK_RUN) inplace --netlist $(CLUSTER)/final.v --spef $(CLUSTER)/final.spef --tile-netlist $(TILE)/final.v \
	  --tile-spef $(TILE)/final.spef --tile-views $(TILE)/views --out $(VIEW_CHECK)/in_place \
	  --threads $(VIEW_THREADS) > $(VIEW_CHECK)/in_place.log 2>&1 || status=1; \
	for part in xec_tile xec_cluster in_place; do grep -E '^(PASS|FAIL|view check)' $(VIEW_CHECK)/$$part.log; done; \
	[ $$status -eq 0 ] && touch $@

# The check must fail on a tile view with one pin's arcs removed.
VIEW_CHECK_BAD := $(VIEW_CHECK)/bad
view-check-bad: $(TILE)/views.done
	rm -rf $(VIEW_CHECK_BAD)
	@mkdir -p $(VIEW_CHECK_BAD)/views
	$(PYTHON) tests/cases/view_bad/drop_arcs.py --pin 'op_valid[3]' $(TILE)/views/xec_tile_SS.lib \
	  $(VIEW_CHECK_BAD)/views/xec_tile_SS.lib
	! $(VIEW_CHECK_RUN) alone --level xec_tile --netlist $(TILE)/final.v --spef $(TILE)/final.spef \
	  --views $(VIEW_CHECK_BAD)/views --corners SS --modes func --out $(VIEW_CHECK_BAD)/check \
	  --threads $(VIEW_THREADS) > $(VIEW_CHECK_BAD)/check.log 2>&1
	grep -q '^FAIL operations func SS setup: [0-9]* without an arc, first op_valid\[3\] ' $(VIEW_CHECK_BAD)/check.log
	@echo "view_check.py fails on a tile view with one pin's arcs removed, as it must"
