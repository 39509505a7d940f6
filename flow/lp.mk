# Release 3.0: the 1.0 GHz grade at lower power, levels lane_lp and
# cluster_lp, built from the low-power file list with the register answers
# of release 1.2, on the constraints, outline and pins of release 1.1.

LP_DIR = rtl/lp

# File lists: each unit that 3.0 changes is a file of the same module name
# in rtl/lp, named in place of the base file.
LP_UNITS := $(sort $(wildcard $(LP_DIR)/*.v))
LP_RTL := $(sort $(filter-out $(addprefix rtl/,$(notdir $(LP_UNITS))),$(RTL)) $(LP_UNITS))

# The 3.0 list with the patches of release 1.2 (register answers, bench and
# top unit test) applied to a copy. Where rtl/lp overlays a file that a
# patch names, the patch is applied to the overlay.
ECO_LP_DIR = $(BUILD)/eco_lp
ECO_LP_RTL_FILES := $(patsubst rtl/%,$(ECO_LP_DIR)/rtl/%,$(LP_RTL))
$(eval $(call eco_copy,$(ECO_LP_DIR),$(LP_RTL)))

.PHONY: lp-rtl eco-src-lp eco-unit-lp
lp-rtl:
	@printf '%s\n' $(LP_RTL)
# The copy applies the patches to the base files, so an overlay of a file
# that a patch names would lose the change: that stops here until the patch
# has a version for the overlay.
LP_PATCHED = $(filter $(addprefix $(LP_DIR)/,$(notdir $(shell sed -n 's|^+++ b/rtl/||p' $(ECO_PATCHES)))),$(LP_UNITS))
eco-src-lp: $(ECO_LP_DIR)/rtl/slc_top_regs.v
	@test -z "$(LP_PATCHED)" || { echo "eco: $(LP_PATCHED) overlay files that the patches change"; exit 1; }
eco-unit-lp: eco-src-lp
	OUT_DIR=$(abspath $(ECO_LP_DIR))/unit bash $(ECO_LP_DIR)/tests/unit/top/run.sh

# settings that the stages read beside their own, and the final DEF of
# release 1.1, whose pins and core the levels take
LP_LANE_INPUTS = $(wildcard flow/lane/*.tcl) flow/lane_1200/floorplan.tcl flow/pins_from_def.tcl $(BUILD)/lane/final.def
LP_CLUSTER_INPUTS = $(wildcard flow/cluster/*.tcl) flow/cluster_1200/floorplan.tcl flow/pins_from_def.tcl $(BUILD)/cluster/final.def

.PHONY: synth-lane_lp synth-cluster_lp flow-lane_lp views-lane_lp gplace-lane_lp flow-cluster_lp views-cluster_lp gplace-cluster_lp \
    flow-lp views-lp

# synthesis of the patched 3.0 list, at the period of release 1.1
$(BUILD)/lane_lp/1_synth.stamp: $(ECO_LP_DIR)/rtl/slc_top_regs.v tools/synth.tcl $(LP_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(ECO_LP_RTL_FILES) tools/synth.tcl $(LP_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/lane_lp/1_synth.v: private RTL = $(ECO_LP_RTL_FILES)
$(BUILD)/lane_lp/1_synth.v: $(BUILD)/lane_lp/1_synth.stamp
	$(call synthesize,lane_lp,slc_lane,constraints/lane_func.sdc,)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-lane_lp: $(BUILD)/lane_lp/1_synth.v

$(BUILD)/cluster_lp/1_synth.stamp: $(ECO_LP_DIR)/rtl/slc_top_regs.v tools/synth.tcl $(LP_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(ECO_LP_RTL_FILES) tools/synth.tcl $(LP_CLUSTER_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/cluster_lp/1_synth.v: private RTL = $(ECO_LP_RTL_FILES)
$(BUILD)/cluster_lp/1_synth.v: $(BUILD)/cluster_lp/1_synth.stamp
	$(call synthesize,cluster_lp,slc_cluster,constraints/cluster_func.sdc,slc_lane)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-cluster_lp: $(BUILD)/cluster_lp/1_synth.v

# layout stages of the lane, as the 1.0 GHz lane's
LP_STAGES = 2_floorplan:1_synth.v 3_pdn:2_floorplan.odb 4_scan_swap:3_pdn.odb 5_gplace:4_scan_swap.odb \
    6_scan_stitch:5_gplace.odb 6_spares:6_scan_stitch.odb 7_dplace:6_spares.odb 8_cts:7_dplace.odb 9_grt:8_cts.odb \
    10_route:9_grt.odb 11_finish:10_route.odb
$(foreach step,$(LP_STAGES),$(eval $(call flow_stage,lane_lp,$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/lane_lp/$(word 2,$(subst :, ,$(step))) $(LP_LANE_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,lane_lp))
$(BUILD)/lane_lp/5_gplace.def: $(BUILD)/lane_lp/5_gplace.odb ;
$(BUILD)/lane_lp/7_dplace.def: $(BUILD)/lane_lp/7_dplace.odb ;
gplace-lane_lp: $(BUILD)/lane_lp/5_gplace.odb

$(eval $(call spare_list,lane_lp,slc_lane))
$(foreach corner,$(CORNERS),$(eval $(call routed_view,lane_lp,slc_lane,$(corner),$(LP_LANE_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,lane_lp,slc_lane,$(corner),$(LP_LANE_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,lane_lp,slc_lane,$(mode),$(LP_LANE_INPUTS))))
$(BUILD)/lane_lp/final/slc_lane.lef: $(BUILD)/lane_lp/final/slc_lane_slow.lib ;

flow-lane_lp: $(BUILD)/lane_lp/final.gds $(PICTURE_DIR)/lane_lp.png $(PICTURE_DIR)/lane_lp_spares.png
views-lane_lp: $(BUILD)/lane_lp/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane_lp/final/slc_lane_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/lane_lp/final/slc_lane_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/lane_lp/final/slc_lane_$(mode).sdc) $(BUILD)/lane_lp/final/slc_lane_spares.tsv

# layout stages of the top, from the low-power lane's routed views
CLUSTER_LP_VIEWS = $(BUILD)/lane_lp/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane_lp/final/slc_lane_$(corner).lib)
$(foreach step,$(LP_STAGES),$(eval $(call flow_stage,cluster_lp,$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/cluster_lp/$(word 2,$(subst :, ,$(step))) $(CLUSTER_LP_VIEWS) $(LP_CLUSTER_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,cluster_lp,$(BUILD)/lane_lp/final.gds,$(BUILD)/lane_lp/final/slc_lane.lef,$(BUILD)/lane_lp/final.def))
$(BUILD)/cluster_lp/5_gplace.def: $(BUILD)/cluster_lp/5_gplace.odb ;
$(BUILD)/cluster_lp/7_dplace.def: $(BUILD)/cluster_lp/7_dplace.odb ;
gplace-cluster_lp: $(BUILD)/cluster_lp/5_gplace.odb

$(eval $(call spare_list,cluster_lp,slc_cluster))
$(foreach corner,$(CORNERS),$(eval $(call routed_view,cluster_lp,slc_cluster,$(corner),$(CLUSTER_LP_VIEWS) $(LP_CLUSTER_INPUTS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,cluster_lp,slc_cluster,$(corner),$(CLUSTER_LP_VIEWS) $(LP_CLUSTER_INPUTS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,cluster_lp,slc_cluster,$(mode),$(CLUSTER_LP_VIEWS) $(LP_CLUSTER_INPUTS))))
$(BUILD)/cluster_lp/final/slc_cluster.lef: $(BUILD)/cluster_lp/final/slc_cluster_slow.lib ;

flow-cluster_lp: $(BUILD)/cluster_lp/final.gds $(PICTURE_DIR)/cluster_lp.png $(PICTURE_DIR)/cluster_lp_spares.png
views-cluster_lp: $(BUILD)/cluster_lp/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/cluster_lp/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/cluster_lp/final/slc_cluster_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/cluster_lp/final/slc_cluster_$(mode).sdc) $(BUILD)/cluster_lp/final/slc_cluster_spares.tsv

flow-lp: flow-lane_lp flow-cluster_lp
views-lp: views-lane_lp views-cluster_lp

# Bench copies of the 3.0 list, with each overlay in place of its base file
# under rtl/, since the bench's file list names rtl/: the list as it is with
# the locked bench, and the patched list with the patched bench.
LP_BENCH_DIR = $(BUILD)/lp_bench
ECO_LP_BENCH_DIR = $(BUILD)/eco_lp_bench
$(LP_BENCH_DIR)/src.stamp: $(LP_RTL) $(ECO_BENCH_SOURCES) FORCE
	$(call stamp,$(LP_RTL) $(ECO_BENCH_SOURCES),)
$(LP_BENCH_DIR)/tb/run_verilator.sh: $(LP_BENCH_DIR)/src.stamp
	@rm -rf $(LP_BENCH_DIR)/rtl $(LP_BENCH_DIR)/tb
	@cp -r rtl tb $(LP_BENCH_DIR)/
	@cp $(LP_UNITS) $(LP_BENCH_DIR)/rtl/
	@touch $@
$(ECO_LP_BENCH_DIR)/tb/run_verilator.sh: $(ECO_LP_DIR)/rtl/slc_top_regs.v
	@rm -rf $(ECO_LP_BENCH_DIR)
	@mkdir -p $(ECO_LP_BENCH_DIR)
	@cp -r $(ECO_LP_DIR)/rtl $(ECO_LP_DIR)/tb $(ECO_LP_BENCH_DIR)/
	@cp $(ECO_LP_DIR)/rtl/lp/*.v $(ECO_LP_BENCH_DIR)/rtl/
	@touch $@

# the locked bench on the 3.0 list without the register patch
.PHONY: bench-lp
bench-lp: $(LP_BENCH_DIR)/tb/run_verilator.sh
	SCRATCH=$(abspath $(LP_BENCH_DIR))/bench THREADS=4 bash $(LP_BENCH_DIR)/tb/run_verilator.sh

# Outline, pins and block places of both levels against release 1.1, in
# the final DEF and the LEF of each
.PHONY: lp-outline
lp-outline: $(BUILD)/lane/final.def $(BUILD)/lane/final/slc_lane.lef $(BUILD)/lane_lp/final.def $(BUILD)/lane_lp/final/slc_lane.lef \
    $(BUILD)/cluster/final.def $(BUILD)/cluster/final/slc_cluster.lef $(BUILD)/cluster_lp/final.def $(BUILD)/cluster_lp/final/slc_cluster.lef
	@status=0; \
	python3 scripts/compare_outline.py --level lane_lp --macro slc_lane $(BUILD)/lane/final.def $(BUILD)/lane_lp/final.def \
	    $(BUILD)/lane/final/slc_lane.lef $(BUILD)/lane_lp/final/slc_lane.lef || status=1; \
	python3 scripts/compare_outline.py --level cluster_lp --macro slc_cluster $(BUILD)/cluster/final.def $(BUILD)/cluster_lp/final.def \
	    $(BUILD)/cluster/final/slc_cluster.lef $(BUILD)/cluster_lp/final/slc_cluster.lef || status=1; \
	if [ $$status = 0 ]; then echo "lp outline: PASS"; else echo "lp outline: FAIL"; exit 1; fi

# The project's checks on release 3.0: scan shift, four-state reset on the
# patched 3.0 list, flat timing across both levels, target table, read
# levels, SLVT share and memory map.
.PHONY: checks-lp
checks-lp:
	@$(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_lp \
	    LANE_NETLIST=$(BUILD)/lane_lp/final.v CLUSTER_NETLIST=$(BUILD)/cluster_lp/final.v \
	    SLVT_LANE_NETLIST=$(BUILD)/lane_lp/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/cluster_lp/final.v \
	    SLVT_LANE_LEF=$(BUILD)/lane_lp/final/slc_lane.lef READ_LEVELS_NETLIST=$(BUILD)/lane_lp/final.v \
	    XPROP_RTL="$(ECO_LP_RTL_FILES)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/lane_lp/final.v $(BUILD)/cluster_lp/final.v" \
	    FLAT_SPEFS='$(BUILD)/lane_lp/final_$$$$corner.spef $(BUILD)/cluster_lp/final_$$$$corner.spef' \
	    TARGET_LEVELS="lane_lp cluster_lp" TARGETS_LANE_LEVEL=lane_lp

# Hand-off of release 3.0: both levels' views with a manifest, after the
# outline check against release 1.1. LANE_RUN and CLUSTER_RUN name the runs
# of runs/ whose databases they are.
.PHONY: handoff-lp
handoff-lp: $(call handoff_views,lane_lp,slc_lane) $(call handoff_views,cluster_lp,slc_cluster) scripts/handoff.py
	@$(MAKE) --no-print-directory lp-outline
	python3 scripts/handoff.py $(BUILD) $(BUILD)/handoff_lp "lane=$(LANE_RUN)" "cluster=$(CLUSTER_RUN)" \
	    lane_build=lane_lp top=cluster_lp release=3.0

# Each lever on its own, for the record: the lane with only the bank gates
# (banks) or only the CMAC's and operand registers' gates (cmac), built as
# lane_lp is, from the list without the register patch, which changes no
# lane file. Their power runs are record-only (signoff/records).
LP_LEVER_banks = $(LP_DIR)/slc_sbuf_mem.v $(LP_DIR)/slc_stream_port.v $(LP_DIR)/slc_ucode_mem.v $(LP_DIR)/slc_lane.v
LP_LEVER_cmac = $(LP_DIR)/slc_cmac.v $(LP_DIR)/slc_datapath.v
LP_LEVERS = banks cmac
LANE_FILE_NAMES := $(shell python3 -c 'import json; print(" ".join(f.split("/")[-1] for f in json.load(open("designs/lane.json"))["files"]))')
lever_rtl = $(sort $(filter-out $(addprefix rtl/,$(notdir $(LP_LEVER_$(1)))),$(RTL)) $(LP_LEVER_$(1)))

# $(1) lever
define lp_lever
$(BUILD)/lane_lp_$(1)/1_synth.stamp: $(call lever_rtl,$(1)) tools/synth.tcl $(LP_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv FORCE
	$$(call stamp,$(call lever_rtl,$(1)) tools/synth.tcl $(LP_LANE_INPUTS) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/lane_lp_$(1)/1_synth.v: private RTL = $(call lever_rtl,$(1))
$(BUILD)/lane_lp_$(1)/1_synth.v: $(BUILD)/lane_lp_$(1)/1_synth.stamp
	$$(call synthesize,lane_lp_$(1),slc_lane,constraints/lane_func.sdc,)
$(foreach step,$(LP_STAGES),$(eval $(call flow_stage,lane_lp_$(1),$(word 1,$(subst :, ,$(step))),\
    $(BUILD)/lane_lp_$(1)/$(word 2,$(subst :, ,$(step))) $(LP_LANE_INPUTS),$(word 1,$(subst :, ,$(step))).odb)))
$(eval $(call finish_files,lane_lp_$(1)))

# the lane's design file with this lever's list
$(BUILD)/lp_levers/lane_lp_$(1).json: designs/lane.json flow/lp.mk
	@mkdir -p $$(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = sys.argv[3:]; json.dump(design, open(sys.argv[2], "w"), indent=1)' \
	    $$< $$@ $(foreach file,$(call lever_rtl,$(1)),$(if $(filter $(notdir $(file)),$(LANE_FILE_NAMES)),$(file)))

# the power run of this lever alone, whole workload and the two windows
LP_LEVER_RUNS += $(foreach run,whole simd stream,$(BUILD)/lp_levers/lane_lp_$(1)_$(run).passed)
$(BUILD)/lp_levers/lane_lp_$(1)_%.passed: signoff/records/lane_lp_$(1)_%.toml $(BUILD)/lp_levers/lane_lp_$(1).json $(BUILD)/lane_lp_$(1)/final.gds
	@rm -f $$@
	$(SIGNOFF) run $$< --only power --out $(BUILD)/lp_levers/lane_lp_$(1)_$$* -j 2
	@touch $$@
endef
$(foreach lever,$(LP_LEVERS),$(eval $(call lp_lever,$(lever))))

.PHONY: lp-levers
lp-levers: $(LP_LEVER_RUNS)
