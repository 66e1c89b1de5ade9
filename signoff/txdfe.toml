include = "signoff/txdfe.limits.toml"
design = "designs/txdfe.json"

# the top's tools run on eight tiles and their own cells, so each gets three times its stock time
patience = 3

[[macro]]
name = "fakeram_256x64"

# modes, one SDC each
[[mode]]
name = "func"
sdc = ["constraints/txdfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txdfe_shift.sdc"]

# the tile, hardened on its own, by the views of its routed database (make tile-gds tile-final-views)
[[macro]]
name = "txdfe_tile"
lef = "build/txdfe_tile/final/txdfe_tile.lef"
gds = "build/txdfe_tile/final.gds"
lib = { slow = "build/txdfe_tile/final/txdfe_tile_ss.lib", typical = "build/txdfe_tile/final/txdfe_tile_tt.lib", fast = "build/txdfe_tile/final/txdfe_tile_ff.lib" }

# the top's netlist, routed database and GDS with the tile's GDS merged in (make top-gds)
[files]
synth = "build/txdfe/synth.v"
odb = "build/txdfe/final.odb"
gds = "build/txdfe/final.gds"

# scan flip-flops are swapped in and stitched by location after placement, so the synthesized netlist and the
# RTL have the scan ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is swapped in and stitched after synthesis, so each core chain runs on from its tile's scan output through the top's flip-flops to its scan_out pin, the fabric chain runs from scan_in[16] to scan_out[16], and the functional mode holds scan_en low"

# AHB-Lite inputs that the slave never reads
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "only word accesses are accepted, so the byte within a word is never decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the specification ignores both, and each beat is a transfer of its own"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register or table word has a bit above 23, and unused bits are ignored on writes"

# clock-domain crossings
# every access passes between the fabric and core domains through one request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_control.acknowledge"]
reason = "the request and its acknowledge each pass a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "held from the request until its acknowledge, and taken by the core side only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_error", "u_control.response_data"]
reason = "held with the acknowledge, and taken by the fabric side only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage1", "u_reset.u_core_sync.stage2", "u_reset.u_core_to_fabric.stage1", "u_reset.u_core_to_fabric.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously at the clears of a two-stage synchronizer in each domain and released through it; behind each second stage only registers on that stage's clock take its level: on the fabric clock the one register u_reset.core_ready, which alone gives the AHB slave the core's reset state, and on the core clock the distributed reset registers and the TREADY register, all low from the second edge after a split sample (reset block, at the registers)"

[[crossing]]
scheme = "reset"
from = ["ahb_hresetn"]
to = ["u_reset.u_fabric_to_core.stage1", "u_reset.u_fabric_to_core.stage2"]
modes = ["func"]
reason = "the fabric reset clears the core domain's copy of it asynchronously, and the copy is released through a two-stage synchronizer, whose second stage the control unit's state register and acknowledge take, both cleared from the second edge after a split sample (reset block, at the synchronizer); the fabric domain takes the pin as its own synchronous reset"

# supply bumps
# each rail has a bump every 50 um in both directions, VDD from (25, 25) and VSS from (50, 50) um, so the two
# grids interleave, and each bump of 16 um feeds one M9 strap of its rail under it at three points 6 um apart
# (the M9 straps run north to south, VSS at 5.08 um and VDD at 8.28 um plus multiples of 10.8 um; the strap
# fed is the one nearest the bump on a 21.6 um pitch, which the bump covers at least at its edge, so where a
# bump covers two straps of its rail the analysis feeds only one)
[power]
sources.VDD = [
  ["M9", 29.88, 19.0], ["M9", 29.88, 25.0], ["M9", 29.88, 31.0], ["M9", 73.08, 19.0], ["M9", 73.08, 25.0], ["M9", 73.08, 31.0],
  ["M9", 116.28, 19.0], ["M9", 116.28, 25.0], ["M9", 116.28, 31.0], ["M9", 181.08, 19.0], ["M9", 181.08, 25.0], ["M9", 181.08, 31.0],
  ["M9", 224.28, 19.0], ["M9", 224.28, 25.0], ["M9", 224.28, 31.0], ["M9", 267.48, 19.0], ["M9", 267.48, 25.0], ["M9", 267.48, 31.0],
  ["M9", 332.28, 19.0], ["M9", 332.28, 25.0], ["M9", 332.28, 31.0], ["M9", 375.48, 19.0], ["M9", 375.48, 25.0], ["M9", 375.48, 31.0],
  ["M9", 418.68, 19.0], ["M9", 418.68, 25.0], ["M9", 418.68, 31.0], ["M9", 483.48, 19.0], ["M9", 483.48, 25.0], ["M9", 483.48, 31.0],
  ["M9", 526.68, 19.0], ["M9", 526.68, 25.0], ["M9", 526.68, 31.0], ["M9", 29.88, 69.0], ["M9", 29.88, 75.0], ["M9", 29.88, 81.0],
  ["M9", 73.08, 69.0], ["M9", 73.08, 75.0], ["M9", 73.08, 81.0], ["M9", 116.28, 69.0], ["M9", 116.28, 75.0], ["M9", 116.28, 81.0],
  ["M9", 181.08, 69.0], ["M9", 181.08, 75.0], ["M9", 181.08, 81.0], ["M9", 224.28, 69.0], ["M9", 224.28, 75.0], ["M9", 224.28, 81.0],
  ["M9", 267.48, 69.0], ["M9", 267.48, 75.0], ["M9", 267.48, 81.0], ["M9", 332.28, 69.0], ["M9", 332.28, 75.0], ["M9", 332.28, 81.0],
  ["M9", 375.48, 69.0], ["M9", 375.48, 75.0], ["M9", 375.48, 81.0], ["M9", 418.68, 69.0], ["M9", 418.68, 75.0], ["M9", 418.68, 81.0],
  ["M9", 483.48, 69.0], ["M9", 483.48, 75.0], ["M9", 483.48, 81.0], ["M9", 526.68, 69.0], ["M9", 526.68, 75.0], ["M9", 526.68, 81.0],
  ["M9", 29.88, 119.0], ["M9", 29.88, 125.0], ["M9", 29.88, 131.0], ["M9", 73.08, 119.0], ["M9", 73.08, 125.0], ["M9", 73.08, 131.0],
  ["M9", 116.28, 119.0], ["M9", 116.28, 125.0], ["M9", 116.28, 131.0], ["M9", 181.08, 119.0], ["M9", 181.08, 125.0], ["M9", 181.08, 131.0],
  ["M9", 224.28, 119.0], ["M9", 224.28, 125.0], ["M9", 224.28, 131.0], ["M9", 267.48, 119.0], ["M9", 267.48, 125.0], ["M9", 267.48, 131.0],
  ["M9", 332.28, 119.0], ["M9", 332.28, 125.0], ["M9", 332.28, 131.0], ["M9", 375.48, 119.0], ["M9", 375.48, 125.0], ["M9", 375.48, 131.0],
  ["M9", 418.68, 119.0], ["M9", 418.68, 125.0], ["M9", 418.68, 131.0], ["M9", 483.48, 119.0], ["M9", 483.48, 125.0], ["M9", 483.48, 131.0],
  ["M9", 526.68, 119.0], ["M9", 526.68, 125.0], ["M9", 526.68, 131.0],
]
sources.VSS = [
  ["M9", 48.28, 44.0], ["M9", 48.28, 50.0], ["M9", 48.28, 56.0], ["M9", 91.48, 44.0], ["M9", 91.48, 50.0], ["M9", 91.48, 56.0],
  ["M9", 156.28, 44.0], ["M9", 156.28, 50.0], ["M9", 156.28, 56.0], ["M9", 199.48, 44.0], ["M9", 199.48, 50.0], ["M9", 199.48, 56.0],
  ["M9", 242.68, 44.0], ["M9", 242.68, 50.0], ["M9", 242.68, 56.0], ["M9", 307.48, 44.0], ["M9", 307.48, 50.0], ["M9", 307.48, 56.0],
  ["M9", 350.68, 44.0], ["M9", 350.68, 50.0], ["M9", 350.68, 56.0], ["M9", 393.88, 44.0], ["M9", 393.88, 50.0], ["M9", 393.88, 56.0],
  ["M9", 458.68, 44.0], ["M9", 458.68, 50.0], ["M9", 458.68, 56.0], ["M9", 501.88, 44.0], ["M9", 501.88, 50.0], ["M9", 501.88, 56.0],
  ["M9", 48.28, 94.0], ["M9", 48.28, 100.0], ["M9", 48.28, 106.0], ["M9", 91.48, 94.0], ["M9", 91.48, 100.0], ["M9", 91.48, 106.0],
  ["M9", 156.28, 94.0], ["M9", 156.28, 100.0], ["M9", 156.28, 106.0], ["M9", 199.48, 94.0], ["M9", 199.48, 100.0], ["M9", 199.48, 106.0],
  ["M9", 242.68, 94.0], ["M9", 242.68, 100.0], ["M9", 242.68, 106.0], ["M9", 307.48, 94.0], ["M9", 307.48, 100.0], ["M9", 307.48, 106.0],
  ["M9", 350.68, 94.0], ["M9", 350.68, 100.0], ["M9", 350.68, 106.0], ["M9", 393.88, 94.0], ["M9", 393.88, 100.0], ["M9", 393.88, 106.0],
  ["M9", 458.68, 94.0], ["M9", 458.68, 100.0], ["M9", 458.68, 106.0], ["M9", 501.88, 94.0], ["M9", 501.88, 100.0], ["M9", 501.88, 106.0],
  ["M9", 48.28, 144.0], ["M9", 48.28, 150.0], ["M9", 48.28, 156.0], ["M9", 91.48, 144.0], ["M9", 91.48, 150.0], ["M9", 91.48, 156.0],
  ["M9", 156.28, 144.0], ["M9", 156.28, 150.0], ["M9", 156.28, 156.0], ["M9", 199.48, 144.0], ["M9", 199.48, 150.0], ["M9", 199.48, 156.0],
  ["M9", 242.68, 144.0], ["M9", 242.68, 150.0], ["M9", 242.68, 156.0], ["M9", 307.48, 144.0], ["M9", 307.48, 150.0], ["M9", 307.48, 156.0],
  ["M9", 350.68, 144.0], ["M9", 350.68, 150.0], ["M9", 350.68, 156.0], ["M9", 393.88, 144.0], ["M9", 393.88, 150.0], ["M9", 393.88, 156.0],
  ["M9", 458.68, 144.0], ["M9", 458.68, 150.0], ["M9", 458.68, 156.0], ["M9", 501.88, 144.0], ["M9", 501.88, 150.0], ["M9", 501.88, 156.0],
]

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
