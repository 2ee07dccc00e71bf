export DESIGN_NAME = rcc_top
export DESIGN_NICKNAME = rcc_top
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(ROOT)/constraints/rcc_top.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1250
# the partitions are black boxes without an area, which hierarchical synthesis cannot weigh
export SYNTH_HIERARCHICAL = 0

# partitions are placed as their own views
export SYNTH_BLACKBOXES = rcc_bank rcc_reqtab

# macros
# The partitions' memories are listed too, because the front end resolves every module in the sources.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export GDS_ALLOW_EMPTY = fake.*
