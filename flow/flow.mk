# SETTINGS
FLOW_BUILD ?= build/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
FLOW_THREADS := 8

FLOW_ROOT := $(abspath .)
FLOW_RESULTS := $(abspath $(FLOW_BUILD))
FLOW_STAGE := FLOW_BUILD=$(FLOW_BUILD) flow/stage.sh
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_COMMON := flow/settings.tcl flow/scripts/common.tcl flow/scripts/views.tcl $(FLOW_BUILD)/views.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place cts grt route eco final views check-floorplan check-floorplan-case flow-views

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
# Trees by the tree builder, then every branch delayed to the latest arrival of its clock, then repair in the
# flow's mode and hold repair in shift mode.
FLOW_LATE := $(FLOW_COMMON) flow/settings_route.tcl $(FLOW_SDC)

cts: place
	@$(FLOW_STAGE) 4_1_tree $(FLOW_BUILD)/4_1_tree.odb $(FLOW_BUILD)/3_place.odb $(FLOW_LATE) \
		flow/scripts/cts.tcl -- $(FLOW_OPENROAD) flow/scripts/cts.tcl
	@$(FLOW_STAGE) 4_2_balance $(FLOW_BUILD)/4_2_balance.odb $(FLOW_BUILD)/4_1_tree.odb $(FLOW_LATE) \
		flow/scripts/clock_balance.tcl -- $(FLOW_OPENROAD) flow/scripts/clock_balance.tcl
	@$(FLOW_STAGE) 4_3_repair $(FLOW_BUILD)/4_3_repair.odb $(FLOW_BUILD)/4_2_balance.odb $(FLOW_LATE) \
		flow/scripts/cts_repair.tcl -- $(FLOW_OPENROAD) flow/scripts/cts_repair.tcl
	@$(FLOW_STAGE) 4_4_shift $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_3_repair.odb $(FLOW_LATE) \
		flow/scripts/shift_hold.tcl -- $(FLOW_OPENROAD) flow/scripts/shift_hold.tcl
	@$(FLOW_STAGE) 4_report $(FLOW_BUILD)/reports/4_cts/summary.txt $(FLOW_BUILD)/4_cts.odb $(FLOW_LATE) \
		flow/scripts/report_stage.tcl flow/scripts/report_modes.tcl -- env FLOW_BUILD=$(FLOW_BUILD) tclsh flow/scripts/report_modes.tcl 4_cts
	@grep -E '^(func|flow) +slow' $(FLOW_BUILD)/reports/4_cts/summary.txt

# ROUTING
# Antenna diodes beside the macros' pins, global route with repair, antenna repair and filler cells, then the
# detailed route.
grt: cts
	@$(FLOW_STAGE) 5_1_grt $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/4_cts.odb $(FLOW_LATE) \
		flow/scripts/global_route.tcl -- $(FLOW_OPENROAD) flow/scripts/global_route.tcl

route: grt
	@$(FLOW_STAGE) 5_2_route $(FLOW_BUILD)/5_2_drt.odb $(FLOW_BUILD)/5_1_grt.odb $(FLOW_LATE) \
		flow/scripts/detail_route.tcl -- $(FLOW_OPENROAD) flow/scripts/detail_route.tcl
	@$(FLOW_STAGE) 5_3_antennas $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_2_drt.odb $(FLOW_LATE) \
		flow/scripts/antenna_rounds.tcl flow/scripts/route_antennas.tcl -- $(FLOW_OPENROAD) flow/scripts/route_antennas.tcl

# ECO
# Fixes that the routed sign-off called for, on the routed database with incremental routing. Every hold
# stage repairs on the slow and fast extraction of the database before it. ECO stages take FLOW_THREADS from
# the environment.
FLOW_ECO := $(FLOW_LATE) flow/settings_eco.tcl flow/scripts/parasitics.tcl flow/scripts/extract.tcl \
	flow/scripts/eco_route.tcl
FLOW_ECO_STAGE := FLOW_THREADS=$(FLOW_THREADS) $(FLOW_STAGE)
FLOW_SLOW_SPEF = $(FLOW_BUILD)/$(1)_slow_1p08V_125C.spef

eco: route
	@$(FLOW_ECO_STAGE) 5_4_spef $(call FLOW_SLOW_SPEF,5_route) $(FLOW_BUILD)/5_route.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_route $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_5_eco $(FLOW_BUILD)/5_4_eco.odb $(call FLOW_SLOW_SPEF,5_route) $(FLOW_ECO) \
		flow/scripts/eco.tcl -- $(FLOW_OPENROAD) flow/scripts/eco.tcl
	@$(FLOW_ECO_STAGE) 5_6_spef_shift $(call FLOW_SLOW_SPEF,5_4_eco) $(FLOW_BUILD)/5_4_eco.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_4_eco $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_6_hold_shift $(FLOW_BUILD)/5_6_hold_shift.odb $(call FLOW_SLOW_SPEF,5_4_eco) $(FLOW_ECO) \
		flow/scripts/eco_hold.tcl -- \
		env ECO_MODE=shift ECO_INPUT=5_4_eco ECO_OUTPUT=5_6_hold_shift $(FLOW_OPENROAD) flow/scripts/eco_hold.tcl
	@$(FLOW_ECO_STAGE) 5_6_spef_func $(call FLOW_SLOW_SPEF,5_6_hold_shift) $(FLOW_BUILD)/5_6_hold_shift.odb $(FLOW_ECO) -- \
		env EXTRACT_STAGE=5_6_hold_shift $(FLOW_OPENROAD) flow/scripts/extract.tcl
	@$(FLOW_ECO_STAGE) 5_6_hold_func $(FLOW_BUILD)/5_6_hold_func.odb $(call FLOW_SLOW_SPEF,5_6_hold_shift) $(FLOW_ECO) \
		flow/scripts/eco_hold.tcl -- \
		env ECO_MODE=flow ECO_INPUT=5_6_hold_shift ECO_OUTPUT=5_6_hold_func $(FLOW_OPENROAD) flow/scripts/eco_hold.tcl
	@$(FLOW_ECO_STAGE) 5_6_eco_antennas $(FLOW_BUILD)/5_6_eco_antennas.odb $(FLOW_BUILD)/5_6_hold_func.odb $(FLOW_ECO) \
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
# GDS, abstract LEF, a Liberty timing model for each corner, netlist, parasitics and the functional SDC.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views: final gds
	@mkdir -p $(HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
		lef=$$( [ $$corner = typ_1p20V_25C ] && echo 1 || echo 0 ); \
		$(FLOW_STAGE) 7_view_$$corner $(HANDOFF)/karibib_$$corner.lib $(FLOW_BUILD)/final.spef $(FLOW_LATE) \
			flow/scripts/handoff.tcl -- env HANDOFF_CORNER=$$corner HANDOFF_LEF=$$lef \
			$(FLOW_OPENROAD) flow/scripts/handoff.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/environment.sdc $(HANDOFF)/
	@ls -l $(HANDOFF)

# CHECKS
check-floorplan: place
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The bad floorplan must fail exactly the items that it breaks.
FLOOR_CASE := tests/cases/floorplan/bad_floorplan
check-floorplan-case:
	@mkdir -p $(FLOW_BUILD)/logs
	@if CHECK_DB=$(FLOOR_CASE).def $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed $(FLOOR_CASE).def"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/logs/check_floorplan_case.log | awk '{print $$2}' | diff - $(FLOOR_CASE).expect
	@echo "check_floorplan fails $(FLOOR_CASE).def on: $$(tr '\n' ' ' < $(FLOOR_CASE).expect)"

-include flow/gds.mk
