# The sequencer patch of releases 1.3 to 4.2 (a SIMD master's kernel-buffer
# reads after a SWAP): copies of each release's list with the patch, and
# the lane control unit test's new case. The lane ECO that built releases
# 1.3, 2.2, 3.1 and 4.1 from it is in eco/seq_eco.mk.

SEQ_PATCHES = eco/seq_rtl.patch eco/seq_unit.patch
SEQ_UNIT = tests/unit/lane_ctl/run.sh tests/unit/lane_ctl/tb_lane_ctl.sv

# Copy a release's patched list with its testbench and unit tests, add the
# lane control unit test, and apply the sequencer's patches. A copy whose
# patch fails is removed, so that it never looks up to date.
# $(1) copy folder, $(2) the release's copy folder, $(3) a file that makes that copy
define seq_copy
$(1)/src.stamp: $(3) $(SEQ_PATCHES) $(SEQ_UNIT) FORCE
	$$(call stamp,$(2)/src.stamp $(SEQ_PATCHES) $(SEQ_UNIT),)
$(1)/rtl/slc_sequencer.v: $(1)/src.stamp
	@rm -rf $(1)/rtl $(1)/tb $(1)/tests
	@cp -r $(2)/rtl $(2)/tb $(2)/tests $(1)/
	@cp -r tests/unit/lane_ctl $(1)/tests/unit/
	@for patch in $(SEQ_PATCHES); do \
	    echo "sequencer: applying $$$$patch to $(1)"; \
	    patch -p1 -s -d $(1) < $$$$patch || { rm -rf $(1)/rtl $(1)/tb $(1)/tests; exit 1; }; \
	done
	@touch $$@
endef
SEQ_BASE_DIR = $(BUILD)/seq_base
SEQ_1200_DIR = $(BUILD)/seq_1200
SEQ_LP_DIR = $(BUILD)/seq_lp
SEQ_SIX_DIR = $(BUILD)/seq_six
$(eval $(call seq_copy,$(SEQ_BASE_DIR),$(ECO_DIR),$(ECO_DIR)/rtl/slc_top_regs.v))
$(eval $(call seq_copy,$(SEQ_1200_DIR),$(ECO_1200_DIR),$(ECO_1200_DIR)/rtl/slc_top_regs.v))
$(eval $(call seq_copy,$(SEQ_LP_DIR),$(ECO_LP_DIR),$(ECO_LP_DIR)/rtl/slc_top_regs.v))
$(eval $(call seq_copy,$(SEQ_SIX_DIR),$(SIX_DIR),$(SIX_DIR)/rtl/slc_cluster.v))
SEQ_BASE_RTL := $(patsubst $(ECO_DIR)/%,$(SEQ_BASE_DIR)/%,$(ECO_RTL_FILES))
SEQ_1200_RTL := $(patsubst $(ECO_1200_DIR)/%,$(SEQ_1200_DIR)/%,$(ECO_1200_RTL_FILES))
SEQ_LP_RTL := $(patsubst $(ECO_LP_DIR)/%,$(SEQ_LP_DIR)/%,$(ECO_LP_RTL_FILES))
SEQ_SIX_RTL := $(patsubst $(SIX_DIR)/%,$(SEQ_SIX_DIR)/%,$(SIX_RTL_FILES))
SEQ_COPIES = $(SEQ_BASE_DIR) $(SEQ_1200_DIR) $(SEQ_LP_DIR) $(SEQ_SIX_DIR)

# The lane control unit test with the new case, which must pass on every
# patched copy and fail on a copy of the present RTL with the test patch
# alone.
SEQ_FAULT_DIR = $(BUILD)/seq_unit_fault
.PHONY: seq-src seq-unit
seq-src: $(SEQ_COPIES:%=%/rtl/slc_sequencer.v)
seq-unit: seq-src
	@for copy in $(SEQ_COPIES); do \
	    echo "sequencer unit test: $$copy"; \
	    SIM_DIR=$(abspath $(BUILD))/seq_unit/$$(basename $$copy) bash $$copy/tests/unit/lane_ctl/run.sh \
	        > $(BUILD)/seq_unit_$$(basename $$copy).log 2>&1 || { tail -20 $(BUILD)/seq_unit_$$(basename $$copy).log; exit 1; }; \
	    grep -h "passed," $(BUILD)/seq_unit_$$(basename $$copy).log; \
	done
	@rm -rf $(SEQ_FAULT_DIR)
	@mkdir -p $(SEQ_FAULT_DIR)/tests/unit
	@cp -r rtl tb $(SEQ_FAULT_DIR)/
	@cp -r tests/unit/lane_ctl $(SEQ_FAULT_DIR)/tests/unit/
	@patch -p1 -s -d $(SEQ_FAULT_DIR) < eco/seq_unit.patch
	@echo "sequencer unit test: the present RTL, which must fail"
	@if SIM_DIR=$(abspath $(SEQ_FAULT_DIR))/sim bash $(SEQ_FAULT_DIR)/tests/unit/lane_ctl/run.sh > $(SEQ_FAULT_DIR)/run.log 2>&1; then \
	    tail -n 3 $(SEQ_FAULT_DIR)/run.log; echo "sequencer unit test: the present RTL passed"; exit 1; fi
	@grep -q "^FAIL .*master kernel read issues in the cycle after its SWAP" $(SEQ_FAULT_DIR)/run.log \
	    || { tail -n 5 $(SEQ_FAULT_DIR)/run.log; echo "sequencer unit test: the present RTL failed elsewhere"; exit 1; }
	@grep -h "^FAIL\|passed," $(SEQ_FAULT_DIR)/run.log
