export DESIGN_NAME = karibib
export DESIGN_NICKNAME = karibib
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(KARIBIB_RTL)
export SDC_FILE = $(KARIBIB_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# MACROS AND PADS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# CORNERS
# Map against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# ABC would otherwise take input pads as buffers.
export DONT_USE_CELLS += sg13g2_IOPad*

# Keep units and lanes as modules: flat synthesis merges equal registers across lanes, and the floorplan
# reports density by unit. Flattened names use the same divider as kept ones.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = /

# The area script gave faster logic than the speed script on this kit.
export ABC_AREA = 1

# Pads are the ports, so nothing is buffered at them.
export DONT_BUFFER_PORTS = 1
