export DESIGN_NAME = txdfe
export DESIGN_NICKNAME = txdfe
export PLATFORM = asap7

TXDFE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# sources
# the files of the design's sign-off description, with the tile as a black box, because it is hardened on its own
# and flat synthesis would merge equal registers across the eight tiles
# the tile's own module is left out, so that its Liberty view is the only definition and the instances keep
# no parameters of its generate loops
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out %/rtl/txdfe_tile.sv,$(addprefix $(TXDFE_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TXDFE_ROOT)/designs/txdfe.json)))
export SYNTH_BLACKBOXES = txdfe_tile
export SDC_FILE = $(TXDFE_ROOT)/constraints/txdfe_func.sdc

# capture memory, and the routed tile's abstract and slow model from the tile-final-views stage
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TXDFE_ROOT)/build/txdfe_tile/final/txdfe_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(TXDFE_ROOT)/build/txdfe_tile/final/txdfe_tile_ss.lib

# synthesis, as for the tile
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
