# The metal-only ECO of the lanes of releases 1.3, 2.2, 3.1 and 4.1 (the
# sequencer's kernel-buffer hold on the routed lanes of 1.2, 2.1, 3.0 and
# 4.0), its tops, checks and hand-offs. Releases 1.4, 2.3, 3.2 and 4.2 lay
# their lanes out anew from lists that carry the sequencer patch, so they
# need none of this: the Makefile reads this file only with SEQ_ECO set
# (make SEQ_ECO=1 flow-seq), and neither make signoff nor CI runs it. The
# releases were built and signed off with it at commit 371c685.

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


$(eval $(call kept_top,cluster_seq,cluster_eco,lane_seq,flow/cluster_eco/config.tcl flow/cluster/config.tcl))
$(eval $(call kept_top,cluster_1200_seq,cluster_1200_eco,lane_1200_seq,$(ECO_1200_INPUTS)))
$(eval $(call kept_top,cluster_lp_seq,cluster_lp,lane_lp_seq,$(LP_CLUSTER_INPUTS) $(wildcard flow/cluster_lp/*.tcl)))
$(eval $(call kept_top,cluster6_seq,cluster6,lane6_seq,$(SIX_CLUSTER_INPUTS) $(wildcard flow/cluster6/*.tcl)))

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
.PHONY: seq-outline
seq-outline: $(foreach pair,$(SEQ_PAIRS),$(foreach level,$(subst :, ,$(pair)),$(BUILD)/$(level)/final.def \
    $(BUILD)/$(level)/final/$(call level_macro,$(level)).lef))
	@status=0; \
	$(foreach pair,$(SEQ_PAIRS),python3 scripts/compare_outline.py --level $(word 2,$(subst :, ,$(pair))) \
	    --macro $(call level_macro,$(pair)) $(foreach kind,final.def final/$(call level_macro,$(pair)).lef,\
	    $(BUILD)/$(word 1,$(subst :, ,$(pair)))/$(kind) $(BUILD)/$(word 2,$(subst :, ,$(pair)))/$(kind)) || status=1;) \
	for pair in $(filter cluster%,$(SEQ_PAIRS)); do \
	    same=1; \
	    for file in $(KEPT_TOP_FILES); do \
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

# sign-off of each top after its lane
signoff-cluster_seq: signoff-lane_seq
signoff-cluster_1200_seq: signoff-lane_1200_seq
signoff-cluster_lp_seq: signoff-lane_lp_seq
signoff-cluster6_seq: signoff-lane6_seq
SEQ_PICTURES = lane_seq lane_seq_change lane_1200_seq lane_1200_seq_change lane_lp_seq lane_lp_seq_change lane6_seq \
    lane6_seq_change cluster_seq cluster_1200_seq cluster_lp_seq cluster6_seq
