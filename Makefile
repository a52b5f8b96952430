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

.PHONY: all lint bench early ci signoff clean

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
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early build/flow/3_place.odb

ci: bench place early check-floorplan

signoff:
	signoff run $(CONFIG)

-include flow/flow.mk

clean:
	rm -rf build/*
