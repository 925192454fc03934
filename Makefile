# Vasteras-XTC build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

LANE_DIR = build/xtc_lane
CLUSTER_DIR = build/xtc_cluster

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/xtc_lane.json)
CLUSTER_RTL := $(call design_files,design.json)

include tools/tools.mk

.PHONY: synth-lane floorplan-lane place-lane check-floorplan equiv-lane synth-cluster

synth-lane: $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
place-lane: $(LANE_DIR)/placed.def
check-floorplan: $(LANE_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/placed.def --settings flow/xtc_lane.settings.tcl \
	  --floorplan-def $(LANE_DIR)/floorplan.def
equiv-lane: $(LANE_DIR)/equiv.pass
synth-cluster: $(CLUSTER_DIR)/synth.v

# Lane layout
LANE_FLOW = flow/xtc_lane.settings.tcl flow/read_libraries.tcl
LANE_ENV = NETLIST=$(LANE_DIR)/synth.v SDC_FILE=constraints/xtc_lane.func.sdc \
  RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(LANE_DIR)/reports

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v constraints/xtc_lane.func.sdc $(LANE_FLOW) \
  flow/xtc_lane.floorplan.tcl flow/xtc_lane.pdn.tcl flow/scan_swap.tcl
	mkdir -p $(LANE_DIR)/reports
	$(LANE_ENV) $(LAYOUT) flow/xtc_lane.floorplan.tcl > $(LANE_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/floorplan.log; exit 1; }
	grep -E '^outline|^Design area' $(LANE_DIR)/floorplan.log

$(LANE_DIR)/placed.def: $(LANE_DIR)/floorplan.odb $(LANE_FLOW) flow/xtc_lane.place.tcl flow/scan_stitch.tcl
	$(LANE_ENV) $(LAYOUT) flow/xtc_lane.place.tcl > $(LANE_DIR)/place.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/place.log; exit 1; }
	cat $(LANE_DIR)/reports/place_slack.txt $(LANE_DIR)/reports/place_area.txt

$(LANE_DIR)/placed.v: $(LANE_DIR)/placed.def
