# ============================================================================
# cdeq_stream_eco3.toml : sign-off of the partition with its spare cells
# ============================================================================

include = "signoff/cdeq_stream_eco3.limits.toml"
design  = "designs/cdeq_stream.json"

# The spares' outputs are open, so the function is that of the base's
# synthesized netlist.
[files]
synth = "build/cdeq_stream/synth/cdeq_stream.v"
def   = "build/cdeq_stream_eco3/final/cdeq_stream.def"
gds   = "build/cdeq_stream_eco3/final/cdeq_stream.gds"

# ------------------------------------------------------------ frozen base
# The routed partition of release 1.2 is the start. Spare and tie cells
# take the place of fillers, which the check does not count as cells; no
# other cell moves, changes or goes, and no existing net's wire changes.
# The spares are new cells, new clock-tree sinks (the flops) and new
# wires (the tie nets), so their names are excepted.
[frozen]
start  = "build/cdeq_stream_eco2/final/cdeq_stream.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_*"]
reason = "spare cells on the routed partition of release 1.2: 338 spare and tie cells in the sites of 1,482 fillers, whose tie nets are the only new wires"

# ------------------------------------------------------------ ECO targets
# No existing net is routed again. The figure also counts the 52 tie
# nets of the 26 groups, which are new.
[[goal]]
figure = "existing_nets_rerouted"
value  = "nets_rerouted - 52"
max    = 0

# Release 1.2 leaks 0.28497 mW at the power corner and draws 28.2230 mW.
# The spares add their own leakage, 26 LVT groups of 19.2 nW each in the
# state that leaks most, 0.0005 mW, and at most what their 200 um of tie
# wire (0.185 fF/um, 37 fF) adds to the load of neighbours, were each to
# switch like a clock at 1.1 GHz and 0.7 V, 0.0200 mW (specification,
# section 14.5).
[[goal]]
figure = "leakage_power_mw"
max    = 0.2855

[[goal]]
figure = "power_mw"
max    = 28.244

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
