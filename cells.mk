# Cells of both levels by stage and kind, and the endpoints behind their hold cells
# The stage databases are read where the layout stages left them. The target has no prerequisites,
# so it never rebuilds a layout, and a missing database fails it.

CELLS_DIR ?= build/cells
LANE_CELL_STAGES = floorplan placed cts routed final
CLUSTER_CELL_STAGES = floorplan placed cts routed eco final

# Dump of each stage database of a level, then its tables: $(call cell_breakdown,LEVEL,DIR,STAGES)
define cell_breakdown
mkdir -p $(CELLS_DIR)/$(1)
for stage in $(3); do \
  CELLS_DB=$(2)/$$stage.odb CELLS_OUT=$(CELLS_DIR)/$(1)/$$stage.txt $(LAYOUT) scripts/cell_dump.tcl \
    > $(CELLS_DIR)/$(1)/$$stage.log 2>&1 || { tail -5 $(CELLS_DIR)/$(1)/$$stage.log; exit 1; }; \
done
python3 scripts/cell_breakdown.py --level $(1) --synth $(2)/synth.v \
  $(foreach stage,$(3),--stage $(stage)=$(CELLS_DIR)/$(1)/$(stage).txt) --out $(CELLS_DIR)/$(1).txt
endef

.PHONY: cell-breakdown
cell-breakdown:
	$(call cell_breakdown,xtc_lane,$(LANE_DIR),$(LANE_CELL_STAGES))
	$(call cell_breakdown,xtc_cluster,$(CLUSTER_DIR),$(CLUSTER_CELL_STAGES))
