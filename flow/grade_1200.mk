# The 1.2 GHz grade: the levels lane_1200 and cluster_1200, built from the
# grade's file lists, constraints and settings beside those of release 1.1,
# which stay as they are.

GRADE_SDC = constraints/grade_1200

.PHONY: grade-start grade-end

# Time the routed levels of release 1.1 at the grade's period before any
# change: each endpoint with its unit and kind of path at the slow corner
# (setup) and the fast one (hold), in both modes, and a trial with every
# cell of the failing setup paths in SLVT, timed again at both corners.
GRADE_START_DIR = $(BUILD)/grade_start
# $(1) level, $(2) mode, $(3) corner, $(4) SLVT trial settings
grade_start_run = env $(FLOW_ENV) THREADS=2 FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(3) \
    START_SDC=$(GRADE_SDC)/$(1)_$(2).sdc START_MODE=$(2) START_OUT=$(GRADE_START_DIR)/$(1) $(4) \
    $(PNR) -threads 2 -no_splash -exit scripts/grade_start.tcl > $(GRADE_START_DIR)/$(1)/$(2)_$(3).log 2>&1 \
    || { tail -20 $(GRADE_START_DIR)/$(1)/$(2)_$(3).log; exit 1; }
grade-start: $(BUILD)/lane/final_slow.spef $(BUILD)/cluster/final_slow.spef
	@rm -rf $(GRADE_START_DIR)
	@mkdir -p $(GRADE_START_DIR)/lane $(GRADE_START_DIR)/cluster
	@for level in lane cluster; do \
	    ( $(call grade_start_run,$${level},func,slow,START_SWAP=$(GRADE_START_DIR)/$${level}/slvt_cells.txt START_SWAP_WRITE=1) && \
	      $(call grade_start_run,$${level},func,fast,START_SWAP=$(GRADE_START_DIR)/$${level}/slvt_cells.txt) ) & \
	    ( $(call grade_start_run,$${level},shift,slow,) && $(call grade_start_run,$${level},shift,fast,) ) & \
	done; wait
	@grep -h "^start: " $(GRADE_START_DIR)/*/*.log
	@FLAT_SDC_DIR=$(GRADE_SDC) FLAT_ENDPOINTS=1 $(MAKE) --no-print-directory flat-timing CHECKS_DIR=$(GRADE_START_DIR)/checks \
	    FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/lane/final.v $(BUILD)/cluster/final.v" \
	    FLAT_SPEFS='$(BUILD)/lane/final_$$$$corner.spef $(BUILD)/cluster/final_$$$$corner.spef' \
	    || echo "start: flat timing of release 1.1 fails at the grade's period"
	@python3 scripts/grade_start_summary.py $(GRADE_START_DIR) > $(GRADE_START_DIR)/summary.rst
	@echo "start: tables in $(GRADE_START_DIR)/summary.rst"

# The same endpoint lists on the grade's routed levels, and the worst slack
# of each kind of path that failed at the start, before and after.
GRADE_END_DIR = $(BUILD)/grade_end
grade-end: $(BUILD)/lane_1200/final_slow.spef $(BUILD)/cluster_1200/final_slow.spef
	@rm -rf $(GRADE_END_DIR)
	@mkdir -p $(GRADE_END_DIR)/lane_1200 $(GRADE_END_DIR)/cluster_1200
	@for level in lane_1200 cluster_1200; do \
	    $(call grade_end_run,$${level},func,slow) & $(call grade_end_run,$${level},func,fast) & \
	    $(call grade_end_run,$${level},shift,slow) & $(call grade_end_run,$${level},shift,fast) & \
	done; wait
	@grep -h "^start: " $(GRADE_END_DIR)/*/*.log
	@python3 scripts/grade_paths.py $(GRADE_START_DIR) $(GRADE_END_DIR) > $(GRADE_END_DIR)/paths.rst
	@echo "end: tables in $(GRADE_END_DIR)/paths.rst"
# $(1) level as the shell variable level, $(2) mode, $(3) corner
grade_end_run = env $(FLOW_ENV) THREADS=2 FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(3) \
    START_SDC=$(GRADE_SDC)/$${level%_1200}_$(2).sdc START_MODE=$(2) START_OUT=$(GRADE_END_DIR)/$(1) \
    $(PNR) -threads 2 -no_splash -exit scripts/grade_start.tcl > $(GRADE_END_DIR)/$(1)/$(2)_$(3).log 2>&1 \
    || { tail -20 $(GRADE_END_DIR)/$(1)/$(2)_$(3).log; exit 1; }

# File lists: each unit that the grade changes is a file of the same module
# name and ports in rtl/grade_1200, named in place of the base file; a unit
# that only the grade has joins the list.
GRADE_UNITS := $(sort $(wildcard rtl/grade_1200/*.v))
GRADE_RTL := $(sort $(filter-out $(addprefix rtl/,$(notdir $(GRADE_UNITS))),$(RTL)) $(GRADE_UNITS))
# settings that the grade's stages read beside their own, and the final
# DEF of release 1.1, whose pins the grade's floorplan takes
GRADE_LANE_INPUTS = $(wildcard $(GRADE_SDC)/*.sdc) $(wildcard flow/lane/*.tcl) flow/pins_from_def.tcl $(BUILD)/lane/final.def
GRADE_CLUSTER_INPUTS = $(wildcard $(GRADE_SDC)/*.sdc) $(wildcard flow/cluster/*.tcl) flow/pins_from_def.tcl $(BUILD)/cluster/final.def

.PHONY: synth-lane_1200 synth-cluster_1200 flow-lane_1200 gplace-lane_1200 views-lane_1200 flow-cluster_1200 gplace-cluster_1200 \
    views-cluster_1200 flow-grade views-grade grade-rtl

grade-rtl:
	@printf '%s\n' $(GRADE_RTL)

# synthesis at the grade's period
$(BUILD)/lane_1200/1_synth.stamp: $(GRADE_RTL) tools/synth.tcl $(GRADE_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(GRADE_RTL) tools/synth.tcl $(GRADE_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/lane_1200/1_synth.v: private RTL = $(GRADE_RTL)
$(BUILD)/lane_1200/1_synth.v: $(BUILD)/lane_1200/1_synth.stamp
	$(call synthesize,lane_1200,slc_lane,$(GRADE_SDC)/lane_func.sdc,)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-lane_1200: $(BUILD)/lane_1200/1_synth.v

$(BUILD)/cluster_1200/1_synth.stamp: $(GRADE_RTL) tools/synth.tcl $(GRADE_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(GRADE_RTL) tools/synth.tcl $(GRADE_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/cluster_1200/1_synth.v: private RTL = $(GRADE_RTL)
$(BUILD)/cluster_1200/1_synth.v: $(BUILD)/cluster_1200/1_synth.stamp
	$(call synthesize,cluster_1200,slc_cluster,$(GRADE_SDC)/cluster_func.sdc,slc_lane)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-cluster_1200: $(BUILD)/cluster_1200/1_synth.v

# layout stages of the lane, as the 1.0 GHz lane's
GRADE_LANE_STAGES = 2_floorplan:1_synth.v 3_pdn:2_floorplan.odb 4_scan_swap:3_pdn.odb 5_gplace:4_scan_swap.odb \
    6_scan_stitch:5_gplace.odb 6_spares:6_scan_stitch.odb 7_dplace:6_spares.odb 8_cts:7_dplace.odb 9_grt:8_cts.odb \
    10_route:9_grt.odb 11_finish:10_route.odb
$(foreach step,$(GRADE_LANE_STAGES),$(eval $(call flow_stage,lane_1200,$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/lane_1200/$(word 2,$(subst :, ,$(step))) $(GRADE_LANE_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,lane_1200))
$(BUILD)/lane_1200/5_gplace.def: $(BUILD)/lane_1200/5_gplace.odb ;
$(BUILD)/lane_1200/7_dplace.def: $(BUILD)/lane_1200/7_dplace.odb ;
gplace-lane_1200: $(BUILD)/lane_1200/5_gplace.odb

$(eval $(call spare_list,lane_1200,slc_lane))
$(foreach corner,$(CORNERS),$(eval $(call routed_view,lane_1200,slc_lane,$(corner),$(GRADE_LANE_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,lane_1200,slc_lane,$(corner),$(GRADE_LANE_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,lane_1200,slc_lane,$(mode),$(GRADE_LANE_INPUTS))))
$(BUILD)/lane_1200/final/slc_lane.lef: $(BUILD)/lane_1200/final/slc_lane_slow.lib ;

flow-lane_1200: $(BUILD)/lane_1200/final.gds $(PICTURE_DIR)/lane_1200.png $(PICTURE_DIR)/lane_1200_spares.png
views-lane_1200: $(BUILD)/lane_1200/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane_1200/final/slc_lane_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/lane_1200/final/slc_lane_shift_$(corner).lib) $(BUILD)/lane_1200/final/slc_lane_spares.tsv

# layout stages of the top, from the grade's routed lane
CLUSTER_1200_VIEWS = $(BUILD)/lane_1200/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane_1200/final/slc_lane_$(corner).lib)
$(foreach step,$(GRADE_LANE_STAGES),$(eval $(call flow_stage,cluster_1200,$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/cluster_1200/$(word 2,$(subst :, ,$(step))) $(CLUSTER_1200_VIEWS) $(GRADE_CLUSTER_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,cluster_1200,$(BUILD)/lane_1200/final.gds,$(BUILD)/lane_1200/final/slc_lane.lef,$(BUILD)/lane_1200/final.def))
$(BUILD)/cluster_1200/5_gplace.def: $(BUILD)/cluster_1200/5_gplace.odb ;
$(BUILD)/cluster_1200/7_dplace.def: $(BUILD)/cluster_1200/7_dplace.odb ;
gplace-cluster_1200: $(BUILD)/cluster_1200/5_gplace.odb

$(eval $(call spare_list,cluster_1200,slc_cluster))
$(foreach corner,$(CORNERS),$(eval $(call routed_view,cluster_1200,slc_cluster,$(corner),$(CLUSTER_1200_VIEWS) $(GRADE_CLUSTER_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,cluster_1200,slc_cluster,$(corner),$(CLUSTER_1200_VIEWS) $(GRADE_CLUSTER_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,cluster_1200,slc_cluster,$(mode),$(CLUSTER_1200_VIEWS) $(GRADE_CLUSTER_INPUTS))))
$(BUILD)/cluster_1200/final/slc_cluster.lef: $(BUILD)/cluster_1200/final/slc_cluster_slow.lib ;

flow-cluster_1200: $(BUILD)/cluster_1200/final.gds $(PICTURE_DIR)/cluster_1200.png $(PICTURE_DIR)/cluster_1200_spares.png
views-cluster_1200: $(BUILD)/cluster_1200/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/cluster_1200/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/cluster_1200/final/slc_cluster_shift_$(corner).lib) $(BUILD)/cluster_1200/final/slc_cluster_spares.tsv

flow-grade: flow-lane_1200 flow-cluster_1200
views-grade: views-lane_1200 views-cluster_1200

# The grade's outline, pins and block places against release 1.1, in the
# final DEF and the LEF of each level, for the grade's top and for the top
# of its current release; and the same check on a copy of the grade's lane
# DEF with one pin moved by one track, which must fail.
GRADE_TOP_BUILD ?= cluster_1200_eco
GRADE_OUTLINE_TOPS = $(sort cluster_1200 $(GRADE_TOP_BUILD))
.PHONY: grade-outline grade-outline-fault
grade-outline: $(BUILD)/lane/final.def $(BUILD)/lane/final/slc_lane.lef $(BUILD)/lane_1200/final.def \
    $(BUILD)/lane_1200/final/slc_lane.lef $(BUILD)/cluster/final.def $(BUILD)/cluster/final/slc_cluster.lef \
    $(foreach top,$(GRADE_OUTLINE_TOPS),$(BUILD)/$(top)/final.def $(BUILD)/$(top)/final/slc_cluster.lef)
	@status=0; \
	python3 scripts/compare_outline.py --level lane --macro slc_lane $(BUILD)/lane/final.def $(BUILD)/lane_1200/final.def \
	    $(BUILD)/lane/final/slc_lane.lef $(BUILD)/lane_1200/final/slc_lane.lef || status=1; \
	for top in $(GRADE_OUTLINE_TOPS); do \
	    python3 scripts/compare_outline.py --level $$top --macro slc_cluster $(BUILD)/cluster/final.def $(BUILD)/$$top/final.def \
	        $(BUILD)/cluster/final/slc_cluster.lef $(BUILD)/$$top/final/slc_cluster.lef || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "grade outline: PASS"; else echo "grade outline: FAIL"; exit 1; fi
grade-outline-fault: $(BUILD)/lane/final.def $(BUILD)/lane/final/slc_lane.lef $(BUILD)/lane_1200/final.def $(BUILD)/lane_1200/final/slc_lane.lef
	@mkdir -p $(BUILD)/grade_outline_fault
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    moved = re.sub(r"(\n    - sw_in_data\[0\] [^;]*?PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 144), text, count=1); \
	    open(sys.argv[2], "w").write(moved)' $(BUILD)/lane_1200/final.def $(BUILD)/grade_outline_fault/final.def
	@! cmp -s $(BUILD)/lane_1200/final.def $(BUILD)/grade_outline_fault/final.def || { echo "grade outline fault: pin not moved"; exit 1; }
	@if python3 scripts/compare_outline.py --level lane --macro slc_lane $(BUILD)/lane/final.def $(BUILD)/grade_outline_fault/final.def \
	    $(BUILD)/lane/final/slc_lane.lef $(BUILD)/lane_1200/final/slc_lane.lef; then \
	    echo "grade outline fault: FAIL, a moved pin passed"; exit 1; \
	else echo "grade outline fault: PASS, the moved pin was found"; fi

# The project's checks on the grade: scan shift, four-state reset on the
# grade's RTL, flat timing across both levels at the grade's period, target
# table, read levels, SLVT share and memory map.
.PHONY: checks-grade
checks-grade:
	@FLAT_SDC_DIR=$(GRADE_SDC) $(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_1200 \
	    LANE_NETLIST=$(BUILD)/lane_1200/final.v CLUSTER_NETLIST=$(BUILD)/cluster_1200/final.v \
	    SLVT_LANE_NETLIST=$(BUILD)/lane_1200/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/cluster_1200/final.v \
	    SLVT_LANE_LEF=$(BUILD)/lane_1200/final/slc_lane.lef READ_LEVELS_NETLIST=$(BUILD)/lane_1200/final.v \
	    XPROP_RTL="$(GRADE_RTL)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/lane_1200/final.v $(BUILD)/cluster_1200/final.v" \
	    FLAT_SPEFS='$(BUILD)/lane_1200/final_$$$$corner.spef $(BUILD)/cluster_1200/final_$$$$corner.spef' \
	    TARGET_LEVELS="lane_1200 cluster_1200" TARGETS_LANE_LEVEL=lane_1200

# Hand-off of the grade: both levels' views with a manifest, after the
# check that its outline, pins and LEF ports equal release 1.1's. LANE_RUN
# and CLUSTER_RUN name the runs of runs/ whose databases they are. The top
# comes from the ECO of release 2.1, and the lane must be the very files of
# the release 2.0 hand-off; GRADE_TOP_BUILD=cluster_1200 GRADE_RELEASE=2.0
# GRADE_HANDOFF_BASE= gives the hand-off of 2.0.
GRADE_RELEASE ?= 2.1
GRADE_HANDOFF_BASE ?= runs/handoff_2_0.tsv
.PHONY: handoff-grade
handoff-grade: $(call handoff_views,lane_1200,slc_lane) $(call handoff_views,$(GRADE_TOP_BUILD),slc_cluster) scripts/handoff.py
	@$(MAKE) --no-print-directory grade-outline
	python3 scripts/handoff.py $(BUILD) $(BUILD)/handoff_1200 "lane=$(LANE_RUN)" "cluster=$(CLUSTER_RUN)" \
	    lane_build=lane_1200 top=$(GRADE_TOP_BUILD) release=$(GRADE_RELEASE) \
	    $(if $(GRADE_HANDOFF_BASE),unchanged=lane base=$(GRADE_HANDOFF_BASE))
