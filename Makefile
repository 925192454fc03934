# Vasteras-XTC build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

BUILD ?= build
LANE_DIR = $(BUILD)/xtc_lane
CLUSTER_DIR = $(BUILD)/xtc_cluster
LANE_VIEWS = $(LANE_DIR)/views
LANE_PLACED = $(LANE_DIR)
CLUSTER_PLACED = $(CLUSTER_DIR)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/xtc_lane.json)
CLUSTER_RTL := $(call design_files,design.json)

# Stage digests
# A digest holds the checksums of a stage's inputs and is rewritten only when they change.
# Stages depend on digests, not on source dates, so a fresh checkout over a kept build
# folder redoes only the stages whose inputs changed.
define write_digest
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(DIGEST_VARS)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

DIGEST_VARS = $(SYNTH_VT) $(PLATFORM_DIR)

.PHONY: pin-plan all synth-lane floorplan-lane place-lane check-floorplan equiv-lane synth-cluster \
  floorplan-cluster place-cluster check-cluster-floorplan check-views pictures test-model test

all: place-lane check-floorplan equiv-lane gds-lane views-lane place-cluster check-cluster-floorplan

synth-lane: $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
place-lane: $(LANE_DIR)/placed.def
equiv-lane: $(LANE_DIR)/equiv.pass
synth-cluster: $(CLUSTER_DIR)/synth.v
floorplan-cluster: $(CLUSTER_DIR)/floorplan.odb
place-cluster: $(CLUSTER_DIR)/placed.def

check-floorplan: $(LANE_PLACED)/placed.def
	python3 scripts/check_floorplan.py --def $(LANE_PLACED)/placed.def --settings flow/xtc_lane.settings.tcl \
	  --floorplan-def $(LANE_PLACED)/floorplan.def

check-cluster-floorplan: $(CLUSTER_PLACED)/placed.def
	python3 scripts/check_cluster_floorplan.py --def $(CLUSTER_PLACED)/placed.def \
	  --lef views/rx_macro.lef $(LANE_VIEWS)/xtc_lane.lef $(MEMORY_LEF) \
	  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --settings flow/xtc_cluster.settings.tcl --chains $(CLUSTER_PLACED)/reports/scan_chains.txt

# Pin plans, generated from release 1.1's abstracts and committed
pin-plan:
	for level in xtc_lane xtc_cluster; do \
	  python3 scripts/pin_plan.py --lef views/release-1.1/$$level.lef --out flow/$$level.pins.def || exit 1; \
	done

check-views:
	python3 scripts/check_views.py

# The lane's abstract against release 1.1's, pin by pin
.PHONY: check-abstract
check-abstract: $(LANE_VIEWS)/xtc_lane.lef
	python3 scripts/compare_abstract.py --old views/release-1.1/xtc_lane.lef --new $(LANE_VIEWS)/xtc_lane.lef

test-model:
	python3 -m pytest -q -p no:cacheprovider model

# Synthesis inputs
$(LANE_DIR)/synth.digest: $(LANE_RTL) constraints/xtc_lane.func.sdc tools/synth.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/synth.digest: $(CLUSTER_RTL) constraints/xtc_cluster.func.sdc tools/synth.tcl \
  views/rx_macro_ss.lib views/rx_macro.lef FORCE
	$(write_digest)

# Lane layout
LANE_ENV = NETLIST=$(LANE_DIR)/synth.v SDC_FILE=constraints/xtc_lane.func.sdc PIN_PLAN=flow/xtc_lane.pins.def \
  RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(LANE_DIR)/reports

$(LANE_DIR)/floorplan.digest: constraints/xtc_lane.func.sdc flow/xtc_lane.settings.tcl flow/read_libraries.tcl \
  flow/xtc_lane.floorplan.tcl flow/xtc_lane.pdn.tcl flow/scan_swap.tcl flow/pin_plan.tcl flow/xtc_lane.pins.def FORCE
	$(write_digest)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v $(LANE_DIR)/floorplan.digest
	mkdir -p $(LANE_DIR)/reports
	$(LANE_ENV) $(LAYOUT) flow/xtc_lane.floorplan.tcl > $(LANE_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/floorplan.log; exit 1; }
	grep -E '^outline|^pin plan|^Design area' $(LANE_DIR)/floorplan.log

$(LANE_DIR)/place.digest: flow/xtc_lane.settings.tcl flow/read_libraries.tcl flow/xtc_lane.place.tcl \
  flow/scan_stitch.tcl flow/spares.tcl FORCE
	$(write_digest)

$(LANE_DIR)/placed.def: $(LANE_DIR)/floorplan.odb $(LANE_DIR)/place.digest
	$(LANE_ENV) $(LAYOUT) flow/xtc_lane.place.tcl > $(LANE_DIR)/place.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/place.log; exit 1; }
	cat $(LANE_DIR)/reports/place_slack.txt $(LANE_DIR)/reports/place_area.txt

$(LANE_DIR)/placed.v: $(LANE_DIR)/placed.def

# Cluster layout
CLUSTER_ENV = NETLIST=$(CLUSTER_DIR)/synth.v SDC_FILE=constraints/xtc_cluster.func.sdc PIN_PLAN=flow/xtc_cluster.pins.def \
  LANE_LEF=$(LANE_VIEWS)/xtc_lane.lef LANE_LIB=$(LANE_VIEWS)/xtc_lane_ss.lib \
  RESULTS_DIR=$(CLUSTER_DIR) REPORTS_DIR=$(CLUSTER_DIR)/reports

$(CLUSTER_DIR)/floorplan.digest: constraints/xtc_cluster.func.sdc flow/xtc_cluster.settings.tcl \
  flow/read_libraries.tcl views/rx_macro.lef views/rx_macro_ss.lib flow/xtc_cluster.floorplan.tcl \
  flow/xtc_cluster.pdn.tcl flow/scan_swap.tcl flow/pin_plan.tcl flow/xtc_cluster.pins.def tools/layout_hooks.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/floorplan.odb: $(CLUSTER_DIR)/synth.v $(LANE_VIEWS)/xtc_lane.lef $(CLUSTER_DIR)/floorplan.digest
	mkdir -p $(CLUSTER_DIR)/reports
	$(CLUSTER_ENV) $(LAYOUT) flow/xtc_cluster.floorplan.tcl > $(CLUSTER_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/floorplan.log; exit 1; }
	grep -E '^outline|^channel|^pin plan|^pdn:|^clock mux|^Design area' $(CLUSTER_DIR)/floorplan.log

$(CLUSTER_DIR)/place.digest: flow/xtc_cluster.settings.tcl flow/read_libraries.tcl flow/xtc_cluster.place.tcl \
  flow/scan_stitch.tcl flow/spares.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/placed.def: $(CLUSTER_DIR)/floorplan.odb $(CLUSTER_DIR)/place.digest
	$(CLUSTER_ENV) $(LAYOUT) flow/xtc_cluster.place.tcl > $(CLUSTER_DIR)/place.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/place.log; exit 1; }
	cat $(CLUSTER_DIR)/reports/place_slack.txt $(CLUSTER_DIR)/reports/place_strip.txt

# Pictures of the placed levels, drawn by OpenROAD from the DEF without a display
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

pictures: $(LANE_DIR)/placed.png $(CLUSTER_DIR)/placed.png

$(LANE_DIR)/placed.png: $(LANE_DIR)/placed.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS= PICTURE_PNG=$@ PICTURE_WIDTH=400 \
	  $(PICTURE) > $(LANE_DIR)/picture.log 2>&1 || { tail -20 $(LANE_DIR)/picture.log; exit 1; }

$(CLUSTER_DIR)/placed.png: $(CLUSTER_DIR)/placed.def $(LANE_VIEWS)/xtc_lane.lef flow/picture.tcl
	PICTURE_DEF=$< PICTURE_LEFS="views/rx_macro.lef $(LANE_VIEWS)/xtc_lane.lef" PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  $(PICTURE) > $(CLUSTER_DIR)/picture.log 2>&1 || { tail -20 $(CLUSTER_DIR)/picture.log; exit 1; }

# Project's own checks: scan shift through every chain, four-state reset check, SLVT share
include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks

# Folders of the levels for the timing scripts, whose defaults are the release's
export FLAT_CLUSTER = $(CLUSTER_DIR)
export FLAT_LANE = $(LANE_DIR)

.PHONY: checks scan-shift-lane scan-shift-cluster xcheck slvt-share

checks: scan-shift-lane scan-shift-cluster xcheck slvt-share

# Spare cells carry this prefix (flow/*.settings.tcl), and their flops stay off the chains
SPARE_PREFIX = spare_

scan-shift-lane: $(LANE_DIR)/placed.v
	python3 scripts/scan_shift.py --spares $(SPARE_PREFIX) --netlist $(LANE_DIR)/placed.v --chains $(LANE_DIR)/reports/scan_chains.txt \
	  --clock clk --clock ring_clk --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/scan_lane

# The lanes' own netlist stands in for their black boxes, so all 20 chains shift from the cluster's ports.
scan-shift-cluster: $(CLUSTER_DIR)/placed.def $(LANE_DIR)/placed.v
	python3 scripts/scan_shift.py --spares $(SPARE_PREFIX) --netlist $(CLUSTER_DIR)/placed.v --block $(LANE_DIR)/placed.v \
	  --chains $(CLUSTER_DIR)/reports/scan_chains.txt --clock scan_clk --enable-register --simulate "$(SIMULATE)" \
	  --work $(CHECKS_DIR)/scan_cluster

xcheck:
	mkdir -p $(CHECKS_DIR)/xcheck
	$(SIMULATE) tb/xcheck/xtc_cluster_xcheck.f xtc_cluster_xcheck_tb > $(CHECKS_DIR)/xcheck/simulation.log 2>&1 \
	  || { tail -25 $(CHECKS_DIR)/xcheck/simulation.log; exit 1; }
	grep -B1 '^XCHECK PASS' $(CHECKS_DIR)/xcheck/simulation.log

# Ring rule of the specification's Register ring on the RTL: no node takes a frame whose accepted bit
# arrives set. The lane's bench covers its node, the cluster's the top and every lane.
RING_RULE_DIR = $(CHECKS_DIR)/ring_rule
.PHONY: ring-rule ring-rule-final

ring-rule:
	mkdir -p $(RING_RULE_DIR)
	status=0; for level in lane cluster; do \
	  $(SIMULATE) tb/ring_rule/xtc_$${level}_ring_rule.f xtc_$${level}_ring_rule_tb > $(RING_RULE_DIR)/$$level.log 2>&1 \
	    && tail -1 $(RING_RULE_DIR)/$$level.log | grep -q '^BENCH PASS' \
	    || { tail -12 $(RING_RULE_DIR)/$$level.log; status=1; }; \
	  grep -E '^BENCH (PASS|FAIL)' $(RING_RULE_DIR)/$$level.log | tail -1 | sed "s/^/$$level: /"; \
	done; test $$status -eq 0

# AMP written while full-rate words flow, on the lane's RTL: every word's decisions and error signs
# use one AMP (specification, Symbols and arithmetic)
AMP_WRITE_DIR = $(CHECKS_DIR)/amp_write
.PHONY: amp-write amp-write-final

amp-write:
	mkdir -p $(AMP_WRITE_DIR)
	$(SIMULATE) tb/amp_write/xtc_lane_amp_write.f xtc_lane_amp_write_tb > $(AMP_WRITE_DIR)/lane.log 2>&1 \
	  && tail -1 $(AMP_WRITE_DIR)/lane.log | grep -q '^BENCH PASS' || { tail -12 $(AMP_WRITE_DIR)/lane.log; exit 1; }
	tail -3 $(AMP_WRITE_DIR)/lane.log

slvt-share: $(LANE_DIR)/placed.def $(CLUSTER_DIR)/placed.def
	python3 scripts/slvt_share.py --level xtc_lane=$(LANE_DIR)/placed.def --level xtc_cluster=$(CLUSTER_DIR)/placed.def

# Routed netlists and chain orders for the checks on the layout. They can name copies of an earlier run.
CLUSTER_FINAL_V ?= $(CLUSTER_DIR)/final.v
LANE_FINAL_V ?= $(LANE_DIR)/final.v
CLUSTER_CHAINS ?= $(CLUSTER_DIR)/reports/scan_chains_ordered.txt
LANE_CHAINS ?= $(LANE_DIR)/reports/scan_chains_ordered.txt

.PHONY: scan-shift-cluster-final scan-capture-cluster-final xcheck-final

# Shift through all 20 chains of the routed cluster, with the routed lane in each of its four places
scan-shift-cluster-final: $(CLUSTER_FINAL_V) $(LANE_FINAL_V)
	python3 scripts/scan_shift.py --spares $(SPARE_PREFIX) --netlist $(CLUSTER_FINAL_V) --block $(LANE_FINAL_V) \
	  --chains $(CLUSTER_CHAINS) --block-chains xtc_lane=$(LANE_CHAINS) --clock scan_clk --enable-register \
	  --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/scan_cluster_final

# Load, one capture pulse and unload through every chain, as the test program runs them. A capture
# pulse is a rising edge and then a falling edge. The lane's scan_en changes after falling edges,
# and the cluster's after rising edges, since its register passes it on at the falling edge.
CAPTURE_PROGRAM ?= rise-fall

scan-capture-cluster-final: $(CLUSTER_FINAL_V) $(LANE_FINAL_V)
	python3 scripts/scan_shift.py --spares $(SPARE_PREFIX) --netlist $(CLUSTER_FINAL_V) --block $(LANE_FINAL_V) \
	  --chains $(CLUSTER_CHAINS) --block-chains xtc_lane=$(LANE_CHAINS) --clock scan_clk \
	  --hold rst_n=1 --hold ring_rst_n=1 --hold rx_refclk=0 --hold ring_clk=0 --capture $(CAPTURE_PROGRAM) --enable-register \
	  --macro-liberty $(MEMORY_LIB) --macro-liberty views/rx_macro_ss.lib \
	  --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/capture_cluster_final

# Ring rule on the routed lane alone, and on the routed cluster with the routed lane in its four places
ring-rule-final: $(CLUSTER_FINAL_V) $(LANE_FINAL_V)
	mkdir -p $(RING_RULE_DIR)
	python3 tb/xcheck/netlist_files.py --sources tb/ring_rule/xtc_lane_ring_rule_bench.f \
	  --netlist $(LANE_FINAL_V) --out $(RING_RULE_DIR)/lane_final.f
	python3 tb/xcheck/netlist_files.py --sources tb/ring_rule/xtc_cluster_ring_rule_bench.f \
	  --netlist $(LANE_FINAL_V) --netlist $(CLUSTER_FINAL_V) --out $(RING_RULE_DIR)/cluster_final.f
	status=0; for level in lane cluster; do \
	  $(SIMULATE_NETLIST) $(RING_RULE_DIR)/$${level}_final.f xtc_$${level}_ring_rule_tb \
	    > $(RING_RULE_DIR)/$${level}_final.log 2>&1 \
	    && tail -1 $(RING_RULE_DIR)/$${level}_final.log | grep -q '^BENCH PASS' \
	    || { tail -12 $(RING_RULE_DIR)/$${level}_final.log; status=1; }; \
	  grep -E '^BENCH (PASS|FAIL)' $(RING_RULE_DIR)/$${level}_final.log | tail -1 | sed "s/^/$$level final: /"; \
	done; test $$status -eq 0

# The AMP bench on the routed lane
amp-write-final: $(LANE_FINAL_V)
	mkdir -p $(AMP_WRITE_DIR)
	python3 tb/xcheck/netlist_files.py --sources tb/amp_write/xtc_lane_amp_write_bench.f \
	  --netlist $(LANE_FINAL_V) --out $(AMP_WRITE_DIR)/lane_final.f
	$(SIMULATE_NETLIST) $(AMP_WRITE_DIR)/lane_final.f xtc_lane_amp_write_tb > $(AMP_WRITE_DIR)/lane_final.log 2>&1 \
	  && tail -1 $(AMP_WRITE_DIR)/lane_final.log | grep -q '^BENCH PASS' || { tail -12 $(AMP_WRITE_DIR)/lane_final.log; exit 1; }
	tail -3 $(AMP_WRITE_DIR)/lane_final.log

# Four-state reset check of the routed cluster and lanes on the kit's cell models
xcheck-final: $(CLUSTER_FINAL_V) $(LANE_FINAL_V)
	python3 tb/xcheck/netlist_files.py --sources tb/xcheck/xtc_cluster_xcheck_bench.f \
	  --netlist $(LANE_FINAL_V) --netlist $(CLUSTER_FINAL_V) --out $(CHECKS_DIR)/xcheck_final/files.f
	$(SIMULATE_NETLIST) $(CHECKS_DIR)/xcheck_final/files.f xtc_cluster_xcheck_tb \
	  > $(CHECKS_DIR)/xcheck_final/simulation.log 2>&1 || { tail -25 $(CHECKS_DIR)/xcheck_final/simulation.log; exit 1; }
	grep -B1 '^XCHECK PASS' $(CHECKS_DIR)/xcheck_final/simulation.log

# Lane from the clock tree to the GDS and its views for the cluster
LAYOUT_THREADS ?= 8
LANE_STAGE_ENV = $(LANE_ENV) LAYOUT_THREADS=$(LAYOUT_THREADS)
LANE_LAYOUT_TCL = flow/xtc_lane.settings.tcl flow/xtc_lane.scenes.tcl flow/xtc_lane.insertion.tcl \
  flow/xtc_lane.reports.tcl constraints/xtc_lane.func.sdc constraints/xtc_lane.capture.sdc tools/layout_hooks.tcl \
  flow/scan_hold.tcl

.PHONY: cts-lane route-lane final-lane gds-lane views-lane scan-shift-lane-final scan-capture-lane-final

cts-lane: $(LANE_DIR)/cts.odb
route-lane: $(LANE_DIR)/routed.odb
final-lane: $(LANE_DIR)/final.def
gds-lane: $(LANE_DIR)/final.gds
views-lane: $(LANE_DIR)/views/xtc_lane.lef

$(LANE_DIR)/cts.digest: $(LANE_LAYOUT_TCL) flow/xtc_lane.cts.tcl flow/scan_order.tcl FORCE
	$(write_digest)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/placed.def $(LANE_DIR)/cts.digest
	$(LANE_STAGE_ENV) $(LAYOUT) flow/xtc_lane.cts.tcl > $(LANE_DIR)/cts.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/cts.log; exit 1; }
	cat $(LANE_DIR)/reports/cts_slack.txt
	head -8 $(LANE_DIR)/reports/cts_insertion.txt

$(LANE_DIR)/route.digest: $(LANE_LAYOUT_TCL) flow/xtc_lane.route.tcl FORCE
	$(write_digest)

$(LANE_DIR)/routed.odb: $(LANE_DIR)/cts.odb $(LANE_DIR)/route.digest
	$(LANE_STAGE_ENV) $(LAYOUT) flow/xtc_lane.route.tcl > $(LANE_DIR)/route.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/route.log; exit 1; }
	cat $(LANE_DIR)/reports/route_slack.txt

$(LANE_DIR)/finish.digest: $(LANE_LAYOUT_TCL) flow/xtc_lane.finish.tcl flow/spares_report.tcl FORCE
	$(write_digest)

$(LANE_DIR)/final.def: $(LANE_DIR)/routed.odb $(LANE_DIR)/finish.digest
	$(LANE_STAGE_ENV) $(LAYOUT) flow/xtc_lane.finish.tcl > $(LANE_DIR)/finish.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/finish.log; exit 1; }
	cat $(LANE_DIR)/reports/final_slack.txt
	grep '^router markers' $(LANE_DIR)/finish.log

$(LANE_DIR)/final.odb $(LANE_DIR)/final.v $(LANE_DIR)/final.spef: $(LANE_DIR)/final.def

# GDS merged by KLayout from the kit's cell layouts; the memory has none in the kit and stays empty
LANE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEF)
LANE_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_DIR)/final.gds: $(LANE_DIR)/final.def flow/xtc_lane.stream.py
	klayout -zz -r flow/xtc_lane.stream.py -rd design=$(LANE_DIR)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LANE_GDS_LEFS)" \
	  -rd layouts="$(LANE_GDS_CELLS)" -rd allow_empty='fake.*' > $(LANE_DIR)/stream.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/stream.log; exit 1; }

# Views for the cluster, each corner in a session of its own
$(LANE_DIR)/views.digest: flow/xtc_lane.settings.tcl flow/read_libraries.tcl flow/xtc_lane.insertion.tcl \
  flow/xtc_lane.views.tcl flow/lane_view_resets.py flow/cluster_lane_abstract.py constraints/xtc_lane.func.sdc FORCE
	$(write_digest)

$(LANE_DIR)/views/xtc_lane.lef: $(LANE_DIR)/final.def $(LANE_DIR)/views.digest
	mkdir -p $(LANE_DIR)/views
	for corner in ss tt ff; do \
	  LANE_CORNER=$$corner $(LANE_STAGE_ENV) $(LAYOUT) flow/xtc_lane.views.tcl > $(LANE_DIR)/views/$$corner.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/views/$$corner.log; exit 1; }; \
	  python3 flow/lane_view_resets.py --view $(LANE_DIR)/views/xtc_lane_$$corner.lib \
	    --resets $(LANE_DIR)/views/xtc_lane_$$corner.resets.lib --pin rst_n --pin ring_rst_n --keep scan_en \
	    --out $(LANE_DIR)/views/xtc_lane_$$corner.lib || exit 1; \
	done
	python3 flow/cluster_lane_abstract.py --lef $(LANE_DIR)/views/xtc_lane.raw.lef \
	  --settings flow/xtc_lane.settings.tcl --out $@

$(LANE_DIR)/views/xtc_lane_ss.lib $(LANE_DIR)/views/xtc_lane_tt.lib $(LANE_DIR)/views/xtc_lane_ff.lib: \
  $(LANE_DIR)/views/xtc_lane.lef

# Shift through every chain of the routed netlist, with its clock tree, gate copies and hold buffers
scan-shift-lane-final: $(LANE_DIR)/final.def
	python3 scripts/scan_shift.py --spares $(SPARE_PREFIX) --netlist $(LANE_DIR)/final.v --chains $(LANE_CHAINS) \
	  --clock clk --clock ring_clk --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/scan_lane_final

scan-capture-lane-final: $(LANE_FINAL_V)
	python3 scripts/scan_shift.py --spares $(SPARE_PREFIX) --netlist $(LANE_FINAL_V) --chains $(LANE_CHAINS) \
	  --clock clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1 --capture $(CAPTURE_PROGRAM) \
	  --macro-liberty $(MEMORY_LIB) --simulate "$(SIMULATE)" --work $(CHECKS_DIR)/capture_lane_final

# Whole sign-off of the lane, from a rebuilt layout, and the project's own checks on it
.PHONY: signoff-lane
signoff-lane: $(LANE_DIR)/final.gds $(LANE_DIR)/views/xtc_lane.lef
	signoff run signoff/xtc_lane.toml --out $(BUILD)/signoff/xtc_lane
	$(MAKE) -k scan-shift-lane-final scan-capture-lane-final
	python3 scripts/slvt_share.py --level xtc_lane=$(LANE_DIR)/final.def

# Continuous integration: the checks that every landing runs
test:
	scripts/ci.sh

# Cluster from the clock tree to the GDS, on the routed lane's views
CLUSTER_STAGE_ENV = $(CLUSTER_ENV) LANE_VIEWS=$(LANE_VIEWS) LAYOUT_THREADS=$(LAYOUT_THREADS)
CLUSTER_LAYOUT_TCL = flow/xtc_cluster.settings.tcl flow/xtc_cluster.scenes.tcl flow/xtc_cluster.insertion.tcl \
  flow/xtc_lane.reports.tcl constraints/xtc_cluster.func.sdc constraints/xtc_cluster.capture.sdc \
  views/rx_macro_ss.lib views/rx_macro_tt.lib views/rx_macro_ff.lib $(LANE_VIEWS)/xtc_lane.lef \
  $(LANE_VIEWS)/xtc_lane_ss.lib $(LANE_VIEWS)/xtc_lane_tt.lib $(LANE_VIEWS)/xtc_lane_ff.lib \
  $(LANE_VIEWS)/clock_ss.txt $(LANE_VIEWS)/clock_tt.txt $(LANE_VIEWS)/clock_ff.txt tools/layout_hooks.tcl \
  flow/scan_hold.tcl

.PHONY: cts-cluster route-cluster eco-cluster final-cluster gds-cluster

cts-cluster: $(CLUSTER_DIR)/cts.odb
route-cluster: $(CLUSTER_DIR)/routed.odb
eco-cluster: $(CLUSTER_DIR)/eco.odb
final-cluster: $(CLUSTER_DIR)/final.def
gds-cluster: $(CLUSTER_DIR)/final.gds

$(CLUSTER_DIR)/cts.digest: $(CLUSTER_LAYOUT_TCL) flow/xtc_cluster.cts.tcl flow/scan_order.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/cts.odb: $(CLUSTER_DIR)/placed.def $(CLUSTER_DIR)/cts.digest
	$(CLUSTER_STAGE_ENV) $(LAYOUT) flow/xtc_cluster.cts.tcl > $(CLUSTER_DIR)/cts.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/cts.log; exit 1; }
	cat $(CLUSTER_DIR)/reports/cts_slack.txt
	head -30 $(CLUSTER_DIR)/reports/cts_insertion.txt

$(CLUSTER_DIR)/route.digest: $(CLUSTER_LAYOUT_TCL) flow/xtc_cluster.route.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/routed.odb: $(CLUSTER_DIR)/cts.odb $(CLUSTER_DIR)/route.digest
	$(CLUSTER_STAGE_ENV) $(LAYOUT) flow/xtc_cluster.route.tcl > $(CLUSTER_DIR)/route.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/route.log; exit 1; }
	cat $(CLUSTER_DIR)/reports/route_slack.txt
	grep '^router markers' $(CLUSTER_DIR)/route.log

$(CLUSTER_DIR)/eco.digest: $(CLUSTER_LAYOUT_TCL) flow/xtc_cluster.eco.tcl flow/share_ties.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/eco.odb: $(CLUSTER_DIR)/routed.odb $(CLUSTER_DIR)/eco.digest
	$(CLUSTER_STAGE_ENV) $(LAYOUT) flow/xtc_cluster.eco.tcl > $(CLUSTER_DIR)/eco.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/eco.log; exit 1; }
	grep '^eco:\|^router markers' $(CLUSTER_DIR)/eco.log
	cat $(CLUSTER_DIR)/reports/eco_slack.txt

$(CLUSTER_DIR)/finish.digest: $(CLUSTER_LAYOUT_TCL) flow/xtc_cluster.finish.tcl flow/spares_report.tcl FORCE
	$(write_digest)

$(CLUSTER_DIR)/final.def: $(CLUSTER_DIR)/eco.odb $(CLUSTER_DIR)/finish.digest
	$(CLUSTER_STAGE_ENV) $(LAYOUT) flow/xtc_cluster.finish.tcl > $(CLUSTER_DIR)/finish.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/finish.log; exit 1; }
	cat $(CLUSTER_DIR)/reports/final_slack.txt
	grep '^router markers' $(CLUSTER_DIR)/finish.log

$(CLUSTER_DIR)/final.odb $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/final.spef: $(CLUSTER_DIR)/final.def

# GDS merged by KLayout from the kit's cell layouts and the lane's GDS; the memory and the receive
# macro have none and stay empty
CLUSTER_GDS_LEFS = $(LANE_GDS_LEFS) views/rx_macro.lef $(LANE_VIEWS)/xtc_lane.lef

$(CLUSTER_DIR)/final.gds: $(CLUSTER_DIR)/final.def $(LANE_DIR)/final.gds flow/xtc_cluster.stream.py
	klayout -zz -r flow/xtc_cluster.stream.py -rd design=$(CLUSTER_DIR)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(CLUSTER_GDS_LEFS))" \
	  -rd layouts="$(LANE_GDS_CELLS)" -rd blocks="$(LANE_DIR)/final.gds" \
	  -rd allow_empty='fake.*|rx_macro' > $(CLUSTER_DIR)/stream.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/stream.log; exit 1; }

# Flat timing and clock insertion of the routed cluster with its lanes' netlists and parasitics
.PHONY: flat-timing clock-insertion signoff-cluster

# The port budgets count from the registers that the top's own timing takes, written first by a load
# with the lanes' views.
flat-timing: $(CLUSTER_DIR)/final.def $(LANE_DIR)/final.def $(LANE_VIEWS)/xtc_lane.lef
	status=0; for mode in func shift capture; do \
	  references=$(CLUSTER_DIR)/reports/flat_references_$$mode.txt; \
	  FLAT_MODE=$$mode FLAT_LANE_VIEWS=$(LANE_VIEWS) FLAT_REFERENCES=$$references $(LAYOUT) -no_init \
	    scripts/flat_references.tcl > $(CLUSTER_DIR)/reports/flat_references_$$mode.log 2>&1 \
	    && FLAT_MODE=$$mode FLAT_REFERENCES=$$references $(LAYOUT) -no_init scripts/flat_timing.tcl \
	      > $(CLUSTER_DIR)/reports/flat_timing_$$mode.log 2>&1 \
	    && grep -q '^FLAT PASS' $(CLUSTER_DIR)/reports/flat_timing_$$mode.log || status=1; \
	  grep -A3 '^scene' $(CLUSTER_DIR)/reports/flat_timing_$$mode.log; tail -2 $(CLUSTER_DIR)/reports/flat_timing_$$mode.log; \
	done; test $$status -eq 0

clock-insertion: $(CLUSTER_DIR)/final.def $(LANE_DIR)/final.def
	status=0; for mode in func shift; do \
	  FLAT_MODE=$$mode sta -no_init -exit scripts/clock_insertion.tcl > $(CLUSTER_DIR)/reports/clock_insertion_$$mode.log 2>&1 \
	    && grep -q '^INSERTION PASS' $(CLUSTER_DIR)/reports/clock_insertion_$$mode.log || status=1; \
	  grep -A30 '^clock\|^level' $(CLUSTER_DIR)/reports/clock_insertion_$$mode.log | grep -v '^Warning'; \
	done; test $$status -eq 0

# Whole sign-off of the cluster, after the lane's own, and the project's checks across the levels
signoff-cluster: $(CLUSTER_DIR)/final.gds $(LANE_VIEWS)/xtc_lane.lef
	signoff run signoff/xtc_cluster.toml --out $(BUILD)/signoff/xtc_cluster
	$(MAKE) -k flat-timing edge-timing clock-insertion scan-shift-cluster-final scan-capture-cluster-final xcheck-final

# Feed points of the bumps on the M9 straps, for the [power] sources of the cluster's sign-off
.PHONY: bump-sources slvt-share-final vdda-bars signoff
bump-sources: $(CLUSTER_DIR)/floorplan.odb
	python3 scripts/bump_sources.py --def $(CLUSTER_DIR)/floorplan.def --settings flow/xtc_cluster.settings.tcl

slvt-share-final: $(LANE_DIR)/final.def $(CLUSTER_DIR)/final.def
	python3 scripts/slvt_share.py --level xtc_lane=$(LANE_DIR)/final.def --level xtc_cluster=$(CLUSTER_DIR)/final.def

# Spare cells of the final layouts: their reach over each level's placement area and their share of its cells
.PHONY: check-spares
check-spares: $(LANE_DIR)/final.def $(CLUSTER_DIR)/final.def
	status=0; \
	python3 scripts/check_spares.py --level xtc_lane --def $(LANE_DIR)/final.def --spares $(LANE_DIR)/reports/spares.txt \
	  --settings flow/xtc_lane.settings.tcl --lef $(LANE_GDS_LEFS) || status=1; \
	python3 scripts/check_spares.py --level xtc_cluster --def $(CLUSTER_DIR)/final.def \
	  --spares $(CLUSTER_DIR)/reports/spares.txt --settings flow/xtc_cluster.settings.tcl \
	  --lef $(LANE_GDS_LEFS) $(LANE_VIEWS)/xtc_lane.lef views/rx_macro.lef || status=1; \
	test $$status -eq 0

# Drop at the receive macro's VDDA and VSS bars, each slice drawing its share along its own bars
vdda-bars: $(CLUSTER_DIR)/final.def
	python3 scripts/vdda_bars.py --def $(CLUSTER_DIR)/final.def --lef views/rx_macro.lef \
	  --settings flow/xtc_cluster.settings.tcl --report $(CLUSTER_DIR)/reports/vdda_bars.txt

# Drop from the bumps of two builds side by side: worst nodes and their rail ends, load by region,
# and whether the supply wires and feeds are the same (IR_RUNS names each build, as NAME=FOLDER)
IR_RUNS ?= before=build after=build
.PHONY: ir-compare
ir-compare:
	python3 scripts/ir_compare.py --memory-lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(foreach run,$(IR_RUNS),--run $(firstword $(subst =, ,$(run))) $(lastword $(subst =, ,$(run))))

# The cluster's grid rebuilt by GRID_SCRIPT on a routed layout, written as a DEF for a drop trial
GRID_LAYOUT ?= $(CLUSTER_DIR)/final.odb
GRID_SCRIPT ?= flow/xtc_cluster.pdn.tcl
GRID_DEF ?= $(CLUSTER_DIR)/grid_trial.def
.PHONY: grid-trial
grid-trial:
	GRID_TRIAL_ODB=$(GRID_LAYOUT) GRID_TRIAL_SCRIPT=$(GRID_SCRIPT) GRID_TRIAL_DEF=$(GRID_DEF) \
	  LAYOUT_THREADS=3 $(LAYOUT) scripts/grid_trial.tcl > $(GRID_DEF:.def=.log) 2>&1 \
	  || { tail -20 $(GRID_DEF:.def=.log); exit 1; }
	grep -E '^pdn:|connected' $(GRID_DEF:.def=.log)

# Every level rebuilt to GDS, the sign-off command run whole on each, lane first, and the project's
# own checks on the layouts. Every step runs, and the target fails at the end if any step failed.
# SIGNOFF_FLAGS=--release SIGNOFF_RECORD= judges both levels by the release bars, against the
# figures that the last recorded run left in runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD ?= --record
SIGNOFF_SCRIPTS = check-floorplan check-cluster-floorplan scan-shift-lane-final scan-shift-cluster-final \
  scan-capture-lane-final scan-capture-cluster-final xcheck xcheck-final flat-timing edge-timing clock-insertion \
  slvt-share-final vdda-bars check-spares check-abstract ring-rule ring-rule-final amp-write amp-write-final
signoff: $(LANE_DIR)/final.gds $(LANE_DIR)/views/xtc_lane.lef $(CLUSTER_DIR)/final.gds $(LANE_DIR)/synth.v \
  $(CLUSTER_DIR)/synth.v
	status=0; \
	signoff run signoff/xtc_lane.toml $(SIGNOFF_FLAGS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/xtc_lane || status=1; \
	signoff run signoff/xtc_cluster.toml $(SIGNOFF_FLAGS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/xtc_cluster || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check || { echo "FAILED: $$check"; status=1; }; done; \
	test $$status -eq 0

# Each own check once on a bad copy of the routed layouts, expected to fail with its own message.
# The probes need a routed build, so neither CI nor make signoff runs them. PROBES names a subset.
.PHONY: probe-checks
probe-checks:
	LAYOUT="$(LAYOUT)" SIMULATE="$(SIMULATE)" MEMORY_LIB=$(MEMORY_LIB) PROBE_CLUSTER=$(CLUSTER_DIR) \
	  PROBE_LANE=$(LANE_DIR) PROBE_LANE_PLACED=$(LANE_PLACED) PROBE_CLUSTER_PLACED=$(CLUSTER_PLACED) \
	  PROBE_LANE_SYNTH=$(LANE_CELL_SYNTH) \
	  PROBE_CELLS=$(CELLS_DIR) FLAT_THREADS=$(FLAT_THREADS) $(PROBE_EQUIV_ENV) \
	  scripts/probe_checks.sh

# Flat timing tables, hand-off views and the cell count by kind
include timing.mk
include handoff.mk
include cells.mk
include causes.mk
include tools/equiv.mk
