# SOFT START ON THE RELEASE 1.1 LAYOUT
# The changed registers' fan-in cones of the resynthesized copy go into the final database of release 1.1,
# then the flow's own ECO rounds repair, route and finish it in the soft-start flow folder. Every round reads
# the extraction of the database before it, one corner a session.
SOFTSTART_STAGE := FLOW_BUILD=$(SOFTSTART_FLOW) FLOW_THREADS=$(FLOW_THREADS) flow/stage.sh
SOFTSTART_RUN := env FLOW_BUILD=$(SOFTSTART_FLOW) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_OPENROAD)
SOFTSTART_ECO := $(FLOW_ECO) eco/softstart/eco_settings.tcl
SOFTSTART_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: softstart-synth softstart-maps softstart-eco softstart-final softstart-gds

# Extraction of one database at every corner: $(call softstart_extract,STAGE)
softstart_extract = for corner in $(SOFTSTART_CORNERS); do \
	$(SOFTSTART_STAGE) 8_spef_$(1)_$$corner $(SOFTSTART_FLOW)/$(1)_$$corner.spef $(SOFTSTART_FLOW)/$(1).odb \
		$(SOFTSTART_ECO) eco/softstart/eco_extract.tcl -- \
		env EXTRACT_STAGE=$(1) EXTRACT_CORNER=$$corner $(SOFTSTART_RUN) eco/softstart/eco_extract.tcl || exit 1; \
	done

# SYNTHESIS
# The flow's synthesis of the patched copy runs in a folder of its own. ABC maps a module differently when the
# design's internal name numbering moves, which the new module does, so the netlist of the soft-start flow
# takes every module whose RTL is unchanged from release 1.1 and only the changed ones from that synthesis.
SOFTSTART_SYNTH := $(SOFTSTART_BUILD)/synth
SOFTSTART_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	KARIBIB_ROOT=$(FLOW_ROOT) KARIBIB_RTL="$(abspath $(SOFTSTART_RTL))" NUM_CORES=$(FLOW_THREADS) \
	RESULTS_DIR=$(abspath $(SOFTSTART_FLOW)) LOG_DIR=$(abspath $(SOFTSTART_FLOW))/logs/orfs \
	REPORTS_DIR=$(abspath $(SOFTSTART_FLOW))/reports/1_synth OBJECTS_DIR=$(abspath $(SOFTSTART_FLOW))/objects

softstart-synth: softstart-src synth
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(SOFTSTART_SYNTH) FLOW_RTL="$(SOFTSTART_RTL)"
	@mkdir -p $(SOFTSTART_FLOW)
	@$(SOFTSTART_STAGE) 8_0_merge $(SOFTSTART_FLOW)/1_synth.odb $(FLOW_BUILD)/1_synth.v $(SOFTSTART_SYNTH)/1_synth.v \
		eco/softstart/merge_netlist.tcl -- sh -c 'tclsh eco/softstart/merge_netlist.tcl $(FLOW_BUILD)/1_synth.v \
		$(SOFTSTART_SYNTH)/1_synth.v $(SOFTSTART_FLOW)/1_2_yosys.v equalizer lane_join && \
		cp $(SOFTSTART_SYNTH)/1_2_yosys.sdc $(SOFTSTART_FLOW)/ && $(SOFTSTART_ORFS) do-1_synth && \
		cp $(SOFTSTART_FLOW)/1_2_yosys.v $(SOFTSTART_FLOW)/1_synth.v'

softstart-maps: softstart-synth
	@$(MAKE) --no-print-directory flow-views FLOW_BUILD=$(SOFTSTART_FLOW)
	@$(SOFTSTART_STAGE) 8_0_map_release $(SOFTSTART_FLOW)/release.map $(FLOW_BUILD)/1_synth.odb eco/softstart/netlist_map.tcl -- \
		env MAP_DB=$(FLOW_BUILD)/1_synth.odb MAP_OUT=$(SOFTSTART_FLOW)/release.map $(FLOW_OPENROAD) eco/softstart/netlist_map.tcl
	@$(SOFTSTART_STAGE) 8_0_map_softstart $(SOFTSTART_FLOW)/softstart.map $(SOFTSTART_FLOW)/1_synth.odb \
		eco/softstart/netlist_map.tcl -- \
		env MAP_DB=$(SOFTSTART_FLOW)/1_synth.odb MAP_OUT=$(SOFTSTART_FLOW)/softstart.map $(FLOW_OPENROAD) \
		eco/softstart/netlist_map.tcl

softstart-eco: final softstart-maps
	@$(SOFTSTART_STAGE) 8_1_eco_netlist $(SOFTSTART_FLOW)/6_1_eco_netlist.odb $(FLOW_BUILD)/final.odb \
		$(SOFTSTART_FLOW)/release.map $(SOFTSTART_FLOW)/softstart.map $(SOFTSTART_ECO) eco/softstart/eco_netlist.tcl -- \
		env ECO_START=$(FLOW_BUILD)/final.odb ECO_OLD_MAP=$(SOFTSTART_FLOW)/release.map \
		ECO_NEW_MAP=$(SOFTSTART_FLOW)/softstart.map $(SOFTSTART_RUN) eco/softstart/eco_netlist.tcl
	@cat $(SOFTSTART_FLOW)/reports/eco_netlist.rpt
	@$(call softstart_extract,6_1_eco_netlist)
	@$(SOFTSTART_STAGE) 8_2_setup $(SOFTSTART_FLOW)/6_2_setup.odb $(SOFTSTART_FLOW)/6_1_eco_netlist_slow_1p08V_125C.spef \
		$(SOFTSTART_FLOW)/6_1_eco_netlist_fast_1p32V_m40C.spef $(SOFTSTART_ECO) flow/scripts/clock_branches.tcl \
		flow/scripts/eco_setup.tcl -- \
		env ECO_ROUND=setup ECO_INPUT=6_1_eco_netlist ECO_OUTPUT=6_2_setup $(SOFTSTART_RUN) flow/scripts/eco_setup.tcl
	@$(call softstart_extract,6_2_setup)
	@$(SOFTSTART_STAGE) 8_3_hold_func $(SOFTSTART_FLOW)/6_3_hold_func.odb $(SOFTSTART_FLOW)/6_2_setup_slow_1p08V_125C.spef \
		$(SOFTSTART_FLOW)/6_2_setup_fast_1p32V_m40C.spef $(SOFTSTART_ECO) flow/scripts/eco_hold.tcl -- \
		env ECO_MODE=flow ECO_INPUT=6_2_setup ECO_OUTPUT=6_3_hold_func $(SOFTSTART_RUN) flow/scripts/eco_hold.tcl
	@$(call softstart_extract,6_3_hold_func)
	@$(SOFTSTART_STAGE) 8_4_hold_shift $(SOFTSTART_FLOW)/5_6_hold_shift.odb \
		$(SOFTSTART_FLOW)/6_3_hold_func_slow_1p08V_125C.spef $(SOFTSTART_FLOW)/6_3_hold_func_fast_1p32V_m40C.spef \
		$(SOFTSTART_ECO) flow/scripts/eco_hold.tcl -- \
		env ECO_MODE=shift ECO_INPUT=6_3_hold_func ECO_OUTPUT=5_6_hold_shift $(SOFTSTART_RUN) flow/scripts/eco_hold.tcl
	@$(SOFTSTART_STAGE) 8_5_antennas $(SOFTSTART_FLOW)/5_6_eco_antennas.odb $(SOFTSTART_FLOW)/5_6_hold_shift.odb \
		$(SOFTSTART_ECO) flow/scripts/antenna_rounds.tcl flow/scripts/eco_antennas.tcl -- \
		$(SOFTSTART_RUN) flow/scripts/eco_antennas.tcl

# The frozen final stage writes the database, DEF, netlists and SPEFs. Its corner SPEFs keep the flow's wrong
# scaling, as in release 1.1, and only its own reports read them.
softstart-final: softstart-eco
	@$(SOFTSTART_STAGE) 8_6_final $(SOFTSTART_FLOW)/final.def $(SOFTSTART_FLOW)/5_6_eco_antennas.odb $(SOFTSTART_ECO) \
		flow/scripts/final.tcl -- $(SOFTSTART_RUN) flow/scripts/final.tcl
	@$(SOFTSTART_STAGE) 8_6_report $(SOFTSTART_FLOW)/reports/final/summary.txt $(SOFTSTART_FLOW)/final.spef \
		$(SOFTSTART_ECO) flow/scripts/report_stage.tcl flow/scripts/report_modes.tcl -- \
		env FLOW_BUILD=$(SOFTSTART_FLOW) tclsh flow/scripts/report_modes.tcl final
	@grep -E '^(func|flow) +slow' $(SOFTSTART_FLOW)/reports/final/summary.txt
	@$(SOFTSTART_STAGE) 8_6_image $(SOFTSTART_FLOW)/reports/final/layout.png $(SOFTSTART_FLOW)/final.odb \
		flow/scripts/image.tcl -- env FLOW_BUILD=$(SOFTSTART_FLOW) IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/scripts/image.tcl

# The flow's GDS stages on the soft-start folder, whose final database is not the flow's own (-o final).
softstart-gds: softstart-final
	@$(MAKE) --no-print-directory -o final gds FLOW_BUILD=$(SOFTSTART_FLOW)

# OWN CHECKS ON THE ECO LAYOUT
# The netlist checks, power and transient run the patched bench on the soft-start netlist, with the full-load and
# partial-load windows from the last join. The views and their checks are built from the soft-start database.
SOFTSTART_NETCHECK := NETLIST_FLOW=$(SOFTSTART_FLOW) NETLIST=$(SOFTSTART_FLOW)/final.v SPEF=$(SOFTSTART_FLOW)/final.spef \
	NETCHECK_BUILD=$(SOFTSTART_BUILD)/netcheck NETCHECK_TB=$(SOFTSTART_SRC)/tb \
	NETCHECK_HARNESS=$(SOFTSTART_SRC)/scripts/power_harness.sv NETCHECK_WINDOW=+from_join RTL="$(SOFTSTART_RTL)"
SOFTSTART_VIEWS := -o final -o gds FLOW_BUILD=$(SOFTSTART_FLOW) VIEWS_SIGNOFF=$(SOFTSTART_SIGNOFF)
SOFTSTART_TRANSIENT := TRANSIENT_FLOW=$(SOFTSTART_FLOW) TRANSIENT_SIGNOFF=$(SOFTSTART_SIGNOFF) \
	TRANSIENT_ACTIVITY=$(SOFTSTART_BUILD)/netcheck/final/power TRANSIENT_BUILD=$(SOFTSTART_BUILD)/transient \
	TRANSIENT_TB=$(SOFTSTART_SRC)/tb TRANSIENT_START=join_done_ns TRANSIENT_RUN=$(SOFTSTART_TRANSIENT_RUN)
SOFTSTART_TRANSIENT_RUN ?= softstart
SOFTSTART_CHECKS := softstart-netchecks softstart-decap softstart-views softstart-transient

.PHONY: softstart-checks softstart-netchecks softstart-decap softstart-views softstart-transient

softstart-checks: $(SOFTSTART_CHECKS)

softstart-netchecks: softstart-src
	$(MAKE) --no-print-directory check-scan check-scan-case check-reset-states check-reset-states-case power-final \
		$(SOFTSTART_NETCHECK)

softstart-decap:
	$(MAKE) --no-print-directory check-decap check-decap-case DECAP_DB=$(SOFTSTART_FLOW)/final.odb \
		DECAP_REPORT=$(SOFTSTART_FLOW)/reports/decap.rpt

softstart-views:
	$(MAKE) --no-print-directory views check-views check-views-case check-view-ports check-view-ports-case \
		check-pinout-db check-pinout-db-case check-pinout-case $(SOFTSTART_VIEWS)

softstart-transient: softstart-src
	$(MAKE) --no-print-directory supply-transient supply-transient-case $(SOFTSTART_TRANSIENT)
