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

.PHONY: all lint bench early ci signoff clean decap-regions power-synth check-power-window check-gating check-gating-case check-idle-enables tracker-rate tracker-unit tracker-unit-case \
	decap-cells supply-figures check-decap check-decap-case reloc-lanes

all: lint bench

# SIMULATION MODELS
build/models/kit_cells.v:
	mkdir -p build/models
	yosys -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; read_liberty -ignore_miss_func $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $@"

# RTL CHECKS
lint: build/models/kit_cells.v
	verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL --top-module karibib $(RTL) $(KIT_MODELS)

# TRACKER FIGURES
# The model's segment sync tracker on random data and on acquisitions of the testbench's
# clean and multipath signals. It takes about a minute and only moves with the tracker,
# so CI leaves it out.
TRACKER_BUILD ?= build/tracker
TRACKER_SOURCES := tb/eq_model.sv tb/vsb_stream.sv scripts/tracker_rate.sv

$(TRACKER_BUILD)/obj_dir/tracker_rate: $(TRACKER_SOURCES)
	mkdir -p $(TRACKER_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal --timescale 1ns/1ps --Mdir $(TRACKER_BUILD)/obj_dir \
		-o tracker_rate --top-module tracker_rate $(TRACKER_SOURCES) > $(TRACKER_BUILD)/build.log 2>&1

tracker-rate: $(TRACKER_BUILD)/obj_dir/tracker_rate
	$< +mode=random +segments=200000 +seed=1
	$< +mode=clean +runs=1000 +seed=1
	$< +mode=multipath +runs=1000 +seed=1

# The RTL tracker beside the model through search, lock, loss and a second lock, which no
# bench run reaches. The case inverts one sync sample for the model alone and must fail.
TRACKER_UNIT_SOURCES := tb/eq_model.sv tb/vsb_stream.sv scripts/tracker_unit.sv rtl/sync_prof.v rtl/clock_gate.v \
	rtl/profile_acc.v rtl/sram_wrapper.v

$(TRACKER_BUILD)/unit_dir/tracker_unit: $(TRACKER_UNIT_SOURCES) $(KIT_MODELS)
	mkdir -p $(TRACKER_BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps --Mdir $(@D) \
		-o tracker_unit --top-module tracker_unit $(TRACKER_UNIT_SOURCES) $(KIT_MODELS) > $(TRACKER_BUILD)/unit_build.log 2>&1

tracker-unit: $(TRACKER_BUILD)/unit_dir/tracker_unit
	$<

tracker-unit-case: $(TRACKER_BUILD)/unit_dir/tracker_unit
	@if $< +corrupt > $(TRACKER_BUILD)/unit_case.log 2>&1; then \
		echo "tracker_unit passed a model that saw another stream"; exit 1; fi
	@grep FAIL $(TRACKER_BUILD)/unit_case.log
	@echo "tracker_unit fails a model that saw another stream"

# RELOCATION ACROSS LANE COUNTS
# The margin_move part over RUNS seeds on a bench built with LANES feedback lanes, four runs at a
# time. It prints how many runs kept the move and how many restored it, so CI leaves it out.
LANES ?= 12
RUNS ?= 24
FIRST_SEED ?= 1

reloc-lanes:
	scripts/reloc_lanes.sh $(LANES) $(RUNS) $(FIRST_SEED)

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early build/flow/3_place.odb

ci: bench place early check-floorplan check-pinout check-pinout-case

# Rebuilds the chip from a clean checkout to GDS, then runs the sign-off and the project's own checks on its
# final netlist and database. The own checks that read no sign-off output run beside the sign-off, each into
# its own log; the views and the transient read its timing, IR and power, and run after it. Every step runs
# after a failure too, and the target fails if any step did. SIGNOFF OPEN also ends with status 0, so the
# verdict line is what says whether the design is signed off. SIGNOFF_FLAGS=--record writes the run's figures
# to runs/signoff.csv. The recipe runs the sign-off even under make -n, as every line that calls make does.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/karibib
OWN_LOGS := build/signoff/own
BESIDE_SIGNOFF := check-floorplan check-floorplan-case check-scan check-scan-case check-reset-states \
	check-reset-states-case power-final check-decap check-decap-case
AFTER_SIGNOFF := views check-views check-views-case check-view-ports check-view-ports-case check-pinout-db \
	check-pinout-db-case check-pinout-case supply-transient supply-transient-case

signoff:
	@failed=""; \
	rm -rf $(OWN_LOGS); mkdir -p $(OWN_LOGS); \
	$(MAKE) --no-print-directory final gds || failed="$$failed flow"; \
	for check in $(BESIDE_SIGNOFF); do \
		$(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1 || echo $$check >> $(OWN_LOGS)/failed; \
	done & own_job=$$!; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 \
		|| failed="$$failed signoff"; \
	wait $$own_job; \
	for check in $(AFTER_SIGNOFF); do \
		$(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1 || echo $$check >> $(OWN_LOGS)/failed; \
	done; \
	for check in $(BESIDE_SIGNOFF) $(AFTER_SIGNOFF); do \
		echo "== $$check"; cat $(OWN_LOGS)/$$check.log; done; \
	if [ -s $(OWN_LOGS)/failed ]; then failed="$$failed $$(cat $(OWN_LOGS)/failed | tr '\n' ' ')"; fi; \
	grep '^SIGNOFF' $(SIGNOFF_OUT).log || echo "no verdict in $(SIGNOFF_OUT).log"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step ran and passed"

-include flow/flow.mk
-include scripts/transient.mk
-include scripts/low_supply.mk

clean:
	rm -rf build/*

# POWER ESTIMATE
# Each workload of the bench runs on the synthesized netlist, and its switching activity
# gives the standard-cell power of that workload.
POWER_BUILD := build/power
POWER_NETLIST ?= build/flow/1_synth.v
POWER_THREADS ?= 8
WORKLOADS := full_load partial_load idle

$(POWER_BUILD)/obj_dir/power_harness: build/models/kit_cells.v $(POWER_NETLIST) $(wildcard tb/*.sv) scripts/power_harness.sv
	mkdir -p $(POWER_BUILD)
	verilator --binary --timing --trace-saif --trace-underscore -j $(POWER_THREADS) -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
		--Mdir $(POWER_BUILD)/obj_dir -o power_harness --top-module power_harness \
		tb/eq_model.sv tb/vsb_stream.sv tb/test_plan.sv tb/karibib_tb.sv scripts/power_harness.sv \
		$(POWER_NETLIST) $(KIT_MODELS) > $(POWER_BUILD)/build.log 2>&1

# Full and partial load are measured from the last lane's join to the end of the run, idle over its whole run.
POWER_FROM_JOIN := full_load partial_load

$(POWER_BUILD)/%.saif: $(POWER_BUILD)/obj_dir/power_harness scripts/saif_scope.tcl
	rm -f $(POWER_BUILD)/$*.raw.saif
	$(POWER_BUILD)/obj_dir/power_harness +test=$* +keep_going +saif=$(POWER_BUILD)/$*.raw.saif +period_ns=8.333 \
		$(if $(filter $*,$(POWER_FROM_JOIN)),+from_join) > $(POWER_BUILD)/$*.log 2>&1
	tclsh scripts/saif_scope.tcl $(POWER_BUILD)/$*.raw.saif $@ power_harness $(POWER_BUILD)/$*.log

power-synth: $(foreach w,$(WORKLOADS),$(POWER_BUILD)/$(w).saif)
	NETLIST=$(POWER_NETLIST) SAIF_DIR=$(POWER_BUILD) SCOPE=power_harness/bench/dut \
		REPORT=$(POWER_BUILD)/ratios.txt sta -no_init -exit scripts/power_ratio.tcl > $(POWER_BUILD)/sta.log 2>&1; \
		status=$$?; cat $(POWER_BUILD)/ratios.txt; exit $$status

# Idle never locks, so idle measured from lock must fail, and so must a window that ends where it starts.
check-power-window: $(POWER_BUILD)/obj_dir/power_harness $(POWER_BUILD)/idle.saif tests/cases/power/empty_window.log
	rm -f $(POWER_BUILD)/no_lock.raw.saif
	$(POWER_BUILD)/obj_dir/power_harness +test=idle +keep_going +from_lock +saif=$(POWER_BUILD)/no_lock.raw.saif \
		+period_ns=8.333 > $(POWER_BUILD)/no_lock.log 2>&1
	@if tclsh scripts/saif_scope.tcl $(POWER_BUILD)/no_lock.raw.saif $(POWER_BUILD)/no_lock.saif power_harness \
		$(POWER_BUILD)/no_lock.log; then echo "saif_scope passed a run without lock"; exit 1; fi
	@echo "saif_scope fails a run without lock"
	@if tclsh scripts/saif_scope.tcl $(POWER_BUILD)/idle.raw.saif $(POWER_BUILD)/empty_window.saif power_harness \
		tests/cases/power/empty_window.log; then echo "saif_scope passed an empty window"; exit 1; fi
	@echo "saif_scope fails an empty window"

# LAYOUT PICTURE FOR THE README
runs/placed.png: build/flow/reports/3_place/layout.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@

runs/routed.png: build/flow/reports/final/layout.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@

runs/decaps.png: build/flow/reports/5_0_decap/layout.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@

# DECAP SHARES
# The full-load power of each floorplan region, from the per-instance report of a sign-off power check on a
# routed database, gives each region its share of the decap budget. The table is committed, since the decap
# stage runs before there is a routed database of its own.
REGION_DB ?= build/flow/final.odb
INSTANCE_POWER ?= build/signoff/karibib/power/instances.tsv
REGION_RUN ?= unnamed
decap-regions:
	REGION_DB=$(REGION_DB) INSTANCE_POWER=$(INSTANCE_POWER) REGION_POWER=flow/decap_regions.tsv REGION_RUN=$(REGION_RUN) \
		$(FLOW_OPENROAD) scripts/region_power.tcl
	cat flow/decap_regions.tsv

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

# DECOUPLING
# Capacitance, channel resistance and leakage of the kit's decap cells on its typical models, outside CI.
decap-cells:
	tclsh scripts/decap_cells.tcl scripts/decap_cells.sp build/decap

# Net capacitance on the routed netlist, switched and quiet, with the full-load activity of make power-final. SUPPLY_SOURCE may name another flow folder and SUPPLY_SAIF its activity.
SUPPLY_SOURCE ?= build/flow
SUPPLY_SAIF ?= build/netcheck/final/power_timer/full_load.saif

supply-figures: $(SUPPLY_SAIF)
	mkdir -p build/supply
	NETLIST=$(SUPPLY_SOURCE)/final.v SPEF=$(SUPPLY_SOURCE)/final.spef SAIF=$(SUPPLY_SAIF) SCOPE=power_harness/bench/dut \
		OUTPUT=build/supply sta -no_init -threads 4 -exit scripts/supply_load.tcl > build/supply/supply_load.log 2>&1 \
		|| { grep FAIL build/supply/supply_load.log; exit 1; }
	cat build/supply/supply_load.txt

# Placed decap capacitance by region against the budget in flow/settings_route.tcl. The case reads the
# database after the clock tree, which holds no decap cells, and every region and the total must fail.
DECAP_DB ?= build/flow/final.odb
DECAP_CASE_DB ?= build/flow/4_cts.odb

DECAP_REPORT ?= build/flow/reports/decap.rpt

check-decap:
	CHECK_DB=$(DECAP_DB) REPORT=$(DECAP_REPORT) $(FLOW_OPENROAD) scripts/decap_report.tcl

check-decap-case:
	@mkdir -p build/flow/logs
	@if CHECK_DB=$(DECAP_CASE_DB) REPORT=build/flow/reports/decap_case.rpt $(FLOW_OPENROAD) scripts/decap_report.tcl \
		> build/flow/logs/decap_case.log 2>&1; then echo "decap_report passed $(DECAP_CASE_DB)"; exit 1; fi
	@sed -n 's/^FAIL decap \([^:]*\):.*/\1/p' build/flow/logs/decap_case.log | diff - tests/cases/decap/no_decaps.expect
	@echo "decap_report fails $(DECAP_CASE_DB) on: $$(paste -s -d ',' tests/cases/decap/no_decaps.expect)"

-include scripts/netlist.mk
