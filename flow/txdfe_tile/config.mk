export DESIGN_NAME = txdfe_tile
export DESIGN_NICKNAME = txdfe_tile
export PLATFORM = asap7

TXDFE_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# sources
# The package comes first. The top's modules are read too but not elaborated, because slang starts from the tile.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TXDFE_ROOT)/rtl/txdfe_pkg.sv \
                       $(filter-out $(TXDFE_ROOT)/rtl/txdfe_pkg.sv $(TXDFE_ROOT)/rtl/txdfe.sv,$(sort $(wildcard $(TXDFE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc

# synthesis
# mapping at the slow corner with LVT first gives LVT flip-flops and clock buffers, and SLVT is kept for the
# modulator loop. The stock adder map and ABC's own pre-mapping gave slow multipliers at this size.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
