PDK_ROOT ?= /opt/pdk
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CONFIG   := signoff/karibib.toml
THREADS  ?= 8

# Cells from Liberty, as the sign-off simulates them; the clock gates, which Liberty
# describes without a function, from tb/models.
KIT_MODELS := \
	build/models/kit_cells.v \
	tb/models/sg13g2_slgcp_1.v \
	tb/models/sg13g2_lgcp_1.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RTL := $(sort $(wildcard rtl/*.v))

.PHONY: all lint bench early ci signoff clean power-synth check-gating check-gating-case check-idle-enables

all: lint bench

# SIMULATION MODELS
build/models/kit_cells.v:
	mkdir -p build/models
	yosys -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -ignore_miss_func $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $@"

# RTL CHECKS
lint: build/models/kit_cells.v
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module karibib $(RTL) $(KIT_MODELS)

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early build/flow/3_place.odb

ci: bench place early check-floorplan check-pinout check-pinout-case

# Rebuilds the design to GDS, then runs the sign-off and the project's own checks on the final netlist and
# database. Every step runs after a failure too, and the target fails if any step did. SIGNOFF OPEN also
# ends with status 0, so the verdict line is what says whether the design is signed off.
SIGNOFF_OUT := build/signoff/karibib
OWN_CHECKS := check-floorplan check-floorplan-case check-scan check-scan-case check-reset-states \
	check-reset-states-case power-final check-pinout check-pinout-case

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory final gds || failed="$$failed flow"; \
	mkdir -p build/signoff; \
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	grep '^SIGNOFF' $(SIGNOFF_OUT).log || echo "no verdict in $(SIGNOFF_OUT).log"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran and passed"

-include flow/flow.mk

clean:
	rm -rf build/*

# POWER ESTIMATE
# Each workload of the bench runs on the synthesized netlist, and its switching activity
# gives the standard-cell power of that workload.
POWER_BUILD := build/power
POWER_NETLIST ?= build/flow/1_synth.v
WORKLOADS := full_load partial_load idle

$(POWER_BUILD)/obj_dir/power_harness: build/models/kit_cells.v $(POWER_NETLIST) $(wildcard tb/*.sv) scripts/power_harness.sv
	mkdir -p $(POWER_BUILD)
	verilator --binary --timing --trace-saif --trace-underscore -j 8 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
		--Mdir $(POWER_BUILD)/obj_dir -o power_harness --top-module power_harness \
		tb/eq_model.sv tb/vsb_stream.sv tb/test_plan.sv tb/karibib_tb.sv scripts/power_harness.sv \
		$(POWER_NETLIST) $(KIT_MODELS) > $(POWER_BUILD)/build.log 2>&1

$(POWER_BUILD)/%.saif: $(POWER_BUILD)/obj_dir/power_harness
	$(POWER_BUILD)/obj_dir/power_harness +test=$* +keep_going +saif=$(POWER_BUILD)/$*.raw.saif +period_ns=8.333 > $(POWER_BUILD)/$*.log 2>&1
	tclsh scripts/saif_scope.tcl $(POWER_BUILD)/$*.raw.saif $@ power_harness

power-synth: $(foreach w,$(WORKLOADS),$(POWER_BUILD)/$(w).saif)
	NETLIST=$(POWER_NETLIST) SAIF_DIR=$(POWER_BUILD) SCOPE=power_harness/bench/dut \
		REPORT=$(POWER_BUILD)/ratios.txt sta -no_init -exit scripts/power_ratio.tcl > $(POWER_BUILD)/sta.log 2>&1; \
		status=$$?; cat $(POWER_BUILD)/ratios.txt; exit $$status

# LAYOUT PICTURE FOR THE README
runs/placed.png: build/flow/reports/3_place/layout.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@

runs/routed.png: build/flow/reports/final/layout.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@

# CLOCK GATING SHARE
check-gating: place
	CHECK_DB=build/flow/3_place.odb MIN_SHARE=0.90 $(FLOW_OPENROAD) scripts/gating_share.tcl

# Every third gated flop moved onto the clock pad's net must fail the check.
check-gating-case: place
	CHECK_DB=build/flow/3_place.odb BAD_DB=build/flow/bad_gating.odb $(FLOW_OPENROAD) tests/cases/gating/ungate.tcl
	@if CHECK_DB=build/flow/bad_gating.odb MIN_SHARE=0.90 $(FLOW_OPENROAD) scripts/gating_share.tcl; then \
		echo "gating_share passed the bad case"; exit 1; fi
	@echo "gating_share fails the bad case"

# IDLE SRAM ENABLES
# The full-load activity, which reads the input macros, must fail the same check.
check-idle-enables: $(POWER_BUILD)/idle.saif $(POWER_BUILD)/full_load.saif
	tclsh scripts/idle_enables.tcl $(POWER_BUILD)/idle.saif
	@if tclsh scripts/idle_enables.tcl $(POWER_BUILD)/full_load.saif > $(POWER_BUILD)/idle_enables_case.log; then \
		echo "idle_enables passed the full-load activity"; exit 1; fi
	@echo "idle_enables fails the full-load activity"

-include scripts/netlist.mk
