include = ["signoff/splitseq.limits.toml", "signoff/splitseq.sources.toml"]
design = "design.json"
# Tool time-outs are four times the stock ones: the clock check traces each of the top's 4,143 ports.
patience = 4

[files]
synth = "build/splitseq/1_synth/synth.v"
def = "build/splitseq/final.def"
gds = "build/splitseq/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["sdc/splitseq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/splitseq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/splitseq_capture.sdc"]

# Instruction buffer SRAMs, simulated with the corrected model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Execution-unit partition, hardened at its own level
[[macro]]
name = "eu_partition"
lef = "build/eu_partition/abstract/eu_partition.lef"
gds = "build/eu_partition/final.gds"
lib = { slow = "build/eu_partition/abstract/eu_partition_slow.lib", typical = "build/eu_partition/abstract/eu_partition_typ.lib", fast = "build/eu_partition/abstract/eu_partition_fast.lib" }

# Port budgets in capture and shift
# The chip around the block sets the core ports' delays, so they keep their functional figures. The tester
# drives and strobes every port against test_clk, and gives the APB and test ports 40% of its period.
[[timing.port]]
name = "dp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "alu*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fill_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "dispatch_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

# Test ports in functional mode
# Nothing reads them there, so they are timed against clk with a nominal budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.200]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at any time and released through u_core_reset_sync and the port blocks' own u_reset_sync. Each u_queueN.u_partition_reset_sync under a partition is cleared by u_core_reset_sync's output, not by the pin, and releases two cycles after it"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB reset pin, asserted at any time and released through u_apb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "the tester holds both resets still while it shifts and captures, and each still enters through its synchronizer"

# APB crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.control_q*"]
reason = "CTRL issue enables, each bit static between writes and synchronized into clk on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch_sequencer.slot_valid_q*"]
reason = "STATUS slot busy bits, each synchronized into pclk on its own; a read may see a change three pclk cycles late"

[[crossing]]
scheme = "synchroniser"
from = ["error_loop*.u_error_crossing.request_q*"]
reason = "ERROR event request, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["error_loop*.u_error_crossing.u_request_sync.second_stage*"]
reason = "ERROR event acknowledge back into clk, the request as seen in pclk"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_eu*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """scan flops, chains and lockup latches are added after the first global placement. The chains reach u_eu1 to u_eu3 through lockup latches, where the RTL ties their scan inputs low. With scan_en low a partition never reads scan_in, as its own equivalence check shows, so those pins are held low here too."""

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches between the shift groups, transparent while the launching group clock is low"

[[allow]]
what = "unread_input"
names = [
  "apb_addr[0]", "apb_addr[1]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]",
  "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]",
  "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]",
  "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]",
  "apb_wdata[30]", "apb_wdata[31]",
]
reason = "APB decodes word addresses only, and no register has bits above 7"

# Scan outputs in functional mode
[[crossing]]
scheme = "static"
from = ["u_apb_registers.*"]
to = ["scan_out"]
modes = ["func"]
reason = "a top chain ends on an APB register, and its scan_out is read by the tester in shift alone; in functional mode nothing reads it"
