# Releases 1.3, 2.2, 3.1 and 4.1: the sequencer's kernel-buffer hold as a
# metal-only ECO of the routed lane of releases 1.2, 2.1, 3.0 and 4.0, and
# each top's routed database unchanged with the new lane

SEQ_PATCHES = eco/seq_rtl.patch eco/seq_unit.patch
SEQ_UNIT = tests/unit/lane_ctl/run.sh tests/unit/lane_ctl/tb_lane_ctl.sv

# Copy a release's patched list with its testbench and unit tests, add the
# lane control unit test, and apply the sequencer's patches. A copy whose
# patch fails is removed, so that it never looks up to date.
# $(1) copy folder, $(2) the release's copy folder, $(3) a file that makes that copy
define seq_copy
$(1)/src.stamp: $(3) $(SEQ_PATCHES) $(SEQ_UNIT) FORCE
	$$(call stamp,$(2)/src.stamp $(SEQ_PATCHES) $(SEQ_UNIT),)
$(1)/rtl/slc_sequencer.v: $(1)/src.stamp
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests
	@cp -r $(2)/rtl $(2)/tb $(2)/tests $(1)/
	@cp -r tests/unit/lane_ctl $(1)/tests/unit/
	@for patch in $(SEQ_PATCHES); do \
	    echo "sequencer: applying $$$$patch to $(1)"; \
	    patch -p1 -s -d $(1) < $$$$patch || { rm -rf $(1)/rtl $(1)/tb $(1)/tests; exit 1; }; \
	done
	@touch $$@
endef
SEQ_BASE_DIR = $(BUILD)/seq_base
SEQ_1200_DIR = $(BUILD)/seq_1200
SEQ_LP_DIR = $(BUILD)/seq_lp
SEQ_SIX_DIR = $(BUILD)/seq_six
$(eval $(call seq_copy,$(SEQ_BASE_DIR),$(ECO_DIR),$(ECO_DIR)/rtl/slc_top_regs.v))
$(eval $(call seq_copy,$(SEQ_1200_DIR),$(ECO_1200_DIR),$(ECO_1200_DIR)/rtl/slc_top_regs.v))
$(eval $(call seq_copy,$(SEQ_LP_DIR),$(ECO_LP_DIR),$(ECO_LP_DIR)/rtl/slc_top_regs.v))
$(eval $(call seq_copy,$(SEQ_SIX_DIR),$(SIX_DIR),$(SIX_DIR)/rtl/slc_cluster.v))
SEQ_BASE_RTL := $(patsubst $(ECO_DIR)/%,$(SEQ_BASE_DIR)/%,$(ECO_RTL_FILES))
SEQ_1200_RTL := $(patsubst $(ECO_1200_DIR)/%,$(SEQ_1200_DIR)/%,$(ECO_1200_RTL_FILES))
SEQ_LP_RTL := $(patsubst $(ECO_LP_DIR)/%,$(SEQ_LP_DIR)/%,$(ECO_LP_RTL_FILES))
SEQ_SIX_RTL := $(patsubst $(SIX_DIR)/%,$(SEQ_SIX_DIR)/%,$(SIX_RTL_FILES))
SEQ_COPIES = $(SEQ_BASE_DIR) $(SEQ_1200_DIR) $(SEQ_LP_DIR) $(SEQ_SIX_DIR)

# The lane control unit test with the new case, which must pass on every
# patched copy and fail on a copy of the present RTL with the test patch
# alone.
SEQ_FAULT_DIR = $(BUILD)/seq_unit_fault
.PHONY: seq-src seq-unit
seq-src: $(SEQ_COPIES:%=%/rtl/slc_sequencer.v)
seq-unit: seq-src
	@for copy in $(SEQ_COPIES); do \
	    echo "sequencer unit test: $$copy"; \
	    SIM_DIR=$(abspath $(BUILD))/seq_unit/$$(basename $$copy) bash $$copy/tests/unit/lane_ctl/run.sh \
	        > $(BUILD)/seq_unit_$$(basename $$copy).log 2>&1 || { tail -20 $(BUILD)/seq_unit_$$(basename $$copy).log; exit 1; }; \
	    grep -h "passed," $(BUILD)/seq_unit_$$(basename $$copy).log; \
	done
	@rm -rf $(SEQ_FAULT_DIR)
	@mkdir -p $(SEQ_FAULT_DIR)/tests/unit
	@cp -r rtl tb $(SEQ_FAULT_DIR)/
	@cp -r tests/unit/lane_ctl $(SEQ_FAULT_DIR)/tests/unit/
	@patch -p1 -s -d $(SEQ_FAULT_DIR) < eco/seq_unit.patch
	@echo "sequencer unit test: the present RTL, which must fail"
	@if SIM_DIR=$(abspath $(SEQ_FAULT_DIR))/sim bash $(SEQ_FAULT_DIR)/tests/unit/lane_ctl/run.sh > $(SEQ_FAULT_DIR)/run.log 2>&1; then \
	    tail -n 3 $(SEQ_FAULT_DIR)/run.log; echo "sequencer unit test: the present RTL passed"; exit 1; fi
	@grep -q "^FAIL .*master kernel read issues in the cycle after its SWAP" $(SEQ_FAULT_DIR)/run.log \
	    || { tail -n 5 $(SEQ_FAULT_DIR)/run.log; echo "sequencer unit test: the present RTL failed elsewhere"; exit 1; }
	@grep -h "^FAIL\|passed," $(SEQ_FAULT_DIR)/run.log

SEQ_STAGE_FILES = tools/eco_stage.tcl eco/seq_patch.tcl eco/trim_wires.py eco/keep_upper.py flow/eco_edit.tcl

# The lane ECO on the routed lane of a release: synthesis of the patched
# list for the equivalence check, the terms of the base netlist, the edits,
# the route of the changed nets, the rebuilt database and its views.
# $(1) ECO level, $(2) base lane level, $(3) patched file list, $(4) copy
# folder, $(5) lane constraints of the mode func, $(6) settings of the base
define seq_lane
$(BUILD)/$(1)/1_synth.stamp: $(4)/rtl/slc_sequencer.v tools/synth.tcl $(6) $(TECH_DIR)/sram_macros.tsv FORCE
	$$(call stamp,$(3) tools/synth.tcl $(6) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/$(1)/1_synth.v: private RTL = $(3)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	$$(call synthesize,$(1),slc_lane,$(5),)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $$@

$(BUILD)/$(1)/eco_terms.tcl: $(BUILD)/$(2)/final.v eco/seq_nets.py
	@mkdir -p $$(@D)/logs
	@python3 eco/seq_nets.py $$< $$@ $(SLOW_LIBS) > $$(@D)/logs/eco_terms.log 2>&1 || { tail -20 $$(@D)/logs/eco_terms.log; exit 1; }
	@grep -h "^seq terms: the patch\|^seq terms: local\|^seq terms: no local" $$(@D)/logs/eco_terms.log

$$(eval $$(call flow_stage,$(1),eco_seq_connect,$(BUILD)/$(2)/11_finish.odb $(BUILD)/$(1)/eco_terms.tcl $(SEQ_STAGE_FILES) $(6),eco_connect.odb))
$$(eval $$(call flow_stage,$(1),eco_route,$(BUILD)/$(1)/eco_connect.odb $(SEQ_STAGE_FILES) $(6),eco_route.def))
$$(eval $$(call flow_stage,$(1),eco_finish,$(BUILD)/$(1)/eco_route.def $(SEQ_STAGE_FILES) $(6),11_finish.odb))
$$(eval $$(call finish_files,$(1)))
$(BUILD)/$(1)/eco_connect.def: $(BUILD)/$(1)/eco_connect.odb ;

$$(eval $$(call spare_list,$(1),slc_lane))
$$(foreach corner,$(CORNERS),$$(eval $$(call routed_view,$(1),slc_lane,$$(corner),$(6))))
$$(foreach corner,$(CORNERS),$$(eval $$(call shift_view,$(1),slc_lane,$$(corner),$(6))))
$$(foreach mode,$(MODES),$$(eval $$(call mode_sdc,$(1),slc_lane,$$(mode),$(6))))
$(BUILD)/$(1)/final/slc_lane.lef: $(BUILD)/$(1)/final/slc_lane_slow.lib ;

# what the ECO changed against the base lane: nets and layers by the DEF,
# and masks by the GDS
$(BUILD)/$(1)/reports/eco_layers.rpt: $(BUILD)/$(2)/final.def $(BUILD)/$(1)/final.def eco/compare_layers.py
	@python3 eco/compare_layers.py $(BUILD)/$(2)/final.def $(BUILD)/$(1)/final.def > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -v " unchanged " $$@
$(BUILD)/$(1)/reports/eco_masks.rpt: $(BUILD)/$(2)/final.gds $(BUILD)/$(1)/final.gds eco/compare_masks.py
	@klayout -zz -r eco/compare_masks.py -rd start=$(BUILD)/$(2)/final.gds -rd final=$(BUILD)/$(1)/final.gds \
	    -rd top=slc_lane -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -v " unchanged, " $$@
$(PICTURE_DIR)/$(1)_change.png: $(BUILD)/$(1)/final.def flow/eco_picture.py eco/compare_layers.py
	@mkdir -p $(PICTURE_DIR)
	@echo "picture: $(1) change"
	@env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd def_path=$(BUILD)/$(1)/final.def \
	    -rd nets=$(BUILD)/$(1)/eco_nets.txt -rd out=$$@ -rd width_px=600 \
	    -rd lefs="$(CELL_LEFS) $$(call macro_views,lef,lane)" > $(BUILD)/$(1)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/eco_picture.log; exit 1; }
	@grep -h "^picture: " $(BUILD)/$(1)/logs/eco_picture.log

.PHONY: flow-$(1) views-$(1)
flow-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/reports/eco_layers.rpt $(BUILD)/$(1)/reports/eco_masks.rpt \
    $(PICTURE_DIR)/$(1).png $(PICTURE_DIR)/$(1)_change.png
views-$(1): $(BUILD)/$(1)/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/slc_lane_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/slc_lane_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/$(1)/final/slc_lane_$(mode).sdc) $(BUILD)/$(1)/final/slc_lane_spares.tsv
endef
$(eval $(call seq_lane,lane_seq,lane,$(SEQ_BASE_RTL),$(SEQ_BASE_DIR),constraints/lane_func.sdc,flow/lane/config.tcl))
$(eval $(call seq_lane,lane_1200_seq,lane_1200,$(SEQ_1200_RTL),$(SEQ_1200_DIR),$(GRADE_SDC)/lane_func.sdc,$(GRADE_LANE_INPUTS)))
$(eval $(call seq_lane,lane_lp_seq,lane_lp,$(SEQ_LP_RTL),$(SEQ_LP_DIR),constraints/lane_func.sdc,$(LP_LANE_INPUTS)))
$(eval $(call seq_lane,lane6_seq,lane6,$(SEQ_SIX_RTL),$(SEQ_SIX_DIR),constraints/lane_func.sdc,$(SIX_LANE_INPUTS) $(wildcard flow/lane6/*.tcl)))

# A top of a release with the new lane: its routed database, netlist and
# parasitics as they stand, its GDS merged with the new lane's, and its own
# views written again from the new lane's. Its sign-off reads the base
# top's synthesis, which the base top's flow target builds besides the
# database.
# $(1) level, $(2) base top level, $(3) lane level, $(4) settings of the base
SEQ_TOP_FILES = 11_finish.odb final.def final.v final.sdc $(foreach corner,$(CORNERS),final_$(corner).spef)
define seq_top
$(BUILD)/$(1)/11_finish.odb: $(BUILD)/$(2)/11_finish.odb
	@mkdir -p $(BUILD)/$(1)/logs
	@for file in $(SEQ_TOP_FILES); do cp $(BUILD)/$(2)/$$$$file $(BUILD)/$(1)/$$$$file.new && mv $(BUILD)/$(1)/$$$$file.new $(BUILD)/$(1)/$$$$file || exit 1; done
	@echo "top: $(1) takes the routed database of $(2)"
$$(eval $$(call finish_files,$(1),$(BUILD)/$(3)/final.gds,$(BUILD)/$(3)/final/slc_lane.lef,$(BUILD)/$(3)/final.def))
$(1)_VIEWS = $(BUILD)/$(3)/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/$(3)/final/slc_lane_$(corner).lib) $(4)
$$(foreach corner,$(CORNERS),$$(eval $$(call routed_view,$(1),slc_cluster,$$(corner),$$($(1)_VIEWS))))
$$(foreach corner,$(CORNERS),$$(eval $$(call shift_view,$(1),slc_cluster,$$(corner),$$($(1)_VIEWS))))
$$(foreach mode,$(MODES),$$(eval $$(call mode_sdc,$(1),slc_cluster,$$(mode),$$($(1)_VIEWS))))
$$(eval $$(call spare_list,$(1),slc_cluster))
$(BUILD)/$(1)/final/slc_cluster.lef: $(BUILD)/$(1)/final/slc_cluster_slow.lib ;

.PHONY: flow-$(1) views-$(1)
flow-$(1): $(BUILD)/$(1)/final.gds $(PICTURE_DIR)/$(1).png $(BUILD)/$(2)/1_synth.v
views-$(1): $(BUILD)/$(1)/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/slc_cluster_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/$(1)/final/slc_cluster_$(mode).sdc) $(BUILD)/$(1)/final/slc_cluster_spares.tsv
endef
$(eval $(call seq_top,cluster_seq,cluster_eco,lane_seq,flow/cluster_eco/config.tcl flow/cluster/config.tcl))
$(eval $(call seq_top,cluster_1200_seq,cluster_1200_eco,lane_1200_seq,$(ECO_1200_INPUTS)))
$(eval $(call seq_top,cluster_lp_seq,cluster_lp,lane_lp_seq,$(LP_CLUSTER_INPUTS) $(wildcard flow/cluster_lp/*.tcl)))
$(eval $(call seq_top,cluster6_seq,cluster6,lane6_seq,$(SIX_CLUSTER_INPUTS) $(wildcard flow/cluster6/*.tcl)))

SEQ_LEVELS = lane_seq cluster_seq lane_1200_seq cluster_1200_seq lane_lp_seq cluster_lp_seq lane6_seq cluster6_seq
.PHONY: flow-seq views-seq
flow-seq: $(SEQ_LEVELS:%=flow-%)
views-seq: $(SEQ_LEVELS:%=views-%)

# Run a lane ECO's stages again on the built base lane, without the flow's
# dependencies, as a planted fault in eco/seq_patch.tcl needs.
.PHONY: $(addprefix seq-rerun-,lane_seq lane_1200_seq lane_lp_seq lane6_seq)
$(addprefix seq-rerun-,lane_seq lane_1200_seq lane_lp_seq lane6_seq): seq-rerun-%:
	$(call pnr_stage,$*,eco_seq_connect)
	$(call pnr_stage,$*,eco_route)
	$(call pnr_stage,$*,eco_finish)

# The project's checks on the levels of each release
# $(1) release copy's suffix, $(2) lane level, $(3) top level, $(4) patched file list, $(5) constraints folder of flat timing
define seq_checks
.PHONY: checks-seq-$(1)
checks-seq-$(1):
	@FLAT_SDC_DIR=$(5) $$(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_seq_$(1) \
	    LANE_NETLIST=$(BUILD)/$(2)/final.v CLUSTER_NETLIST=$(BUILD)/$(3)/final.v \
	    SLVT_LANE_NETLIST=$(BUILD)/$(2)/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/$(3)/final.v \
	    SLVT_LANE_LEF=$(BUILD)/$(2)/final/slc_lane.lef READ_LEVELS_NETLIST=$(BUILD)/$(2)/final.v \
	    XPROP_RTL="$(4)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v" \
	    FLAT_SPEFS='$(BUILD)/$(2)/final_$$$$$$$$corner.spef $(BUILD)/$(3)/final_$$$$$$$$corner.spef' \
	    TARGET_LEVELS="$(2) $(3)" TARGETS_LANE_LEVEL=$(2)
endef
$(eval $(call seq_checks,base,lane_seq,cluster_seq,$(SEQ_BASE_RTL),constraints))
$(eval $(call seq_checks,1200,lane_1200_seq,cluster_1200_seq,$(SEQ_1200_RTL),$(GRADE_SDC)))
$(eval $(call seq_checks,lp,lane_lp_seq,cluster_lp_seq,$(SEQ_LP_RTL),constraints))
$(eval $(call seq_checks,six,lane6_seq,cluster6_seq,$(SEQ_SIX_RTL),constraints))
.PHONY: checks-seq
checks-seq: checks-seq-base checks-seq-1200 checks-seq-lp checks-seq-six

# Each new level's outline, pins and LEF ports against its base level's,
# and each new top's database, netlist and parasitics, which must be its
# base top's files
SEQ_PAIRS = lane:lane_seq lane_1200:lane_1200_seq lane_lp:lane_lp_seq lane6:lane6_seq \
    cluster_eco:cluster_seq cluster_1200_eco:cluster_1200_seq cluster_lp:cluster_lp_seq cluster6:cluster6_seq
seq_macro = $(if $(filter lane%,$(1)),slc_lane,slc_cluster)
.PHONY: seq-outline
seq-outline: $(foreach pair,$(SEQ_PAIRS),$(foreach level,$(subst :, ,$(pair)),$(BUILD)/$(level)/final.def \
    $(BUILD)/$(level)/final/$(call seq_macro,$(level)).lef))
	@status=0; \
	$(foreach pair,$(SEQ_PAIRS),python3 scripts/compare_outline.py --level $(word 2,$(subst :, ,$(pair))) \
	    --macro $(call seq_macro,$(pair)) $(foreach kind,final.def final/$(call seq_macro,$(pair)).lef,\
	    $(BUILD)/$(word 1,$(subst :, ,$(pair)))/$(kind) $(BUILD)/$(word 2,$(subst :, ,$(pair)))/$(kind)) || status=1;) \
	for pair in $(filter cluster%,$(SEQ_PAIRS)); do \
	    same=1; \
	    for file in $(SEQ_TOP_FILES); do \
	        if cmp -s $(BUILD)/$${pair%%:*}/$$file $(BUILD)/$${pair#*:}/$$file; then :; \
	        else echo "seq outline: $${pair#*:}/$$file differs from $${pair%%:*}/$$file"; same=0; status=1; fi; \
	    done; \
	    [ $$same = 0 ] || echo "seq outline: $${pair#*:} holds the database, netlist and parasitics of $${pair%%:*}"; \
	done; \
	if [ $$status = 0 ]; then echo "seq outline: PASS"; else echo "seq outline: FAIL"; exit 1; fi

# Hand-off of each release: both levels' views with a manifest, after the
# outline check against the base levels. LANE_RUN and CLUSTER_RUN name the
# runs of runs/ whose databases they are.
# $(1) release copy's suffix, $(2) lane level, $(3) top level, $(4) release
define seq_handoff
.PHONY: handoff-seq-$(1)
handoff-seq-$(1): $(call handoff_views,$(2),slc_lane) $(call handoff_views,$(3),slc_cluster) scripts/handoff.py
	@$$(MAKE) --no-print-directory seq-outline
	python3 scripts/handoff.py $(BUILD) $(BUILD)/handoff_seq_$(1) "lane=$$(LANE_RUN)" "cluster=$$(CLUSTER_RUN)" \
	    lane_build=$(2) top=$(3) release=$(4)
endef
$(eval $(call seq_handoff,base,lane_seq,cluster_seq,1.3))
$(eval $(call seq_handoff,1200,lane_1200_seq,cluster_1200_seq,2.2))
$(eval $(call seq_handoff,lp,lane_lp_seq,cluster_lp_seq,3.1))
$(eval $(call seq_handoff,six,lane6_seq,cluster6_seq,4.1))
