# Release 1.3's metal-only change on release 1.2's routed layouts, kept for reference. The Makefile
# no longer includes this file. It ran as change.mk at commit 17cd70b, with the patches in eco/,
# flow/change_route.tcl and flow/*.change.tcl, which also stay.
#
# Release 1.2 is rebuilt from its own commit, with that commit's Makefile and scripts, in
# $(BASE_DIR), and its routed files must equal those of run r26 (views/release-1.2/layout.sha256).
# Each level then takes the patches in CHANGES_<level>, in order: spare cells joined by their
# metal alone, routed on M2 to M4 with every other wire held (flow/change_route.tcl), then the
# checks, netlist, parasitics and reports of the finished layout (flow/<level>.change.tcl).

CHANGES_xtc_lane = eco/xtc_lane.ring_rule.tcl
CHANGES_xtc_cluster = eco/xtc_cluster.ring_rule.tcl
BASE_LANE = $(BASE_DIR)/build/xtc_lane
BASE_CLUSTER = $(BASE_DIR)/build/xtc_cluster
BASE_TARGETS = final-lane views-lane gds-lane final-cluster gds-cluster
BASE_FILES = $(foreach level,xtc_lane xtc_cluster,$(foreach file,final.def final.v final.spef,build/$(level)/$(file)))

# The base's own make decides what it rebuilds, so this runs every time; the checksum file is
# rewritten only when the base's routed files change. The sub-make gets none of this make's flags.
.PHONY: base-layout
base-layout: $(BASE_DIR)/layout.sha256

$(BASE_DIR)/layout.sha256: FORCE
	@if [ ! -f $(BASE_DIR)/Makefile ]; then \
	  echo "release 1.2: extracting commit $(BASE_COMMIT) into $(BASE_DIR)"; \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR) \
	    || { rm -rf $(BASE_DIR); echo "release 1.2: git archive $(BASE_COMMIT) failed"; exit 1; }; \
	fi
	cd $(BASE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make $(BASE_TARGETS) \
	  LAYOUT_THREADS=$(LAYOUT_THREADS) SYNTH_THREADS=$(SYNTH_THREADS) > build-release-1.2.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/build-release-1.2.log; exit 1; }
	cd $(BASE_DIR) && sha256sum $(BASE_FILES) > $(CURDIR)/$@.new
	grep -v '^#' views/release-1.2/layout.sha256 | diff - $@.new \
	  || { echo "release 1.2: the rebuilt layout differs from run r26's (views/release-1.2/layout.sha256)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "release 1.2: $(BASE_DIR) equals run r26's routed layouts"

ifneq ($(LAYOUT_FROM),rtl)

# Scan chain orders and the reports that the checks on the layout read stay those of the base
BASE_REPORTS = scan_chains.txt scan_chains_ordered.txt

# A change stage: $(call change_stage,LEVEL,DIR,BASE,LEFS,ENV)
define change_stage
mkdir -p $(2)/reports
for report in $(BASE_REPORTS); do cp $(3)/reports/$$report $(2)/reports/ || exit 1; done
cp $(3)/final.def $(2)/change_start.def
rm -f $(2)/reports/change_*
start=$$(date +%s); \
echo "name master change" > $(2)/reports/change_spares.txt; \
for patch in $(CHANGES_$(1)); do \
  name=$$(basename $$patch .tcl); name=$${name#$(1).}; \
  PLATFORM_DIR=$(PLATFORM_DIR) CHANGE_SETTINGS=flow/$(1).settings.tcl CHANGE_LEFS="$(4)" \
    CHANGE_BASE_DEF=$(2)/change_start.def CHANGE_PATCH=$$patch CHANGE_NAME=$$name \
    RESULTS_DIR=$(2) REPORTS_DIR=$(2)/reports LAYOUT_THREADS=$(LAYOUT_THREADS) \
    $(LAYOUT) flow/change_route.tcl > $(2)/change_$$name.log 2>&1 \
    || { tail -20 $(2)/change_$$name.log; exit 1; }; \
  grep '^change:' $(2)/change_$$name.log; \
  mv $(2)/change.def $(2)/change_start.def; \
  tail -n +2 $(2)/reports/change_$${name}_spares.txt >> $(2)/reports/change_spares.txt; \
  cat $(2)/reports/change_$${name}_nets.txt >> $(2)/reports/change_nets.txt; \
done; \
mv $(2)/change_start.def $(2)/change.def; \
$(5) SPARES_USED=$(2)/reports/change_spares.txt $(LAYOUT) flow/$(1).change.tcl > $(2)/change.log 2>&1 \
  || { tail -20 $(2)/change.log; exit 1; }; \
echo "change stage of $(1): $$(( $$(date +%s) - start )) s at $(LAYOUT_THREADS) threads" | tee $(2)/reports/change_time.txt
grep '^router markers\|^spares:' $(2)/change.log
cat $(2)/reports/final_slack.txt
endef

$(LANE_DIR)/change.digest: $(BASE_DIR)/layout.sha256 $(CHANGES_xtc_lane) flow/change_route.tcl flow/xtc_lane.change.tcl \
  flow/spares_report.tcl $(LANE_LAYOUT_TCL) FORCE
	$(write_digest)

$(LANE_DIR)/final.def: $(LANE_DIR)/change.digest
	$(call change_stage,xtc_lane,$(LANE_DIR),$(BASE_LANE),,$(LANE_STAGE_ENV))

$(CLUSTER_DIR)/change.digest: $(BASE_DIR)/layout.sha256 $(CHANGES_xtc_cluster) flow/change_route.tcl \
  flow/xtc_cluster.change.tcl flow/spares_report.tcl $(CLUSTER_LAYOUT_TCL) FORCE
	$(write_digest)

$(CLUSTER_DIR)/final.def: $(CLUSTER_DIR)/change.digest
	$(call change_stage,xtc_cluster,$(CLUSTER_DIR),$(BASE_CLUSTER),views/rx_macro.lef $(LANE_VIEWS)/xtc_lane.lef,$(CLUSTER_STAGE_ENV))

# The release's placement, for the floorplan checks
$(BASE_LANE)/placed.def $(BASE_CLUSTER)/placed.def: $(BASE_DIR)/layout.sha256

endif

# Both levels from the RTL through every layout stage and sign-off, with release 1.1's pins, in a
# folder of their own. This is the start of the next build on all layers. It records no figures.
FROM_RTL_BUILD = build/from-rtl

.PHONY: signoff-from-rtl
signoff-from-rtl:
	$(MAKE) signoff LAYOUT_FROM=rtl BUILD=$(FROM_RTL_BUILD) SIGNOFF_RECORD=

ifeq ($(LAYOUT_FROM),rtl)
$(BUILD)/configs/%.toml: signoff/%.toml scripts/from_rtl_config.py
	mkdir -p $(@D)
	python3 scripts/from_rtl_config.py --config $< --level $* --build $(BUILD) --out $@
endif

# The RTL of release 1.3 is release 1.2's with the patches in eco/ and nothing else
RTL_PATCHES = eco/ring_rule.rtl.patch

.PHONY: check-rtl-change
check-rtl-change:
	rm -rf $(BUILD)/rtl-change && mkdir -p $(BUILD)/rtl-change
	git archive $(BASE_COMMIT) rtl | tar -x -C $(BUILD)/rtl-change
	for patch in $(RTL_PATCHES); do patch -d $(BUILD)/rtl-change -p1 --quiet < $$patch || exit 1; done
	diff -r $(BUILD)/rtl-change/rtl rtl
	@echo "RTL CHANGE PASS: rtl/ is release 1.2's RTL with $(RTL_PATCHES)"

# Registers whose logic the new RTL changes, from the synthesis of release 1.2 and of the new RTL,
# from which the patches in eco/ are derived
CHANGED_SCOPE = u_ring.u_node.

.PHONY: changed-cone
changed-cone: $(BASE_DIR)/layout.sha256 $(LANE_DIR)/synth.v $(CLUSTER_DIR)/synth.v
	mkdir -p $(LANE_DIR)/reports $(CLUSTER_DIR)/reports
	python3 scripts/changed_cone.py --old $(BASE_LANE)/synth.v --new $(LANE_DIR)/synth.v --scope $(CHANGED_SCOPE) \
	  --report $(LANE_DIR)/reports/changed_cone.txt
	python3 scripts/changed_cone.py --old $(BASE_CLUSTER)/synth.v --new $(CLUSTER_DIR)/synth.v --scope $(CHANGED_SCOPE) \
	  --report $(CLUSTER_DIR)/reports/changed_cone.txt

# Pictures of each level's change: the cells around it and the changed nets' wires alone
.PHONY: change-pictures
change-pictures: $(LANE_DIR)/final.def $(CLUSTER_DIR)/final.def $(LANE_VIEWS)/xtc_lane.lef
	PICTURE_DEF=$(LANE_DIR)/final.def PICTURE_LEFS= PICTURE_NETS=$(LANE_DIR)/reports/change_nets.txt \
	  PICTURE_PNG=$(LANE_DIR)/change.png PICTURE_WIDTH=900 $(PICTURE:flow/picture.tcl=flow/change_picture.tcl) \
	  > $(LANE_DIR)/change_picture.log 2>&1 || { tail -20 $(LANE_DIR)/change_picture.log; exit 1; }
	PICTURE_DEF=$(CLUSTER_DIR)/final.def PICTURE_LEFS="views/rx_macro.lef $(LANE_VIEWS)/xtc_lane.lef" \
	  PICTURE_NETS=$(CLUSTER_DIR)/reports/change_nets.txt PICTURE_PNG=$(CLUSTER_DIR)/change.png PICTURE_WIDTH=900 \
	  $(PICTURE:flow/picture.tcl=flow/change_picture.tcl) \
	  > $(CLUSTER_DIR)/change_picture.log 2>&1 || { tail -20 $(CLUSTER_DIR)/change_picture.log; exit 1; }
	grep -h '^picture:' $(LANE_DIR)/change_picture.log $(CLUSTER_DIR)/change_picture.log

# Masks that the change touched, from the XOR of each GDS layer against release 1.2's: M1 to M4 and
# V1 to V3 may differ, nothing else
CHANGE_MASKS = M1 V1 M2 V2 M3 V3 M4
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
ifneq ($(LAYOUT_FROM),rtl)
SIGNOFF_SCRIPTS += change-masks
endif

.PHONY: change-masks
change-masks: $(LANE_DIR)/final.gds $(CLUSTER_DIR)/final.gds $(BASE_DIR)/layout.sha256
	status=0; for level in xtc_lane xtc_cluster; do \
	  $(GDS_PYTHON) scripts/gds_layer_diff.py --old $(BASE_DIR)/build/$$level/final.gds --new $(BUILD)/$$level/final.gds \
	    --top $$level --allowed $(CHANGE_MASKS) --report $(BUILD)/$$level/reports/change_masks.txt \
	    > $(BUILD)/$$level/change_masks.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/$$level/change_masks.log; \
	done; test $$status -eq 0
