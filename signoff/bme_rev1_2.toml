include = "signoff/bme.limits.toml"
design = "eco/rev1_2/design.json"
patience = 3

[files]
synth = "build/rev1_2/synth/results/asap7/bme/base/1_2_yosys.v"
odb = "build/rev1_2/flow/results/asap7/bme/base/6_final.odb"
gds = "build/rev1_2/flow/results/asap7/bme/base/6_final.gds"

# Release 1.1's final layout, filled. The fix rewires spare cells and routes
# metal only, so every cell, filler and spare keeps its master and place.
[frozen]
start = "build/rev1_2/start.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/bme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bme_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

# scan chains and their ports are stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement"

# Command words carry fields in bits 39:0 and their kind in 63:62; bits that no
# table names are ignored in every word (interface, Command words).
[[allow]]
what = "unread_input"
names = [
  "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]",
  "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]",
  "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]",
  "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
]
reason = "bits 61:40 of a command word name no field and are ignored"

# rst_n is asynchronous at the pin and passes a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset pin, synchronized by bme_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high during scan shift"

[power]
mode = "func"
workload = "test=workload"
# The SoC feeds each rail through bumps on a 54 um grid, VSS 27 um from VDD in
# both directions, which land on the block's M9 straps of that rail.
sources.VDD = [["M9", 7.36, 18], ["M9", 61.36, 18], ["M9", 115.36, 18], ["M9", 169.36, 18], ["M9", 223.36, 18], ["M9", 7.36, 72], ["M9", 61.36, 72], ["M9", 115.36, 72], ["M9", 169.36, 72], ["M9", 223.36, 72], ["M9", 7.36, 126], ["M9", 61.36, 126], ["M9", 115.36, 126], ["M9", 169.36, 126], ["M9", 223.36, 126]]
sources.VSS = [["M9", 34.36, 45], ["M9", 88.36, 45], ["M9", 142.36, 45], ["M9", 196.36, 45], ["M9", 250.36, 45], ["M9", 34.36, 99], ["M9", 88.36, 99], ["M9", 142.36, 99], ["M9", 196.36, 99], ["M9", 250.36, 99], ["M9", 34.36, 153], ["M9", 88.36, 153], ["M9", 142.36, 153], ["M9", 196.36, 153], ["M9", 250.36, 153]]

# scan ports carry no traffic in the functional mode; half a cycle keeps the
# first and last flop of each chain timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
