# Stream lane cluster

BUILD ?= build
THREADS ?= 8
SIGNOFF ?= signoff

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk
include flow/grade_1200.mk
include eco/eco_1200.mk
include flow/lp.mk
include flow/six.mk
include eco/seq.mk
include flow/fill.mk
# the lane ECO of releases 1.3 to 4.1, which later releases do not need
ifneq ($(SEQ_ECO),)
include eco/seq_eco.mk
endif
include tests/grade_1200/tests.mk
include tests/lp/tests.mk
include tests/formal/formal.mk
include scripts/power.mk

.PHONY: all test ci ci-signoff ci-early unit unit-mutant bench bench-original bench-lanes bench-access bench-answer formal-lane formal-answer model signoff pictures clean

all: flow-lane flow-cluster flow-eco flow-grade flow-eco-1200 flow-lp

# The test command of CI: unit tests, the sequencer patch's unit test and
# its failure on the present RTL, the fill patch's unit tests and their
# failure on the lists before it, the proof of the lane access check on
# every file list, the planted cases of the netlist checks, the patched top
# unit test on each list and its mutants of the ECO, the 1.2 GHz grade's
# unit proofs, unit tests and mutants, the low-power units against the base
# ones and their mutants, the latency run with the lane port monitor on the
# base, 3.0 and six-lane lists, the function sign-off of the current
# releases' levels, the lane through global placement with its equivalence
# proof, and early sign-off of both.
test: ci
ci: unit unit-mutant seq-unit fill-unit formal-lane formal-lane-fault check-cases eco-unit eco-unit-1200 eco-unit-lp eco-unit-six eco-mutants grade-equiv grade-equiv-fault \
    grade-unit grade-mutants lp-unit lp-mutants bench-lanes bench-lanes-six ci-signoff ci-flow ci-early

# Function sign-off of the levels of the current releases: lock, design,
# bench, coverage and mutants. The groups of the releases run side by side,
# each printing its log when it ends, once the patched copies that they read
# are made. The six-lane release runs the group once, on its top, and lock
# and design on its lane, whose RTL and bench are release 3.2's lane and the
# cluster's.
CI_SIGNOFF_PARALLEL ?= 4
CI_SIGNOFF_JOBS ?= 4
CI_SIGNOFF_GROUPS = base grade lp six
CI_FUNCTION = lock,design,bench,coverage,mutants
ci_function = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(BUILD)/signoff_ci/$(1) -j $(CI_SIGNOFF_JOBS)
ci-signoff:
	$(MAKE) --no-print-directory eco-src eco-src-1200 eco-src-lp six-src seq-src fill-src
	$(MAKE) --no-print-directory -j $(CI_SIGNOFF_PARALLEL) $(CI_SIGNOFF_GROUPS:%=ci-signoff-%)

.PHONY: $(CI_SIGNOFF_GROUPS:%=ci-signoff-%) $(CI_SIGNOFF_GROUPS:%=ci-group-%)
$(CI_SIGNOFF_GROUPS:%=ci-signoff-%): ci-signoff-%:
	@mkdir -p $(BUILD)/signoff_ci
	@echo "sign-off group $*: started at $$(date -u +%H:%M:%S)"
	@$(MAKE) --no-print-directory ci-group-$* > $(BUILD)/signoff_ci/group_$*.log 2>&1; \
	    status=$$?; cat $(BUILD)/signoff_ci/group_$*.log; echo "sign-off group $*: ended at $$(date -u +%H:%M:%S)"; exit $$status

# both levels of release 1.4
ci-group-base:
	$(call ci_function,lane_fill,$(CI_FUNCTION))
	$(call ci_function,cluster_fill,$(CI_FUNCTION))
# both levels of release 2.3
ci-group-grade:
	$(call ci_function,lane_1200_fill,$(CI_FUNCTION))
	$(call ci_function,cluster_1200_fill,$(CI_FUNCTION))
# both levels of release 3.2
ci-group-lp:
	$(call ci_function,lane_lp_fill,$(CI_FUNCTION))
	$(call ci_function,cluster_lp_fill,$(CI_FUNCTION))
# both levels of release 4.2
ci-group-six:
	$(call ci_function,lane6_fill,lock$(comma)design)
	$(call ci_function,cluster6_fill,$(CI_FUNCTION))

# early sign-off: constraints and taps of the placed lane, the top's netlist
ci-early: early-lane $(BUILD)/cluster/1_synth.v
	$(SIGNOFF) run signoff/cluster.toml --early $(BUILD)/cluster/1_synth.v

# unit tests of the switch, top control, lane control, datapath and lane memory access
unit:
	@for test in switch top lane_ctl lane_regs datapath lane_findings; do \
	    echo "unit test: $$test"; \
	    OUT_DIR=$(abspath $(BUILD))/unit/$$test SIM_DIR=$(abspath $(BUILD))/unit/$$test \
	        bash tests/unit/$$test/run.sh || exit 1; \
	done

# The lane registers' unit test on a copy with the lane's surviving
# sign-off mutant (lane_running left out of the stopped term), and the
# switch's unit test on a copy with the six-lane top's (the start-of-frame
# bit of source 1 inverted where an egress discards): each must fail there
# and pass on the RTL.
unit-mutant:
	OUT_DIR=$(abspath $(BUILD))/unit_mutant bash tests/unit/lane_regs/mutant.sh
	OUT_DIR=$(abspath $(BUILD))/switch_mutant bash tests/unit/switch/mutant.sh

# the cluster testbench, on the rebanked memories and on the original ones
bench:
	bash tb/run_verilator.sh
bench-original:
	BENCH_MEMORIES=tests/cases/original_memories bash tb/run_verilator.sh

# On a failed bench run, show the end of its build log, since the bench
# script shows only the compiler front end's errors, and fail.
bench_log = { echo "bench build log $(1)/build.log, last lines:"; tail -n 25 $(1)/build.log; df -h $(1) | tail -n 1; exit 1; }

# the latency run with a monitor on every lane's switch ports, outside sign-off's bench
bench-lanes: $(ECO_LP_BENCH_DIR)/tb/run_verilator.sh
	BENCH_EXTRA=tb/slc_lane_monitor.sv SCRATCH=$(abspath $(BUILD))/bench_lanes bash tb/run_verilator.sh "+test=latency" \
	    || $(call bench_log,$(abspath $(BUILD))/bench_lanes)
	BENCH_EXTRA=tb/slc_lane_monitor.sv SCRATCH=$(abspath $(BUILD))/bench_lanes_lp bash $(ECO_LP_BENCH_DIR)/tb/run_verilator.sh "+test=latency" \
	    || $(call bench_log,$(abspath $(BUILD))/bench_lanes_lp)

# every run with the lane access check bound into every lane, outside sign-off's bench
bench-access: $(ECO_LP_BENCH_DIR)/tb/run_verilator.sh
	BENCH_EXTRA=tb/slc_lane_access_check.sv SCRATCH=$(BUILD)/bench_access THREADS=4 bash tb/run_verilator.sh
	BENCH_EXTRA=tb/slc_lane_access_check.sv SCRATCH=$(abspath $(BUILD))/bench_access_lp THREADS=4 bash $(ECO_LP_BENCH_DIR)/tb/run_verilator.sh
	@awk '/access check:/ {requests[FILENAME] += $$6; running[FILENAME] += $$9} \
	    END {for (file in requests) printf "%s: %d guarded requests, %d with lane_running set\n", file, requests[file], running[file]}' \
	    $(BUILD)/bench_access/*.log $(BUILD)/bench_access_lp/*.log | sort

# every run with a check bound into the configuration master that the
# excluded answer-drop branch stays unreached, outside sign-off's bench
bench-answer: $(ECO_LP_BENCH_DIR)/tb/run_verilator.sh
	BENCH_EXTRA=tb/slc_cfg_answer_check.sv SCRATCH=$(BUILD)/bench_answer bash tb/run_verilator.sh
	BENCH_EXTRA=tb/slc_cfg_answer_check.sv SCRATCH=$(abspath $(BUILD))/bench_answer_lp bash $(ECO_LP_BENCH_DIR)/tb/run_verilator.sh

# Murphi models of the switch's flow control, outside CI
model:
	$(MAKE) -C model model OUT=$(abspath $(BUILD))/model

# Whole sign-off of both levels of each current release (1.4, 2.3, 3.2 and
# 4.2), from a clean checkout that builds the earlier releases' databases
# whose tops, outlines and pins they take, then the project's own checks on
# each; SIGNOFF_FLAGS=--release applies the release bars. SIGNOFF_PARALLEL
# sign-offs run at once, each top after its lane, and each prints its log
# when it ends; FORMAL_PARALLEL lists run their answer proofs at once.
# signoff-LEVEL runs any other level's; those of releases 1.3, 2.2, 3.1 and
# 4.1, whose lanes are metal-only ECOs, need SEQ_ECO=1.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 2
FORMAL_PARALLEL ?= 4
SIGNOFF_LEVELS = $(FILL_LEVELS)
OTHER_LEVELS = lane cluster cluster_eco lane_1200 cluster_1200 cluster_1200_eco lane_lp cluster_lp lane6 cluster6 $(SEQ_LEVELS)
signoff: flow-fill views-fill
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(SIGNOFF_LEVELS:%=signoff-%)
	$(MAKE) checks-fill
	$(MAKE) grade-outline
	$(MAKE) lp-outline
	$(MAKE) fill-outline
	$(MAKE) six-wires
	$(MAKE) -j $(FORMAL_PARALLEL) formal-answer
	$(MAKE) formal-answer-fault

.PHONY: $(SIGNOFF_LEVELS:%=signoff-%) $(OTHER_LEVELS:%=signoff-%)
signoff-cluster signoff-cluster_eco: signoff-lane
signoff-cluster_1200 signoff-cluster_1200_eco: signoff-lane_1200
signoff-cluster_lp: signoff-lane_lp
signoff-cluster6: signoff-lane6
signoff-cluster_fill: signoff-lane_fill
signoff-cluster_1200_fill: signoff-lane_1200_fill
signoff-cluster_lp_fill: signoff-lane_lp_fill
signoff-cluster6_fill: signoff-lane6_fill
$(SIGNOFF_LEVELS:%=signoff-%) $(OTHER_LEVELS:%=signoff-%): signoff-%:
	@mkdir -p $(BUILD)/signoff_logs
	@echo "sign-off: $* started at $$(date -u +%H:%M:%S)"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_logs/$*.log 2>&1; \
	    status=$$?; cat $(BUILD)/signoff_logs/$*.log; echo "sign-off: $* ended at $$(date -u +%H:%M:%S)"; exit $$status

# Copy the pictures that the flow drew in the build into doc/images, which
# no other rule writes. A picture with the same bytes is not copied.
PICTURES = lane lane_spares cluster cluster_spares cluster_floorplan cluster_eco cluster_eco_spares cluster_eco_change \
    lane_1200 lane_1200_spares cluster_1200 cluster_1200_spares cluster_1200_eco cluster_1200_eco_spares \
    cluster_1200_eco_change lane_lp lane_lp_spares cluster_lp cluster_lp_spares lane6 lane6_spares cluster6 cluster6_spares \
    $(SEQ_PICTURES) lane_fill lane_fill_spares lane_1200_fill lane_1200_fill_spares \
    lane_lp_fill lane_lp_fill_spares lane6_fill lane6_fill_spares cluster_fill cluster_1200_fill cluster_lp_fill cluster6_fill
pictures: $(PICTURES:%=$(PICTURE_DIR)/%.png)
	@mkdir -p doc/images
	@for picture in $(PICTURES); do \
	    cmp -s $(PICTURE_DIR)/$$picture.png doc/images/$$picture.png \
	        || { cp $(PICTURE_DIR)/$$picture.png doc/images/ && echo "pictures: doc/images/$$picture.png"; } || exit 1; \
	done

clean:
	rm -rf $(BUILD)/lane $(BUILD)/cluster $(BUILD)/cluster_eco $(BUILD)/eco $(BUILD)/signoff $(BUILD)/unit $(BUILD)/model \
	    $(BUILD)/checks $(BUILD)/checks_eco $(BUILD)/handoff $(BUILD)/lane_1200 $(BUILD)/cluster_1200 $(BUILD)/checks_1200 \
	    $(BUILD)/handoff_1200 $(BUILD)/grade_start $(BUILD)/grade_equiv $(BUILD)/grade_equiv_fault $(BUILD)/grade_unit \
	    $(BUILD)/grade_mutants $(BUILD)/grade_outline_fault $(BUILD)/signoff_ci $(BUILD)/pictures \
	    $(BUILD)/eco_1200 $(BUILD)/cluster_1200_eco $(BUILD)/checks_eco_1200 $(BUILD)/eco_1200_mutants $(BUILD)/eco_1200_end \
	    $(BUILD)/formal $(BUILD)/formal_* $(BUILD)/formal_fault $(BUILD)/formal_logs \
	    $(BUILD)/lane_lp $(BUILD)/cluster_lp $(BUILD)/eco_lp $(BUILD)/eco_lp_bench $(BUILD)/lp_bench $(BUILD)/checks_lp \
	    $(BUILD)/handoff_lp $(BUILD)/signoff_logs $(BUILD)/bench_lanes_lp $(BUILD)/bench_access_lp $(BUILD)/bench_answer_lp $(BUILD)/lp_tests \
	    $(BUILD)/lane6 $(BUILD)/cluster6 $(BUILD)/eco_six $(BUILD)/eco_six_bench $(BUILD)/eco_six_eight_bench $(BUILD)/checks_six \
	    $(BUILD)/handoff_six $(BUILD)/ir_sweep6 $(BUILD)/cell_counts_six $(BUILD)/bench_six $(BUILD)/bench_six_eight \
	    $(BUILD)/bench_lanes_six $(BUILD)/bench_access_six $(BUILD)/bench_answer_six \
	    $(BUILD)/fill_base $(BUILD)/fill_1200 $(BUILD)/fill_lp $(BUILD)/fill_six $(BUILD)/fill_unit $(BUILD)/fill_unit_fault \
	    $(foreach level,$(FILL_LEVELS),$(BUILD)/$(level)) $(BUILD)/checks_fill_* $(BUILD)/handoff_fill_*
