# Release 2.1: the change of release 1.2 as a metal-only ECO of the 2.0 top

# patched copy of the grade's RTL, testbench and top unit test
ECO_1200_DIR = $(BUILD)/eco_1200
ECO_1200_RTL_FILES := $(patsubst rtl/%,$(ECO_1200_DIR)/rtl/%,$(GRADE_RTL))
$(eval $(call eco_copy,$(ECO_1200_DIR),$(GRADE_RTL)))

.PHONY: eco-src-1200 eco-unit-1200 eco-rtl-1200
eco-src-1200: $(ECO_1200_DIR)/rtl/slc_top_regs.v
eco-unit-1200: eco-src-1200
	OUT_DIR=$(abspath $(ECO_1200_DIR))/unit bash $(ECO_1200_DIR)/tests/unit/top/run.sh
eco-rtl-1200:
	@printf '%s\n' $(ECO_1200_RTL_FILES)

# synthesis of the patched grade, which the ECO's equivalence check compares
# the patched layout with
$(BUILD)/cluster_1200_eco/1_synth.stamp: $(ECO_1200_DIR)/rtl/slc_top_regs.v tools/synth.tcl $(GRADE_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(ECO_1200_RTL_FILES) tools/synth.tcl $(GRADE_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/cluster_1200_eco/1_synth.v: private RTL = $(ECO_1200_RTL_FILES)
$(BUILD)/cluster_1200_eco/1_synth.v: $(BUILD)/cluster_1200_eco/1_synth.stamp
	$(call synthesize,cluster_1200_eco,slc_cluster,$(GRADE_SDC)/cluster_func.sdc,slc_lane)

# nets of the 2.0 netlist that the patch joins
$(BUILD)/cluster_1200_eco/eco_terms.tcl: $(BUILD)/cluster_1200/final.v eco/find_nets.py
	@mkdir -p $(@D)/logs
	@python3 eco/find_nets.py $< $@ $(SLOW_LIBS) > $(@D)/logs/eco_terms.log 2>&1 \
	    || { tail -20 $(@D)/logs/eco_terms.log; exit 1; }
	@grep -h "^eco terms: " $(@D)/logs/eco_terms.log

# Time every spare group as the place of the patch on the 2.0 top before
# any route: setup at the slow corner and hold at the fast one, in both
# modes, with the wires of the placement estimate.
ECO_TRIAL_DIR = $(BUILD)/cluster_1200_eco/trial
.PHONY: eco-trial-1200
eco-trial-1200: $(BUILD)/cluster_1200/11_finish.odb $(BUILD)/cluster_1200_eco/eco_terms.tcl $(CLUSTER_1200_VIEWS)
	@rm -rf $(ECO_TRIAL_DIR)
	@mkdir -p $(ECO_TRIAL_DIR)
	@for run in func:slow shift:slow func:fast shift:fast; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    env $(FLOW_ENV) THREADS=2 FLOW_LEVEL=cluster_1200_eco BUILD_DIR=$(BUILD)/cluster_1200_eco STAGE=eco_trial \
	        CORNER=$$corner MODE=$$mode TRIAL_OUT=$(ECO_TRIAL_DIR)/$${mode}_$$corner.tsv \
	        $(PNR) -threads 2 -no_splash -exit tools/stage.tcl > $(ECO_TRIAL_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_TRIAL_DIR)/$${mode}_$$corner.log; exit 1; } & \
	done; wait
	@python3 eco/trial_summary.py $(ECO_TRIAL_DIR) > $(ECO_TRIAL_DIR)/summary.rst
	@cat $(ECO_TRIAL_DIR)/summary.rst

# The ECO's stages on the routed 2.0 top, as for release 1.2
ECO_1200_INPUTS = $(ECO_STAGE_FILES) $(CLUSTER_1200_VIEWS) $(GRADE_CLUSTER_INPUTS) $(wildcard flow/cluster_1200/*.tcl)
$(eval $(call flow_stage,cluster_1200_eco,eco_connect,$(BUILD)/cluster_1200/11_finish.odb $(BUILD)/cluster_1200_eco/eco_terms.tcl $(ECO_1200_INPUTS),eco_connect.odb))
$(eval $(call flow_stage,cluster_1200_eco,eco_route,$(BUILD)/cluster_1200_eco/eco_connect.odb $(ECO_1200_INPUTS),eco_route.def))
$(eval $(call flow_stage,cluster_1200_eco,eco_finish,$(BUILD)/cluster_1200_eco/eco_route.def $(ECO_1200_INPUTS),11_finish.odb))
$(eval $(call finish_files,cluster_1200_eco,$(BUILD)/lane_1200/final.gds,$(BUILD)/lane_1200/final/slc_lane.lef,$(BUILD)/lane_1200/final.def))
$(BUILD)/cluster_1200_eco/eco_connect.def: $(BUILD)/cluster_1200_eco/eco_connect.odb ;

# the patched top's views, as for the grade's top
$(foreach corner,$(CORNERS),$(eval $(call routed_view,cluster_1200_eco,slc_cluster,$(corner),$(ECO_1200_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,cluster_1200_eco,slc_cluster,$(corner),$(ECO_1200_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,cluster_1200_eco,slc_cluster,$(mode),$(ECO_1200_INPUTS))))
$(eval $(call spare_list,cluster_1200_eco,slc_cluster))
$(BUILD)/cluster_1200_eco/final/slc_cluster.lef: $(BUILD)/cluster_1200_eco/final/slc_cluster_slow.lib ;

.PHONY: flow-eco-1200 views-eco-1200 eco-rerun-1200
views-eco-1200: $(BUILD)/cluster_1200_eco/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/cluster_1200_eco/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/cluster_1200_eco/final/slc_cluster_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/cluster_1200_eco/final/slc_cluster_$(mode).sdc) $(BUILD)/cluster_1200_eco/final/slc_cluster_spares.tsv

# Run the ECO's stages again on the built 2.0 top, as a planted fault needs.
eco-rerun-1200:
	$(call pnr_stage,cluster_1200_eco,eco_connect)
	$(call pnr_stage,cluster_1200_eco,eco_route)
	$(call pnr_stage,cluster_1200_eco,eco_finish)

# What the ECO changed against release 2.0, and its picture
ECO_1200_REPORTS = $(BUILD)/cluster_1200_eco/reports/eco_layers.rpt $(BUILD)/cluster_1200_eco/reports/eco_masks.rpt
$(BUILD)/cluster_1200_eco/reports/eco_layers.rpt: $(BUILD)/cluster_1200/final.def $(BUILD)/cluster_1200_eco/final.def eco/compare_layers.py
	@python3 eco/compare_layers.py $(BUILD)/cluster_1200/final.def $(BUILD)/cluster_1200_eco/final.def > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -v " unchanged " $@
$(BUILD)/cluster_1200_eco/reports/eco_masks.rpt: $(BUILD)/cluster_1200/final.gds $(BUILD)/cluster_1200_eco/final.gds eco/compare_masks.py
	@klayout -zz -r eco/compare_masks.py -rd start=$(BUILD)/cluster_1200/final.gds -rd final=$(BUILD)/cluster_1200_eco/final.gds \
	    -rd top=slc_cluster -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -v " unchanged, " $@

$(eval $(call eco_picture,cluster_1200_eco,lane_1200))

flow-eco-1200: $(BUILD)/cluster_1200_eco/final.gds $(BUILD)/cluster_1200_eco/1_synth.v $(ECO_1200_REPORTS) \
    $(PICTURE_DIR)/cluster_1200_eco.png $(PICTURE_DIR)/cluster_1200_eco_spares.png $(PICTURE_DIR)/cluster_1200_eco_change.png

# The project's checks on the patched grade top, with the lane of 2.0
.PHONY: checks-eco-1200
checks-eco-1200:
	@FLAT_SDC_DIR=$(GRADE_SDC) $(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_eco_1200 \
	    LANE_NETLIST=$(BUILD)/lane_1200/final.v CLUSTER_NETLIST=$(BUILD)/cluster_1200_eco/final.v \
	    SLVT_LANE_NETLIST=$(BUILD)/lane_1200/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/cluster_1200_eco/final.v \
	    SLVT_LANE_LEF=$(BUILD)/lane_1200/final/slc_lane.lef READ_LEVELS_NETLIST=$(BUILD)/lane_1200/final.v \
	    XPROP_RTL="$(ECO_1200_RTL_FILES)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/lane_1200/final.v $(BUILD)/cluster_1200_eco/final.v" \
	    FLAT_SPEFS='$(BUILD)/lane_1200/final_$$$$corner.spef $(BUILD)/cluster_1200_eco/final_$$$$corner.spef' \
	    TARGET_LEVELS="lane_1200 cluster_1200_eco" TARGETS_LANE_LEVEL=lane_1200

# The two changed registers' slack before and after the ECO, from the
# routed tops of 2.0 and 2.1 with their extracted wires, at the slow corner
# (setup) and the fast one (hold) in both modes
ECO_1200_END_DIR = $(BUILD)/eco_1200_end
eco_end_run = env $(FLOW_ENV) THREADS=2 FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CORNER=$(3) \
    START_SDC=$(GRADE_SDC)/cluster_$(2).sdc START_MODE=$(2) START_OUT=$(ECO_1200_END_DIR)/$(1) \
    $(PNR) -threads 2 -no_splash -exit scripts/grade_start.tcl > $(ECO_1200_END_DIR)/$(1)/$(2)_$(3).log 2>&1 \
    || { tail -20 $(ECO_1200_END_DIR)/$(1)/$(2)_$(3).log; exit 1; }
.PHONY: eco-end-1200
eco-end-1200: $(BUILD)/cluster_1200/final_slow.spef $(BUILD)/cluster_1200_eco/final_slow.spef
	@rm -rf $(ECO_1200_END_DIR)
	@mkdir -p $(ECO_1200_END_DIR)/cluster_1200 $(ECO_1200_END_DIR)/cluster_1200_eco
	@for level in cluster_1200 cluster_1200_eco; do \
	    $(call eco_end_run,$$level,func,slow) & $(call eco_end_run,$$level,func,fast) & \
	    $(call eco_end_run,$$level,shift,slow) & $(call eco_end_run,$$level,shift,fast) & \
	done; wait
	@for run in func_slow func_fast shift_slow shift_fast; do \
	    for level in cluster_1200 cluster_1200_eco; do \
	        grep -h "u_cfg.stage_rdata\[8\]\$$_DFF_P_/D\|u_cfg.stage_err\$$_DFF_P_/D" $(ECO_1200_END_DIR)/$$level/$${run}_base.tsv \
	            | sed "s/^/$$run $$level /" || { echo "eco end: no endpoint line in $$level $$run"; exit 1; }; \
	    done; \
	done | tee $(ECO_1200_END_DIR)/endpoints.txt
