# SUPPLY TRANSIENT
# Die and package in ngspice, driven cycle by cycle by the full-load workload's current from before the window
# start into steady full load. TRANSIENT_FLOW, TRANSIENT_NETLIST, TRANSIENT_SPEF, TRANSIENT_SIGNOFF and
# TRANSIENT_ACTIVITY point the same run at another layout, TRANSIENT_TB at another copy of the bench, and
# TRANSIENT_START names the bench's FIGURE line at which the window starts. The activity folder must hold the workload's run log and the timer's SAIF of
# the same netlist (make power-final), which this target does not rebuild.
TRANSIENT_FLOW ?= build/flow
TRANSIENT_NETLIST ?= $(TRANSIENT_FLOW)/final.v
TRANSIENT_SPEF ?= $(TRANSIENT_FLOW)/final.spef
TRANSIENT_DB ?= $(TRANSIENT_FLOW)/final.odb
TRANSIENT_SIGNOFF ?= build/signoff/karibib
TRANSIENT_ACTIVITY ?= build/netcheck/final/power
TRANSIENT_SAIF ?= $(TRANSIENT_ACTIVITY)_timer/full_load.saif
TRANSIENT_BUILD ?= build/transient
TRANSIENT_START ?= join_done_ns
TRANSIENT_TB ?= tb
TRANSIENT_RUN ?= unnamed
TRANSIENT_BEFORE := 500
TRANSIENT_AFTER := 2500
TRANSIENT_THREADS := 4

TRANSIENT_OPENROAD := openroad -no_init -no_splash -threads $(TRANSIENT_THREADS) -exit
TRANSIENT_SCRIPT := python3 scripts/supply_transient.py

.PHONY: supply-transient supply-transient-case

# HARNESS
$(TRANSIENT_BUILD)/netlist.v: $(TRANSIENT_NETLIST) scripts/sim_netlist.tcl
	mkdir -p $(@D)
	tclsh scripts/sim_netlist.tcl $< $@

$(TRANSIENT_BUILD)/obj_dir/transient_harness: $(TRANSIENT_BUILD)/netlist.v $(wildcard $(TRANSIENT_TB)/*.sv) scripts/transient_harness.sv \
		$(KIT_MODELS)
	mkdir -p $(@D)
	verilator --binary --timing -j $(TRANSIENT_THREADS) -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --trace \
		--Mdir $(@D) -o transient_harness --top-module transient_harness \
		$(addprefix $(TRANSIENT_TB)/,eq_model.sv vsb_stream.sv test_plan.sv karibib_tb.sv) scripts/transient_harness.sv \
		$(TRANSIENT_BUILD)/netlist.v $(KIT_MODELS) > $(TRANSIENT_BUILD)/build.log 2>&1

# ACTIVITY
# Both workloads are dumped over the full-load window. Idle never locks and serves the case.
$(TRANSIENT_BUILD)/%.vcd: $(TRANSIENT_BUILD)/obj_dir/transient_harness scripts/supply_transient.py
	window=$$($(TRANSIENT_SCRIPT) window --log $(TRANSIENT_ACTIVITY)/full_load.log --start $(TRANSIENT_START) \
		--before $(TRANSIENT_BEFORE) --after $(TRANSIENT_AFTER)) || { echo "$$window"; exit 1; }; \
	$< +test=$* +keep_going +vcd=$@.part $$window > $(TRANSIENT_BUILD)/$*.log 2>&1
	@grep -q '^TRANSIENT WINDOW' $(TRANSIENT_BUILD)/$*.log || { grep -E 'FAIL|Error' $(TRANSIENT_BUILD)/$*.log; exit 1; }
	mv $@.part $@

# LAYOUT FIGURES
$(TRANSIENT_BUILD)/cells.tsv: $(TRANSIENT_NETLIST) $(TRANSIENT_SPEF) scripts/transient_cells.tcl
	mkdir -p $(@D)
	NETLIST=$(TRANSIENT_NETLIST) SPEF=$(TRANSIENT_SPEF) SAIF=$(TRANSIENT_SAIF) SCOPE=power_harness/bench/dut \
		OUTPUT=$@.part sta -no_init -threads $(TRANSIENT_THREADS) -exit scripts/transient_cells.tcl \
		> $(TRANSIENT_BUILD)/cells.log 2>&1 || { grep -E 'FAIL|Error' $(TRANSIENT_BUILD)/cells.log; exit 1; }
	mv $@.part $@

$(TRANSIENT_BUILD)/regions.tsv: $(TRANSIENT_DB) scripts/transient_regions.tcl flow/scripts/regions.tcl
	mkdir -p $(@D)
	REGION_DB=$(TRANSIENT_DB) OUTPUT=$@.part $(TRANSIENT_OPENROAD) scripts/transient_regions.tcl \
		> $(TRANSIENT_BUILD)/regions.log 2>&1 || { tail -n 5 $(TRANSIENT_BUILD)/regions.log; exit 1; }
	mv $@.part $@

# The decap table of make check-decap and the quiet capacitance of make supply-figures, for this layout.
$(TRANSIENT_BUILD)/decap.rpt: $(TRANSIENT_DB) scripts/decap_report.tcl
	mkdir -p $(@D)
	CHECK_DB=$(TRANSIENT_DB) REPORT=$@ $(TRANSIENT_OPENROAD) scripts/decap_report.tcl > $(TRANSIENT_BUILD)/decap.log 2>&1 \
		|| { grep FAIL $(TRANSIENT_BUILD)/decap.log; rm -f $@; exit 1; }

$(TRANSIENT_BUILD)/supply/supply_load.txt: $(TRANSIENT_NETLIST) $(TRANSIENT_SPEF) scripts/supply_load.tcl
	mkdir -p $(@D)
	NETLIST=$(TRANSIENT_NETLIST) SPEF=$(TRANSIENT_SPEF) SAIF=$(TRANSIENT_SAIF) SCOPE=power_harness/bench/dut \
		OUTPUT=$(@D) sta -no_init -threads $(TRANSIENT_THREADS) -exit scripts/supply_load.tcl \
		> $(@D)/supply_load.log 2>&1 || { grep FAIL $(@D)/supply_load.log; rm -f $@; exit 1; }

# Worst clk setup slack between regions at the slow corner, for the clock offset what-if.
$(TRANSIENT_BUILD)/region_setup.tsv: $(TRANSIENT_BUILD)/regions.tsv $(TRANSIENT_NETLIST) scripts/region_setup.tcl
	NETLIST=$(TRANSIENT_NETLIST) SPEF=$(TRANSIENT_FLOW)/final_slow_1p08V_125C.spef REGIONS=$< OUTPUT=$@.part \
		sta -no_init -threads $(TRANSIENT_THREADS) -exit scripts/region_setup.tcl > $(TRANSIENT_BUILD)/region_setup.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(TRANSIENT_BUILD)/region_setup.log; exit 1; }
	mv $@.part $@

# RUN
TRANSIENT_INPUTS := $(TRANSIENT_BUILD)/cells.tsv $(TRANSIENT_BUILD)/regions.tsv $(TRANSIENT_BUILD)/decap.rpt \
	$(TRANSIENT_BUILD)/supply/supply_load.txt $(TRANSIENT_BUILD)/region_setup.tsv
TRANSIENT_ARGUMENTS = --activity-log $(TRANSIENT_ACTIVITY)/full_load.log --start $(TRANSIENT_START) \
	--cells $(TRANSIENT_BUILD)/cells.tsv --regions $(TRANSIENT_BUILD)/regions.tsv --decap $(TRANSIENT_BUILD)/decap.rpt \
	--supply-load $(TRANSIENT_BUILD)/supply/supply_load.txt --saif $(TRANSIENT_SAIF) --ir $(TRANSIENT_SIGNOFF)/ir \
	--instance-power $(TRANSIENT_SIGNOFF)/power/instances.tsv --region-setup $(TRANSIENT_BUILD)/region_setup.tsv \
	--build $(TRANSIENT_BUILD)

# The what-ifs of the edge burst: series resistance between the decap cells and the rails (total over the die),
# and clock arrival offsets between the three large regions (ns from one region to the next).
TRANSIENT_DAMPING := 0.1 0.3
TRANSIENT_OFFSETS := 0.33 1.0 2.0

supply-transient: $(TRANSIENT_BUILD)/full_load.vcd $(TRANSIENT_INPUTS)
	$(TRANSIENT_SCRIPT) run --vcd $< --harness-log $(TRANSIENT_BUILD)/full_load.log --name $(TRANSIENT_RUN) \
		$(TRANSIENT_ARGUMENTS) --damping $(TRANSIENT_DAMPING) --offsets $(TRANSIENT_OFFSETS)

# The idle workload over the same window reports no join, and its activity does not rise at the full-load
# run's joins. The bench's joins placed one slot early find no rise at the run start, a first join reported
# with one lane rises far over its share, and a run without the static IR results has a missing input. Each
# must fail with the reason in tests/cases/transient/expected.txt.
supply-transient-case: $(TRANSIENT_BUILD)/idle.vcd $(TRANSIENT_BUILD)/full_load.vcd $(TRANSIENT_INPUTS)
	@awk '/^TRANSIENT MODEL LAG/ { $$4 += 4 } { print }' $(TRANSIENT_BUILD)/full_load.log > $(TRANSIENT_BUILD)/early_joins.log
	@sed -E '0,/ of the run, joined/ s/(joined (FFE|DFE) [0-9]+) .*/\1/' $(TRANSIENT_BUILD)/full_load.log \
		> $(TRANSIENT_BUILD)/one_lane_joins.log
	@sed -E '0,/ of the run, joined/ s/(joined (FFE|DFE) [0-9]+) .*/\1/' $(TRANSIENT_ACTIVITY)/full_load.log \
		> $(TRANSIENT_BUILD)/one_lane_activity.log
	@for case in no_join flat early one_lane no_ir; do \
		full="--vcd $(TRANSIENT_BUILD)/full_load.vcd --harness-log $(TRANSIENT_BUILD)/full_load.log"; \
		case $$case in \
			no_join) options="--vcd $(TRANSIENT_BUILD)/idle.vcd --harness-log $(TRANSIENT_BUILD)/idle.log";; \
			flat) options="$$full --vcd $(TRANSIENT_BUILD)/idle.vcd";; \
			early) options="$$full --harness-log $(TRANSIENT_BUILD)/early_joins.log";; \
			one_lane) options="$$full --harness-log $(TRANSIENT_BUILD)/one_lane_joins.log \
				--activity-log $(TRANSIENT_BUILD)/one_lane_activity.log";; \
			no_ir) options="$$full --ir $(TRANSIENT_BUILD)/no_such_run/ir";; \
		esac; \
		if $(TRANSIENT_SCRIPT) run --name case_$$case $(TRANSIENT_ARGUMENTS) $$options > $(TRANSIENT_BUILD)/case_$$case.log 2>&1; then \
			echo "supply_transient passed the $$case case"; exit 1; fi; \
		expected=$$(sed -n "s/^$$case: //p" tests/cases/transient/expected.txt); \
		grep -F "TRANSIENT FAIL: $$expected" $(TRANSIENT_BUILD)/case_$$case.log \
			|| { echo "supply_transient failed the $$case case for another reason:"; tail -n 3 $(TRANSIENT_BUILD)/case_$$case.log; exit 1; }; \
	done
	@echo "supply_transient fails a run without joins, activity without the joins' rise, joins placed a slot early," \
		"a join reported with the wrong lanes and a run with a missing input"
