export PLATFORM    = asap7
export DESIGN_NAME = tessellator_backend

repository := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# synthesis sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(repository)/rtl/*.sv))
export SDC_FILE = $(repository)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros, with typical-only Liberty
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# slow corner libraries
# all three Vt flavors are loaded, LVT first for flops and clock buffers. Synthesis itself maps
# to LVT alone, so SLVT enters only through timing repair, where its share of the cells is
# held under 35%, and RVT only through leakage recovery off the critical paths.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping for speed at the block's size
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# every module keeps its boundary. Flat synthesis gave less area, since constants then cross
# the boundaries, but a slower netlist at placement, and registers repeated in each collar
# could be merged into one.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
