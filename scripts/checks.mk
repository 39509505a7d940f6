# Project checks beyond sign-off

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4

.PHONY: checks scan-sim-lane scan-sim-cluster xprop flat-timing targets read-levels slvt-share check-cases memory-map cell-counts

checks: scan-sim-lane scan-sim-cluster xprop flat-timing targets read-levels slvt-share check-cases memory-map

# The checks read what the flow last wrote and never start it, so that they
# can run beside a layout run. A missing input fails the check.

# simulation models of the macros and the clock gate
SIM_MODELS = tb/models/ICGx1_ASAP7_75t_L.v $(foreach master,$(LANE_MACROS),tb/models/$(master).v)

# Take each level's routed netlist once the flow has written it, else write
# the placed one.
LANE_NETLIST ?= $(or $(wildcard $(BUILD)/lane/final.v),$(CHECKS_DIR)/lane/placed.v)
CLUSTER_NETLIST ?= $(or $(wildcard $(BUILD)/cluster/final.v),$(CHECKS_DIR)/cluster/placed.v)
level_export = $(if $(filter $(CHECKS_DIR)/$(1)/placed.v,$(2)),$(call placed_export,$(1)))

# scan shift
$(CHECKS_DIR)/cells/cells.v: scripts/scan_sim.tcl $(SIM_MODELS)
	@tclsh scripts/scan_sim.tcl models $(@D) "$(SIM_MODELS)" "$(SLOW_LIBS)" "$(CELL_LEFS)"

scan-sim-lane: $(CHECKS_DIR)/cells/cells.v
	$(call level_export,lane,$(LANE_NETLIST))
	@tclsh scripts/scan_sim.tcl trace lane $(LANE_NETLIST) $(CHECKS_DIR)/lane/scan
	$(call scan_simulation,$(CHECKS_DIR)/cells/cells.v $(SIM_MODELS) $(LANE_NETLIST) \
	    $(CHECKS_DIR)/lane/scan/scan_tb.sv)

# The top is simulated flat, each lane as the lane's own netlist.
scan-sim-cluster: scan-sim-lane
	$(call level_export,cluster,$(CLUSTER_NETLIST))
	@tclsh scripts/scan_sim.tcl trace cluster $(CLUSTER_NETLIST) $(CHECKS_DIR)/cluster/scan \
	    $(CHECKS_DIR)/lane/scan/chains.tsv
	$(call scan_simulation,$(CHECKS_DIR)/cells/cells.v $(SIM_MODELS) $(LANE_NETLIST) \
	    $(CLUSTER_NETLIST) $(CHECKS_DIR)/cluster/scan/scan_tb.sv)

# four-state reset
XPROP_RTL ?= $(RTL)
xprop:
	$(call xprop_simulation,$(XPROP_RTL) $(SIM_MODELS) scripts/xprop.sv)

# Flat timing runs on the routed levels once the flow has written both, and
# on the placed ones with estimated wires until then.
FLAT_ROUTED ?= $(if $(and $(wildcard $(BUILD)/lane/final.v),$(wildcard $(BUILD)/cluster/final.v)),1,0)
ifeq ($(FLAT_ROUTED),1)
FLAT_NETLISTS ?= $(BUILD)/lane/final.v $(BUILD)/cluster/final.v
FLAT_SPEFS ?= $(BUILD)/lane/final_$$corner.spef $(BUILD)/cluster/final_$$corner.spef
else
FLAT_NETLISTS ?= $(CHECKS_DIR)/lane/placed.v $(CHECKS_DIR)/cluster/placed.v
FLAT_SPEFS ?= $(CHECKS_DIR)/lane/placed.spef $(CHECKS_DIR)/cluster/placed.spef
endif
FLAT_MACRO_LIBS = $(call macro_views,lib,lane)

flat-timing: $(TECH_DIR)/sram_macros.tsv
	$(if $(filter 1,$(FLAT_ROUTED)),,$(call placed_export,lane))
	$(if $(filter 1,$(FLAT_ROUTED)),,$(call placed_export,cluster))
	@rm -rf $(CHECKS_DIR)/flat
	@mkdir -p $(CHECKS_DIR)/flat
	@echo "flat timing: $(if $(filter 1,$(FLAT_ROUTED)),routed levels with extracted parasitics,placed levels with wires estimated from placement)"
	@status=0; \
	for run in func:slow shift:slow func:fast shift:fast; do \
	    mode=$${run%:*}; \
	    corner=$${run#*:}; \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS) $(FLAT_MACRO_LIBS)"; else libs="$(FAST_LIBS) $(FLAT_MACRO_LIBS)"; fi; \
	    $(call flat_timing_run,$(FLAT_ROUTED),$(FLAT_NETLISTS),$(FLAT_SPEFS)) \
	        || status=1; \
	    grep -h "^flat timing:\|^error" $(CHECKS_DIR)/flat/$${mode}_$$corner.log \
	        || { tail -5 $(CHECKS_DIR)/flat/$${mode}_$$corner.log; status=1; }; \
	done; \
	printf "%-6s %-5s %10s %10s %10s %10s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"; \
	cat $(CHECKS_DIR)/flat/*.txt 2>/dev/null; \
	if [ $$status = 0 ] && [ $$(cat $(CHECKS_DIR)/flat/*.txt | wc -l) = 4 ]; then \
	    echo "flat timing: PASS (ps)"; \
	else \
	    echo "flat timing: FAIL"; exit 1; \
	fi

# Targets that sign-off does not measure, at the latest stage of each level.
# The lane's run keeps its figures for the top's, which prints the table.
TARGET_LEVELS ?= lane cluster
targets: $(TECH_DIR)/sram_macros.tsv
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(foreach level,$(TARGET_LEVELS),$(CHECKS_DIR)/targets_$(level).txt)
	@status=0; \
	for level in $(TARGET_LEVELS); do \
	    stage=$$([ -f $(BUILD)/$$level/11_finish.odb ] && echo 11_finish || echo 7_dplace); \
	    if [ ! -f $(BUILD)/$$level/$$stage.odb ]; then \
	        echo "error: $(BUILD)/$$level/$$stage.odb is missing"; status=1; continue; \
	    fi; \
	    $(targets_run) || status=1; \
	    grep -v "^\[\|^read \|^generated-by\|^wrote " $(CHECKS_DIR)/targets_$$level.log; \
	done; \
	if [ $$status = 0 ]; then echo "targets: PASS"; else echo "targets: FAIL"; exit 1; fi

# Gate levels from each SRAM macro's data outputs of the routed lane to the
# first register
READ_LEVELS_NETLIST ?= $(BUILD)/lane/final.v
READ_LEVELS_COUNT ?= 6
READ_LEVELS_LIBS = $(SLOW_LIBS) $(call macro_views,lib,lane)

read-levels: $(TECH_DIR)/sram_macros.tsv
	@python3 scripts/read_levels.py --libs "$(READ_LEVELS_LIBS)" --macros "$(LANE_MACROS)" --count $(READ_LEVELS_COUNT) \
	    $(READ_LEVELS_NETLIST)

# SLVT share of the logic cells of each routed level
SLVT_LANE_NETLIST ?= $(BUILD)/lane/final.v
SLVT_CLUSTER_NETLIST ?= $(BUILD)/cluster/final.v
SLVT_LANE_LEF ?= $(BUILD)/lane/final/slc_lane.lef

slvt-share: $(TECH_DIR)/sram_macros.tsv
	@status=0; \
	python3 scripts/slvt_share.py --level lane --lefs "$(CELL_LEFS) $(call macro_views,lef,lane)" \
	    $(SLVT_LANE_NETLIST) || status=1; \
	python3 scripts/slvt_share.py --level top --lefs "$(CELL_LEFS) $(SLVT_LANE_LEF)" \
	    $(SLVT_CLUSTER_NETLIST) || status=1; \
	if [ $$status = 0 ]; then echo "slvt share: PASS, both levels"; else echo "slvt share: FAIL"; exit 1; fi

# planted faults of the two netlist checks, each expected to pass or fail
check-cases: $(TECH_DIR)/sram_macros.tsv
	@OUT_DIR=$(CHECKS_DIR)/cases LIBS="$(READ_LEVELS_LIBS)" MACROS="$(LANE_MACROS)" \
	    LEFS="$(CELL_LEFS) $(call macro_views,lef,lane)" bash tests/cases/run_cases.sh

# The memory map of the document against the lane's netlist, and the lanes'
# names in the top's. MEMORY_MAP names another copy of the document.
MEMORY_MAP ?= doc/memory_map.rst
memory-map: $(CHECKS_DIR)/cells/cells.v
	$(call level_export,lane,$(LANE_NETLIST))
	$(call level_export,cluster,$(CLUSTER_NETLIST))
	@mkdir -p $(CHECKS_DIR)/memory_map
	@python3 scripts/memory_map.py $(MEMORY_MAP) $(LANE_NETLIST) $(CLUSTER_NETLIST) $(CHECKS_DIR)/memory_map/map_tb.sv \
	    || { echo "memory map: FAIL"; exit 1; }
	$(call map_simulation,$(CHECKS_DIR)/cells/cells.v $(SIM_MODELS) $(LANE_NETLIST) \
	    $(CHECKS_DIR)/memory_map/map_tb.sv,$(CHECKS_DIR)/memory_map/simulation.log)

# Cells of both routed levels by unit and by the flow step that added them.
# It reads the macro list that the flow wrote and never starts the flow, so
# it also runs on a finished build elsewhere (BUILD=folder).
cell-counts:
	@python3 scripts/cell_counts.py $(BUILD) \
	    --lefs "$(CELL_LEFS) $(call macro_views,lef,lane) $(BUILD)/lane/final/slc_lane.lef"
