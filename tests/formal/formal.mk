# Formal proofs on every file list

# file lists, and the patched copy that each ECO list needs first
FORMAL_LISTS = base grade eco eco_1200 eco_lp six seq_base seq_1200 seq_lp seq_six fill_base fill_1200 fill_lp fill_six
FORMAL_RTL_base = $(RTL)
FORMAL_RTL_grade = $(GRADE_RTL)
FORMAL_RTL_eco = $(ECO_RTL_FILES)
FORMAL_RTL_eco_1200 = $(ECO_1200_RTL_FILES)
FORMAL_SOURCE_eco = $(ECO_DIR)/rtl/slc_top_regs.v
FORMAL_SOURCE_eco_1200 = $(ECO_1200_DIR)/rtl/slc_top_regs.v
FORMAL_RTL_eco_lp = $(ECO_LP_RTL_FILES)
FORMAL_SOURCE_eco_lp = $(ECO_LP_DIR)/rtl/slc_top_regs.v
FORMAL_RTL_six = $(SIX_RTL_FILES)
FORMAL_SOURCE_six = $(SIX_DIR)/rtl/slc_cluster.v
FORMAL_RTL_seq_base = $(SEQ_BASE_RTL)
FORMAL_RTL_seq_1200 = $(SEQ_1200_RTL)
FORMAL_RTL_seq_lp = $(SEQ_LP_RTL)
FORMAL_RTL_seq_six = $(SEQ_SIX_RTL)
FORMAL_SOURCE_seq_base = $(SEQ_BASE_DIR)/rtl/slc_sequencer.v
FORMAL_SOURCE_seq_1200 = $(SEQ_1200_DIR)/rtl/slc_sequencer.v
FORMAL_SOURCE_seq_lp = $(SEQ_LP_DIR)/rtl/slc_sequencer.v
FORMAL_SOURCE_seq_six = $(SEQ_SIX_DIR)/rtl/slc_sequencer.v
FORMAL_RTL_fill_base = $(FILL_BASE_RTL)
FORMAL_RTL_fill_1200 = $(FILL_1200_RTL)
FORMAL_RTL_fill_lp = $(FILL_LP_RTL)
FORMAL_RTL_fill_six = $(FILL_SIX_RTL)
FORMAL_SOURCE_fill_base = $(FILL_BASE_DIR)/rtl/slc_stream_port.v
FORMAL_SOURCE_fill_1200 = $(FILL_1200_DIR)/rtl/slc_stream_port.v
FORMAL_SOURCE_fill_lp = $(FILL_LP_DIR)/rtl/slc_stream_port.v
FORMAL_SOURCE_fill_six = $(FILL_SIX_DIR)/rtl/slc_stream_port.v

# Revision byte of the ID word that the answer proof expects: 1 on the
# lists that carry the register answers of release 1.2. The lane count is
# read from each list's slc_cluster.v.
FORMAL_REVISION_base = 0
FORMAL_REVISION_grade = 0
FORMAL_REVISION_eco = 1
FORMAL_REVISION_eco_1200 = 1
FORMAL_REVISION_eco_lp = 1
FORMAL_REVISION_six = 1
FORMAL_REVISION_seq_base = 1
FORMAL_REVISION_seq_1200 = 1
FORMAL_REVISION_seq_lp = 1
FORMAL_REVISION_seq_six = 1
FORMAL_REVISION_fill_base = 1
FORMAL_REVISION_fill_1200 = 1
FORMAL_REVISION_fill_lp = 1
FORMAL_REVISION_fill_six = 1

# Limit each run's solver processes and every task's time. A task that
# runs out of time ends as TIMEOUT and fails its target.
FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 3600

FORMAL_LANE_SBY = tests/formal/lane_access.sby
FORMAL_ANSWER_SBY = tests/formal/cfg_answer/cfg_answer.sby
FORMAL_LANE_RUNS = $(addprefix formal-lane-,$(FORMAL_LISTS))
FORMAL_ANSWER_RUNS = $(addprefix formal-answer-,$(FORMAL_LISTS))

.PHONY: $(FORMAL_LANE_RUNS) $(FORMAL_ANSWER_RUNS) formal-lane-fault formal-answer-fault

# $(1) .sby file, $(2) folder, $(3) list name, $(4) task=STATUS pairs, $(5) RTL files, $(6) more options
formal_run = python3 tests/formal/run_list.py $(1) $(2) $(3) $(4) --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT) $(6) --files $(5)

# Each list's .sby is the committed one with the list's files in place of
# rtl/, in a folder of its own.
define formal_list
formal-lane-$(1): $(FORMAL_SOURCE_$(1))
	@$$(call formal_run,$(FORMAL_LANE_SBY),$(BUILD)/formal_$(1),$(1),prove=PASS cover=PASS,$$(FORMAL_RTL_$(1)))
formal-answer-$(1): $(FORMAL_SOURCE_$(1))
	@$$(call formal_run,$(FORMAL_ANSWER_SBY),$(BUILD)/formal_$(1),$(1),prove=PASS fast_pclk=FAIL,$$(FORMAL_RTL_$(1)),\
	    --define FORMAL_ID_REVISION=$(FORMAL_REVISION_$(1)) --failing answer_wanted_when_staged)
endef
$(foreach list,$(FORMAL_LISTS),$(eval $(call formal_list,$(list))))

# proof of the lane access check on the top's configuration master and
# one lane, on every list
formal-lane: $(FORMAL_LANE_RUNS)
	@echo "formal-lane: every list passed"
	@cat $(foreach list,$(FORMAL_LISTS),$(BUILD)/formal_$(list)/lane_access.result)

# Prove the answer check at the documented clocks, and see it fail with a
# 3 ns pclk, on every list. Outside CI.
formal-answer: $(FORMAL_ANSWER_RUNS)
	@echo "formal-answer: every list passed"
	@cat $(foreach list,$(FORMAL_LISTS),$(BUILD)/formal_$(list)/cfg_answer.result)

# The lane proof on a copy of each list with a planted fault in the
# configuration master. Every prove task must fail.
FORMAL_FAULT_DIR = $(BUILD)/formal_fault
FORMAL_FAULT_PATCH = tests/faults/lane_access_running.patch
FORMAL_FAULT_RUNS = $(addprefix formal-lane-fault-,$(FORMAL_LISTS))
FORMAL_RTL_DIR_base = rtl
FORMAL_RTL_DIR_grade = rtl
FORMAL_RTL_DIR_eco = $(ECO_DIR)/rtl
FORMAL_RTL_DIR_eco_1200 = $(ECO_1200_DIR)/rtl
FORMAL_RTL_DIR_eco_lp = $(ECO_LP_DIR)/rtl
FORMAL_RTL_DIR_six = $(SIX_DIR)/rtl
FORMAL_RTL_DIR_seq_base = $(SEQ_BASE_DIR)/rtl
FORMAL_RTL_DIR_seq_1200 = $(SEQ_1200_DIR)/rtl
FORMAL_RTL_DIR_seq_lp = $(SEQ_LP_DIR)/rtl
FORMAL_RTL_DIR_seq_six = $(SEQ_SIX_DIR)/rtl
FORMAL_RTL_DIR_fill_base = $(FILL_BASE_DIR)/rtl
FORMAL_RTL_DIR_fill_1200 = $(FILL_1200_DIR)/rtl
FORMAL_RTL_DIR_fill_lp = $(FILL_LP_DIR)/rtl
FORMAL_RTL_DIR_fill_six = $(FILL_SIX_DIR)/rtl

.PHONY: $(FORMAL_FAULT_RUNS)

define formal_fault
formal-lane-fault-$(1): $(FORMAL_SOURCE_$(1))
	@rm -rf $(FORMAL_FAULT_DIR)/$(1)
	@mkdir -p $(FORMAL_FAULT_DIR)/$(1)/src
	@cp -r $(FORMAL_RTL_DIR_$(1)) $(FORMAL_FAULT_DIR)/$(1)/src/rtl
	@echo "formal fault: applying $(FORMAL_FAULT_PATCH) to a copy of the $(1) list"
	@patch -p1 -s -d $(FORMAL_FAULT_DIR)/$(1)/src < $(FORMAL_FAULT_PATCH)
	@$$(call formal_run,$(FORMAL_LANE_SBY),$(FORMAL_FAULT_DIR)/$(1),$(1)_fault,prove=FAIL,$$(patsubst \
	    $(FORMAL_RTL_DIR_$(1))/%,$(FORMAL_FAULT_DIR)/$(1)/src/rtl/%,$$(FORMAL_RTL_$(1))))
endef
$(foreach list,$(FORMAL_LISTS),$(eval $(call formal_fault,$(list))))

formal-lane-fault: $(FORMAL_FAULT_RUNS)
	@echo "formal fault: PASS, the planted fault fails the proof on every list"
	@cat $(foreach list,$(FORMAL_LISTS),$(FORMAL_FAULT_DIR)/$(list)/lane_access.result)

# The answer proof on copies of the six-lane list, each with one planted
# fault that is harmless at eight lanes: a route source of 8 sent to port 8
# rather than to the first port after the last lane, and an APB slave that
# takes the window of lane N_LANES. The prove task must fail on each, at
# the assertion named for the fault.
FORMAL_ANSWER_FAULTS = six_route_translation six_lane_window
FORMAL_FAILING_six_route_translation = route_port
FORMAL_FAILING_six_lane_window = absent_lane_refused
FORMAL_ANSWER_FAULT_RUNS = $(addprefix formal-answer-fault-,$(FORMAL_ANSWER_FAULTS))

.PHONY: $(FORMAL_ANSWER_FAULT_RUNS)

define formal_answer_fault
formal-answer-fault-$(1): $(FORMAL_SOURCE_six)
	@rm -rf $(FORMAL_FAULT_DIR)/$(1)
	@mkdir -p $(FORMAL_FAULT_DIR)/$(1)/src
	@cp -r $(FORMAL_RTL_DIR_six) $(FORMAL_FAULT_DIR)/$(1)/src/rtl
	@echo "formal fault: applying tests/faults/$(1).patch to a copy of the six list"
	@patch -p1 -s -d $(FORMAL_FAULT_DIR)/$(1)/src < tests/faults/$(1).patch
	@$$(call formal_run,$(FORMAL_ANSWER_SBY),$(FORMAL_FAULT_DIR)/$(1),$(1),prove=FAIL,$$(patsubst \
	    $(FORMAL_RTL_DIR_six)/%,$(FORMAL_FAULT_DIR)/$(1)/src/rtl/%,$$(FORMAL_RTL_six)),\
	    --define FORMAL_ID_REVISION=$(FORMAL_REVISION_six) --failing $(FORMAL_FAILING_$(1)))
endef
$(foreach fault,$(FORMAL_ANSWER_FAULTS),$(eval $(call formal_answer_fault,$(fault))))

formal-answer-fault: $(FORMAL_ANSWER_FAULT_RUNS)
	@echo "formal fault: PASS, every planted fault fails the answer proof on the six list"
	@cat $(foreach fault,$(FORMAL_ANSWER_FAULTS),$(FORMAL_FAULT_DIR)/$(fault)/cfg_answer.result)
