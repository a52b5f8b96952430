# NETLIST CHECKS
# Scan shift, reset states and workload power on a gate netlist of the whole chip, by default the routed one.
# Before routing, NETLIST=build/netcheck/3_place.v writes one from the placed database, and
# SPEF=build/netcheck/3_place_placement.spef gives it the wires that the flow estimates from placement.
NETLIST_FLOW ?= build/flow
NETLIST ?= build/flow/final.v
NETLIST_NAME := $(basename $(notdir $(NETLIST)))
NETLIST_DB ?= $(NETLIST_FLOW)/$(NETLIST_NAME).odb
SPEF ?= $(if $(filter build/flow/final.v,$(NETLIST)),build/flow/final.spef)

NETCHECK_BUILD := build/netcheck
NETCHECK := $(NETCHECK_BUILD)/$(NETLIST_NAME)
NETCHECK_THREADS := 4
NETCHECK_VERILATOR := verilator --binary --timing -j $(NETCHECK_THREADS) -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps
NETCHECK_ICARUS := iverilog -g2012 -DFUNCTIONAL
NETCHECK_OPENROAD := openroad -no_init -no_splash -threads $(NETCHECK_THREADS) -exit

.PHONY: check-scan check-scan-case check-reset-states check-reset-states-case power-final

# NETLISTS
$(NETCHECK_BUILD)/%.v: $(NETLIST_FLOW)/%.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(NETCHECK_OPENROAD) scripts/write_netlist.tcl > $(@D)/$*.write.log 2>&1

$(NETCHECK_BUILD)/%_placement.spef: $(NETLIST_FLOW)/%.odb scripts/placement_spef.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< SPEF_OUT=$@ $(NETCHECK_OPENROAD) scripts/placement_spef.tcl > $(@D)/$*_placement.log 2>&1

$(NETCHECK)/netlist.v: $(NETLIST) scripts/sim_netlist.tcl
	mkdir -p $(@D)
	tclsh scripts/sim_netlist.tcl $< $@

# SCAN SHIFT
# Every stitched scan flop has its SCD pin on a line of its own, so the count is the sum of the chain lengths.
NETCHECK_SCAN_FLOPS = $$(grep -c '\.SCD([^)]' $(NETCHECK)/netlist.v)

$(NETCHECK)/obj_scan_%/scan_shift: $(NETCHECK)/%.v scripts/scan_shift.sv $(KIT_MODELS)
	$(NETCHECK_VERILATOR) --Mdir $(@D) -o scan_shift --top-module scan_shift \
		scripts/scan_shift.sv $< $(KIT_MODELS) > $(@D).log 2>&1

check-scan: $(NETCHECK)/obj_scan_netlist/scan_shift
	$< +scan_flops=$(NETCHECK_SCAN_FLOPS) > $(NETCHECK)/scan_shift.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(NETCHECK)/scan_shift.log; exit $$status

# Two flops that exchange their scan inputs, and a chain cut in the middle, must both fail.
$(NETCHECK)/chain_%.v: $(NETCHECK)/netlist.v tests/cases/scan/bad_chain.tcl
	tclsh tests/cases/scan/bad_chain.tcl $* $< $@

check-scan-case: $(NETCHECK)/obj_scan_chain_swap/scan_shift $(NETCHECK)/obj_scan_chain_break/scan_shift
	@for fault in swap break; do \
		log=$(NETCHECK)/scan_shift_$$fault.log; \
		if $(NETCHECK)/obj_scan_chain_$$fault/scan_shift +scan_flops=$(NETCHECK_SCAN_FLOPS) > $$log 2>&1; then \
			echo "scan_shift passed the $$fault case"; exit 1; fi; \
		grep -q '^FAIL' $$log || { echo "scan_shift stopped on the $$fault case without a verdict"; exit 1; }; \
		grep '^FAIL' $$log; \
		echo "scan_shift fails the $$fault case"; \
	done

# RESET STATES
# Four-state runs in Icarus of the RTL and of the netlist.
$(NETCHECK_BUILD)/reset_rtl.vvp: scripts/reset_states.v $(RTL) $(KIT_MODELS)
	mkdir -p $(@D)
	$(NETCHECK_ICARUS) -s reset_states -o $@ scripts/reset_states.v $(RTL) $(KIT_MODELS)

$(NETCHECK)/reset_netlist.vvp: scripts/reset_states.v $(NETCHECK)/netlist.v $(KIT_MODELS)
	$(NETCHECK_ICARUS) -s reset_states -o $@ scripts/reset_states.v $(NETCHECK)/netlist.v $(KIT_MODELS)

check-reset-states: $(NETCHECK_BUILD)/reset_rtl.vvp $(NETCHECK)/reset_netlist.vvp
	@for run in $^; do \
		log=$${run%.vvp}.log; \
		vvp -n $$run > $$log 2>&1; status=$$?; \
		echo "$$run: $$(grep -E '^(PASS|FAIL)' $$log | tail -n 1)"; \
		[ $$status -eq 0 ] || { grep '^FAIL' $$log; exit 1; }; \
	done

# The lock register without its reset, in a copy of the RTL and of the netlist, must fail.
$(NETCHECK_BUILD)/reset_case/rtl.vvp: scripts/reset_states.v $(RTL) $(KIT_MODELS) tests/cases/reset/remove_reset.tcl
	rm -rf $(@D)/rtl
	tclsh tests/cases/reset/remove_reset.tcl rtl rtl $(@D)/rtl
	$(NETCHECK_ICARUS) -s reset_states -o $@ scripts/reset_states.v $(@D)/rtl/*.v $(KIT_MODELS)

$(NETCHECK)/reset_case/netlist.vvp: scripts/reset_states.v $(NETCHECK)/netlist.v $(KIT_MODELS) tests/cases/reset/remove_reset.tcl
	mkdir -p $(@D)
	tclsh tests/cases/reset/remove_reset.tcl netlist $(NETCHECK)/netlist.v $(@D)/netlist.v
	$(NETCHECK_ICARUS) -s reset_states -o $@ scripts/reset_states.v $(@D)/netlist.v $(KIT_MODELS)

check-reset-states-case: $(NETCHECK_BUILD)/reset_case/rtl.vvp $(NETCHECK)/reset_case/netlist.vvp
	@for run in $^; do \
		log=$${run%.vvp}.log; \
		if vvp -n $$run > $$log 2>&1; then echo "reset_states passed $$run"; exit 1; fi; \
		grep -q '^FAIL' $$log || { echo "reset_states stopped on $$run without a verdict"; exit 1; }; \
		grep '^FAIL' $$log; \
		echo "reset_states fails $$run"; \
	done

# WORKLOAD POWER
# The bench's workloads run on the netlist, and must pass there for their activity to count. The timer reads
# the original netlist, whose names the parasitics use.
NETCHECK_POWER := $(NETCHECK)/power
NETCHECK_TB ?= tb
NETCHECK_HARNESS ?= scripts/power_harness.sv

$(NETCHECK_POWER)/obj_dir/power_harness: $(NETCHECK)/netlist.v $(wildcard $(NETCHECK_TB)/*.sv) $(NETCHECK_HARNESS) $(KIT_MODELS)
	mkdir -p $(NETCHECK_POWER)
	$(NETCHECK_VERILATOR) --trace-saif --Mdir $(@D) -o power_harness --top-module power_harness \
		$(addprefix $(NETCHECK_TB)/,eq_model.sv vsb_stream.sv test_plan.sv karibib_tb.sv) $(NETCHECK_HARNESS) \
		$(NETCHECK)/netlist.v $(KIT_MODELS) > $(NETCHECK_POWER)/build.log 2>&1

$(NETCHECK_POWER)/%.saif: $(NETCHECK_POWER)/obj_dir/power_harness scripts/saif_scope.tcl
	rm -f $(NETCHECK_POWER)/$*.raw.saif
	$< +test=$* +keep_going +saif=$(NETCHECK_POWER)/$*.raw.saif +period_ns=8.333 \
		$(if $(filter $*,$(POWER_FROM_JOIN)),+from_join) > $(NETCHECK_POWER)/$*.log 2>&1
	@grep -q '^BENCH PASS' $(NETCHECK_POWER)/$*.log || { echo "workload $* failed on $(NETLIST)"; \
		grep '^BENCH' $(NETCHECK_POWER)/$*.log; exit 1; }
	tclsh scripts/saif_scope.tcl $(NETCHECK_POWER)/$*.raw.saif $@ power_harness $(NETCHECK_POWER)/$*.log

$(NETCHECK_POWER)_timer/%.saif: $(NETCHECK_POWER)/%.saif scripts/saif_names.tcl
	mkdir -p $(@D)
	tclsh scripts/saif_names.tcl $< $@

power-final: $(foreach w,$(WORKLOADS),$(NETCHECK_POWER)/$(w).saif $(NETCHECK_POWER)_timer/$(w).saif) $(SPEF)
	NETLIST=$(NETLIST) SPEF=$(SPEF) SAIF_DIR=$(NETCHECK_POWER)_timer SCOPE=power_harness/bench/dut \
		REPORT=$(NETCHECK_POWER)/ratios.txt sta -no_init -exit scripts/power_ratio.tcl > $(NETCHECK_POWER)/sta.log 2>&1; \
		status=$$?; cat $(NETCHECK_POWER)/ratios.txt; exit $$status
	tclsh scripts/idle_enables.tcl $(NETCHECK_POWER)/idle.saif
	@if tclsh scripts/idle_enables.tcl $(NETCHECK_POWER)/full_load.saif > $(NETCHECK_POWER)/idle_enables_case.log; then \
		echo "idle_enables passed the full-load activity"; exit 1; fi
	@echo "idle_enables fails the full-load activity"
	CHECK_DB=$(NETLIST_DB) MIN_SHARE=0.90 $(NETCHECK_OPENROAD) scripts/gating_share.tcl
