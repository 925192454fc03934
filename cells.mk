# Cells of both levels by stage and kind, and the endpoints behind their hold cells
# The stage databases are read where the layout stages left them. The target has no prerequisites,
# so it never rebuilds a layout, and a missing database fails it.

CELLS_DIR ?= $(BUILD)/cells
LANE_CELL_STAGES = floorplan placed cts routed final
CLUSTER_CELL_STAGES = floorplan placed cts routed eco final

# Stage databases of each level as NAME=FILE, in flow order
LANE_CELL_DBS = $(foreach stage,$(LANE_CELL_STAGES),$(stage)=$(LANE_DIR)/$(stage).odb)
CLUSTER_CELL_DBS = $(foreach stage,$(CLUSTER_CELL_STAGES),$(stage)=$(CLUSTER_DIR)/$(stage).odb)
LANE_CELL_SYNTH = $(LANE_DIR)/synth.v
CLUSTER_CELL_SYNTH = $(CLUSTER_DIR)/synth.v

# Dump of each stage database of a level, then its tables: $(call cell_breakdown,LEVEL,SYNTH,DBS)
define cell_breakdown
mkdir -p $(CELLS_DIR)/$(1)
for item in $(3); do \
  stage=$${item%%=*}; \
  CELLS_DB=$${item#*=} CELLS_OUT=$(CELLS_DIR)/$(1)/$$stage.txt $(LAYOUT) scripts/cell_dump.tcl \
    > $(CELLS_DIR)/$(1)/$$stage.log 2>&1 || { tail -5 $(CELLS_DIR)/$(1)/$$stage.log; exit 1; }; \
done
python3 scripts/cell_breakdown.py --level $(1) --synth $(2) \
  $(foreach item,$(3),--stage $(firstword $(subst =, ,$(item)))=$(CELLS_DIR)/$(1)/$(firstword $(subst =, ,$(item))).txt) \
  --out $(CELLS_DIR)/$(1).txt
endef

.PHONY: cell-breakdown
cell-breakdown:
	$(call cell_breakdown,xtc_lane,$(LANE_CELL_SYNTH),$(LANE_CELL_DBS))
	$(call cell_breakdown,xtc_cluster,$(CLUSTER_CELL_SYNTH),$(CLUSTER_CELL_DBS))
