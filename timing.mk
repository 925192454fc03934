# Flat timing of the routed cluster with its lanes, the sample capture table and the lanes' port
# budgets, included by the top-level Makefile after the build folders and $(LAYOUT) are set

FLAT_DIR ?= $(CLUSTER_DIR)/reports/flat
FLAT_MODES ?= func shift capture
FLAT_THREADS ?= 3
# The run that made the layouts, named in every table
FLAT_RUN ?= unnamed

.PHONY: flat-timing-tables

# One session a mode at SS, TT and FF, each after a load with the lanes' views that names the port
# budgets' reference registers, then the tables from their dumps. The tables are made even
# when a mode misses, because they show where, and the target fails at the end if either step did.
# It times the routed layouts where they are and rebuilds none of them, so it has no prerequisites,
# and a missing layout fails the session.
flat-timing-tables:
	mkdir -p $(FLAT_DIR)
	status=0; for mode in $(FLAT_MODES); do \
	  references=$(FLAT_DIR)/references_$$mode.txt; \
	  FLAT_MODE=$$mode FLAT_CLUSTER=$(CLUSTER_DIR) FLAT_LANE_VIEWS=$(LANE_VIEWS) FLAT_REFERENCES=$$references \
	    FLAT_THREADS=$(FLAT_THREADS) $(LAYOUT) -no_init scripts/flat_references.tcl > $(FLAT_DIR)/references_$$mode.log 2>&1 \
	    && FLAT_MODE=$$mode FLAT_CLUSTER=$(CLUSTER_DIR) FLAT_LANE=$(LANE_DIR) FLAT_REPORT=$(FLAT_DIR)/flat_timing_$$mode.txt \
	    FLAT_TABLES=$(FLAT_DIR) FLAT_THREADS=$(FLAT_THREADS) FLAT_REFERENCES=$$references $(LAYOUT) -no_init \
	      scripts/flat_timing.tcl > $(FLAT_DIR)/flat_timing_$$mode.log 2>&1 \
	    && grep -q '^FLAT PASS' $(FLAT_DIR)/flat_timing_$$mode.log || status=1; \
	  grep -A3 '^scene' $(FLAT_DIR)/flat_timing_$$mode.log; tail -1 $(FLAT_DIR)/flat_timing_$$mode.log; \
	done; \
	python3 scripts/flat_tables.py --tables $(FLAT_DIR) --run "$(FLAT_RUN)" \
	  --sources "$(CLUSTER_DIR) and $(LANE_DIR)" --modes $(FLAT_MODES) || status=1; \
	test $$status -eq 0

# Lane edge timing: the routed cluster timed with the lanes' views, as the top's own flow and sign-off
# see it, and flat, with every path across a lane's edge set side by side in func at SS and FF. Both
# loads take the port budgets from the registers that the top's own timing takes. It fails where a
# group differs by more than 5 ps. EDGE_VIEWS names other views of the same lane, such as an earlier
# release's, and like flat-timing-tables it rebuilds nothing.
EDGE_DIR ?= $(CLUSTER_DIR)/reports/edge
EDGE_VIEWS ?= $(LANE_VIEWS)
EDGE_RUN ?= $(FLAT_RUN)
EDGE_ENV = FLAT_MODE=func FLAT_CLUSTER=$(CLUSTER_DIR) FLAT_LANE=$(LANE_DIR) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_REFERENCES=$(EDGE_DIR)/references_func.txt

.PHONY: edge-timing
edge-timing:
	mkdir -p $(EDGE_DIR)
	$(EDGE_ENV) FLAT_LANE_VIEWS=$(EDGE_VIEWS) $(LAYOUT) -no_init scripts/flat_references.tcl \
	  > $(EDGE_DIR)/references.log 2>&1 || { tail -5 $(EDGE_DIR)/references.log; exit 1; }
	$(EDGE_ENV) FLAT_LANE_VIEWS=$(EDGE_VIEWS) EDGE_TABLE=$(EDGE_DIR)/views.tsv $(LAYOUT) -no_init scripts/edge_timing.tcl \
	  > $(EDGE_DIR)/views.log 2>&1 || { tail -5 $(EDGE_DIR)/views.log; exit 1; }
	$(EDGE_ENV) EDGE_TABLE=$(EDGE_DIR)/flat.tsv $(LAYOUT) -no_init scripts/edge_timing.tcl \
	  > $(EDGE_DIR)/flat.log 2>&1 || { tail -5 $(EDGE_DIR)/flat.log; exit 1; }
	python3 scripts/edge_compare.py --views $(EDGE_DIR)/views.tsv --flat $(EDGE_DIR)/flat.tsv --limit 5 \
	  --run "$(EDGE_RUN)" --report $(EDGE_DIR)/edge_timing.txt
