# SETTINGS
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_THREADS ?= 8
export FLOW_THREADS

FLOW_ROOT := $(abspath .)
FLOW_RESULTS := $(abspath $(FLOW_BUILD))
FLOW_STAGE := FLOW_BUILD=$(FLOW_BUILD) flow/stage.sh
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_COMMON := flow/settings.tcl flow/scripts/common.tcl flow/scripts/views.tcl $(FLOW_BUILD)/views.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place cts grt route eco final views check-floorplan check-floorplan-case check-clock-offset-case \
	clock-tree-report flow-views check-pinout check-pinout-case check-pinout-db check-pinout-db-case check-views \
	check-views-case check-view-ports check-view-ports-case

# VIEWS
flow-views:
	@$(FLOW_STAGE) 0_views $(FLOW_BUILD)/views.tcl flow/gen_views.tcl flow/settings.tcl flow/corners.tsv flow/modes.tsv -- \
		tclsh flow/gen_views.tcl $(FLOW_BUILD)/views.tcl

# SYNTHESIS
# Every run starts clean, since the stage runs only when the content of its inputs has changed. The netlist
# is kept as 1_synth.v for the sign-off.
FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	KARIBIB_ROOT=$(FLOW_ROOT) KARIBIB_RTL="$(abspath $(FLOW_RTL))" NUM_CORES=$(FLOW_THREADS) \
	RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_RESULTS)/logs/orfs REPORTS_DIR=$(FLOW_RESULTS)/reports/1_synth \
	OBJECTS_DIR=$(FLOW_RESULTS)/objects

synth:
	@$(FLOW_STAGE) 1_synth $(FLOW_BUILD)/1_synth.v $(FLOW_RTL) flow/config.mk constraints/func.sdc constraints/environment.sdc -- \
		sh -c '$(FLOW_ORFS) clean_synth synth && cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v'

# FLOORPLAN
floorplan: synth flow-views
	@$(FLOW_STAGE) 2_1_floorplan $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_BUILD)/1_synth.odb $(FLOW_COMMON) $(FLOW_SDC) \
		flow/scripts/floorplan.tcl -- $(FLOW_OPENROAD) flow/scripts/floorplan.tcl
	@$(FLOW_STAGE) 2_2_pads $(FLOW_BUILD)/2_2_pads.odb $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_COMMON) \
		flow/scripts/pads.tcl -- $(FLOW_OPENROAD) flow/scripts/pads.tcl
	@$(FLOW_STAGE) 2_3_macros $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/2_2_pads.odb $(FLOW_COMMON) \
		flow/scripts/macros.tcl -- $(FLOW_OPENROAD) flow/scripts/macros.tcl

# POWER GRID
pdn: floorplan
	@$(FLOW_STAGE) 3_0_pdn $(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/2_floorplan.odb $(FLOW_COMMON) \
		flow/scripts/pdn.tcl -- $(FLOW_OPENROAD) flow/scripts/pdn.tcl

# PLACEMENT
place: pdn
	@$(FLOW_STAGE) 3_1_global_place $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_BUILD)/3_pdn.odb $(FLOW_COMMON) $(FLOW_SDC) \
		flow/scripts/global_place.tcl flow/scripts/regions.tcl -- $(FLOW_OPENROAD) flow/scripts/global_place.tcl
	@$(FLOW_STAGE) 3_2_scan $(FLOW_BUILD)/3_2_scan.odb $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_COMMON) $(FLOW_SDC) \
		flow/scripts/scan_chains.tcl -- $(FLOW_OPENROAD) flow/scripts/scan_chains.tcl
	@$(FLOW_STAGE) 3_3_detail_place $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_2_scan.odb $(FLOW_COMMON) $(FLOW_SDC) \
		flow/scripts/detail_place.tcl flow/scripts/regions.tcl -- $(FLOW_OPENROAD) flow/scripts/detail_place.tcl
	@$(FLOW_STAGE) 3_4_report $(FLOW_BUILD)/reports/3_place/summary.txt $(FLOW_BUILD)/3_place.odb $(FLOW_COMMON) $(FLOW_SDC) \
		flow/scripts/report_stage.tcl flow/scripts/report_modes.tcl -- env FLOW_BUILD=$(FLOW_BUILD) tclsh flow/scripts/report_modes.tcl 3_place
	@$(FLOW_STAGE) 3_5_image $(FLOW_BUILD)/reports/3_place/layout.png $(FLOW_BUILD)/3_place.odb flow/scripts/image.tcl -- \
		env FLOW_BUILD=$(FLOW_BUILD) IMAGE_STAGE=3_place QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/scripts/image.tcl
	@cat $(FLOW_BUILD)/reports/3_place/regions.rpt
	@grep -E '^(func|flow) +slow' $(FLOW_BUILD)/reports/3_place/summary.txt

# CLOCK TREE
# Each gated subtree is built where its registers are, from the lowest gates up, and balanced against its
# neighbours with their measured insertion. Branches that the tree report still shows apart get delay cells.
# The clock report of each mode then holds the in_clk and spi_sclk registers to the clk mean in shift,
# before repair in the flow's mode and hold repair in shift mode.
FLOW_LATE := $(FLOW_COMMON) flow/settings_route.tcl $(FLOW_SDC)
CLOCK_MODES := func bist shift

cts: place
	@$(FLOW_STAGE) 4_1_tree $(FLOW_BUILD)/4_1_tree.odb $(FLOW_BUILD)/3_place.odb $(FLOW_LATE) \
		flow/scripts/cts.tcl -- $(FLOW_OPENROAD) flow/scripts/cts.tcl
	@$(FLOW_STAGE) 4_2_balance $(FLOW_BUILD)/4_2_balance.odb $(FLOW_BUILD)/4_1_tree.odb $(FLOW_LATE) \
		flow/scripts/clock_balance.tcl -- $(FLOW_OPENROAD) flow/scripts/clock_balance.tcl
	@$(FLOW_STAGE) 4_2_clocks $(FLOW_BUILD)/reports/4_2_balance/clocks_shift.txt $(FLOW_BUILD)/4_2_balance.odb $(FLOW_LATE) \
		flow/scripts/clock_check.tcl -- sh -c 'for mode in $(CLOCK_MODES); do \
		CLOCK_MODE=$$mode CLOCK_STAGE=4_2_balance $(FLOW_OPENROAD) flow/scripts/clock_check.tcl || exit 1; done'
	@grep -h -E '^(clk|in_clk|spi_sclk) +registers|^(PASS|FAIL)' $(FLOW_BUILD)/reports/4_2_balance/clocks_shift.txt
	@$(FLOW_STAGE) 4_3_repair $(FLOW_BUILD)/4_3_repair.odb $(FLOW_BUILD)/4_2_balance.odb $(FLOW_LATE) \
		flow/scripts/cts_repair.tcl -- $(FLOW_OPENROAD) flow/scripts/cts_repair.tcl
	@$(FLOW_STAGE) 4_4_shift $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_3_repair.odb $(FLOW_LATE) \
		flow/scripts/shift_hold.tcl -- $(FLOW_OPENROAD) flow/scripts/shift_hold.tcl
	@$(FLOW_STAGE) 4_report $(FLOW_BUILD)/reports/4_cts/summary.txt $(FLOW_BUILD)/4_cts.odb $(FLOW_LATE) \
		flow/scripts/report_stage.tcl flow/scripts/report_modes.tcl -- env FLOW_BUILD=$(FLOW_BUILD) tclsh flow/scripts/report_modes.tcl 4_cts
	@grep -E '^(func|flow) +slow' $(FLOW_BUILD)/reports/4_cts/summary.txt

# ROUTING
# Decap cells in every region's free rows, antenna diodes beside the macros' pins, global route, antenna repair
# and filler cells, then the detailed route.
grt: cts
	@$(FLOW_STAGE) 5_0_decap $(FLOW_BUILD)/5_0_decap.odb $(FLOW_BUILD)/4_cts.odb $(FLOW_LATE) flow/scripts/regions.tcl \
		flow/decap_regions.tsv flow/scripts/decap.tcl -- $(FLOW_OPENROAD) flow/scripts/decap.tcl
	@$(FLOW_STAGE) 5_0_image $(FLOW_BUILD)/reports/5_0_decap/layout.png $(FLOW_BUILD)/5_0_decap.odb flow/scripts/decap_image.tcl -- \
		env FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/scripts/decap_image.tcl
	@$(FLOW_STAGE) 5_1_grt $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/5_0_decap.odb $(FLOW_LATE) \
		flow/scripts/global_route.tcl -- $(FLOW_OPENROAD) flow/scripts/global_route.tcl

route: grt
	@$(FLOW_STAGE) 5_2_route $(FLOW_BUILD)/5_2_drt.odb $(FLOW_BUILD)/5_1_grt.odb $(FLOW_LATE) \
		flow/scripts/detail_route.tcl -- $(FLOW_OPENROAD) flow/scripts/detail_route.tcl
	@$(FLOW_STAGE) 5_3_antennas $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_2_drt.odb $(FLOW_LATE) \
		flow/scripts/antenna_rounds.tcl flow/scripts/route_antennas.tcl -- $(FLOW_OPENROAD) flow/scripts/route_antennas.tcl

# ECO
# Fixes that the routed sign-off called for, on the routed database with incremental routing. The setup
# stages repair on the slow extraction of the database before them, and every hold stage on the slow and
# fast extraction of the database before it. The shift hold stage comes last: in run l12 it came first, and
# the func stage's edits and reroutes then took a scan input of the output FIFO from +0.005 to -0.008 ns at
# the fast corner, where only shift mode times it. ECO stages take FLOW_THREADS from the environment.
FLOW_ECO := $(FLOW_LATE) flow/settings_eco.tcl flow/scripts/parasitics.tcl flow/scripts/extract.tcl \
	flow/scripts/eco_route.tcl
FLOW_ECO_STAGE := FLOW_THREADS=$(FLOW_THREADS) $(FLOW_STAGE)
FLOW_SLOW_SPEF = $(FLOW_BUILD)/$(1)_slow_1p08V_125C.spef

eco: route
	@$(FLOW_ECO_STAGE) 5_4_spef $(call FLOW_SLOW_SPEF,5_route) $(FLOW_BUILD)/5_route.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_route $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_5_eco $(FLOW_BUILD)/5_4_eco.odb $(call FLOW_SLOW_SPEF,5_route) $(FLOW_ECO) \
		flow/scripts/clock_branches.tcl flow/scripts/eco.tcl -- $(FLOW_OPENROAD) flow/scripts/eco.tcl
	@$(FLOW_ECO_STAGE) 5_6_spef_setup $(call FLOW_SLOW_SPEF,5_4_eco) $(FLOW_BUILD)/5_4_eco.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_4_eco $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_6_setup $(FLOW_BUILD)/5_6_setup.odb $(call FLOW_SLOW_SPEF,5_4_eco) $(FLOW_ECO) \
		flow/scripts/clock_branches.tcl flow/scripts/eco_setup.tcl -- \
		env ECO_ROUND=setup ECO_INPUT=5_4_eco ECO_OUTPUT=5_6_setup $(FLOW_OPENROAD) flow/scripts/eco_setup.tcl
	@$(FLOW_ECO_STAGE) 5_6_spef_resize $(call FLOW_SLOW_SPEF,5_6_setup) $(FLOW_BUILD)/5_6_setup.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_6_setup $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_6_resize $(FLOW_BUILD)/5_6_resize.odb $(call FLOW_SLOW_SPEF,5_6_setup) $(FLOW_ECO) \
		flow/scripts/clock_branches.tcl flow/scripts/eco_setup.tcl -- \
		env ECO_ROUND=resize ECO_INPUT=5_6_setup ECO_OUTPUT=5_6_resize $(FLOW_OPENROAD) flow/scripts/eco_setup.tcl
	@$(FLOW_ECO_STAGE) 5_6_spef_func $(call FLOW_SLOW_SPEF,5_6_resize) $(FLOW_BUILD)/5_6_resize.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_6_resize $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_6_hold_func $(FLOW_BUILD)/5_6_hold_func.odb $(call FLOW_SLOW_SPEF,5_6_resize) $(FLOW_ECO) \
		flow/scripts/eco_hold.tcl -- \
		env ECO_MODE=flow ECO_INPUT=5_6_resize ECO_OUTPUT=5_6_hold_func $(FLOW_OPENROAD) flow/scripts/eco_hold.tcl
	@$(FLOW_ECO_STAGE) 5_6_spef_shift $(call FLOW_SLOW_SPEF,5_6_hold_func) $(FLOW_BUILD)/5_6_hold_func.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_6_hold_func $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_6_hold_shift $(FLOW_BUILD)/5_6_hold_shift.odb $(call FLOW_SLOW_SPEF,5_6_hold_func) $(FLOW_ECO) \
		flow/scripts/eco_hold.tcl -- \
		env ECO_MODE=shift ECO_INPUT=5_6_hold_func ECO_OUTPUT=5_6_hold_shift $(FLOW_OPENROAD) flow/scripts/eco_hold.tcl
	@$(FLOW_ECO_STAGE) 5_6_eco_antennas $(FLOW_BUILD)/5_6_eco_antennas.odb $(FLOW_BUILD)/5_6_hold_shift.odb $(FLOW_ECO) \
		flow/scripts/antenna_rounds.tcl flow/scripts/eco_antennas.tcl -- $(FLOW_OPENROAD) flow/scripts/eco_antennas.tcl

# FINAL DATABASE
# Database, DEF, netlists and parasitics of the routed design, and its timing in every mode.
final: eco
	@$(FLOW_ECO_STAGE) 6_final $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/5_6_eco_antennas.odb $(FLOW_ECO) \
		flow/scripts/final.tcl -- $(FLOW_OPENROAD) flow/scripts/final.tcl
	@$(FLOW_ECO_STAGE) 6_report $(FLOW_BUILD)/reports/final/summary.txt $(FLOW_BUILD)/final.spef $(FLOW_ECO) \
		flow/scripts/report_stage.tcl flow/scripts/report_modes.tcl -- env FLOW_BUILD=$(FLOW_BUILD) tclsh flow/scripts/report_modes.tcl final
	@grep -E '^(func|flow) +slow' $(FLOW_BUILD)/reports/final/summary.txt
	@$(FLOW_STAGE) 6_image $(FLOW_BUILD)/reports/final/layout.png $(FLOW_BUILD)/final.odb flow/scripts/image.tcl -- \
		env FLOW_BUILD=$(FLOW_BUILD) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/scripts/image.tcl

# HAND-OFF VIEWS
# Every view comes from the final database and GDS. HANDOFF_SOURCE may name another flow folder, whose final
# database and GDS are then taken as they stand, without rebuilding them.
HANDOFF_SOURCE ?= $(FLOW_BUILD)
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_RUN := env HANDOFF_SOURCE=$(HANDOFF_SOURCE) $(FLOW_OPENROAD)
HANDOFF_DB := $(HANDOFF_SOURCE)/final.odb flow/settings.tcl flow/settings_route.tcl
HANDOFF_EXTRACT := $(HANDOFF_DB) $(HANDOFF_RULES) flow/settings_eco.tcl $(FLOW_BUILD)/views.tcl flow/scripts/views.tcl \
	flow/scripts/handoff_extract.tcl

views: $(if $(filter $(FLOW_BUILD),$(HANDOFF_SOURCE)),final gds,flow-views)
	@mkdir -p $(HANDOFF)/constraints
	@$(FLOW_STAGE) 7_spef $(HANDOFF)/karibib_nominal.spef $(HANDOFF_EXTRACT) -- \
		env HANDOFF_CORNER=nominal $(HANDOFF_RUN) flow/scripts/handoff_extract.tcl
	@for corner in $(HANDOFF_CORNERS); do \
		$(FLOW_STAGE) 7_spef_$$corner $(HANDOFF)/karibib_$$corner.spef $(HANDOFF)/karibib_nominal.spef $(HANDOFF_EXTRACT) -- \
			env HANDOFF_CORNER=$$corner $(HANDOFF_RUN) flow/scripts/handoff_extract.tcl || exit 1; \
	done
	@$(FLOW_STAGE) 7_abstract $(HANDOFF)/karibib_pg.v $(HANDOFF_DB) flow/scripts/handoff_abstract.tcl -- \
		$(HANDOFF_RUN) flow/scripts/handoff_abstract.tcl
	@for corner in $(HANDOFF_CORNERS); do \
		$(FLOW_STAGE) 7_liberty_$$corner $(HANDOFF)/karibib_$$corner.lib $(HANDOFF)/karibib.v $(HANDOFF)/karibib_$$corner.spef \
			$(HANDOFF)/karibib.lef $(FLOW_BUILD)/views.tcl $(FLOW_SDC) flow/scripts/views.tcl flow/scripts/handoff_liberty.tcl -- \
			env HANDOFF_CORNER=$$corner sta -no_init -threads $(FLOW_THREADS) -exit flow/scripts/handoff_liberty.tcl || exit 1; \
	done
	@$(FLOW_STAGE) 7_pinout $(HANDOFF)/karibib_pinout.csv $(HANDOFF_DB) flow/scripts/pinout.tcl -- \
		$(HANDOFF_RUN) flow/scripts/pinout.tcl
	tclsh scripts/check_pinout.tcl $(HANDOFF)/karibib_pinout.csv
	cp $(HANDOFF)/karibib_pinout.csv doc/pinout.csv
	@$(FLOW_STAGE) 7_gds $(HANDOFF)/karibib.gds $(HANDOFF_SOURCE)/final.gds -- cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF)/karibib.gds
	@for mode in $(HANDOFF_MODES); do \
		$(FLOW_STAGE) 7_sdc_$$mode $(HANDOFF)/constraints/$$mode.sdc $(HANDOFF)/karibib.v $(FLOW_SDC) \
			$(FLOW_BUILD)/views.tcl flow/scripts/views.tcl flow/scripts/handoff_sdc.tcl -- \
			env HANDOFF_MODE=$$mode sta -no_init -threads $(FLOW_THREADS) -exit flow/scripts/handoff_sdc.tcl || exit 1; \
	done
	cp constraints/environment.sdc $(HANDOFF)/constraints/
	cd $(HANDOFF) && find . -type f ! -name manifest.txt | sort | xargs sha256sum > manifest.txt
	@du -b $(HANDOFF)/* $(HANDOFF)/constraints/*

# CHECKS OF THE VIEWS
# Each corner's model, read back in the timer under the SDC of mode func, against the sign-off of the same
# layout in VIEWS_SIGNOFF, where make signoff writes its own. The table of a passing run goes to VIEWS_TABLE.
VIEWS_SIGNOFF ?= build/signoff/karibib
VIEWS_CHECK := $(HANDOFF)/check
VIEWS_TABLE ?= runs/views_timing.csv
VIEWS_RUN = FLOW_BUILD=$(FLOW_BUILD) VIEWS_SOURCE=$(HANDOFF_SOURCE) VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) VIEWS_CORNER=$$corner \
	sta -no_init -exit scripts/check_views.tcl

check-views: flow-views
	@mkdir -p $(VIEWS_CHECK)
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
		log=$(VIEWS_CHECK)/timing_$$corner.log; rm -f $(VIEWS_CHECK)/timing_$$corner.csv; \
		VIEWS_DIR=$(HANDOFF) VIEWS_TABLE=$(VIEWS_CHECK)/timing_$$corner.csv $(VIEWS_RUN) > $$log 2>&1 || failed=1; \
		grep -E '^FAIL' $$log; grep '^check_views' $$log || { echo "check_views $$corner: no verdict in $$log"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	{ echo "port,corner,check,liberty_ns,signoff_ns,margin_ns"; \
		cat $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK)/timing_$(corner).csv) | LC_ALL=C sort -s -t, -k1,1; } > $(VIEWS_TABLE)
	@echo "check_views: every model at or above the sign-off in $(VIEWS_SIGNOFF), table in $(VIEWS_TABLE)"

# The models with the outputs' arcs 6.5% faster at slow, the input in_valid without checks at typical, and
# no model at fast must fail exactly the items that they break.
VIEWS_CASE := tests/cases/views/bad_models
check-views-case: flow-views
	@rm -rf $(VIEWS_CHECK)/case && mkdir -p $(VIEWS_CHECK)/case
	tclsh $(VIEWS_CASE).tcl $(HANDOFF) $(VIEWS_CHECK)/case $(HANDOFF_CORNERS)
	@for corner in $(HANDOFF_CORNERS); do \
		log=$(VIEWS_CHECK)/case/timing_$$corner.log; \
		if VIEWS_DIR=$(VIEWS_CHECK)/case VIEWS_TABLE=$(VIEWS_CHECK)/case/timing_$$corner.csv $(VIEWS_RUN) > $$log 2>&1; then \
			echo "check_views passed the bad model of $$corner"; exit 1; fi; \
	done
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_CHECK)/case/timing_$(corner).log) | grep '^FAIL' | awk '{print $$2, $$3}' \
		| diff - $(VIEWS_CASE).expect
	@echo "check_views fails the bad models on the $$(wc -l < $(VIEWS_CASE).expect) items of $(VIEWS_CASE).expect"

# The LEF and Liberty pins of the views against the netlist's ports.
check-view-ports:
	tclsh scripts/check_view_ports.tcl $(HANDOFF) $(HANDOFF_CORNERS)

# Views with a renamed and a turned pin in the LEF, a supply pin dropped from it, and a pin missing from one
# model must fail exactly the items that they break.
PORTS_CASE := tests/cases/views/bad_ports
check-view-ports-case:
	@rm -rf $(VIEWS_CHECK)/ports_case && mkdir -p $(VIEWS_CHECK)/ports_case
	tclsh $(PORTS_CASE).tcl $(HANDOFF) $(VIEWS_CHECK)/ports_case $(HANDOFF_CORNERS)
	@if tclsh scripts/check_view_ports.tcl $(VIEWS_CHECK)/ports_case $(HANDOFF_CORNERS) > $(VIEWS_CHECK)/ports_case.log 2>&1; then \
		echo "check_view_ports passed the bad views"; exit 1; fi
	@grep '^FAIL' $(VIEWS_CHECK)/ports_case.log | awk '{print $$2}' | diff - $(PORTS_CASE).expect
	@echo "check_view_ports fails the bad views on: $$(tr '\n' ' ' < $(PORTS_CASE).expect)"

# CHECKS
check-floorplan: place
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The bad floorplan must fail exactly the items that it breaks. Each bad setting, read with the flow's placed
# database, must fail its own settings item alone.
FLOOR_CASE := tests/cases/floorplan/bad_floorplan
FLOOR_SETTING_CASES := low_utilization wrong_orientation small_halo
FLOOR_CASE_DB ?= $(FLOW_BUILD)/3_place.odb
check-floorplan-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CHECK_DB=$(FLOOR_CASE).def $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed $(FLOOR_CASE).def"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/logs/check_floorplan_case.log | awk '{print $$2}' | diff - $(FLOOR_CASE).expect
	@echo "check_floorplan fails $(FLOOR_CASE).def on: $$(tr '\n' ' ' < $(FLOOR_CASE).expect)"
	@for case in $(FLOOR_SETTING_CASES); do \
		settings=tests/cases/floorplan/$$case; \
		log=$(FLOW_BUILD)/logs/check_floorplan_$$case.log; \
		if CHECK_DB=$(FLOOR_CASE_DB) CHECK_SETTINGS=$$settings.tcl $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "check_floorplan passed $$settings.tcl"; exit 1; fi; \
		grep '^FAIL' $$log | awk '{print $$2}' | diff - $$settings.expect || exit 1; \
		grep '^FAIL' $$log; \
	done

# The committed pinout table, or PINOUT_TABLE, against the pad list of the specification.
PINOUT_TABLE ?= doc/pinout.csv
check-pinout:
	tclsh scripts/check_pinout.tcl $(PINOUT_TABLE)

# The bad table must fail exactly the items that it breaks.
PINOUT_CASE := tests/cases/pinout/bad_pinout
check-pinout-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@if tclsh scripts/check_pinout.tcl $(PINOUT_CASE).csv > $(FLOW_BUILD)/logs/check_pinout_case.log 2>&1; then \
		echo "check_pinout passed $(PINOUT_CASE).csv"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/logs/check_pinout_case.log | awk '{print $$2}' | diff - $(PINOUT_CASE).expect
	@echo "check_pinout fails $(PINOUT_CASE).csv on: $$(tr '\n' ' ' < $(PINOUT_CASE).expect)"

# The table written again from the final database must pass the same check and equal the committed table,
# which only make views replaces. The comparison prints the rows that differ.
PINOUT_BUILT := $(FLOW_BUILD)/reports/final/pinout.csv
PINOUT_COMPARE = diff -u doc/pinout.csv $(1) > $(2); status=$$?; \
	if [ $$status -eq 1 ]; then grep '^[-+][a-z]' $(2); echo "pinout: $(1) differs from doc/pinout.csv"; exit 1; fi; \
	if [ $$status -ne 0 ]; then cat $(2); echo "pinout: $(1) was not compared with doc/pinout.csv"; exit 1; fi; \
	echo "pinout: $(1) equals doc/pinout.csv"

check-pinout-db:
	@mkdir -p $(dir $(PINOUT_BUILT))
	@$(FLOW_STAGE) 6_pinout $(PINOUT_BUILT) $(FLOW_BUILD)/final.odb flow/settings.tcl flow/scripts/pinout.tcl -- \
		env HANDOFF_SOURCE=$(FLOW_BUILD) PINOUT_OUT=$(abspath $(PINOUT_BUILT)) $(FLOW_OPENROAD) flow/scripts/pinout.tcl
	tclsh scripts/check_pinout.tcl $(PINOUT_BUILT)
	@$(call PINOUT_COMPARE,$(PINOUT_BUILT),$(PINOUT_BUILT:.csv=.diff))

# Two input pads that exchange their signals still pass check_pinout, so only the comparison can fail them,
# on exactly those two rows.
PINOUT_SWAPPED := $(FLOW_BUILD)/logs/pinout_swapped.csv
check-pinout-db-case:
	@mkdir -p $(FLOW_BUILD)/logs
	tclsh tests/cases/pinout/swap_signals.tcl doc/pinout.csv $(PINOUT_SWAPPED) 'in_sample[3]' 'in_sample[4]'
	tclsh scripts/check_pinout.tcl $(PINOUT_SWAPPED) > $(PINOUT_SWAPPED:.csv=_check.log)
	@if ( $(call PINOUT_COMPARE,$(PINOUT_SWAPPED),$(PINOUT_SWAPPED:.csv=.diff)) ) > $(PINOUT_SWAPPED:.csv=.log) 2>&1; then \
		echo "the pinout comparison passed $(PINOUT_SWAPPED)"; exit 1; fi
	@test "$$(grep -c '^[-+][a-z]' $(PINOUT_SWAPPED:.csv=.log))" -eq 4 || { cat $(PINOUT_SWAPPED:.csv=.log); \
		echo "the pinout comparison did not fail on exactly the two swapped rows"; exit 1; }
	@cat $(PINOUT_SWAPPED:.csv=.log)
	@echo "the pinout comparison fails a table with in_sample[3] and in_sample[4] swapped"

# Tree cells and their power at the typical corner, for the run records.
clock-tree-report:
	TREE_STAGE=4_2_balance $(FLOW_OPENROAD) flow/scripts/clock_power.tcl

# With a limit of 0.1 ns the shift clock report must fail.
CLOCK_CASE_REPORT := $(FLOW_BUILD)/reports/clock_check_case.txt
check-clock-offset-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CLOCK_MODE=shift CLOCK_STAGE=4_2_balance CLOCK_OFFSET_LIMIT=0.1 CLOCK_REPORT=$(CLOCK_CASE_REPORT) \
		$(FLOW_OPENROAD) flow/scripts/clock_check.tcl > $(FLOW_BUILD)/logs/clock_check_case.log 2>&1; then \
		echo "clock_check passed a limit of 0.1 ns"; exit 1; fi
	@grep '^FAIL' $(CLOCK_CASE_REPORT)

-include flow/gds.mk
