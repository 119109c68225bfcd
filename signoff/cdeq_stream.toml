# ============================================================================
# cdeq_stream.toml : sign-off configuration of the stream partition
# ============================================================================

include = "signoff/cdeq_stream.limits.toml"
design  = "designs/cdeq_stream.json"

[files]
synth = "build/cdeq_stream/synth/cdeq_stream.v"
def   = "build/cdeq_stream/final/cdeq_stream.def"
gds   = "build/cdeq_stream/final/cdeq_stream.gds"

# ------------------------------------------------------------ port budgets
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name     = "din_*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "dout_*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.30]

[[timing.port]]
name      = "bank_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "tap_*"
modes     = ["func", "capture"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name     = "cfg_*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "rst_n"
modes    = ["func", "capture"]
input_ns = [0.0, 0.40]

# In shift, partition k runs k ns after the top's phase 0, so each budget
# takes the 3 ns that the worst phase pair leaves over.
[[timing.port]]
name     = "din_*"
modes    = ["shift"]
input_ns = [0.0, 3.25]

[[timing.port]]
name      = "dout_*"
modes     = ["shift"]
output_ns = [0.0, 3.30]

[[timing.port]]
name      = "bank_*"
modes     = ["shift"]
input_ns  = [0.0, 3.40]
output_ns = [0.0, 3.40]

[[timing.port]]
name      = "tap_*"
modes     = ["shift"]
input_ns  = [0.0, 3.40]
output_ns = [0.0, 3.40]

[[timing.port]]
name     = "cfg_*"
modes    = ["shift"]
input_ns = [0.0, 3.40]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 3.40]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.60]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.60]

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/cdeq_stream.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdeq_stream.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cdeq_stream.capture.sdc"]

# ------------------------------------------------------------ macros
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------ power
# Each bank SRAM gives 3.09 mW on the workload by its typical view (run
# r18b), above the 1.5 mW that it must count at least, all active, so
# nothing is added to it and the power settings stay at their defaults.

# ------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during placement"

# ------------------------------------------------------------ crossings
[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan_en falls at least 10.9 ns before the launch pulse and rises after the capture pulse, within its set_max_delay bound (Rishi-CDEQ chromatic dispersion equalizer, section 13.3)"
