# Release 4.0: the six-lane derivative of release 3.0, levels lane6 and
# cluster6. The lane is release 3.0's lane RTL on a new outline; the top is
# release 3.0's top at N_LANES = 6, on an outline about twice as wide as
# tall.

# The six-lane list: a copy of release 3.0's patched list (low-power
# overlays and the register answers of release 1.2) with the patches of the
# derivative applied: the default lane count of the top, and the bench's
# scan width and lane numbers. Every check of the two levels reads this copy.
SIX_DIR = $(BUILD)/eco_six
SIX_PATCHES = eco/six.patch $(wildcard eco/six_tb.patch)
SIX_RTL_FILES := $(patsubst $(ECO_LP_DIR)/%,$(SIX_DIR)/%,$(ECO_LP_RTL_FILES))

# A copy whose patch fails is removed, so that it never looks up to date.
$(SIX_DIR)/src.stamp: $(ECO_LP_DIR)/rtl/slc_top_regs.v $(SIX_PATCHES) FORCE
	$(call stamp,$(ECO_LP_DIR)/src.stamp $(SIX_PATCHES),)
$(SIX_DIR)/rtl/slc_cluster.v: $(SIX_DIR)/src.stamp
	@rm -rf $(SIX_DIR)/rtl $(SIX_DIR)/tb $(SIX_DIR)/tests
	@cp -r $(ECO_LP_DIR)/rtl $(ECO_LP_DIR)/tb $(ECO_LP_DIR)/tests $(SIX_DIR)/
	@for patch in $(SIX_PATCHES); do \
	    echo "six lanes: applying $$patch to $(SIX_DIR)"; \
	    patch -p1 -s -d $(SIX_DIR) < $$patch || { rm -rf $(SIX_DIR)/rtl $(SIX_DIR)/tb $(SIX_DIR)/tests; exit 1; }; \
	done
	@grep -q "parameter N_LANES = 6$$" $@ || { echo "six lanes: the copy's N_LANES default is not 6"; exit 1; }
	@touch $@

.PHONY: six-src six-rtl eco-unit-six
six-src: $(SIX_DIR)/rtl/slc_cluster.v
six-rtl:
	@printf '%s\n' $(SIX_RTL_FILES)

# the patched top unit test on the six-lane copy, at eight and six lanes
eco-unit-six: six-src
	OUT_DIR=$(abspath $(SIX_DIR))/unit bash $(SIX_DIR)/tests/unit/top/run.sh

# settings that the stages read beside their own: the lane's and the top's
# settings of release 1.1, which the derivative's configurations start from
SIX_LANE_INPUTS = flow/lane/config.tcl
SIX_CLUSTER_INPUTS = flow/cluster/config.tcl flow/cluster/floorplan.tcl

.PHONY: synth-lane6 synth-cluster6 flow-lane6 views-lane6 gplace-lane6 flow-cluster6 views-cluster6 gplace-cluster6 \
    flow-six views-six

# synthesis of the six-lane list, at the period of release 1.1
$(BUILD)/lane6/1_synth.stamp: $(SIX_DIR)/rtl/slc_cluster.v tools/synth.tcl $(SIX_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(SIX_RTL_FILES) tools/synth.tcl $(SIX_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/lane6/1_synth.v: private RTL = $(SIX_RTL_FILES)
$(BUILD)/lane6/1_synth.v: $(BUILD)/lane6/1_synth.stamp
	$(call synthesize,lane6,slc_lane,constraints/lane_func.sdc,)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-lane6: $(BUILD)/lane6/1_synth.v

$(BUILD)/cluster6/1_synth.stamp: $(SIX_DIR)/rtl/slc_cluster.v tools/synth.tcl $(SIX_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(SIX_RTL_FILES) tools/synth.tcl $(SIX_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/cluster6/1_synth.v: private RTL = $(SIX_RTL_FILES)
$(BUILD)/cluster6/1_synth.v: $(BUILD)/cluster6/1_synth.stamp
	$(call synthesize,cluster6,slc_cluster,constraints/cluster_func.sdc,slc_lane)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-cluster6: $(BUILD)/cluster6/1_synth.v

# layout stages of the lane, as release 3.0's
$(foreach step,$(LP_STAGES),$(eval $(call flow_stage,lane6,$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/lane6/$(word 2,$(subst :, ,$(step))) $(SIX_LANE_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,lane6))
$(BUILD)/lane6/5_gplace.def: $(BUILD)/lane6/5_gplace.odb ;
$(BUILD)/lane6/7_dplace.def: $(BUILD)/lane6/7_dplace.odb ;
gplace-lane6: $(BUILD)/lane6/5_gplace.odb

$(eval $(call spare_list,lane6,slc_lane))
$(foreach corner,$(CORNERS),$(eval $(call routed_view,lane6,slc_lane,$(corner),$(SIX_LANE_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,lane6,slc_lane,$(corner),$(SIX_LANE_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,lane6,slc_lane,$(mode),$(SIX_LANE_INPUTS))))
$(BUILD)/lane6/final/slc_lane.lef: $(BUILD)/lane6/final/slc_lane_slow.lib ;

flow-lane6: $(BUILD)/lane6/final.gds $(PICTURE_DIR)/lane6.png $(PICTURE_DIR)/lane6_spares.png
views-lane6: $(BUILD)/lane6/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane6/final/slc_lane_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/lane6/final/slc_lane_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/lane6/final/slc_lane_$(mode).sdc) $(BUILD)/lane6/final/slc_lane_spares.tsv

# layout stages of the top, from the six-lane lane's routed views
CLUSTER6_VIEWS = $(BUILD)/lane6/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane6/final/slc_lane_$(corner).lib)
$(foreach step,$(LP_STAGES),$(eval $(call flow_stage,cluster6,$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/cluster6/$(word 2,$(subst :, ,$(step))) $(CLUSTER6_VIEWS) $(SIX_CLUSTER_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,cluster6,$(BUILD)/lane6/final.gds,$(BUILD)/lane6/final/slc_lane.lef,$(BUILD)/lane6/final.def))
$(BUILD)/cluster6/5_gplace.def: $(BUILD)/cluster6/5_gplace.odb ;
$(BUILD)/cluster6/7_dplace.def: $(BUILD)/cluster6/7_dplace.odb ;
gplace-cluster6: $(BUILD)/cluster6/5_gplace.odb

$(eval $(call spare_list,cluster6,slc_cluster))
$(foreach corner,$(CORNERS),$(eval $(call routed_view,cluster6,slc_cluster,$(corner),$(CLUSTER6_VIEWS) $(SIX_CLUSTER_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,cluster6,slc_cluster,$(corner),$(CLUSTER6_VIEWS) $(SIX_CLUSTER_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,cluster6,slc_cluster,$(mode),$(CLUSTER6_VIEWS) $(SIX_CLUSTER_INPUTS))))
$(BUILD)/cluster6/final/slc_cluster.lef: $(BUILD)/cluster6/final/slc_cluster_slow.lib ;

flow-cluster6: $(BUILD)/cluster6/final.gds $(PICTURE_DIR)/cluster6.png $(PICTURE_DIR)/cluster6_spares.png
views-cluster6: $(BUILD)/cluster6/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/cluster6/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/cluster6/final/slc_cluster_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/cluster6/final/slc_cluster_$(mode).sdc) $(BUILD)/cluster6/final/slc_cluster_spares.tsv

flow-six: flow-lane6 flow-cluster6
views-six: views-lane6 views-cluster6

# Package feed points of the six-lane top at the configured pad offset,
# printed for [power] of its sign-off configuration
.PHONY: feed-points-cluster6 ir-sweep-cluster6
feed-points-cluster6: $(BUILD)/cluster6/3_pdn.odb
	@env $(FLOW_ENV) FLOW_LEVEL=cluster6 BUILD_DIR=$(BUILD)/cluster6 \
	    $(PNR) $(PNR_FLAGS) -exit flow/feed_points.tcl | grep "^sources\."

# Static drop trial of the six-lane top's grid over the sweep of pad offsets
# that release 1.1's top was tried at: the first VDD pad at x = 13 or 28 um
# and y = 8 to 48 um in 10 um steps, with the rails sharing rows (VSS 25 um
# east), alternating by rows (25 um north) or interleaved both ways. Each
# lane draws SWEEP_LANE_MW. Run with -j for trials side by side.
SWEEP_LANE_MW ?= 25.4
SWEEP_DIR = $(BUILD)/ir_sweep6
SWEEP_OFFSETS = $(foreach x,13 28,$(foreach y,8 18 28 38 48,$(foreach shift,25_0 0_25 25_25,$(x)_$(y)_$(shift))))
$(SWEEP_DIR)/%.drop: $(BUILD)/cluster6/3_pdn.odb
	@mkdir -p $(SWEEP_DIR)/$*
	@set -- $(subst _, ,$*); \
	env $(FLOW_ENV) FLOW_LEVEL=cluster6 BUILD_DIR=$(BUILD)/cluster6 PAD_ORIGIN="$$1 $$2" PAD_SHIFT="$$3 $$4" \
	    $(PNR) $(PNR_FLAGS) -exit flow/feed_points.tcl > $(SWEEP_DIR)/$*/feed.log 2>&1 \
	    || { tail -5 $(SWEEP_DIR)/$*/feed.log; exit 1; }; \
	grep "^sources\." $(SWEEP_DIR)/$*/feed.log > $(SWEEP_DIR)/$*/sources.txt; \
	env $(FLOW_ENV) FLOW_LEVEL=cluster6 BUILD_DIR=$(BUILD)/cluster6 TRIAL_DB=$< TRIAL_OUT=$(SWEEP_DIR)/$* \
	    TRIAL_SOURCES=$(SWEEP_DIR)/$*/sources.txt TRIAL_BLOCK_MW=$(SWEEP_LANE_MW) \
	    $(PNR) $(PNR_FLAGS) --allow PSM-9092 --allow STA-3793 -exit flow/ir_trial.tcl > $(SWEEP_DIR)/$*/ir.log 2>&1 \
	    || { tail -5 $(SWEEP_DIR)/$*/ir.log; exit 1; }; \
	drops=$$(sed -n 's/^Percentage drop *: *\([0-9.]*\).*/\1/p' $(SWEEP_DIR)/$*/ir.log | tr '\n' ' '); \
	test $$(echo $$drops | wc -w) = 2 || { echo "ir sweep: no drop for both rails in $(SWEEP_DIR)/$*/ir.log"; exit 1; }; \
	echo "$$1 $$2 $$3 $$4 $$drops" > $@
ir-sweep-cluster6: $(SWEEP_OFFSETS:%=$(SWEEP_DIR)/%.drop)
	@printf "%6s %6s %6s %6s %8s %8s\n" x y "VSS dx" "VSS dy" "VDD %" "VSS %"
	@cat $^ | sort -k1,1n -k2,2n | awk '{ printf "%6s %6s %6s %6s %8s %8s\n", $$1, $$2, $$3, $$4, $$5, $$6 }'
	@cat $^ | awk '{ worst = ($$5 > $$6) ? $$5 : $$6; if (best == "" || worst < best) { best = worst; at = $$0 } \
	    if (worst > most) { most = worst; worst_at = $$0 } } \
	    END { print "ir sweep: best " best "% at " at "; worst " most "% at " worst_at }'

# The project's checks on release 4.0: scan shift of the 29 chains,
# four-state reset on the six-lane list, flat timing across both levels,
# target table (lane count, die aspect ratio and channels), read levels,
# SLVT share and memory map.
.PHONY: checks-six cell-counts-six six-gates six-wires handoff-six
checks-six:
	@$(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_six \
	    LANE_NETLIST=$(BUILD)/lane6/final.v CLUSTER_NETLIST=$(BUILD)/cluster6/final.v \
	    SLVT_LANE_NETLIST=$(BUILD)/lane6/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/cluster6/final.v \
	    SLVT_LANE_LEF=$(BUILD)/lane6/final/slc_lane.lef READ_LEVELS_NETLIST=$(BUILD)/lane6/final.v \
	    XPROP_RTL="$(SIX_RTL_FILES)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/lane6/final.v $(BUILD)/cluster6/final.v" \
	    FLAT_SPEFS='$(BUILD)/lane6/final_$$$$corner.spef $(BUILD)/cluster6/final_$$$$corner.spef' \
	    TARGET_LEVELS="lane6 cluster6" TARGETS_LANE_LEVEL=lane6

# cells of both routed levels by unit and by the step that added them
cell-counts-six:
	@rm -rf $(BUILD)/cell_counts_six
	@mkdir -p $(BUILD)/cell_counts_six
	@ln -s $(abspath $(BUILD))/lane6 $(BUILD)/cell_counts_six/lane
	@ln -s $(abspath $(BUILD))/cluster6 $(BUILD)/cell_counts_six/cluster
	@python3 scripts/cell_counts.py $(BUILD)/cell_counts_six \
	    --lefs "$(CELL_LEFS) $(call macro_views,lef,lane) $(BUILD)/lane6/final/slc_lane.lef"

# the lane lockstep with the routed lane of release 4.0 against the base
# lane, which release 3.0's lane follows cycle for cycle
six-gates:
	@$(MAKE) --no-print-directory lp-gates LP_NETLIST=$(BUILD)/lane6/final.v LP_GATE_DIR=$(LP_TEST_DIR)/gates_six

# The longest routed signal wire of the top, which the hop stages keep
# under about 250 um. SIX_WIRE_LIMIT sets another limit.
SIX_WIRE_LIMIT ?= 250
six-wires: $(BUILD)/cluster6/11_finish.odb
	@env $(FLOW_ENV) FLOW_LEVEL=cluster6 BUILD_DIR=$(BUILD)/cluster6 WIRE_LIMIT=$(SIX_WIRE_LIMIT) \
	    $(PNR) $(PNR_FLAGS) -exit scripts/longest_wires.tcl > $(BUILD)/cluster6/logs/longest_wires.log 2>&1 \
	    || { tail -15 $(BUILD)/cluster6/logs/longest_wires.log; exit 1; }
	@grep -h "^wires:" $(BUILD)/cluster6/logs/longest_wires.log

# Hand-off of release 4.0: both levels' views with a manifest. LANE_RUN and
# CLUSTER_RUN name the runs of runs/ whose databases they are.
handoff-six: $(call handoff_views,lane6,slc_lane) $(call handoff_views,cluster6,slc_cluster) scripts/handoff.py
	python3 scripts/handoff.py $(BUILD) $(BUILD)/handoff_six "lane=$(LANE_RUN)" "cluster=$(CLUSTER_RUN)" \
	    lane_build=lane6 top=cluster6 release=4.0

# Bench runs of the six-lane list

# Bench copies with each overlay in place of its base file under rtl/, as
# for release 3.0: the six-lane list with its bench, and release 3.0's
# eight-lane list with the same bench, where every run must pass as it did
# before the bench patch.
SIX_BENCH_DIR = $(BUILD)/eco_six_bench
SIX_EIGHT_BENCH_DIR = $(BUILD)/eco_six_eight_bench
SIX_TB_PATCH = eco/six_tb.patch
SIX_BENCH_RUNS := $(shell python3 -c 'import json, shlex; \
    print(" ".join(shlex.quote(run) for run in json.load(open("designs/cluster6.json"))["bench"]["plusargs"]))')

$(SIX_BENCH_DIR)/tb/run_verilator.sh: $(SIX_DIR)/rtl/slc_cluster.v
	@rm -rf $(SIX_BENCH_DIR)
	@mkdir -p $(SIX_BENCH_DIR)
	@cp -r $(SIX_DIR)/rtl $(SIX_DIR)/tb $(SIX_BENCH_DIR)/
	@cp $(SIX_DIR)/rtl/lp/*.v $(SIX_BENCH_DIR)/rtl/
	@touch $@

# Remove a copy whose patch failed, since the copied script would otherwise
# look up to date.
$(SIX_EIGHT_BENCH_DIR)/tb/run_verilator.sh: $(ECO_LP_DIR)/rtl/slc_top_regs.v $(SIX_TB_PATCH)
	@rm -rf $(SIX_EIGHT_BENCH_DIR)
	@mkdir -p $(SIX_EIGHT_BENCH_DIR)
	@cp -r $(ECO_LP_DIR)/rtl $(ECO_LP_DIR)/tb $(SIX_EIGHT_BENCH_DIR)/
	@cp $(ECO_LP_DIR)/rtl/lp/*.v $(SIX_EIGHT_BENCH_DIR)/rtl/
	@echo "six lanes: applying $(SIX_TB_PATCH) to the eight-lane bench in $(SIX_EIGHT_BENCH_DIR)"
	@patch -p1 -s -d $(SIX_EIGHT_BENCH_DIR) < $(SIX_TB_PATCH) || { rm -rf $(SIX_EIGHT_BENCH_DIR); exit 1; }
	@touch $@

# $(1) target, $(2) scratch folder, $(3) bench copy, $(4) extra bench files,
# $(5) runs; without runs the script takes its own list
define six_bench
	@echo "$(1): bench in $(3), scratch $(2)"
	@BENCH_EXTRA="$(4)" SCRATCH=$(2) THREADS=4 bash $(3)/tb/run_verilator.sh $(5) \
	    && echo "$(1): PASS" || { echo "$(1): FAIL"; $(call bench_log,$(2)); }
endef

.PHONY: bench-six bench-six-eight bench-lanes-six bench-access-six bench-answer-six

# the runs of the sign-off bench of cluster6, on six lanes and on eight
bench-six: $(SIX_BENCH_DIR)/tb/run_verilator.sh
	$(call six_bench,bench-six,$(abspath $(BUILD))/bench_six,$(SIX_BENCH_DIR),,$(SIX_BENCH_RUNS))
bench-six-eight: $(SIX_EIGHT_BENCH_DIR)/tb/run_verilator.sh
	$(call six_bench,bench-six-eight,$(abspath $(BUILD))/bench_six_eight,$(SIX_EIGHT_BENCH_DIR),,$(SIX_BENCH_RUNS))

# the latency run with the lane port monitor, every run with the lane access
# check, and every run with the configuration answer check, on six lanes
bench-lanes-six: $(SIX_BENCH_DIR)/tb/run_verilator.sh
	$(call six_bench,bench-lanes-six,$(abspath $(BUILD))/bench_lanes_six,$(SIX_BENCH_DIR),tb/slc_lane_monitor.sv,"+test=latency")
bench-access-six: $(SIX_BENCH_DIR)/tb/run_verilator.sh
	$(call six_bench,bench-access-six,$(abspath $(BUILD))/bench_access_six,$(SIX_BENCH_DIR),tb/slc_lane_access_check.sv,)
	@awk '/access check:/ {requests[FILENAME] += $$6; running[FILENAME] += $$9} \
	    END {for (file in requests) printf "%s: %d guarded requests, %d with lane_running set\n", file, requests[file], running[file]}' \
	    $(BUILD)/bench_access_six/*.log | sort
bench-answer-six: $(SIX_BENCH_DIR)/tb/run_verilator.sh
	$(call six_bench,bench-answer-six,$(abspath $(BUILD))/bench_answer_six,$(SIX_BENCH_DIR),tb/slc_cfg_answer_check.sv,)
