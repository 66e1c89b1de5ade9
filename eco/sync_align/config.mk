# the patched top, synthesized with the settings of release 1.0
include $(dir $(DESIGN_CONFIG))/../../flow/txdfe/config.mk

export VERILOG_FILES = $(filter-out %/rtl/txdfe_tile.sv,$(addprefix $(TXDFE_ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TXDFE_ROOT)/designs/txdfe_sync_align.json)))

