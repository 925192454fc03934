# Hand-off views of the routed cluster for chip integration (make handoff)

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = ss tt ff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
# Python with KLayout's module, for the GDS check
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# Cells delivered as an abstract alone, with no layout in the GDS (doc/integration.rst)
HANDOFF_ABSTRACT_CELLS = rx_macro fakeregfile_64x64

RX_MACRO_VIEWS = $(sort views/rx_macro.lef $(foreach corner,$(HANDOFF_CORNERS),views/rx_macro_$(corner).lib) \
  $(wildcard views/rx_macro*))
RX_MACRO_MODELS = $(sort models/rx_macro.sv $(wildcard models/rx_macro*.sv))

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/, \
  gds/xtc_cluster.gds \
  netlist/xtc_cluster.v \
  lef/xtc_cluster.lef lef/xtc_cluster.bumps.csv \
  $(foreach corner,$(HANDOFF_CORNERS),lib/xtc_cluster_$(corner).lib) \
  spef/xtc_cluster.spef spef/xtc_lane.spef \
  spares/xtc_cluster.spares.txt spares/xtc_lane.spares.txt \
  lane/xtc_lane.gds lane/xtc_lane.lef $(foreach corner,$(HANDOFF_CORNERS),lane/xtc_lane_$(corner).lib) \
  $(addprefix rx_macro/,$(notdir $(RX_MACRO_VIEWS) $(RX_MACRO_MODELS))))

.PHONY: handoff handoff-sdc handoff-timing

handoff: $(HANDOFF_DIR)/MANIFEST

# GDS, checked after the copy
$(HANDOFF_DIR)/gds/xtc_cluster.gds: $(CLUSTER_DIR)/final.gds scripts/check_gds_cells.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	cp $< $@
	$(HANDOFF_PYTHON) scripts/check_gds_cells.py $@ --top xtc_cluster --require xtc_lane \
	  $(addprefix --abstract ,$(HANDOFF_ABSTRACT_CELLS)) > $(HANDOFF_LOGS)/check_gds.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/check_gds.log; test $$status -eq 0 || { rm -f $@; exit 1; }

# Netlist of the top with the routed lane in each lane's place
$(HANDOFF_DIR)/netlist/xtc_cluster.v: $(CLUSTER_DIR)/final.v $(LANE_DIR)/final.v scripts/flat_netlist.py
	mkdir -p $(@D)
	python3 scripts/flat_netlist.py --top $(CLUSTER_DIR)/final.v --block $(LANE_DIR)/final.v \
	  --top-module xtc_cluster --lef $(LANE_GDS_LEFS) views/rx_macro.lef --out $@

# Abstract at SS and Liberty at each corner, one session a corner
# The views read a copy of the func SDC without set_driving_cell, which the model would count
# into every arc from an input. A driving cell written over several lines would be left half
# cut, so the recipe stops on one.
$(HANDOFF_DIR)/lef/xtc_cluster.lef: $(CLUSTER_DIR)/final.def $(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/final.spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(LANE_VIEWS)/xtc_lane_$(corner).lib views/rx_macro_$(corner).lib) \
  constraints/xtc_cluster.func.sdc flow/xtc_cluster.views.tcl flow/xtc_cluster.settings.tcl flow/read_libraries.tcl
	mkdir -p $(@D) $(HANDOFF_DIR)/lib $(HANDOFF_LOGS)
	rm -f $@ $(HANDOFF_DIR)/lib/xtc_cluster_*.lib
	! grep -n 'set_driving_cell.*\\$$' constraints/xtc_cluster.func.sdc
	sed '/^[[:space:]]*set_driving_cell/d' constraints/xtc_cluster.func.sdc > $(HANDOFF_LOGS)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_LOGS)/views.sdc VIEW_LEF=$@ \
	  VIEW_LIB=$(HANDOFF_DIR)/lib/xtc_cluster_$$corner.lib RESULTS_DIR=$(CLUSTER_DIR) LANE_VIEWS=$(LANE_VIEWS) \
	  LAYOUT_THREADS=$(HANDOFF_THREADS) $(LAYOUT) -threads $(HANDOFF_THREADS) flow/xtc_cluster.views.tcl \
	    > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 && test -s $(HANDOFF_DIR)/lib/xtc_cluster_$$corner.lib \
	    || { tail -20 $(HANDOFF_LOGS)/views_$$corner.log; rm -f $@; exit 1; }; \
	done
	test -s $@ || { echo "handoff: no abstract written"; exit 1; }
	python3 scripts/compare_abstract.py --old views/release-1.1/xtc_cluster.lef --new $@ \
	  || { rm -f $@; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/xtc_cluster_$(corner).lib): $(HANDOFF_DIR)/lef/xtc_cluster.lef

# Bump map from the layout settings, checked against the abstract's supply pins
$(HANDOFF_DIR)/lef/xtc_cluster.bumps.csv: $(HANDOFF_DIR)/lef/xtc_cluster.lef flow/xtc_cluster.settings.tcl \
  scripts/write_bumps.py
	python3 scripts/write_bumps.py --settings flow/xtc_cluster.settings.tcl --lef $< --out $@

# Parasitics of each level
# The kit has one set of extraction rules, so one SPEF a level serves every corner.
$(HANDOFF_DIR)/spef/xtc_cluster.spef: $(CLUSTER_DIR)/final.spef
$(HANDOFF_DIR)/spef/xtc_lane.spef: $(LANE_DIR)/final.spef
$(HANDOFF_DIR)/spef/%.spef:
	mkdir -p $(@D)
	head -5 $(firstword $^) | grep -q '^\*DESIGN "$*"' || { echo "handoff: $(firstword $^) is not the SPEF of $*"; exit 1; }
	cp $(firstword $^) $@

# Spare cells of each level, as the finish stage listed them from the final layout
$(HANDOFF_DIR)/spares/xtc_cluster.spares.txt: $(CLUSTER_DIR)/final.def
$(HANDOFF_DIR)/spares/xtc_lane.spares.txt: $(LANE_DIR)/final.def
$(HANDOFF_DIR)/spares/%.spares.txt:
	mkdir -p $(@D)
	test $(dir $<)reports/spares.txt -nt $< || { echo "handoff: $(dir $<)reports/spares.txt is missing or older than $<"; exit 1; }
	cp $(dir $<)reports/spares.txt $@

# The lane's layout and views, as the cluster was built on them; the cluster's GDS holds the same layout
$(HANDOFF_DIR)/lane/xtc_lane.gds: $(LANE_DIR)/final.gds
$(HANDOFF_DIR)/lane/xtc_lane.lef: $(LANE_VIEWS)/xtc_lane.lef
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lane/xtc_lane_$(corner).lib): $(HANDOFF_DIR)/lane/%: $(LANE_VIEWS)/%
$(HANDOFF_DIR)/lane/xtc_lane.gds $(HANDOFF_DIR)/lane/xtc_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lane/xtc_lane_$(corner).lib):
	mkdir -p $(@D)
	cp $(firstword $^) $@

# Receive macro's views and model, as the project wrote them
$(addprefix $(HANDOFF_DIR)/rx_macro/,$(notdir $(RX_MACRO_VIEWS))): $(HANDOFF_DIR)/rx_macro/%: views/%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/rx_macro/,$(notdir $(RX_MACRO_MODELS))): $(HANDOFF_DIR)/rx_macro/%: models/%
	mkdir -p $(@D)
	cp $< $@

# Constraints of the three modes: func, shift and capture
# They source the sign-off command's SDC helper for at_mean_arrival, which the integration notes
# name; the helper is not copied.
handoff-sdc: constraints/xtc_cluster.func.sdc constraints/xtc_cluster.shift.sdc constraints/xtc_cluster.capture.sdc
	rm -rf $(HANDOFF_DIR)/sdc
	mkdir -p $(HANDOFF_DIR)/sdc
	cp $^ $(HANDOFF_DIR)/sdc/
	for file in $$(sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' $^ | sort -u); do \
	  test -r $$file || { echo "handoff: $$file, sourced by the constraints, is missing"; exit 1; }; \
	done

# Flat timing reports, as the last flat timing run left them
handoff-timing: $(CLUSTER_DIR)/final.def $(LANE_DIR)/final.def
	rm -rf $(HANDOFF_DIR)/timing
	mkdir -p $(HANDOFF_DIR)/timing
	reports=$$(ls $(CLUSTER_DIR)/reports/flat_timing_* 2>/dev/null); \
	test -n "$$reports" || { echo "handoff: no flat timing reports in $(CLUSTER_DIR)/reports (make flat-timing)"; exit 1; }; \
	for report in $$reports; do \
	  for layout in $^; do \
	    test $$report -nt $$layout || { echo "handoff: $$report is older than $$layout (make flat-timing)"; exit 1; }; \
	  done; \
	done; \
	cp -p $$reports $(HANDOFF_DIR)/timing/

# List of every delivered file, written last
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) handoff-sdc handoff-timing FORCE
	python3 scripts/write_manifest.py $(HANDOFF_DIR)
