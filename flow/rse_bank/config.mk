# rse_bank synthesis

export DESIGN_NAME = rse_bank
export DESIGN_NICKNAME = rse_bank
export PLATFORM = asap7

export VERILOG_FILES = $(BANK_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/rse_bank/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Synthesize at the slow corner, because the flow default is the fast one
export CORNER = WC

# Map adders to plain gates and skip the ABC pass inside synth, which met 800 MHz on ASAP7 at this size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The first flavor gives the flops and clock buffers. SLVT must stay at most 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# The line memories are black boxes, read from the kit's own LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
