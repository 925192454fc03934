# Cause tables of the top's shift-path hold cells, repair buffers and tie cells
# CAUSE_LAYOUT names the routed cluster's folder and CAUSE_CELLS the stage dumps of make cell-breakdown;
# both can name a copy of an earlier run, with CAUSE_LANE_VIEWS the lane views it was routed on.

CAUSE_LAYOUT ?= $(CLUSTER_DIR)
CAUSE_CELLS ?= $(CELLS_DIR)/xtc_cluster
CAUSE_LANE_VIEWS ?= $(LANE_VIEWS)
CAUSE_DIR ?= build/causes
CAUSE_RUN ?= this build
CAUSE_THREADS ?= 3

.PHONY: cause-tables
cause-tables:
	mkdir -p $(CAUSE_DIR)
	CAUSE_LAYOUT=$(CAUSE_LAYOUT) CAUSE_OUT=$(CAUSE_DIR)/raw LANE_VIEWS=$(CAUSE_LANE_VIEWS) \
	  LAYOUT_THREADS=$(CAUSE_THREADS) $(LAYOUT) scripts/cause_tables.tcl > $(CAUSE_DIR)/cause_tables.log 2>&1 \
	  || { tail -20 $(CAUSE_DIR)/cause_tables.log; exit 1; }
	python3 scripts/cause_tables.py --raw $(CAUSE_DIR)/raw --run "$(CAUSE_RUN)" \
	  $(foreach stage,placed cts routed eco final,--stage $(stage)=$(CAUSE_CELLS)/$(stage).txt) \
	  --out $(CAUSE_DIR)/tables.txt --hops $(CAUSE_DIR)/hops.txt > /dev/null
	sed -n '/^1\./,/^hops counts/p' $(CAUSE_DIR)/tables.txt
