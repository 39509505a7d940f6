# Layout flow

BUILD ?= build
SIGNOFF ?= signoff
# The ASAP7 platform of the flow scripts, where the machine keeps them
# unless the environment names another place.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM_DIR)/lef),)
$(error no ASAP7 platform in $(PLATFORM_DIR): set FLOW_HOME or PLATFORM_DIR)
endif
TECH_DIR = $(BUILD)/tech
RTL = $(sort $(wildcard rtl/*.v))

# LVT and SLVT cells at the slow, typical and fast corners
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
corner_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call corner_libs,SS)
TYPICAL_LIBS = $(call corner_libs,TT)
FAST_LIBS = $(call corner_libs,FF)

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_DIR=$(TECH_DIR) THREADS=$(THREADS) \
    TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
    SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)"

# Stream a level's GDS from its final DEF with the cells' own layouts, and
# draw its layout and spare cell pictures into PICTURE_DIR. Files that a
# stage writes beside its database get an empty recipe, so that make reads
# their new times once the stage has run.
# $(1) level, $(2) GDS of hardened blocks, $(3) their abstracts, $(4) DEF of
# the lane inside a top
CELL_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
PICTURE_DIR = $(BUILD)/pictures
picture_width = $(if $(filter lane%,$(1)),640,880)
define finish_files
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef): $(BUILD)/$(1)/11_finish.odb ;
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds_merge.py $(2)
	$$(call gds_merge,$(1),$(2),$(3))
$(PICTURE_DIR)/$(1).png: $(BUILD)/$(1)/final.def flow/layout_picture.py $(4)
	@mkdir -p $(PICTURE_DIR) $(BUILD)/$(1)/logs
	@echo "picture: $(1)"
	@klayout -zz -r flow/layout_picture.py -rd def_path=$(BUILD)/$(1)/final.def -rd out=$$@ \
	    -rd width_px=$(call picture_width,$(1)) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $$(call macro_views,lef,lane) $(3)" \
	    -rd lane_def=$(4) > $(BUILD)/$(1)/logs/layout_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/layout_picture.log; exit 1; }
	@grep -h "^picture: " $(BUILD)/$(1)/logs/layout_picture.log
$(PICTURE_DIR)/$(1)_spares.png: $(BUILD)/$(1)/final.def flow/spares_picture.py
	@mkdir -p $(PICTURE_DIR) $(BUILD)/$(1)/logs
	@echo "picture: $(1) spares"
	@env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spares_picture.py -rd def_path=$(BUILD)/$(1)/final.def \
	    -rd out=$$@ -rd width_px=600 -rd lefs="$(TECH_LEF) $(CELL_LEFS) $$(call macro_views,lef,lane) $(3)" \
	    > $(BUILD)/$(1)/logs/spares_picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/spares_picture.log; exit 1; }
	@grep -h "^picture: " $(BUILD)/$(1)/logs/spares_picture.log
endef

CORNERS = slow typical fast
MODES = func shift

# Each level's macros, by master name, as the kit's list gives their views.
LANE_MACROS = fakeram7_256x32 fakeram7_128x64
macro_views = $(if $(filter lane%,$(2)),$(shell awk -F'\t' -v column=$(1) \
    'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == column) field = i } \
     index(" $(LANE_MACROS) ", " " $$1 " ") { print $$field }' $(TECH_DIR)/sram_macros.tsv 2>/dev/null))

# Rewrite a stamp only when the content of its inputs or settings changes, so
# that make restarts from the first stage whose inputs really changed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE tech synth-lane synth-cluster flow-lane gplace-lane views-lane views-placed-lane flow-cluster gplace-cluster views-cluster feed-points-cluster ir-trial-cluster handoff \
    check-macros-lane check-lane check-cluster equiv-lane equiv-cluster early-lane early-cluster ci-flow
FORCE:

# technology set-up
tech: $(TECH_DIR)/sram_macros.tsv
$(TECH_DIR)/sram_macros.tsv: scripts/sram_macros.tcl
	@mkdir -p $(TECH_DIR)
	tclsh scripts/sram_macros.tcl $(PLATFORM_DIR)/lef $(LIB_DIR) $(TECH_DIR)

# synthesis
$(BUILD)/lane/1_synth.stamp: $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/lane/1_synth.v: $(BUILD)/lane/1_synth.stamp
	$(call synthesize,lane,slc_lane,constraints/lane_func.sdc,)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-lane: $(BUILD)/lane/1_synth.v

$(BUILD)/cluster/1_synth.stamp: $(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv,$(SLOW_LIBS))
$(BUILD)/cluster/1_synth.v: $(BUILD)/cluster/1_synth.stamp
	$(call synthesize,cluster,slc_cluster,constraints/cluster_func.sdc,slc_lane)
	@tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $@
synth-cluster: $(BUILD)/cluster/1_synth.v

# layout stages
# $(1) level, $(2) stage, $(3) inputs beside the scripts, $(4) result
define flow_stage
$(BUILD)/$(1)/$(2).stamp: $(3) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) flow/load.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv FORCE
	$$(call stamp,$(3) flow/$(2).tcl $(wildcard flow/$(1)/*.tcl) flow/load.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(TECH_DIR)/sram_macros.tsv,$(FLOW_ENV))
$(BUILD)/$(1)/$(4): $(BUILD)/$(1)/$(2).stamp
	$$(call pnr_stage,$(1),$(2))
endef

$(eval $(call flow_stage,lane,2_floorplan,$(BUILD)/lane/1_synth.v,2_floorplan.odb))
$(eval $(call flow_stage,lane,3_pdn,$(BUILD)/lane/2_floorplan.odb,3_pdn.odb))
$(eval $(call flow_stage,lane,4_scan_swap,$(BUILD)/lane/3_pdn.odb,4_scan_swap.odb))
$(eval $(call flow_stage,lane,5_gplace,$(BUILD)/lane/4_scan_swap.odb,5_gplace.odb))
$(eval $(call flow_stage,lane,6_scan_stitch,$(BUILD)/lane/5_gplace.odb,6_scan_stitch.odb))
$(eval $(call flow_stage,lane,6_spares,$(BUILD)/lane/6_scan_stitch.odb,6_spares.odb))
$(eval $(call flow_stage,lane,7_dplace,$(BUILD)/lane/6_spares.odb,7_dplace.odb))

# Write each corner's view in a session of its own, which loads that corner
# alone.
# $(1) corner
define view_corner
$(BUILD)/lane/views_placed_$(1).stamp: $(BUILD)/lane/7_dplace.odb flow/views_placed.tcl flow/load.tcl flow/lane/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) FORCE
	$$(call stamp,$(BUILD)/lane/7_dplace.odb flow/views_placed.tcl flow/load.tcl flow/lane/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc),$(FLOW_ENV) $(1))
$(BUILD)/lane/lane_placed_$(1).lib: $(BUILD)/lane/views_placed_$(1).stamp
	$$(call pnr_stage,lane,views_placed,$(1))
endef
$(foreach corner,slow typical fast,$(eval $(call view_corner,$(corner))))

$(BUILD)/lane/5_gplace.def: $(BUILD)/lane/5_gplace.odb ;
$(BUILD)/lane/lane_placed.lef: $(BUILD)/lane/lane_placed_slow.lib ;
gplace-lane: $(BUILD)/lane/5_gplace.odb
views-placed-lane: $(foreach corner,slow typical fast,$(BUILD)/lane/lane_placed_$(corner).lib)

$(eval $(call flow_stage,lane,8_cts,$(BUILD)/lane/7_dplace.odb,8_cts.odb))
$(eval $(call flow_stage,lane,9_grt,$(BUILD)/lane/8_cts.odb,9_grt.odb))
$(eval $(call flow_stage,lane,10_route,$(BUILD)/lane/9_grt.odb,10_route.odb))
$(eval $(call flow_stage,lane,11_finish,$(BUILD)/lane/10_route.odb,11_finish.odb))
$(eval $(call finish_files,lane))

# Routed views of a level, a session a corner, as for the placed ones, and
# the constraints of each mode as its sign-off reads them, a session a mode.
# $(1) level, $(2) top, $(3) corner or mode, $(4) views of hardened blocks
define routed_view
$(BUILD)/$(1)/12_views_$(3).stamp: $(BUILD)/$(1)/11_finish.odb flow/12_views.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(4) FORCE
	$$(call stamp,$(BUILD)/$(1)/11_finish.odb $(BUILD)/$(1)/final_$(3).spef flow/12_views.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(4),$(FLOW_ENV) $(3))
$(BUILD)/$(1)/final/$(2)_$(3).lib: $(BUILD)/$(1)/12_views_$(3).stamp
	$$(call pnr_stage,$(1),12_views,$(3))
endef
# Timing models of the shift mode, for timing scan shift on the models
# $(1) level, $(2) top, $(3) corner, $(4) views of hardened blocks
define shift_view
$(BUILD)/$(1)/12_views_shift_$(3).stamp: $(BUILD)/$(1)/11_finish.odb flow/12_views.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(4) FORCE
	$$(call stamp,$(BUILD)/$(1)/11_finish.odb $(BUILD)/$(1)/final_$(3).spef flow/12_views.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(4),$(FLOW_ENV) $(3) shift)
$(BUILD)/$(1)/final/$(2)_shift_$(3).lib: $(BUILD)/$(1)/12_views_shift_$(3).stamp
	$$(call pnr_stage,$(1),12_views,$(3),shift)
endef
define mode_sdc
$(BUILD)/$(1)/12_sdc_$(3).stamp: $(BUILD)/$(1)/11_finish.odb flow/12_sdc.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(4) FORCE
	$$(call stamp,$(BUILD)/$(1)/11_finish.odb $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef) flow/12_sdc.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl $(wildcard constraints/*.sdc) $(4),$(FLOW_ENV) $(3))
$(BUILD)/$(1)/final/$(2)_$(3).sdc: $(BUILD)/$(1)/12_sdc_$(3).stamp
	$$(call pnr_stage,$(1),12_sdc,,$(3))
endef
# The list of spare cells, from the final database
# $(1) level, $(2) top
define spare_list
$(BUILD)/$(1)/12_spares.stamp: $(BUILD)/$(1)/11_finish.odb flow/12_spares.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl FORCE
	$$(call stamp,$(BUILD)/$(1)/11_finish.odb flow/12_spares.tcl flow/load.tcl flow/$(1)/config.tcl tools/stage.tcl,$(FLOW_ENV))
$(BUILD)/$(1)/final/$(2)_spares.tsv: $(BUILD)/$(1)/12_spares.stamp
	$$(call pnr_stage,$(1),12_spares)
endef
$(eval $(call spare_list,lane,slc_lane))
$(eval $(call spare_list,cluster,slc_cluster))

$(foreach corner,$(CORNERS),$(eval $(call routed_view,lane,slc_lane,$(corner))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,lane,slc_lane,$(corner))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,lane,slc_lane,$(mode))))
$(BUILD)/lane/final/slc_lane.lef: $(BUILD)/lane/final/slc_lane_slow.lib ;

flow-lane: $(BUILD)/lane/final.gds $(PICTURE_DIR)/lane.png $(PICTURE_DIR)/lane_spares.png
views-lane: $(BUILD)/lane/final/slc_lane.lef $(foreach corner,$(CORNERS),$(BUILD)/lane/final/slc_lane_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/lane/final/slc_lane_shift_$(corner).lib) $(BUILD)/lane/final/slc_lane_spares.tsv

# The top is placed from the lane's routed views. views-placed-lane and a
# BUILD of their own let it start from the placed lane instead.
CLUSTER_VIEWS = $(BUILD)/lane/final/slc_lane.lef $(foreach corner,slow typical fast,$(BUILD)/lane/final/slc_lane_$(corner).lib)
$(eval $(call flow_stage,cluster,2_floorplan,$(BUILD)/cluster/1_synth.v $(CLUSTER_VIEWS),2_floorplan.odb))
$(eval $(call flow_stage,cluster,3_pdn,$(BUILD)/cluster/2_floorplan.odb $(CLUSTER_VIEWS),3_pdn.odb))
$(eval $(call flow_stage,cluster,4_scan_swap,$(BUILD)/cluster/3_pdn.odb $(CLUSTER_VIEWS),4_scan_swap.odb))
$(eval $(call flow_stage,cluster,5_gplace,$(BUILD)/cluster/4_scan_swap.odb $(CLUSTER_VIEWS),5_gplace.odb))
$(eval $(call flow_stage,cluster,6_scan_stitch,$(BUILD)/cluster/5_gplace.odb $(CLUSTER_VIEWS),6_scan_stitch.odb))
$(eval $(call flow_stage,cluster,6_spares,$(BUILD)/cluster/6_scan_stitch.odb $(CLUSTER_VIEWS),6_spares.odb))
$(eval $(call flow_stage,cluster,7_dplace,$(BUILD)/cluster/6_spares.odb $(CLUSTER_VIEWS),7_dplace.odb))

$(eval $(call flow_stage,cluster,8_cts,$(BUILD)/cluster/7_dplace.odb $(CLUSTER_VIEWS),8_cts.odb))
$(eval $(call flow_stage,cluster,9_grt,$(BUILD)/cluster/8_cts.odb $(CLUSTER_VIEWS),9_grt.odb))
$(eval $(call flow_stage,cluster,10_route,$(BUILD)/cluster/9_grt.odb $(CLUSTER_VIEWS),10_route.odb))
$(eval $(call flow_stage,cluster,11_finish,$(BUILD)/cluster/10_route.odb $(CLUSTER_VIEWS),11_finish.odb))
$(eval $(call finish_files,cluster,$(BUILD)/lane/final.gds,$(BUILD)/lane/final/slc_lane.lef,$(BUILD)/lane/final.def))

$(BUILD)/cluster/5_gplace.def: $(BUILD)/cluster/5_gplace.odb ;
gplace-cluster: $(BUILD)/cluster/5_gplace.odb
flow-cluster: $(BUILD)/cluster/final.gds $(PICTURE_DIR)/cluster.png $(PICTURE_DIR)/cluster_floorplan.png \
    $(PICTURE_DIR)/cluster_spares.png

# Floorplan picture of the top with its lanes, macros and pin groups, and no
# supply layers
$(PICTURE_DIR)/cluster_floorplan.png: $(BUILD)/cluster/final.def $(BUILD)/lane/final.def flow/floorplan_picture.py
	@mkdir -p $(PICTURE_DIR)
	@echo "picture: cluster floorplan"
	@env QT_QPA_PLATFORM=offscreen klayout -zz -r flow/floorplan_picture.py -rd top_def=$(BUILD)/cluster/final.def \
	    -rd lane_def=$(BUILD)/lane/final.def -rd out=$@ -rd width_px=880 \
	    -rd lefs="$(BUILD)/lane/final/slc_lane.lef $(call macro_views,lef,lane)" > $(BUILD)/cluster/logs/floorplan_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/cluster/logs/floorplan_picture.log; exit 1; }
	@grep -h "^picture: " $(BUILD)/cluster/logs/floorplan_picture.log

# The top's own routed views, which the chip places, read the lane's.
$(foreach corner,$(CORNERS),$(eval $(call routed_view,cluster,slc_cluster,$(corner),$(CLUSTER_VIEWS))))
$(foreach corner,$(CORNERS),$(eval $(call shift_view,cluster,slc_cluster,$(corner),$(CLUSTER_VIEWS))))
$(foreach mode,$(MODES),$(eval $(call mode_sdc,cluster,slc_cluster,$(mode),$(CLUSTER_VIEWS))))
$(BUILD)/cluster/final/slc_cluster.lef: $(BUILD)/cluster/final/slc_cluster_slow.lib ;
views-cluster: $(BUILD)/cluster/final/slc_cluster.lef $(foreach corner,$(CORNERS),$(BUILD)/cluster/final/slc_cluster_$(corner).lib) \
    $(foreach corner,$(CORNERS),$(BUILD)/cluster/final/slc_cluster_shift_$(corner).lib) $(BUILD)/cluster/final/slc_cluster_spares.tsv

# Package feed points of the top, printed for [power] of its sign-off
# configuration. Run it again whenever the top's floorplan or grid changes.
feed-points-cluster: $(BUILD)/cluster/3_pdn.odb
	@env $(FLOW_ENV) FLOW_LEVEL=cluster BUILD_DIR=$(BUILD)/cluster \
	    $(PNR) $(PNR_FLAGS) -exit flow/feed_points.tcl | grep "^sources\."

# Static drop trial of the top's grid with each lane drawing its own power,
# for comparing grids before routing. TRIAL_STAGE names the database.
TRIAL_STAGE ?= 3_pdn
TRIAL_BLOCK_MW ?= 38.05
ir-trial-cluster: $(BUILD)/cluster/$(TRIAL_STAGE).odb
	@mkdir -p $(BUILD)/trial
	@test -n "$(TRIAL_SOURCES)" || $(MAKE) --no-print-directory -s feed-points-cluster > $(BUILD)/trial/sources.txt
	@env $(FLOW_ENV) FLOW_LEVEL=cluster BUILD_DIR=$(BUILD)/cluster TRIAL_DB=$< TRIAL_OUT=$(BUILD)/trial \
	    TRIAL_SOURCES=$(or $(TRIAL_SOURCES),$(BUILD)/trial/sources.txt) TRIAL_BLOCK_MW=$(TRIAL_BLOCK_MW) \
	    $(PNR) $(PNR_FLAGS) --allow PSM-9092 --allow STA-3793 -exit flow/ir_trial.tcl > $(BUILD)/trial/ir.log 2>&1 \
	    || { tail -20 $(BUILD)/trial/ir.log; exit 1; }
	@grep -E "^Net|Worstcase IR drop|Percentage drop" $(BUILD)/trial/ir.log

# Hand-off: layout, abstract, timing views of both modes, netlist,
# parasitics and constraints of each level, as the level above or the chip
# takes them, with a manifest. LANE_RUN and CLUSTER_RUN name the runs of
# runs/ whose databases they are. The top comes from the ECO of release
# 1.2, and the lane must be the very files of the release 1.1 hand-off;
# TOP_BUILD=cluster RELEASE=1.1 HANDOFF_BASE= gives the hand-off of 1.1.
# $(1) level, $(2) top
handoff_views = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final/$(2).lef $(BUILD)/$(1)/final/$(2)_spares.tsv \
    $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final/$(2)_$(corner).lib $(BUILD)/$(1)/final/$(2)_shift_$(corner).lib $(BUILD)/$(1)/final_$(corner).spef) \
    $(foreach mode,$(MODES),$(BUILD)/$(1)/final/$(2)_$(mode).sdc)
LANE_RUN ?=
CLUSTER_RUN ?=
TOP_BUILD ?= cluster_eco
RELEASE ?= 1.2
HANDOFF_BASE ?= runs/handoff_1_1.tsv
handoff: $(call handoff_views,lane,slc_lane) $(call handoff_views,$(TOP_BUILD),slc_cluster) scripts/handoff.py
	python3 scripts/handoff.py $(BUILD) $(BUILD)/handoff "lane=$(LANE_RUN)" "cluster=$(CLUSTER_RUN)" top=$(TOP_BUILD) \
	    release=$(RELEASE) $(if $(HANDOFF_BASE),unchanged=lane base=$(HANDOFF_BASE))

# checks
check-macros-lane: $(BUILD)/lane/1_synth.v
	tclsh scripts/check_withdrawn.tcl $(TECH_DIR)/sram_withdrawn.txt $<
# Hold a placed level to the floorplan and scan targets, at global
# placement unless CHECK_STAGE names another stage.
CHECK_STAGE ?= 5_gplace
check-lane: $(BUILD)/lane/$(CHECK_STAGE).odb
	@env $(FLOW_ENV) FLOW_LEVEL=lane BUILD_DIR=$(BUILD)/lane CHECK_STAGE=$(CHECK_STAGE) \
	    $(PNR) $(PNR_FLAGS) -exit scripts/check_targets.tcl
check-cluster: $(BUILD)/cluster/$(CHECK_STAGE).odb
	@env $(FLOW_ENV) FLOW_LEVEL=cluster BUILD_DIR=$(BUILD)/cluster CHECK_STAGE=$(CHECK_STAGE) \
	    $(PNR) $(PNR_FLAGS) -exit scripts/check_targets.tcl
# With two clocks the check leaves glitches and crossings to the crossing
# check of sign-off.
equiv-lane: $(BUILD)/lane/1_synth.v
	$(call equivalence,lane,slc_lane,,'clk',scan_en: 0,rst_n: 0)
equiv-cluster: $(BUILD)/cluster/1_synth.v
	$(call equivalence,cluster,slc_cluster,slc_lane,'clk'$(comma) 'pclk',scan_en: 0$(comma) scan_mode: 0,rst_n: 0$(comma) presetn: 0)
early-lane: $(BUILD)/lane/5_gplace.odb
	$(SIGNOFF) run signoff/lane.toml --early $(BUILD)/lane/5_gplace.def
early-cluster: $(BUILD)/cluster/5_gplace.odb
	$(SIGNOFF) run signoff/cluster.toml --early $(BUILD)/cluster/5_gplace.def

ci-flow: check-macros-lane check-lane early-lane equiv-lane
