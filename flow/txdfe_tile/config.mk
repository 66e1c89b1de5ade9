export DESIGN_NAME = txdfe_tile
export DESIGN_NICKNAME = txdfe_tile
export PLATFORM = asap7

TXDFE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# sources
# the file list of the design's sign-off description, so that both read the same RTL
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TXDFE_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TXDFE_ROOT)/designs/txdfe_tile.json))
export SDC_FILE = $(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc

# synthesis
# mapping at the slow corner with LVT first gives LVT flip-flops and clock buffers, and SLVT is there for the
# modulator loop, while the stock adder map and ABC's own pre-mapping give slow multipliers at this size
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
