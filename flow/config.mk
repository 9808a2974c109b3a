PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME = xeng
export DESIGN_NICKNAME = xeng
export PLATFORM = ihp-sg13g2

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/xeng_func.sdc

# SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# SYNTHESIS
# The platform adds its own cells to this list after reading the file.
export DONT_USE_CELLS = sg13g2_IOPad*
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7580
