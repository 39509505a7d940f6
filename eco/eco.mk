# Release 1.2: metal-only ECO of the top on the release 1.1 database

ECO_DIR = $(BUILD)/eco
ECO_PATCHES = eco/rtl.patch eco/tb.patch eco/unit.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
ECO_BENCH_SOURCES = $(wildcard tb/*.sv tb/*.f tb/*.sh tb/models/*.v tests/unit/top/*) $(ECO_PATCHES)

.PHONY: eco-src eco-bench eco-unit eco-mutants

# Copy the frozen RTL, testbench and top unit test and apply the ECO's
# patches to the copy. $(1) copy folder, $(2) RTL files of the base
define eco_copy
$(1)/src.stamp: $(2) $(ECO_BENCH_SOURCES) FORCE
	$$(call stamp,$(2) $(ECO_BENCH_SOURCES),)
$(1)/rtl/slc_top_regs.v: $(1)/src.stamp
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests
	@mkdir -p $(1)/tests/unit
	@cp -r rtl tb $(1)/
	@cp -r tests/unit/top $(1)/tests/unit/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$$$patch to $(1)"; \
	    patch -p1 -s -d $(1) < $$$$patch || exit 1; \
	done
	@touch $$@
endef
$(eval $(call eco_copy,$(ECO_DIR),$(RTL)))
eco-src: $(ECO_DIR)/rtl/slc_top_regs.v

# the patched testbench and top unit test on the patched RTL
eco-bench: eco-src
	SCRATCH=$(abspath $(ECO_DIR))/bench bash $(ECO_DIR)/tb/run_verilator.sh
eco-unit: eco-src
	OUT_DIR=$(abspath $(ECO_DIR))/unit bash $(ECO_DIR)/tests/unit/top/run.sh

# Mutants of the ECO's new logic, each of which the patched top unit test
# must catch, on the patched copies of both grades and of release 3.0
eco-mutants: eco-src eco-src-1200 eco-src-lp
	bash eco/mutants.sh $(ECO_DIR) $(BUILD)/eco_mutants
	bash eco/mutants.sh $(ECO_1200_DIR) $(BUILD)/eco_1200_mutants
	bash eco/mutants.sh $(ECO_LP_DIR) $(BUILD)/eco_lp_mutants

# synthesis of the patched RTL, which the ECO's equivalence check compares
# the patched layout with
$(BUILD)/cluster_eco/1_synth.stamp: $(ECO_DIR)/rtl/slc_top_regs.v tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/cluster_eco/1_synth.v: RTL = $(ECO_RTL_FILES)
$(BUILD)/cluster_eco/1_synth.v: $(BUILD)/cluster_eco/1_synth.stamp
	$(call synthesize,cluster_eco,slc_cluster,constraints/cluster_func.sdc,slc_lane)

# nets of the release 1.1 netlist that the patch joins
$(BUILD)/cluster_eco/eco_terms.tcl: $(BUILD)/cluster/final.v eco/find_nets.py
	@mkdir -p $(@D)/logs
	@python3 eco/find_nets.py $< $@ $(SLOW_LIBS) > $(@D)/logs/eco_terms.log 2>&1 \
	    || { tail -20 $(@D)/logs/eco_terms.log; exit 1; }
	@grep -h "^eco terms: " $(@D)/logs/eco_terms.log

# The ECO's stages: the edits on the routed 1.1 top, the route of the
# changed nets alone, and the rebuilt database with its checks and files.
ECO_STAGE_FILES = tools/eco_stage.tcl eco/patch.tcl eco/trim_wires.py eco/keep_upper.py flow/eco_edit.tcl
$(eval $(call flow_stage,cluster_eco,eco_connect,$(BUILD)/cluster/11_finish.odb $(BUILD)/cluster_eco/eco_terms.tcl $(ECO_STAGE_FILES) $(CLUSTER_VIEWS),eco_connect.odb))
$(eval $(call flow_stage,cluster_eco,eco_route,$(BUILD)/cluster_eco/eco_connect.odb $(ECO_STAGE_FILES) $(CLUSTER_VIEWS),eco_route.def))
$(eval $(call flow_stage,cluster_eco,eco_finish,$(BUILD)/cluster_eco/eco_route.def $(ECO_STAGE_FILES) $(CLUSTER_VIEWS),11_finish.odb))
$(eval $(call finish_files,cluster_eco,$(BUILD)/lane/final.gds,$(BUILD)/lane/final/slc_lane.lef,$(BUILD)/lane/final.def))
$(BUILD)/cluster_eco/eco_connect.def: $(BUILD)/cluster_eco/eco_connect.odb ;

# the patched top's views, as for the top of release 1.1
$(foreach corner,$(CORNERS),$(eval $(call routed_view,cluster_eco,slc_cluster,$(corner),$(CLUSTER_VIEWS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,cluster_eco,slc_cluster,$(corner),$(CLUSTER_VIEWS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,cluster_eco,slc_cluster,$(mode),$(CLUSTER_VIEWS))))
$(eval $(call spare_list,cluster_eco,slc_cluster))
$(BUILD)/cluster_eco/final/slc_cluster.lef: $(BUILD)/cluster_eco/final/slc_cluster_slow.lib ;

.PHONY: flow-eco views-eco
views-eco: $(BUILD)/cluster_eco/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/cluster_eco/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/cluster_eco/final/slc_cluster_shift_$(corner).lib) \
    $(foreach mode,$(MODES),$(BUILD)/cluster_eco/final/slc_cluster_$(mode).sdc) $(BUILD)/cluster_eco/final/slc_cluster_spares.tsv

# Run the ECO's stages again on the built 1.1 top, without the flow's
# dependencies, as a planted fault in eco/patch.tcl needs.
.PHONY: eco-rerun
eco-rerun:
	$(call pnr_stage,cluster_eco,eco_connect)
	$(call pnr_stage,cluster_eco,eco_route)
	$(call pnr_stage,cluster_eco,eco_finish)

# The project's checks on the patched top, with the lane of release 1.1
.PHONY: checks-eco
checks-eco:
	@$(MAKE) --no-print-directory checks CHECKS_DIR=$(BUILD)/checks_eco \
	    CLUSTER_NETLIST=$(BUILD)/cluster_eco/final.v SLVT_CLUSTER_NETLIST=$(BUILD)/cluster_eco/final.v \
	    XPROP_RTL="$(ECO_RTL_FILES)" FLAT_ROUTED=1 FLAT_NETLISTS="$(BUILD)/lane/final.v $(BUILD)/cluster_eco/final.v" \
	    FLAT_SPEFS='$(BUILD)/lane/final_$$$$corner.spef $(BUILD)/cluster_eco/final_$$$$corner.spef' \
	    TARGET_LEVELS="lane cluster_eco"

# What the ECO changed against release 1.1: nets and layers by the DEF, and
# masks by the GDS
ECO_REPORTS = $(BUILD)/cluster_eco/reports/eco_layers.rpt $(BUILD)/cluster_eco/reports/eco_masks.rpt
$(BUILD)/cluster_eco/reports/eco_layers.rpt: $(BUILD)/cluster/final.def $(BUILD)/cluster_eco/final.def eco/compare_layers.py
	@python3 eco/compare_layers.py $(BUILD)/cluster/final.def $(BUILD)/cluster_eco/final.def > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -v " unchanged " $@
$(BUILD)/cluster_eco/reports/eco_masks.rpt: $(BUILD)/cluster/final.gds $(BUILD)/cluster_eco/final.gds eco/compare_masks.py
	@klayout -zz -r eco/compare_masks.py -rd start=$(BUILD)/cluster/final.gds -rd final=$(BUILD)/cluster_eco/final.gds \
	    -rd top=slc_cluster -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@grep -v " unchanged, " $@

# Picture of an ECO's change, drawn into PICTURE_DIR
# $(1) level, $(2) lane level
define eco_picture
$(PICTURE_DIR)/$(1)_change.png: $(BUILD)/$(1)/final.def flow/eco_picture.py eco/compare_layers.py
	@mkdir -p $(PICTURE_DIR)
	@echo "picture: $(1) change"
	@env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco_picture.py -rd def_path=$(BUILD)/$(1)/final.def \
	    -rd nets=$(BUILD)/$(1)/eco_nets.txt -rd out=$$@ -rd width_px=600 \
	    -rd lefs="$(CELL_LEFS) $(BUILD)/$(2)/final/slc_lane.lef" > $(BUILD)/$(1)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/eco_picture.log; exit 1; }
	@grep -h "^picture: " $(BUILD)/$(1)/logs/eco_picture.log
endef
$(eval $(call eco_picture,cluster_eco,lane))

# the patched top, its views and reports
flow-eco: $(BUILD)/cluster_eco/final.gds $(BUILD)/cluster_eco/1_synth.v $(ECO_REPORTS) $(PICTURE_DIR)/cluster_eco.png \
    $(PICTURE_DIR)/cluster_eco_spares.png $(PICTURE_DIR)/cluster_eco_change.png
