# Lockstep tests of release 3.0's low-power units

LP_TEST_DIR = $(BUILD)/lp_tests
LP_SEED ?= 1

# The benches build every unit of the lane on both sides. The low-power side
# takes each unit from LP_OVERLAY where it has a file there.
LP_OVERLAY ?= $(LP_DIR)
LP_LANE_UNITS = slc_lane slc_sequencer slc_lane_regs slc_ucode_mem slc_datapath slc_regfile slc_cmac slc_stream_port \
    slc_dp_csa slc_dp_mul_rows slc_dp_reduce8 slc_dp_acc_add slc_dp_round slc_dp_addr_gen slc_dp_out_queue slc_skid \
    slc_clock_gate slc_sbuf_mem
LP_BASE_COPIES = $(LP_LANE_UNITS:%=$(LP_TEST_DIR)/base/%.v)
LP_BENCH_MODELS = tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_128x64.v tb/models/fakeram7_256x32.v
LP_LOW_POWER = $(foreach unit,$(LP_LANE_UNITS),$(or $(wildcard $(LP_OVERLAY)/$(unit).v),rtl/$(unit).v))
LP_OUTSIDE = $(filter-out $(LP_LANE_UNITS:%=$(LP_OVERLAY)/%.v),$(wildcard $(LP_OVERLAY)/*.v))

LP_UNIT_DIR ?= $(LP_TEST_DIR)/unit
LP_DATAPATH_CYCLES ?= 2000000
LP_LANE_CYCLES ?= 2000000
LP_NETLIST ?= $(BUILD)/lane_lp/final.v
LP_GATE_CYCLES ?= 2000000
LP_GATE_DIR ?= $(LP_TEST_DIR)/gates

.PHONY: lp-base lp-unit lp-gates lp-mutants

# The base units under the names base_*, so that both versions build in one
# simulation.
$(LP_TEST_DIR)/base/slc_lane.v: $(LP_LANE_UNITS:%=rtl/%.v) tests/lp/rename_modules.sh
	@bash tests/lp/rename_modules.sh base_ $(@D) $(LP_LANE_UNITS:%=rtl/%.v)
lp-base: $(LP_TEST_DIR)/base/slc_lane.v

# RTL lockstep of the datapath and of the lane, with the checks of the gated
# state after each reset
lp-unit: $(LP_TEST_DIR)/base/slc_lane.v
	@test -n "$(wildcard $(LP_OVERLAY)/*.v)" || { echo "lockstep: no low-power unit in $(LP_OVERLAY)"; exit 1; }
	@test -z "$(LP_OUTSIDE)" || { echo "lockstep: $(LP_OUTSIDE) outside the lane's units"; exit 1; }
	@mkdir -p $(LP_UNIT_DIR)
	@echo "lockstep: $(notdir $(wildcard $(LP_OVERLAY)/*.v)) of $(LP_OVERLAY) against the base, seed $(LP_SEED)"
	@status=0; \
	$(call lockstep_run,$(LP_BENCH_MODELS) $(LP_BASE_COPIES) $(LP_LOW_POWER) tests/lp/lockstep_pkg.sv \
	    tests/lp/lockstep_datapath.sv tests/lp/lockstep_rtl_checks.sv +seed=$(LP_SEED) +cycles=$(LP_DATAPATH_CYCLES),\
	    lockstep_datapath_tb,$(LP_UNIT_DIR)/datapath.log) || status=1; \
	$(call lockstep_run,$(LP_BENCH_MODELS) $(LP_BASE_COPIES) $(LP_LOW_POWER) tests/lp/lockstep_pkg.sv \
	    tests/lp/lockstep_lane.sv tests/lp/lockstep_lane_units.sv tests/lp/lockstep_rtl_checks.sv +seed=$(LP_SEED) \
	    +cycles=$(LP_LANE_CYCLES),lockstep_lane_tb,$(LP_UNIT_DIR)/lane.log) || status=1; \
	if [ $$status = 0 ]; then echo "lockstep: PASS"; else echo "lockstep: FAIL, logs in $(LP_UNIT_DIR)"; fi; \
	exit $$status

# cell models from the Liberty functions, as the scan check makes them
$(LP_TEST_DIR)/cells/cells.v: scripts/scan_sim.tcl $(LP_BENCH_MODELS)
	@tclsh scripts/scan_sim.tcl models $(@D) "$(LP_BENCH_MODELS)" "$(SLOW_LIBS)" "$(CELL_LEFS)"

# the lane lockstep with the routed low-power lane, scan_en low
lp-gates: $(LP_TEST_DIR)/cells/cells.v $(LP_TEST_DIR)/base/slc_lane.v
	@test -f $(LP_NETLIST) || { echo "error: $(LP_NETLIST) is missing"; echo "lockstep: FAIL"; exit 1; }
	@mkdir -p $(LP_GATE_DIR)
	@echo "lockstep: $(LP_NETLIST) against the base lane, seed $(LP_SEED)"
	@$(call lockstep_run,$(LP_TEST_DIR)/cells/cells.v $(LP_BENCH_MODELS) $(LP_NETLIST) $(LP_BASE_COPIES) \
	    tests/lp/lockstep_pkg.sv tests/lp/lockstep_lane.sv +netlist +seed=$(LP_SEED) +cycles=$(LP_GATE_CYCLES),\
	    lockstep_lane_tb,$(LP_GATE_DIR)/lane.log) \
	    && echo "lockstep: PASS" || { echo "lockstep: FAIL, log in $(LP_GATE_DIR)/lane.log"; exit 1; }

# planted faults in every new enable, each of which lp-unit must fail, and
# enables stuck open, which change power only and must pass
lp-mutants: $(LP_TEST_DIR)/base/slc_lane.v
	@MAKE="$(MAKE)" JOBS=2 bash tests/lp/mutants.sh $(LP_DIR) $(LP_TEST_DIR)/mutants
