# Tool commands for the Makefile's steps (tools/README.rst says which tool runs which step)

LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit
SYNTH_THREADS ?= 8
SYNTH_VT ?= R L SL

MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Synthesis of the lane, memories as macros
$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.digest
	mkdir -p $(LANE_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_FILES="$(LANE_RTL)" SYNTH_BLACKBOXES="" SYNTH_SDC=constraints/xtc_lane.func.sdc \
	SYNTH_MACRO_LIBS="$(MEMORY_LIB)" SYNTH_MACRO_LEFS="$(MEMORY_LEF)" \
	gatesyn --run-record $(LANE_DIR)/synth_record.json tools/synth.tcl xtc_lane $(LANE_DIR) \
	  > $(LANE_DIR)/synth.log 2>&1 || { tail -20 $(LANE_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(LANE_DIR)/synth.log
	cat $(LANE_DIR)/synth_vt.txt

# Synthesis of the cluster, the hardened lanes and the receive macro as black boxes
$(CLUSTER_DIR)/synth.v: $(CLUSTER_DIR)/synth.digest
	mkdir -p $(CLUSTER_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_FILES="$(CLUSTER_RTL)" SYNTH_BLACKBOXES="xtc_lane rx_macro" SYNTH_SDC=constraints/xtc_cluster.func.sdc \
	SYNTH_MACRO_LIBS="$(MEMORY_LIB) $(wildcard views/rx_macro_ss.lib)" \
	SYNTH_MACRO_LEFS="$(MEMORY_LEF) $(wildcard views/rx_macro.lef)" \
	gatesyn --run-record $(CLUSTER_DIR)/synth_record.json tools/synth.tcl xtc_cluster $(CLUSTER_DIR) \
	  > $(CLUSTER_DIR)/synth.log 2>&1 || { tail -20 $(CLUSTER_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(CLUSTER_DIR)/synth.log
	cat $(CLUSTER_DIR)/synth_vt.txt

$(LANE_DIR)/equiv.digest: $(LANE_RTL) tools/eqcheck_lane.sh FORCE
	$(write_digest)

# Equivalence of the placed lane with its RTL
# eqcheck refuses paths through links, so it runs in the real build folder.
$(LANE_DIR)/equiv.pass: $(LANE_DIR)/placed.v $(LANE_DIR)/equiv.digest
	LANE_RTL="$(LANE_RTL)" SYNTH_VT="$(SYNTH_VT)" MEMORY_LIB=$(MEMORY_LIB) \
	tools/eqcheck_lane.sh $(realpath $(LANE_DIR))
	touch $@
