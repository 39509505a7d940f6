# Releases 1.4, 2.3, 3.2 and 4.2: the fill's held-sample reload. An FBUF
# write with an odd count leaves the last preloaded sample in the low half
# of the word that the fill completes next; the stream port reads that word
# back and keeps the sample. Each lane is laid out anew from its release's
# list with the patch, on the outline and pins of the lane that it
# replaces, and each top keeps its routed database with the new lane.

FILL_PATCHES = eco/fill_rtl.patch eco/fill_unit.patch
FILL_UNIT = tests/unit/datapath/run.sh tests/unit/datapath/tb_slc_datapath.sv

# Copy a release 1.3, 2.2, 3.1 or 4.1 list (with the sequencer's patches)
# with its testbench and unit tests, add the datapath unit test, and apply
# the fill's patches. A copy whose patch fails is removed, so that it never
# looks up to date.
# $(1) copy folder, $(2) the copy of the release that it follows
define fill_copy
$(1)/src.stamp: $(2)/rtl/slc_sequencer.v $(FILL_PATCHES) $(FILL_UNIT) FORCE
	$$(call stamp,$(2)/src.stamp $(FILL_PATCHES) $(FILL_UNIT),)
$(1)/rtl/slc_stream_port.v: $(1)/src.stamp
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests
	@cp -r $(2)/rtl $(2)/tb $(2)/tests $(1)/
	@cp -r tests/unit/datapath $(1)/tests/unit/
	@for patch in $(FILL_PATCHES); do \
	    echo "fill: applying $$$$patch to $(1)"; \
	    patch -p1 -s -d $(1) < $$$$patch || { rm -rf $(1)/rtl $(1)/tb $(1)/tests; exit 1; }; \
	done
	@touch $$@
endef
FILL_BASE_DIR = $(BUILD)/fill_base
FILL_1200_DIR = $(BUILD)/fill_1200
FILL_LP_DIR = $(BUILD)/fill_lp
FILL_SIX_DIR = $(BUILD)/fill_six
$(eval $(call fill_copy,$(FILL_BASE_DIR),$(SEQ_BASE_DIR)))
$(eval $(call fill_copy,$(FILL_1200_DIR),$(SEQ_1200_DIR)))
$(eval $(call fill_copy,$(FILL_LP_DIR),$(SEQ_LP_DIR)))
$(eval $(call fill_copy,$(FILL_SIX_DIR),$(SEQ_SIX_DIR)))
FILL_BASE_RTL := $(patsubst $(SEQ_BASE_DIR)/%,$(FILL_BASE_DIR)/%,$(SEQ_BASE_RTL))
FILL_1200_RTL := $(patsubst $(SEQ_1200_DIR)/%,$(FILL_1200_DIR)/%,$(SEQ_1200_RTL))
FILL_LP_RTL := $(patsubst $(SEQ_LP_DIR)/%,$(FILL_LP_DIR)/%,$(SEQ_LP_RTL))
FILL_SIX_RTL := $(patsubst $(SEQ_SIX_DIR)/%,$(FILL_SIX_DIR)/%,$(SEQ_SIX_RTL))
FILL_COPIES = $(FILL_BASE_DIR) $(FILL_1200_DIR) $(FILL_LP_DIR) $(FILL_SIX_DIR)

# The datapath unit test with the new case, and the lane control unit test,
# on every patched copy. The datapath test must fail on a copy of release
# 1.3's and of release 3.1's list with the test patch alone, at the new
# case's first check, and on a copy of release 1.4's and 3.2's list with
# the mutant that survives the lanes' sign-off (bit 13 of the reloaded
# half from buffer 0 stuck at 1), at a sample of buffer 0.
FILL_FAULT_DIR = $(BUILD)/fill_unit_fault
FILL_MUTANT = tests/faults/fill_low_bit13.patch
.PHONY: fill-src fill-unit
fill-src: $(FILL_COPIES:%=%/rtl/slc_stream_port.v)
fill-unit: fill-src $(FILL_MUTANT)
	@for copy in $(FILL_COPIES); do \
	    case $$copy in *_1200) grade=$$copy/rtl/grade_1200 ;; *_lp|*_six) grade=$$copy/rtl/lp ;; *) grade= ;; esac; \
	    name=$$(basename $$copy); \
	    echo "fill unit test: datapath on $$copy$${grade:+ with $$grade}"; \
	    GRADE_DIR=$$grade BUILD_DIR=$(abspath $(BUILD))/fill_unit/$$name/datapath bash $$copy/tests/unit/datapath/run.sh \
	        > $(BUILD)/fill_unit_$$name.log 2>&1 || { tail -20 $(BUILD)/fill_unit_$$name.log; exit 1; }; \
	    grep -h " checks, " $(BUILD)/fill_unit_$$name.log; \
	    echo "fill unit test: lane control on $$copy"; \
	    SIM_DIR=$(abspath $(BUILD))/fill_unit/$$name/lane_ctl bash $$copy/tests/unit/lane_ctl/run.sh \
	        > $(BUILD)/fill_unit_$${name}_ctl.log 2>&1 || { tail -20 $(BUILD)/fill_unit_$${name}_ctl.log; exit 1; }; \
	    grep -h "passed," $(BUILD)/fill_unit_$${name}_ctl.log; \
	done
	@for release in base lp; do \
	    fault=$(FILL_FAULT_DIR)/$$release; \
	    rm -rf $$fault; mkdir -p $$fault/tests/unit; \
	    cp -r $(BUILD)/seq_$$release/rtl $(BUILD)/seq_$$release/tb $$fault/; \
	    cp -r tests/unit/datapath $$fault/tests/unit/; \
	    patch -p1 -s -d $$fault < eco/fill_unit.patch || exit 1; \
	    grade=; [ $$release = lp ] && grade=$$fault/rtl/lp; \
	    echo "fill unit test: release $$release's list before the patch, which must fail"; \
	    if GRADE_DIR=$$grade BUILD_DIR=$(abspath $(FILL_FAULT_DIR))/$$release/sim bash $$fault/tests/unit/datapath/run.sh \
	        > $$fault/run.log 2>&1; then tail -n 3 $$fault/run.log; echo "fill unit test: the list before the patch passed"; exit 1; fi; \
	    grep -q "^ERROR cycle [0-9]*: odd preload: sample 4 of buffer 1 reads" $$fault/run.log \
	        || { tail -n 5 $$fault/run.log; echo "fill unit test: the list before the patch failed elsewhere"; exit 1; }; \
	    grep -m 1 "^ERROR" $$fault/run.log; grep -h " checks, " $$fault/run.log; \
	done
	@for release in base lp; do \
	    mutant=$(FILL_FAULT_DIR)/mutant_$$release; \
	    rm -rf $$mutant; mkdir -p $$mutant; \
	    cp -r $(BUILD)/fill_$$release/rtl $(BUILD)/fill_$$release/tb $(BUILD)/fill_$$release/tests $$mutant/; \
	    patch -p1 -s -d $$mutant < $(FILL_MUTANT) || exit 1; \
	    grade=; [ $$release = lp ] && grade=$$mutant/rtl/lp; \
	    echo "fill unit test: release $$release's patched list with sign-off's surviving mutant, which must fail"; \
	    if GRADE_DIR=$$grade BUILD_DIR=$(abspath $(FILL_FAULT_DIR))/mutant_$$release/sim bash $$mutant/tests/unit/datapath/run.sh \
	        > $$mutant/run.log 2>&1; then tail -n 3 $$mutant/run.log; echo "fill unit test: the mutant passed"; exit 1; fi; \
	    grep -q "^ERROR cycle [0-9]*: odd preload: sample [0-9]* of buffer 0 reads" $$mutant/run.log \
	        || { tail -n 5 $$mutant/run.log; echo "fill unit test: the mutant failed elsewhere"; exit 1; }; \
	    grep -m 1 "^ERROR" $$mutant/run.log; grep -h " checks, " $$mutant/run.log; \
	done

# Lane levels: synthesis of the patched list, and every layout stage of
# the level that it replaces, with that level's settings and the outline
# and pins of the lane that the releases' tops were built with.
FILL_LANES = lane_fill lane_1200_fill lane_lp_fill lane6_fill
lane_fill_COPY = $(FILL_BASE_DIR)
lane_fill_RTL = $(FILL_BASE_RTL)
lane_fill_SDC = constraints/lane_func.sdc
lane_fill_INPUTS = $(wildcard flow/lane/*.tcl) flow/lane_1200/floorplan.tcl flow/pins_from_def.tcl $(BUILD)/lane/final.def
lane_1200_fill_COPY = $(FILL_1200_DIR)
lane_1200_fill_RTL = $(FILL_1200_RTL)
lane_1200_fill_SDC = $(GRADE_SDC)/lane_func.sdc
lane_1200_fill_INPUTS = $(GRADE_LANE_INPUTS) $(wildcard flow/lane_1200/*.tcl)
lane_lp_fill_COPY = $(FILL_LP_DIR)
lane_lp_fill_RTL = $(FILL_LP_RTL)
lane_lp_fill_SDC = constraints/lane_func.sdc
lane_lp_fill_INPUTS = $(LP_LANE_INPUTS) $(wildcard flow/lane_lp/*.tcl)
lane6_fill_COPY = $(FILL_SIX_DIR)
lane6_fill_RTL = $(FILL_SIX_RTL)
lane6_fill_SDC = constraints/lane_func.sdc
lane6_fill_INPUTS = $(SIX_LANE_INPUTS) $(wildcard flow/lane6/*.tcl) flow/pins_from_def.tcl $(BUILD)/lane6/final.def

# $(1) level
define fill_lane
$(BUILD)/$(1)/1_synth.stamp: $($(1)_COPY)/rtl/slc_stream_port.v tools/synth.tcl $($(1)_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$$(call stamp,$($(1)_RTL) tools/synth.tcl $($(1)_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/$(1)/1_synth.v: private RTL = $($(1)_RTL)
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	$$(call synthesize,$(1),slc_lane,$($(1)_SDC),)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $$@
$(BUILD)/$(1)/5_gplace.def: $(BUILD)/$(1)/5_gplace.odb ;
$(BUILD)/$(1)/7_dplace.def: $(BUILD)/$(1)/7_dplace.odb ;
$(BUILD)/$(1)/final/slc_lane.lef: $(BUILD)/$(1)/final/slc_lane_slow.lib ;

.PHONY: synth-$(1) gplace-$(1) flow-$(1) views-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
gplace-$(1): $(BUILD)/$(1)/5_gplace.odb
flow-$(1): $(BUILD)/$(1)/final.gds $(PICTURE_DIR)/$(1).png $(PICTURE_DIR)/$(1)_spares.png
views-$(1): $(BUILD)/$(1)/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/slc_lane_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/slc_lane_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/$(1)/final/slc_lane_$(mode).sdc) $(BUILD)/$(1)/final/slc_lane_spares.tsv
endef
$(foreach level,$(FILL_LANES),$(eval $(call fill_lane,$(level))))
$(foreach level,$(FILL_LANES),$(foreach step,$(LP_STAGES),$(eval $(call flow_stage,$(level),$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/$(level)/$(word 2,$(subst :, ,$(step))) $($(level)_INPUTS),$(word 1,$(subst :, ,$(step))).odb))))
$(foreach level,$(FILL_LANES),$(eval $(call finish_files,$(level))))
$(foreach level,$(FILL_LANES),$(eval $(call spare_list,$(level),slc_lane)))
$(foreach level,$(FILL_LANES),$(foreach corner,$(CORNERS),$(eval $(call routed_view,$(level),slc_lane,$(corner),$($(level)_INPUTS)))))
$(foreach level,$(FILL_LANES),$(foreach corner,$(CORNERS),$(eval $(call shift_view,$(level),slc_lane,$(corner),$($(level)_INPUTS)))))
$(foreach level,$(FILL_LANES),$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(level),slc_lane,$(mode),$($(level)_INPUTS)))))

# A top of a release with a new lane: its routed database, netlist and
# parasitics as they stand, its GDS merged with the new lane's, and its own
# views written again from the new lane's. Its sign-off reads the base
# top's synthesis, which the base top's flow target builds besides the
# database.
# $(1) level, $(2) base top level, $(3) lane level, $(4) settings of the base
KEPT_TOP_FILES = 11_finish.odb final.def final.v final.sdc $(foreach corner,$(CORNERS),final_$(corner).spef)
define kept_top
$(BUILD)/$(1)/11_finish.odb: $(BUILD)/$(2)/11_finish.odb
	@mkdir -p $(BUILD)/$(1)/logs
	@for file in $(KEPT_TOP_FILES); do cp $(BUILD)/$(2)/$$$$file $(BUILD)/$(1)/$$$$file.new && mv $(BUILD)/$(1)/$$$$file.new $(BUILD)/$(1)/$$$$file || exit 1; done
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

# Tops: each release's routed top as it stands, with the new lane's GDS
# merged and its views written again from the new lane's.
$(eval $(call kept_top,cluster_fill,cluster_eco,lane_fill,flow/cluster_eco/config.tcl flow/cluster/config.tcl))
$(eval $(call kept_top,cluster_1200_fill,cluster_1200_eco,lane_1200_fill,$(ECO_1200_INPUTS)))
$(eval $(call kept_top,cluster_lp_fill,cluster_lp,lane_lp_fill,$(LP_CLUSTER_INPUTS) $(wildcard flow/cluster_lp/*.tcl)))
$(eval $(call kept_top,cluster6_fill,cluster6,lane6_fill,$(SIX_CLUSTER_INPUTS) $(wildcard flow/cluster6/*.tcl)))

FILL_LEVELS = lane_fill cluster_fill lane_1200_fill cluster_1200_fill lane_lp_fill cluster_lp_fill lane6_fill cluster6_fill
.PHONY: flow-fill views-fill
flow-fill: $(FILL_LEVELS:%=flow-%)
views-fill: $(FILL_LEVELS:%=views-%)

# The project's checks on the levels of each release
# $(1) release copy's suffix, $(2) lane level, $(3) top level, $(4) patched file list, $(5) constraints folder of flat timing
define fill_checks
.PHONY: checks-fill-$(1)
checks-fill-$(1):
	@FLAT_SDC_DIR=$(5) $$(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_fill_$(1) \
	    LANE_NETLIST=$(BUILD)/$(2)/final.v CLUSTER_NETLIST=$(BUILD)/$(3)/final.v \
	    SLVT_LANE_NETLIST=$(BUILD)/$(2)/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/$(3)/final.v \
	    SLVT_LANE_LEF=$(BUILD)/$(2)/final/slc_lane.lef READ_LEVELS_NETLIST=$(BUILD)/$(2)/final.v \
	    XPROP_RTL="$(4)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/$(2)/final.v $(BUILD)/$(3)/final.v" \
	    FLAT_SPEFS='$(BUILD)/$(2)/final_$$$$$$$$corner.spef $(BUILD)/$(3)/final_$$$$$$$$corner.spef' \
	    TARGET_LEVELS="$(2) $(3)" TARGETS_LANE_LEVEL=$(2)
endef
$(eval $(call fill_checks,base,lane_fill,cluster_fill,$(FILL_BASE_RTL),constraints))
$(eval $(call fill_checks,1200,lane_1200_fill,cluster_1200_fill,$(FILL_1200_RTL),$(GRADE_SDC)))
$(eval $(call fill_checks,lp,lane_lp_fill,cluster_lp_fill,$(FILL_LP_RTL),constraints))
$(eval $(call fill_checks,six,lane6_fill,cluster6_fill,$(FILL_SIX_RTL),constraints))
.PHONY: checks-fill
checks-fill: checks-fill-base checks-fill-1200 checks-fill-lp checks-fill-six

# Each new lane's outline, pins, block places and LEF against the lane of
# releases 1.1, 2.0, 3.0 or 4.0 whose abstract its release's top was routed
# on (the lanes of 1.2 to 4.1 kept it), the LEF statement for statement in
# any pin order; and each new top's database, netlist and parasitics, which
# must be its base top's files.
fill-outline: scripts/compare_lef.py
level_macro = $(if $(filter lane%,$(1)),slc_lane,slc_cluster)
FILL_PAIRS = lane:lane_fill lane_1200:lane_1200_fill lane_lp:lane_lp_fill lane6:lane6_fill \
    cluster_eco:cluster_fill cluster_1200_eco:cluster_1200_fill cluster_lp:cluster_lp_fill cluster6:cluster6_fill
.PHONY: fill-outline
fill-outline: $(foreach pair,$(FILL_PAIRS),$(foreach level,$(subst :, ,$(pair)),$(BUILD)/$(level)/final.def \
    $(BUILD)/$(level)/final/$(call level_macro,$(level)).lef))
	@status=0; \
	$(foreach pair,$(FILL_PAIRS),python3 scripts/compare_outline.py --level $(word 2,$(subst :, ,$(pair))) \
	    --macro $(call level_macro,$(pair)) $(foreach kind,final.def final/$(call level_macro,$(pair)).lef,\
	    $(BUILD)/$(word 1,$(subst :, ,$(pair)))/$(kind) $(BUILD)/$(word 2,$(subst :, ,$(pair)))/$(kind)) || status=1;) \
	for pair in $(filter lane%,$(FILL_PAIRS)); do \
	    python3 scripts/compare_lef.py --level $${pair#*:} $(BUILD)/$${pair%%:*}/final/slc_lane.lef \
	        $(BUILD)/$${pair#*:}/final/slc_lane.lef || status=1; \
	done; \
	for pair in $(filter cluster%,$(FILL_PAIRS)); do \
	    same=1; \
	    for file in $(KEPT_TOP_FILES); do \
	        if cmp -s $(BUILD)/$${pair%%:*}/$$file $(BUILD)/$${pair#*:}/$$file; then :; \
	        else echo "fill outline: $${pair#*:}/$$file differs from $${pair%%:*}/$$file"; same=0; status=1; fi; \
	    done; \
	    [ $$same = 0 ] || echo "fill outline: $${pair#*:} holds the database, netlist and parasitics of $${pair%%:*}"; \
	done; \
	if [ $$status = 0 ]; then echo "fill outline: PASS"; else echo "fill outline: FAIL"; exit 1; fi

# Hand-off of each release: both levels' views with a manifest, after the
# outline check. LANE_RUN and CLUSTER_RUN name the runs of runs/ whose
# databases they are.
# $(1) release copy's suffix, $(2) lane level, $(3) top level, $(4) release
define fill_handoff
.PHONY: handoff-fill-$(1)
handoff-fill-$(1): $(call handoff_views,$(2),slc_lane) $(call handoff_views,$(3),slc_cluster) scripts/handoff.py
	@$$(MAKE) --no-print-directory fill-outline
	python3 scripts/handoff.py $(BUILD) $(BUILD)/handoff_fill_$(1) "lane=$$(LANE_RUN)" "cluster=$$(CLUSTER_RUN)" \
	    lane_build=$(2) top=$(3) release=$(4)
endef
$(eval $(call fill_handoff,base,lane_fill,cluster_fill,1.4))
$(eval $(call fill_handoff,1200,lane_1200_fill,cluster_1200_fill,2.3))
$(eval $(call fill_handoff,lp,lane_lp_fill,cluster_lp_fill,3.2))
$(eval $(call fill_handoff,six,lane6_fill,cluster6_fill,4.2))
