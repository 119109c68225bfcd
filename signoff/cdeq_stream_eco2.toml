# ============================================================================
# cdeq_stream_eco2.toml : sign-off of the partition after the leakage swap
# ============================================================================

include = "signoff/cdeq_stream_eco2.limits.toml"
design  = "designs/cdeq_stream.json"

# The swap keeps the netlist's function, so the synthesized netlist of the
# base stands.
[files]
synth = "build/cdeq_stream/synth/cdeq_stream.v"
def   = "build/cdeq_stream_eco2/final/cdeq_stream.def"
gds   = "build/cdeq_stream_eco2/final/cdeq_stream.gds"

# ------------------------------------------------------------ frozen base
# The routed partition of release 1.0 is the start. Only the flavor of a
# cell may change, which logic takes as a change of size.
[frozen]
start  = "build/cdeq_stream/final/cdeq_stream.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "leakage swap on the routed partition of release 1.0: cells take slower flavors of their footprint, with no cell moved, added or removed and no wire changed"

# ------------------------------------------------------------ ECO targets
# Set from release 1.1 before the swap (tests/power_slack.py on run r24).
# The level leaks 301.5 uW at the power corner, of which the eight bank
# SRAMs' typical views give 257.8 uW, which no swap reaches; the standard
# cells give 43.7 uW. By worst setup slack at SS over the three modes, the
# LVT cells with 100 ps or more leak 13.1 uW and those with 50 to 100 ps
# 6.1 uW, the SLVT cells 2.2 and 10.0 uW, and the 1,218 SLVT cells under
# 50 ps 8.6 uW. A swap to RVT takes about 90% of an LVT cell's leakage and
# 99% of an SLVT cell's, and to LVT 90% of an SLVT cell's. With every cell
# of 100 ps or more on RVT, half of those of 50 to 100 ps swapped (an LVT
# cell to RVT, an SLVT cell to LVT), and the clock tree and the cells
# under 50 ps unchanged, the standard cells lose about 21 uW, close to half
# of theirs, and the level about 7% (0.281 mW).
# The first swap that reached this left the top 8.7 ps short of setup on
# the partition's scan_out arcs, since the top was closed on the partition's
# port arcs rather than on its budgets. The swap therefore keeps every
# port's slack, which leaves the cells on each port's worst path as they
# are; the first swap changed 8,637 cells, and the rule takes about a
# fifth of them back. The goal allows that: 0.288 mW, a saving of 4.5%.
# Halving the level's leakage would need the SRAMs'. Total power may not
# rise above release 1.1's 28.6975 mW.
[[goal]]
figure = "leakage_power_mw"
max    = 0.288

[[goal]]
figure = "power_mw"
max    = 28.6975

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
