include = "signoff/txdfe_tile.limits.toml"
design = "designs/txdfe_tile.json"

# the capture memory of the level above, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x64"

# modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/txdfe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdfe_tile_shift.sdc"]

# the tile's port budgets, from the top's floorplan (see the tile's functional SDC)
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]              # transport register directly above the tile

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.7]              # broadcast from the middle of the die

[[timing.port]]
name = "cap_enable"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "tx_enable"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.3]              # the tile's own reset register sits beside the pin

[[timing.port]]
name = "dac_code*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "cap_data*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # 30% of the shift period
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[files]
synth = "build/txdfe_tile/synth.v"
odb = "build/txdfe_tile/final.odb"
gds = "build/txdfe_tile/final.gds"

# scan flip-flops are swapped in and stitched by location after placement, so the synthesized netlist and the
# RTL have the scan ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan is swapped in and stitched after synthesis, and the functional mode holds scan_en low"

# the tile keeps the top's pair of test inputs, and its clock gates take their test enable from scan_en alone
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no tile logic reads test_mode, since the clock gates' test enable is scan_en"
