# Tool commands

SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck
SIM ?= poppy
GDS_MERGE ?= klayout
THREADS ?= 8

# A layout stage stops where something is dropped or guessed, which covers a
# constraint that names nothing, and ends by the checks in tools/stage.tcl.
PNR_FLAGS = -threads $(THREADS) -no_splash --no-guess

# synthesis
# $(1) level, $(2) top, $(3) constraints, $(4) black boxes
define synthesize
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis: $(1) ($(2))"
	@env SYNTH_TOP=$(2) SYNTH_SDC=$(3) SYNTH_BLACKBOXES="$(4)" \
	    SYNTH_OUT=$(BUILD)/$(1) SYNTH_REPORTS=$(BUILD)/$(1)/reports THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(call macro_views,lib,$(1))" \
	    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_views,lef,$(1))" SYNTH_RTL="$(RTL)" \
	    $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040\|synthesis:" $(BUILD)/$(1)/logs/1_synth.log
endef

# layout stage
# $(1) level, $(2) stage, $(3) corner, slow unless given, $(4) mode, if any
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout: $(1) $(2) $(3)$(4)"
	@env $(FLOW_ENV) FLOW_LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(2) CORNER=$(or $(3),slow) $(4:%=MODE=%) \
	    $(PNR) $(PNR_FLAGS) -exit tools/stage.tcl > $(BUILD)/$(1)/logs/$(2)$(3:%=_%)$(4:%=_%).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/$(2)$(3:%=_%)$(4:%=_%).log; exit 1; }
	@grep -hE "^[a-z ]+: |^worst slack|^tns|run ends" $(BUILD)/$(1)/logs/$(2)$(3:%=_%)$(4:%=_%).log || true
endef

# GDS of a level from its final DEF, with the cells' layouts as instances
# $(1) level, $(2) GDS of hardened blocks, $(3) their abstracts
define gds_merge
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "gds: $(1)"
	@$(GDS_MERGE) -zz -r flow/gds_merge.py -rd def=$(BUILD)/$(1)/final.def -rd out=$(BUILD)/$(1)/final.gds \
	    -rd tech=$(LAYOUT_LYT) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call macro_views,lef,$(1)) $(3)" \
	    -rd gds="$(CELL_GDS) $(2)" -rd empty="fakeram7_.*" > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@grep -h "^gds: " $(BUILD)/$(1)/logs/gds.log
endef

# equivalence of the synthesised netlist with the RTL
# Where the RTL leaves a value open (x in the findings), the check lets any
# value of the netlist pass there, as the reference's own notes ask.
# $(1) level, $(2) top, $(3) black boxes, $(4) clocks, $(5) held inputs, $(6) resets
define equivalence
	@echo "equivalence: $(1) netlist against the RTL"
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in
	@cp $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/equiv/in/netlist.v
	@cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	@$(SYNTH) ref --top $(2) $(addprefix --lib ,$(SLOW_LIBS) $(call macro_views,lib,$(1))) $(addprefix --blackbox ,$(3)) \
	    --findings $(BUILD)/$(1)/equiv/findings.txt \
	    -o $(BUILD)/$(1)/equiv/in/reference.v $(RTL) > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/logs/equiv_ref.log; exit 1; }
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(2)'" \
	    "verilog_design2_top: '$(2)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(call macro_views,lib,$(1)),'$(lib)'))]" \
	    "mode: replace" \
	    "reset: {$(6)}" \
	    "reset_cycles: 2" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(BUILD)/$(1)/equiv/findings.txt && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [$(4)]" \
	    $(if $(findstring $(comma),$(4)),"control_rule: off") \
	    "constants: {$(5)}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    > $(BUILD)/$(1)/equiv/job.yaml
	@cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQCHECK) --config job.yaml > ../logs/equiv.log 2>&1 \
	    || { tail -20 ../logs/equiv.log; exit 1; }
	@tail -3 $(BUILD)/$(1)/logs/equiv.log
endef

comma := ,

# Project checks
SIM_THREADS ?= 2

# netlist of a placed level, and its wires as estimated from the placement
# $(1) level
define placed_export
	@test -f $(BUILD)/$(1)/7_dplace.odb || { echo "error: $(BUILD)/$(1)/7_dplace.odb is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/$(1)
	@env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LIBS="$(SLOW_LIBS)" EXPORT_DB=$(BUILD)/$(1)/7_dplace.odb \
	    EXPORT_NETLIST=$(CHECKS_DIR)/$(1)/placed.v EXPORT_SPEF=$(CHECKS_DIR)/$(1)/placed.spef \
	    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/$(1)/export.log 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/$(1)/export.log; exit 1; }
	@grep -h "^export: " $(CHECKS_DIR)/$(1)/export.log
endef

# Simulate a netlist's scan shift from unknown flops, with the cells'
# functions and without timing.
# $(1) files
define scan_simulation
	@$(SIM) sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) $(1) --top scan_tb \
	    || { echo "scan: FAIL"; exit 1; }
endef

# Simulate the memory map testbench on a lane netlist, with the cells'
# functions and without timing, and ask for its closing PASS line too.
# $(1) files, $(2) log
define map_simulation
	@$(SIM) sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) $(1) --top map_tb > $(2) 2>&1; \
	    status=$$?; grep -E "^memory map|^error|rror" $(2); \
	    [ $$status = 0 ] && grep -q "^memory map: PASS" $(2) || { echo "memory map: FAIL"; exit 1; }
endef

# four-state simulation of the RTL through its resets
# $(1) files
define xprop_simulation
	@$(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) $(1) --top xprop_tb \
	    || { echo "xprop: FAIL"; exit 1; }
endef

# One four-state lockstep run of a base unit beside its low-power version,
# with the cells' functions and without timing, as a shell command. It
# prints the bench's result lines and ends with status 0 only where the run
# ended by itself with its PASS line within LOCKSTEP_TIMEOUT seconds.
# $(1) files and plusargs, $(2) top, $(3) log
LOCKSTEP_TIMEOUT ?= 900
define lockstep_run
( timeout $(LOCKSTEP_TIMEOUT) $(SIM) sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 $(1) --top $(strip $(2)) \
      > $(3) 2>&1; \
  status=$$?; grep -E "^(lockstep|error|FATAL)" $(3) | grep -v ": cycle [0-9]*, "; \
  [ $$status != 124 ] || echo "error: $(strip $(2)) did not end within $(LOCKSTEP_TIMEOUT) s"; \
  [ $$status = 0 ] && grep -q "^lockstep.*: PASS$$" $(3) )
endef

# One flat timing run, as a shell command that a loop over modes and corners
# repeats. The shell variables mode, corner and libs name the run.
# $(1) 1 for routed levels, 0 for placed ones, $(2) netlists, $(3) parasitics of the lane and the top
define flat_timing_run
env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ROUTED=$(1) FLAT_LIBS="$$libs" \
    FLAT_NETLISTS="$(2)" FLAT_SPEFS="$(3)" FLAT_REPORT=$(CHECKS_DIR)/flat/$${mode}_$$corner \
    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/flat_timing.tcl \
    > $(CHECKS_DIR)/flat/$${mode}_$$corner.log 2>&1
endef

# One run of the target check, as a shell command that a loop over the
# levels repeats. The shell variables level and stage name the run, and a
# top reads the figures of the lane level TARGETS_LANE_LEVEL.
TARGETS_LANE_LEVEL ?= lane
define targets_run
env $(FLOW_ENV) THREADS=$(CHECK_THREADS) FLOW_LEVEL=$$level BUILD_DIR=$(BUILD)/$$level CHECK_STAGE=$$stage \
    TARGETS_SUMMARY=$(CHECKS_DIR)/targets_$$level.txt \
    $$(case $$level in cluster*) echo TARGETS_LANE_SUMMARY=$(CHECKS_DIR)/targets_$(TARGETS_LANE_LEVEL).txt;; esac) \
    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/check_targets.tcl \
    > $(CHECKS_DIR)/targets_$$level.log 2>&1
endef

# Equivalence of a unit that a grade replaces with the base unit, as a shell
# command that a loop over the units repeats. It prints one line and ends
# with the checker's exit code, or 100 where a side could not be built.
# The checker takes word-level cells on the golden side only, so the grade
# side goes in as the generic gates of its RTL, written before any
# optimisation, against the base unit's reference.
# $(1) name, $(2) top, $(3) base files, $(4) grade files, $(5) clocks, $(6) resets, $(7) output folder
define unit_equivalence
( rm -rf $(7) && mkdir -p $(7)/in || exit 100; \
  $(SYNTH) ref --top $(2) --findings $(7)/findings.txt -o $(7)/in/base.v $(3) > $(7)/base_ref.log 2>&1 \
      || { echo "equivalence: $(1): no reference of the base unit, see $(7)/base_ref.log"; exit 100; }; \
  $(SYNTH) -e "set_thread_count $(THREADS)" "read_liberty $(SLOW_LIBS)" "read_rtl -top $(2) $(4)" \
      "synthesize -dump blast=$(7)/in/grade.gates.v -stop_after blast" > $(7)/grade_gates.log 2>&1 \
      && test -s $(7)/in/grade.gates.v \
      || { echo "equivalence: $(1): no gates of the grade unit, see $(7)/grade_gates.log"; exit 100; }; \
  printf '%s\n' \
      "input_paths:" \
      "  - ['in/base.v', 'in/base.v.boxes']" \
      "  - ['in/grade.gates.v']" \
      "verilog_design1_top: '$(2)'" \
      "verilog_design2_top: '$(2)'" \
      "mode: replace" \
      $(if $(6),"reset: {$(6)}" "reset_cycles: 2") \
      "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(7)/findings.txt && echo dont_care || echo free)" \
      "coarse_cells: true" \
      "fine_cells: both" \
      $(if $(5),"clock: [$(5)]") \
      $(if $(findstring $(comma),$(5)),"control_rule: off") \
      "threads: $(THREADS)" \
      "budget_wall_s: 900" \
      > $(7)/job.yaml; \
  cd $$(realpath $(7)) || exit 100; \
  start=$$(date +%s%N); \
  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; \
  echo "equivalence: $(1): $$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' eqcheck.log | tail -1) (exit $$status," \
      "$$(awk -v start=$$start -v stop=$$(date +%s%N) 'BEGIN { printf "%.1f", (stop - start) / 1e9 }') s)"; \
  exit $$status )
endef
