include = "signoff/txdfe.limits.toml"
design = "designs/txdfe.json"

[[macro]]
name = "fakeram_256x64"

# modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/txdfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdfe_shift.sdc"]

# the tile, hardened on its own, by the views of its placed database (make tile-views)
[[macro]]
name = "txdfe_tile"
lef = "build/txdfe_tile/views/txdfe_tile.lef"
lib = { slow = "build/txdfe_tile/views/txdfe_tile_ss.lib", typical = "build/txdfe_tile/views/txdfe_tile_tt.lib", fast = "build/txdfe_tile/views/txdfe_tile_ff.lib" }

# the top's netlist and its placed and repaired database (make top-repair)
[files]
synth = "build/txdfe/synth.v"
odb = "build/txdfe/repair.odb"

# scan chain ends in operation, and every port at the shift rate
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # 30% of the shift period
output_ns = [0.0, 3.0]

# coverage points that no functional run can reach
[[coverage.exclude]]
module = "txdfe_control"
text = ["default: begin"]
reason = "the state register holds one of its five codes from reset on, and no input leads to the three unused codes"

[[coverage.exclude]]
module = "txdfe_reset_sync"
text = ["test_mode ? arst_n : stage2"]
reason = "the synchronizer bypass serves scan only, and test_mode is held low in functional operation"
