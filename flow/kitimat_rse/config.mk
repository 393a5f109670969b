# kitimat_rse synthesis

export DESIGN_NAME = kitimat_rse
export DESIGN_NICKNAME = kitimat_rse
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/kitimat_rse/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Synthesize at the slow corner; the flow default is the fast one
export CORNER = WC

# Same mapping as the partitions, so both levels see one cell mix
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# The partitions are hardened on their own and keep only their ports here.
# The front end still resolves every instance in the partition's RTL, so it
# is given the line memory's Liberty as well, although none is kept.
export SYNTH_BLACKBOXES = rse_bank

# Staging and descriptor register files are black boxes from the kit's LEF and Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
