# Equivalence of the routed netlists with their RTL
# The Makefile includes this file after SIGNOFF_SCRIPTS, so that make signoff runs both targets.

.PHONY: equiv-lane-final equiv-cluster-final

equiv-lane-final: $(LANE_DIR)/equiv_final.pass
equiv-cluster-final: $(CLUSTER_DIR)/equiv_final.pass

SIGNOFF_SCRIPTS += equiv-lane-final equiv-cluster-final

EQUIV_THREADS ?= 3
EQUIV_ENV = SYNTH_VT="$(SYNTH_VT)" EQUIV_THREADS=$(EQUIV_THREADS)

$(LANE_DIR)/equiv_final.digest: $(LANE_RTL) tools/eqcheck_final.sh FORCE
	$(write_digest)

$(CLUSTER_DIR)/equiv_final.digest: $(CLUSTER_RTL) views/rx_macro_ss.lib tools/eqcheck_final.sh FORCE
	$(write_digest)

# eqcheck refuses paths through links, so each check runs in the real build folder.
$(LANE_DIR)/equiv_final.pass: $(LANE_DIR)/final.v $(LANE_DIR)/equiv_final.digest
	rm -f $@
	RTL_FILES="$(LANE_RTL)" MACRO_LIBS="$(MEMORY_LIB)" $(EQUIV_ENV) \
	tools/eqcheck_final.sh xtc_lane $(realpath $(LANE_DIR))
	touch $@

$(CLUSTER_DIR)/equiv_final.pass: $(CLUSTER_DIR)/final.v $(CLUSTER_DIR)/equiv_final.digest
	rm -f $@
	RTL_FILES="$(CLUSTER_RTL)" MACRO_LIBS="$(MEMORY_LIB) views/rx_macro_ss.lib" $(EQUIV_ENV) \
	tools/eqcheck_final.sh xtc_cluster $(realpath $(CLUSTER_DIR))
	touch $@

# The lane's check as scripts/probe_checks.sh runs it on a netlist with one gate changed, and the
# line that it must then end with: eqcheck exits 1 on an answer of not equivalent, 2 on none.
PROBE_EQUIV_ENV = EQUIV_COMMAND=tools/eqcheck_final.sh EQUIV_DIFFERS='^equivalence check of the routed xtc_lane: exit 1, no proof' \
  RTL_FILES="$(LANE_RTL)" MACRO_LIBS="$(MEMORY_LIB)" $(EQUIV_ENV)
