# SETUP AT THE LOWEST SUPPLY
# The slow corner's setup with every cell delay scaled by the kit's own delay ratio between 1.08 V and the
# lowest supplies of the transient record. LOW_SUPPLY_DB and LOW_SUPPLY_SPEF must be the layout and the
# extraction that the sign-off judged, since the 1.08 V figure has to come out at LOW_SUPPLY_SIGNOFF_SLACK.
LOW_SUPPLY_BUILD ?= build/low_supply
LOW_SUPPLY_DECK ?= scripts/low_supply.sp
LOW_SUPPLY_DB ?= build/flow/final.odb
LOW_SUPPLY_SPEF ?= build/signoff/karibib/parasitics/slow_1p08V_125C.spef
LOW_SUPPLY_SIGNOFF_SLACK ?= 0.330079
LOW_SUPPLY_TOLERANCE := 0.020
LOW_SUPPLY_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

LOW_SUPPLY_RUN = LOW_SUPPLY_DB=$(LOW_SUPPLY_DB) LOW_SUPPLY_LIBS="$(LOW_SUPPLY_LIBS)" \
	LOW_SUPPLY_SIGNOFF_SLACK=$(LOW_SUPPLY_SIGNOFF_SLACK) LOW_SUPPLY_TOLERANCE=$(LOW_SUPPLY_TOLERANCE) \
	openroad -no_init -no_splash -threads 4 -exit scripts/low_supply.tcl

.PHONY: supply-setup supply-setup-regions supply-setup-case

supply-setup:
	mkdir -p $(LOW_SUPPLY_BUILD)
	LOW_SUPPLY_BUILD=$(LOW_SUPPLY_BUILD) LOW_SUPPLY_DECK=$(LOW_SUPPLY_DECK) LOW_SUPPLY_SPEF=$(LOW_SUPPLY_SPEF) \
		$(LOW_SUPPLY_RUN) > $(LOW_SUPPLY_BUILD)/low_supply.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(LOW_SUPPLY_BUILD)/low_supply.log; exit 1; }
	@grep -E '^(RATIO|DECK|ENDPOINT|REPRODUCED|FIGURE) ' $(LOW_SUPPLY_BUILD)/low_supply.log

# The same with each cell at the lowest steady supply of its own region in a transient run, which must have
# been made on the same layout.
LOW_SUPPLY_TRANSIENT ?= build/transient/tran1.txt
LOW_SUPPLY_REGIONS ?= build/transient/regions.tsv

supply-setup-regions:
	mkdir -p $(LOW_SUPPLY_BUILD)/regions
	LOW_SUPPLY_BUILD=$(LOW_SUPPLY_BUILD)/regions LOW_SUPPLY_DECK=$(LOW_SUPPLY_DECK) LOW_SUPPLY_SPEF=$(LOW_SUPPLY_SPEF) \
		LOW_SUPPLY_TRANSIENT=$(LOW_SUPPLY_TRANSIENT) LOW_SUPPLY_REGIONS=$(LOW_SUPPLY_REGIONS) \
		$(LOW_SUPPLY_RUN) > $(LOW_SUPPLY_BUILD)/regions/low_supply.log 2>&1 \
		|| { grep -E 'FAIL|Error' $(LOW_SUPPLY_BUILD)/regions/low_supply.log; exit 1; }
	@grep -E '^(REPRODUCED|REGION|ENDPOINT region|FIGURE) ' $(LOW_SUPPLY_BUILD)/regions/low_supply.log

# A deck without the flop's fall measurement, a missing extraction and the sign-off's fast extraction in place
# of its slow one must each fail, with the reason in tests/cases/low_supply/expected.txt.
supply-setup-case:
	mkdir -p $(LOW_SUPPLY_BUILD)/case
	sed '/meas tran flop_fall/d' $(LOW_SUPPLY_DECK) > $(LOW_SUPPLY_BUILD)/case/no_flop_delay.sp
	@for case in no_flop_delay no_spef fast_spef; do \
		deck=$(LOW_SUPPLY_DECK); spef=$(LOW_SUPPLY_SPEF); \
		if [ $$case = no_flop_delay ]; then deck=$(LOW_SUPPLY_BUILD)/case/no_flop_delay.sp; fi; \
		if [ $$case = no_spef ]; then spef=$(LOW_SUPPLY_BUILD)/case/no_spef.spef; fi; \
		if [ $$case = fast_spef ]; then spef=$(dir $(LOW_SUPPLY_SPEF))fast_1p32V_m40C.spef; fi; \
		if LOW_SUPPLY_BUILD=$(LOW_SUPPLY_BUILD)/case/$$case LOW_SUPPLY_DECK=$$deck LOW_SUPPLY_SPEF=$$spef \
			$(LOW_SUPPLY_RUN) > $(LOW_SUPPLY_BUILD)/case/$$case.log 2>&1; then \
			echo "low_supply passed the $$case case"; exit 1; fi; \
		expected=$$(sed -n "s/^$$case: //p" tests/cases/low_supply/expected.txt); \
		[ -n "$$expected" ] && grep -F "LOW SUPPLY FAIL: $$expected" $(LOW_SUPPLY_BUILD)/case/$$case.log \
			|| { echo "low_supply failed the $$case case for another reason:"; tail -n 3 $(LOW_SUPPLY_BUILD)/case/$$case.log; exit 1; }; \
	done
	@echo "low_supply fails a deck without the flop's delay, a missing extraction and a run on the fast extraction"
