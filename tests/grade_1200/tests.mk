# Checks of the 1.2 GHz grade's units

GRADE_DIR = rtl/grade_1200

# units that the grade replaces, whose files the base has too
GRADE_REPLACED = $(sort $(basename $(notdir $(filter $(addprefix $(GRADE_DIR)/,$(notdir $(RTL))),$(wildcard $(GRADE_DIR)/*.v)))))

.PHONY: grade-equiv grade-equiv-fault grade-unit grade-mutants

# A unit with a clk input is proved on that clock, and from two cycles of
# rst_n low where it has that input too.
grade_unit_input = $(shell grep -lE '^\s*input\s+(wire\s+)?$(2)\b' $(GRADE_DIR)/$(1).v)
# $(1) unit, $(2) grade files, $(3) output folder
grade_equiv_run = $(call unit_equivalence,$(1),$(1),$(RTL),$(2),$(if $(call grade_unit_input,$(1),clk),'clk'),$(if \
    $(call grade_unit_input,$(1),rst_n),rst_n: 0),$(3)/$(1))

# prove every replaced unit against the base unit
GRADE_EQUIV_DIR = $(BUILD)/grade_equiv
grade-equiv:
	@test -n "$(GRADE_REPLACED)" || { echo "grade equivalence: no replaced unit in $(GRADE_DIR)"; echo "grade equivalence: FAIL"; exit 1; }
	@echo "grade equivalence: $(GRADE_REPLACED) against the base units"
	@status=0; \
	$(foreach unit,$(GRADE_REPLACED),$(call grade_equiv_run,$(unit),$(GRADE_RTL),$(GRADE_EQUIV_DIR)) || status=1; ) \
	if [ $$status = 0 ]; then echo "grade equivalence: PASS"; else echo "grade equivalence: FAIL"; fi; \
	exit $$status

# The same proofs on a copy of the grade's files with a planted fault in the
# prefix adder. Every unit that uses the adder must be found not equivalent.
GRADE_FAULT_DIR = $(BUILD)/grade_equiv_fault
GRADE_FAULT_PATCH = tests/faults/grade_prefix_merge.patch
GRADE_FAULT_UNITS = $(foreach unit,$(GRADE_REPLACED),$(if $(shell grep -lw slc_dp_prefix_add $(GRADE_DIR)/$(unit).v),$(unit)))
GRADE_FAULT_RTL = $(patsubst $(GRADE_DIR)/%,$(GRADE_FAULT_DIR)/src/$(GRADE_DIR)/%,$(GRADE_RTL))
grade-equiv-fault:
	@test -n "$(GRADE_FAULT_UNITS)" || { echo "grade equivalence fault: no unit uses the prefix adder"; exit 1; }
	@rm -rf $(GRADE_FAULT_DIR)
	@mkdir -p $(GRADE_FAULT_DIR)/src/$(GRADE_DIR)
	@cp $(GRADE_DIR)/*.v $(GRADE_FAULT_DIR)/src/$(GRADE_DIR)/
	@echo "grade equivalence fault: applying $(GRADE_FAULT_PATCH)"
	@patch -p1 -s -d $(GRADE_FAULT_DIR)/src < $(GRADE_FAULT_PATCH)
	@status=0; \
	$(foreach unit,$(GRADE_FAULT_UNITS),$(call grade_equiv_run,$(unit),$(GRADE_FAULT_RTL),$(GRADE_FAULT_DIR)); \
	    if [ $$? = 1 ]; then echo "grade equivalence fault: $(unit) differs, as planted"; \
	    else echo "grade equivalence fault: $(unit) NOT found to differ"; status=1; fi; ) \
	if [ $$status = 0 ]; then echo "grade equivalence fault: PASS"; else echo "grade equivalence fault: FAIL"; fi; \
	exit $$status

# the datapath unit test on the grade's files, and the prefix adder's own
GRADE_UNIT_DIR = $(abspath $(BUILD))/grade_unit
grade-unit:
	@echo "unit test: datapath on $(GRADE_DIR)"
	@GRADE_DIR=$(GRADE_DIR) BUILD_DIR=$(GRADE_UNIT_DIR)/datapath bash tests/unit/datapath/run.sh
	@echo "unit test: prefix adder"
	@GRADE_DIR=$(GRADE_DIR) OUT_DIR=$(GRADE_UNIT_DIR)/prefix_add bash tests/unit/prefix_add/run.sh

# mutants of the grade's new logic, each of which grade-unit's tests must catch
grade-mutants:
	bash tests/grade_1200/mutants.sh $(GRADE_DIR) $(abspath $(BUILD))/grade_mutants
