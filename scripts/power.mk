# Power start record

# The level pair and the folders of its sign-off runs. For the low-power
# levels: make power-start POWER_LEVEL=lane_lp POWER_TOP=cluster_lp
# POWER_OUT=build/power_start/lp, with their records in signoff/records.
# make power-windows POWER_BENCH=build/eco_lp/tb/run_verilator.sh
# POWER_OUT=build/power_start/lp prints the window times of that bench.
POWER_LEVEL ?= lane
POWER_TOP ?= cluster
POWER_OUT ?= $(BUILD)/power_start
POWER_MEMBER ?= 3
POWER_JOBS ?= 2
POWER_SUMMARY ?= $(POWER_OUT)/summary.rst
POWER_RECORDS = member simd stream member_simd member_stream
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

POWER_MEMBER_DESIGN = $(POWER_OUT)/$(POWER_LEVEL)_member.json
POWER_PASSED = $(POWER_RECORDS:%=$(POWER_OUT)/$(POWER_LEVEL)_%.passed)

.PHONY: power-start power-windows

power-start: $(POWER_SUMMARY)

# The workload with a monitor that prints the times of lane_run, of the
# bursts at the stream ports and of the closed outputs, outside sign-off's
# bench. The windows of the records are taken from these lines.
POWER_BENCH ?= tb/run_verilator.sh
power-windows:
	BENCH_EXTRA=$(abspath tests/power/slc_power_window_monitor.sv) SCRATCH=$(abspath $(POWER_OUT))/windows \
	    THREADS=2 bash $(POWER_BENCH) "+test=workload"
	@grep '^power window:' $(POWER_OUT)/windows/workload.log

# the lane's design file with another lane instance for the power check
$(POWER_MEMBER_DESIGN): designs/$(POWER_LEVEL).json
	@mkdir -p $(@D)
	@echo "power start: $@ names dut.g_lane[$(POWER_MEMBER)].u_lane"
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["bench"]["instance"] = sys.argv[3]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=1)' $< $@ 'dut.g_lane[$(POWER_MEMBER)].u_lane'

# Run the power check alone on each record, on what the flow last wrote;
# the flow is never started from here, and a new sign-off of the level
# repeats the records. The stamp is written only after a run that passes,
# so a failed run is repeated by the next make.
$(POWER_OUT)/$(POWER_LEVEL)_%.passed: signoff/records/$(POWER_LEVEL)_%.toml $(POWER_MEMBER_DESIGN) \
    $(BUILD)/signoff/$(POWER_LEVEL)/report.json
	@rm -f $@
	@echo "power start: $(POWER_LEVEL)_$*, signoff/records/$(POWER_LEVEL)_$*.toml"
	$(SIGNOFF) run $< --only power --out $(POWER_OUT)/$(POWER_LEVEL)_$* -j $(POWER_JOBS) \
	    $(if $(findstring member,$*),-D member_design=$(POWER_MEMBER_DESIGN))
	@touch $@

# breakdown tables of every run and the cluster estimate
$(POWER_SUMMARY): $(POWER_PASSED) scripts/power_breakdown.py scripts/netlist.py \
    $(BUILD)/signoff/$(POWER_TOP)/report.json
	@echo "power start: writing $@"
	@set -e; lane_netlist=$(BUILD)/$(POWER_LEVEL)/final.v; member_flag="-D member_design=$(POWER_MEMBER_DESIGN)"; { \
	    printf 'Power start record of %s and %s\n' $(POWER_LEVEL) $(POWER_TOP); \
	    printf '%s\n\n' '============================================================'; \
	    $(POWER_BREAKDOWN) breakdown $(BUILD)/signoff/$(POWER_LEVEL) $$lane_netlist signoff/$(POWER_LEVEL).toml \
	        --title "$(POWER_LEVEL), whole workload"; \
	    $(POWER_BREAKDOWN) breakdown $(POWER_OUT)/$(POWER_LEVEL)_member $$lane_netlist \
	        signoff/records/$(POWER_LEVEL)_member.toml $$member_flag --title "$(POWER_LEVEL) member, whole workload"; \
	    $(POWER_BREAKDOWN) breakdown $(POWER_OUT)/$(POWER_LEVEL)_simd $$lane_netlist \
	        signoff/records/$(POWER_LEVEL)_simd.toml --title "$(POWER_LEVEL), SIMD window"; \
	    $(POWER_BREAKDOWN) breakdown $(POWER_OUT)/$(POWER_LEVEL)_stream $$lane_netlist \
	        signoff/records/$(POWER_LEVEL)_stream.toml --title "$(POWER_LEVEL), streaming window"; \
	    $(POWER_BREAKDOWN) breakdown $(POWER_OUT)/$(POWER_LEVEL)_member_simd $$lane_netlist \
	        signoff/records/$(POWER_LEVEL)_member_simd.toml $$member_flag --title "$(POWER_LEVEL) member, SIMD window"; \
	    $(POWER_BREAKDOWN) breakdown $(POWER_OUT)/$(POWER_LEVEL)_member_stream $$lane_netlist \
	        signoff/records/$(POWER_LEVEL)_member_stream.toml $$member_flag \
	        --title "$(POWER_LEVEL) member, streaming window"; \
	    $(POWER_BREAKDOWN) breakdown $(BUILD)/signoff/$(POWER_TOP) $(BUILD)/$(POWER_TOP)/final.v \
	        signoff/$(POWER_TOP).toml --title "$(POWER_TOP), top level"; \
	    $(POWER_BREAKDOWN) estimate $(BUILD)/signoff/$(POWER_TOP) signoff/$(POWER_TOP).toml \
	        $(BUILD)/signoff/$(POWER_LEVEL) $(POWER_OUT)/$(POWER_LEVEL)_member --title "$(POWER_TOP), one master and members"; \
	} > $@.part
	@mv $@.part $@
