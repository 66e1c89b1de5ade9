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
