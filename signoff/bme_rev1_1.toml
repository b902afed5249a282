include = "signoff/bme.limits.toml"
design = "eco/rev1_1/design.json"
patience = 3

[files]
synth = "build/rev1_1/synth/results/asap7/bme/base/1_2_yosys.v"
odb = "build/rev1_1/flow/results/asap7/bme/base/6_final.odb"
gds = "build/rev1_1/flow/results/asap7/bme/base/6_final.gds"

# Release 1.0's routed layout after its ECO rounds, before fill. The ECO sweeps
# the gates that fed zero to result bits 58:44 of both result entries; the list
# is the ECO's report (build/rev1_1/flow/reports/asap7/bme/base/5_4_eco.rpt).
[frozen]
start = "build/rev1_1/start.odb"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "gates that drove the constant zero of result bits 58:44 lose their loads to the copied cones and are swept"
except = [
  "result_port/_0892_", "result_port/_0893_", "result_port/_0894_", "result_port/_0895_", "result_port/_0896_",
  "result_port/_0897_", "result_port/_0898_", "result_port/_0899_", "result_port/_0900_", "result_port/_0901_",
  "result_port/_0902_", "result_port/_0903_", "result_port/_0904_", "result_port/_0905_", "result_port/_0906_",
  "result_port/_0907_", "result_port/_0908_", "result_port/_0909_", "result_port/_0910_", "result_port/_0911_",
  "result_port/_0914_", "result_port/_0915_", "result_port/_0916_", "result_port/_0917_", "result_port/_0920_",
  "result_port/_0921_", "result_port/_0922_", "result_port/_0923_", "result_port/_0924_", "result_port/_0925_",
  "result_port/_0926_", "result_port/_0927_", "result_port/_0928_", "result_port/_0929_", "result_port/_0930_",
  "result_port/_0931_", "result_port/_0932_", "result_port/_0933_", "result_port/_0934_", "result_port/_0935_",
  "result_port/_0937_", "result_port/_0938_", "result_port/_0939_", "result_port/_0940_", "result_port/_0941_",
  "result_port/_0942_", "result_port/_0943_", "result_port/_0944_", "result_port/_0945_", "result_port/_0946_",
  "result_port/_0947_", "result_port/_0948_", "result_port/_0949_", "result_port/_0950_", "result_port/_0951_",
  "result_port/_0952_", "result_port/_0953_", "result_port/_0954_", "result_port/_0955_", "result_port/_0956_",
  "result_port/_1208_", "result_port/_1209_", "result_port/_1210_", "result_port/_1211_", "result_port/_1212_",
  "result_port/_1213_", "result_port/_1214_", "result_port/_1215_", "result_port/_1216_", "result_port/_1217_",
  "result_port/_1218_", "result_port/_1219_", "result_port/_1220_", "result_port/_1222_", "result_port/_1223_",
  "result_port/_1224_", "result_port/_1225_", "result_port/_1226_", "result_port/_1227_", "result_port/_1231_",
  "result_port/_1232_", "result_port/_1233_", "result_port/_1234_", "result_port/_1235_", "result_port/_1236_",
  "result_port/_1237_", "result_port/_1238_", "result_port/_1239_", "result_port/_1240_", "result_port/_1241_",
  "result_port/_1242_", "result_port/_1243_", "result_port/_1244_", "result_port/_1245_", "result_port/_1246_",
  "result_port/_1247_", "result_port/_1248_", "result_port/_1249_", "result_port/_1250_", "result_port/_1251_",
  "result_port/_1252_", "result_port/_1253_", "result_port/_1254_", "result_port/_1256_", "result_port/_1257_",
]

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
