include = ["signoff/eu_partition.limits.toml", "signoff/eu_partition.sources.toml"]
design = "designs/eu_partition.json"

# The clocks check traces each of the 1,637 ports in a session of its own, which
# outlasted the stock time-out on a loaded machine.
patience = 3

[files]
synth = "build/eu_partition/1_synth/synth.v"
def = "build/eu_partition/final.def"
gds = "build/eu_partition/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/eu_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/eu_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/eu_partition_capture.sdc"]

# Register file SRAMs, simulated with the corrected model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Port budgets
# Each is the top's figure less the top's own share of the path (Constraints, Partition budgets). Delays
# are physical, so capture and shift keep them; only the scan ports differ in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "alu_*"
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "eot_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "err_*"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "inst_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "send_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "cfg_enable"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Drivers and loads of every port, the clock included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement order after the first global placement"

# Unread instruction bits
[[allow]]
what = "unread_input"
names = [
  "inst_data[26]", "inst_data[27]", "inst_data[28]", "inst_data[29]", "inst_data[30]", "inst_data[31]",
  "inst_data[53]", "inst_data[54]", "inst_data[55]", "inst_data[56]", "inst_data[57]", "inst_data[58]",
  "inst_data[59]", "inst_data[60]", "inst_data[61]", "inst_data[62]", "inst_data[63]", "inst_data[85]",
  "inst_data[86]", "inst_data[87]", "inst_data[88]", "inst_data[89]", "inst_data[90]", "inst_data[91]",
  "inst_data[92]", "inst_data[93]", "inst_data[94]", "inst_data[95]",
]
reason = "the instruction format ignores bits 31 to 26 and bits 31 to 21 of each source region"
