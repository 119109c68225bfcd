# ============================================================================
# rishi_cdeq.toml : sign-off configuration of the block top
# ============================================================================

include = "signoff/rishi_cdeq.limits.toml"
design  = "designs/rishi_cdeq.json"

# Views of the hardened partition; an early run may point this elsewhere.
[vars]
stream_views = "build/cdeq_stream/views"

[files]
synth = "build/rishi_cdeq/synth/rishi_cdeq.v"
def   = "build/rishi_cdeq/final/rishi_cdeq.def"
gds   = "build/rishi_cdeq/final/rishi_cdeq.gds"

# ------------------------------------------------------------ clocks
# The locked clocks cover the modes in which each clock is the one that
# matters; these cover the clocks that a mode keeps only for its control
# registers.
[[timing.clock]]
name           = "test_clk"
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_sample"
modes          = ["shift"]
period_ns      = 0.9091
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# ------------------------------------------------------------ port budgets
# The locked budgets cover the functional modes; these cover the modes and
# ports that they leave open.
[[timing.port]]
name     = "rx_*"
modes    = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name      = "eq_*"
modes     = ["shift"]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "capture"]
input_ns = [0.0, 0.32]

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture"]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = "scan_phase"
output_ns = [0.0, 0.40]

# ------------------------------------------------------------ modes
[[mode]]
name = "func"
sdc  = ["constraints/rishi_cdeq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rishi_cdeq.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rishi_cdeq.capture.sdc"]

# ------------------------------------------------------------ macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "cdeq_stream"
lef  = "$stream_views/cdeq_stream.lef"
gds  = "$stream_views/cdeq_stream.gds"
lib  = { slow = "$stream_views/cdeq_stream_ss.lib", typical = "$stream_views/cdeq_stream_tt.lib", fast = "$stream_views/cdeq_stream_ff.lib" }

# ------------------------------------------------------------ scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched during placement"

# ------------------------------------------------------------ structure
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats every beat alike, so burst and protection attributes, and the difference between NONSEQ and SEQ, are accepted and not used"

# ------------------------------------------------------------ crossings
[[crossing]]
scheme = "reset"
from   = ["rst_sample_n", "rst_fabric_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_sample_n", "rst_fabric_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset port bypasses its synchronizer and drives the domain reset register, and the tester holds it through shift and capture"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request"]
reason = "bridge request into the sample domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge", "u_bridge.busy", "u_sample_reset.domain_stage", "u_loader.irq"]
reason = "bridge acknowledge, sample busy, sample domain reset and interrupt into the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.payload_address", "u_bridge.payload_write", "u_bridge.payload_wdata"]
reason = "bridge payload, loaded while the handshake is idle and taken by the sample side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.result_rdata", "u_bridge.result_error"]
reason = "bridge result, loaded with the acknowledge and taken by the fabric side only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_en"]
to     = ["u_shift_clock.sample_scan_stage", "u_shift_clock.fabric_scan_stage"]
modes  = ["capture"]
reason = "each capture pulse generator synchronizes scan_en once on its own functional clock"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan_en falls at least 10.9 ns before the launch pulse and rises after the capture pulse, within its set_max_delay bound (Rishi-CDEQ chromatic dispersion equalizer, section 13.3)"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
modes  = ["shift"]
reason = "test_mode is raised before shifting starts and holds through the test; the shift-phase control releases it through two stages on test_clk"

# ------------------------------------------------------------ power
# Bump feed points: the M9 straps of each rail within 20 um squares on the
# 50 um bump grid. Generated by flow/rishi_cdeq/pdn.tcl, which writes them
# to build/rishi_cdeq/results/power_sources.toml; copied here unchanged,
# and copied again whenever the power grid changes.
[power.sources]
VDD = [
  ["M9", 31.000, 15.000],
  ["M9", 31.000, 17.000],
  ["M9", 31.000, 19.000],
  ["M9", 31.000, 21.000],
  ["M9", 31.000, 23.000],
  ["M9", 31.000, 25.000],
  ["M9", 31.000, 27.000],
  ["M9", 31.000, 29.000],
  ["M9", 31.000, 31.000],
  ["M9", 31.000, 33.000],
  ["M9", 31.000, 35.000],
  ["M9", 23.000, 15.000],
  ["M9", 23.000, 17.000],
  ["M9", 23.000, 19.000],
  ["M9", 23.000, 21.000],
  ["M9", 23.000, 23.000],
  ["M9", 23.000, 25.000],
  ["M9", 23.000, 27.000],
  ["M9", 23.000, 29.000],
  ["M9", 23.000, 31.000],
  ["M9", 23.000, 33.000],
  ["M9", 23.000, 35.000],
  ["M9", 31.000, 115.000],
  ["M9", 31.000, 117.000],
  ["M9", 31.000, 119.000],
  ["M9", 31.000, 121.000],
  ["M9", 31.000, 123.000],
  ["M9", 31.000, 125.000],
  ["M9", 31.000, 127.000],
  ["M9", 31.000, 129.000],
  ["M9", 31.000, 131.000],
  ["M9", 31.000, 133.000],
  ["M9", 31.000, 135.000],
  ["M9", 23.000, 115.000],
  ["M9", 23.000, 117.000],
  ["M9", 23.000, 119.000],
  ["M9", 23.000, 121.000],
  ["M9", 23.000, 123.000],
  ["M9", 23.000, 125.000],
  ["M9", 23.000, 127.000],
  ["M9", 23.000, 129.000],
  ["M9", 23.000, 131.000],
  ["M9", 23.000, 133.000],
  ["M9", 23.000, 135.000],
  ["M9", 31.000, 215.000],
  ["M9", 31.000, 217.000],
  ["M9", 31.000, 219.000],
  ["M9", 31.000, 221.000],
  ["M9", 31.000, 223.000],
  ["M9", 31.000, 225.000],
  ["M9", 31.000, 227.000],
  ["M9", 31.000, 229.000],
  ["M9", 31.000, 231.000],
  ["M9", 31.000, 233.000],
  ["M9", 31.000, 235.000],
  ["M9", 23.000, 215.000],
  ["M9", 23.000, 217.000],
  ["M9", 23.000, 219.000],
  ["M9", 23.000, 221.000],
  ["M9", 23.000, 223.000],
  ["M9", 23.000, 225.000],
  ["M9", 23.000, 227.000],
  ["M9", 23.000, 229.000],
  ["M9", 23.000, 231.000],
  ["M9", 23.000, 233.000],
  ["M9", 23.000, 235.000],
  ["M9", 81.000, 65.000],
  ["M9", 81.000, 67.000],
  ["M9", 81.000, 69.000],
  ["M9", 81.000, 71.000],
  ["M9", 81.000, 73.000],
  ["M9", 81.000, 75.000],
  ["M9", 81.000, 77.000],
  ["M9", 81.000, 79.000],
  ["M9", 81.000, 81.000],
  ["M9", 81.000, 83.000],
  ["M9", 81.000, 85.000],
  ["M9", 73.000, 65.000],
  ["M9", 73.000, 67.000],
  ["M9", 73.000, 69.000],
  ["M9", 73.000, 71.000],
  ["M9", 73.000, 73.000],
  ["M9", 73.000, 75.000],
  ["M9", 73.000, 77.000],
  ["M9", 73.000, 79.000],
  ["M9", 73.000, 81.000],
  ["M9", 73.000, 83.000],
  ["M9", 73.000, 85.000],
  ["M9", 81.000, 165.000],
  ["M9", 81.000, 167.000],
  ["M9", 81.000, 169.000],
  ["M9", 81.000, 171.000],
  ["M9", 81.000, 173.000],
  ["M9", 81.000, 175.000],
  ["M9", 81.000, 177.000],
  ["M9", 81.000, 179.000],
  ["M9", 81.000, 181.000],
  ["M9", 81.000, 183.000],
  ["M9", 81.000, 185.000],
  ["M9", 73.000, 165.000],
  ["M9", 73.000, 167.000],
  ["M9", 73.000, 169.000],
  ["M9", 73.000, 171.000],
  ["M9", 73.000, 173.000],
  ["M9", 73.000, 175.000],
  ["M9", 73.000, 177.000],
  ["M9", 73.000, 179.000],
  ["M9", 73.000, 181.000],
  ["M9", 73.000, 183.000],
  ["M9", 73.000, 185.000],
  ["M9", 131.000, 15.000],
  ["M9", 131.000, 17.000],
  ["M9", 131.000, 19.000],
  ["M9", 131.000, 21.000],
  ["M9", 131.000, 23.000],
  ["M9", 131.000, 25.000],
  ["M9", 131.000, 27.000],
  ["M9", 131.000, 29.000],
  ["M9", 131.000, 31.000],
  ["M9", 131.000, 33.000],
  ["M9", 131.000, 35.000],
  ["M9", 123.000, 15.000],
  ["M9", 123.000, 17.000],
  ["M9", 123.000, 19.000],
  ["M9", 123.000, 21.000],
  ["M9", 123.000, 23.000],
  ["M9", 123.000, 25.000],
  ["M9", 123.000, 27.000],
  ["M9", 123.000, 29.000],
  ["M9", 123.000, 31.000],
  ["M9", 123.000, 33.000],
  ["M9", 123.000, 35.000],
  ["M9", 131.000, 115.000],
  ["M9", 131.000, 117.000],
  ["M9", 131.000, 119.000],
  ["M9", 131.000, 121.000],
  ["M9", 131.000, 123.000],
  ["M9", 131.000, 125.000],
  ["M9", 131.000, 127.000],
  ["M9", 131.000, 129.000],
  ["M9", 131.000, 131.000],
  ["M9", 131.000, 133.000],
  ["M9", 131.000, 135.000],
  ["M9", 123.000, 115.000],
  ["M9", 123.000, 117.000],
  ["M9", 123.000, 119.000],
  ["M9", 123.000, 121.000],
  ["M9", 123.000, 123.000],
  ["M9", 123.000, 125.000],
  ["M9", 123.000, 127.000],
  ["M9", 123.000, 129.000],
  ["M9", 123.000, 131.000],
  ["M9", 123.000, 133.000],
  ["M9", 123.000, 135.000],
  ["M9", 131.000, 215.000],
  ["M9", 131.000, 217.000],
  ["M9", 131.000, 219.000],
  ["M9", 131.000, 221.000],
  ["M9", 131.000, 223.000],
  ["M9", 131.000, 225.000],
  ["M9", 131.000, 227.000],
  ["M9", 131.000, 229.000],
  ["M9", 131.000, 231.000],
  ["M9", 131.000, 233.000],
  ["M9", 131.000, 235.000],
  ["M9", 123.000, 215.000],
  ["M9", 123.000, 217.000],
  ["M9", 123.000, 219.000],
  ["M9", 123.000, 221.000],
  ["M9", 123.000, 223.000],
  ["M9", 123.000, 225.000],
  ["M9", 123.000, 227.000],
  ["M9", 123.000, 229.000],
  ["M9", 123.000, 231.000],
  ["M9", 123.000, 233.000],
  ["M9", 123.000, 235.000],
  ["M9", 181.000, 65.000],
  ["M9", 181.000, 67.000],
  ["M9", 181.000, 69.000],
  ["M9", 181.000, 71.000],
  ["M9", 181.000, 73.000],
  ["M9", 181.000, 75.000],
  ["M9", 181.000, 77.000],
  ["M9", 181.000, 79.000],
  ["M9", 181.000, 81.000],
  ["M9", 181.000, 83.000],
  ["M9", 181.000, 85.000],
  ["M9", 173.000, 65.000],
  ["M9", 173.000, 67.000],
  ["M9", 173.000, 69.000],
  ["M9", 173.000, 71.000],
  ["M9", 173.000, 73.000],
  ["M9", 173.000, 75.000],
  ["M9", 173.000, 77.000],
  ["M9", 173.000, 79.000],
  ["M9", 173.000, 81.000],
  ["M9", 173.000, 83.000],
  ["M9", 173.000, 85.000],
  ["M9", 181.000, 165.000],
  ["M9", 181.000, 167.000],
  ["M9", 181.000, 169.000],
  ["M9", 181.000, 171.000],
  ["M9", 181.000, 173.000],
  ["M9", 181.000, 175.000],
  ["M9", 181.000, 177.000],
  ["M9", 181.000, 179.000],
  ["M9", 181.000, 181.000],
  ["M9", 181.000, 183.000],
  ["M9", 181.000, 185.000],
  ["M9", 173.000, 165.000],
  ["M9", 173.000, 167.000],
  ["M9", 173.000, 169.000],
  ["M9", 173.000, 171.000],
  ["M9", 173.000, 173.000],
  ["M9", 173.000, 175.000],
  ["M9", 173.000, 177.000],
  ["M9", 173.000, 179.000],
  ["M9", 173.000, 181.000],
  ["M9", 173.000, 183.000],
  ["M9", 173.000, 185.000],
  ["M9", 231.000, 15.000],
  ["M9", 231.000, 17.000],
  ["M9", 231.000, 19.000],
  ["M9", 231.000, 21.000],
  ["M9", 231.000, 23.000],
  ["M9", 231.000, 25.000],
  ["M9", 231.000, 27.000],
  ["M9", 231.000, 29.000],
  ["M9", 231.000, 31.000],
  ["M9", 231.000, 33.000],
  ["M9", 231.000, 35.000],
  ["M9", 223.000, 15.000],
  ["M9", 223.000, 17.000],
  ["M9", 223.000, 19.000],
  ["M9", 223.000, 21.000],
  ["M9", 223.000, 23.000],
  ["M9", 223.000, 25.000],
  ["M9", 223.000, 27.000],
  ["M9", 223.000, 29.000],
  ["M9", 223.000, 31.000],
  ["M9", 223.000, 33.000],
  ["M9", 223.000, 35.000],
  ["M9", 231.000, 115.000],
  ["M9", 231.000, 117.000],
  ["M9", 231.000, 119.000],
  ["M9", 231.000, 121.000],
  ["M9", 231.000, 123.000],
  ["M9", 231.000, 125.000],
  ["M9", 231.000, 127.000],
  ["M9", 231.000, 129.000],
  ["M9", 231.000, 131.000],
  ["M9", 231.000, 133.000],
  ["M9", 231.000, 135.000],
  ["M9", 223.000, 115.000],
  ["M9", 223.000, 117.000],
  ["M9", 223.000, 119.000],
  ["M9", 223.000, 121.000],
  ["M9", 223.000, 123.000],
  ["M9", 223.000, 125.000],
  ["M9", 223.000, 127.000],
  ["M9", 223.000, 129.000],
  ["M9", 223.000, 131.000],
  ["M9", 223.000, 133.000],
  ["M9", 223.000, 135.000],
  ["M9", 231.000, 215.000],
  ["M9", 231.000, 217.000],
  ["M9", 231.000, 219.000],
  ["M9", 231.000, 221.000],
  ["M9", 231.000, 223.000],
  ["M9", 231.000, 225.000],
  ["M9", 231.000, 227.000],
  ["M9", 231.000, 229.000],
  ["M9", 231.000, 231.000],
  ["M9", 231.000, 233.000],
  ["M9", 231.000, 235.000],
  ["M9", 223.000, 215.000],
  ["M9", 223.000, 217.000],
  ["M9", 223.000, 219.000],
  ["M9", 223.000, 221.000],
  ["M9", 223.000, 223.000],
  ["M9", 223.000, 225.000],
  ["M9", 223.000, 227.000],
  ["M9", 223.000, 229.000],
  ["M9", 223.000, 231.000],
  ["M9", 223.000, 233.000],
  ["M9", 223.000, 235.000],
]
VSS = [
  ["M9", 27.000, 65.000],
  ["M9", 27.000, 67.000],
  ["M9", 27.000, 69.000],
  ["M9", 27.000, 71.000],
  ["M9", 27.000, 73.000],
  ["M9", 27.000, 75.000],
  ["M9", 27.000, 77.000],
  ["M9", 27.000, 79.000],
  ["M9", 27.000, 81.000],
  ["M9", 27.000, 83.000],
  ["M9", 27.000, 85.000],
  ["M9", 19.000, 65.000],
  ["M9", 19.000, 67.000],
  ["M9", 19.000, 69.000],
  ["M9", 19.000, 71.000],
  ["M9", 19.000, 73.000],
  ["M9", 19.000, 75.000],
  ["M9", 19.000, 77.000],
  ["M9", 19.000, 79.000],
  ["M9", 19.000, 81.000],
  ["M9", 19.000, 83.000],
  ["M9", 19.000, 85.000],
  ["M9", 27.000, 165.000],
  ["M9", 27.000, 167.000],
  ["M9", 27.000, 169.000],
  ["M9", 27.000, 171.000],
  ["M9", 27.000, 173.000],
  ["M9", 27.000, 175.000],
  ["M9", 27.000, 177.000],
  ["M9", 27.000, 179.000],
  ["M9", 27.000, 181.000],
  ["M9", 27.000, 183.000],
  ["M9", 27.000, 185.000],
  ["M9", 19.000, 165.000],
  ["M9", 19.000, 167.000],
  ["M9", 19.000, 169.000],
  ["M9", 19.000, 171.000],
  ["M9", 19.000, 173.000],
  ["M9", 19.000, 175.000],
  ["M9", 19.000, 177.000],
  ["M9", 19.000, 179.000],
  ["M9", 19.000, 181.000],
  ["M9", 19.000, 183.000],
  ["M9", 19.000, 185.000],
  ["M9", 77.000, 15.000],
  ["M9", 77.000, 17.000],
  ["M9", 77.000, 19.000],
  ["M9", 77.000, 21.000],
  ["M9", 77.000, 23.000],
  ["M9", 77.000, 25.000],
  ["M9", 77.000, 27.000],
  ["M9", 77.000, 29.000],
  ["M9", 77.000, 31.000],
  ["M9", 77.000, 33.000],
  ["M9", 77.000, 35.000],
  ["M9", 69.000, 15.000],
  ["M9", 69.000, 17.000],
  ["M9", 69.000, 19.000],
  ["M9", 69.000, 21.000],
  ["M9", 69.000, 23.000],
  ["M9", 69.000, 25.000],
  ["M9", 69.000, 27.000],
  ["M9", 69.000, 29.000],
  ["M9", 69.000, 31.000],
  ["M9", 69.000, 33.000],
  ["M9", 69.000, 35.000],
  ["M9", 77.000, 115.000],
  ["M9", 77.000, 117.000],
  ["M9", 77.000, 119.000],
  ["M9", 77.000, 121.000],
  ["M9", 77.000, 123.000],
  ["M9", 77.000, 125.000],
  ["M9", 77.000, 127.000],
  ["M9", 77.000, 129.000],
  ["M9", 77.000, 131.000],
  ["M9", 77.000, 133.000],
  ["M9", 77.000, 135.000],
  ["M9", 69.000, 115.000],
  ["M9", 69.000, 117.000],
  ["M9", 69.000, 119.000],
  ["M9", 69.000, 121.000],
  ["M9", 69.000, 123.000],
  ["M9", 69.000, 125.000],
  ["M9", 69.000, 127.000],
  ["M9", 69.000, 129.000],
  ["M9", 69.000, 131.000],
  ["M9", 69.000, 133.000],
  ["M9", 69.000, 135.000],
  ["M9", 77.000, 215.000],
  ["M9", 77.000, 217.000],
  ["M9", 77.000, 219.000],
  ["M9", 77.000, 221.000],
  ["M9", 77.000, 223.000],
  ["M9", 77.000, 225.000],
  ["M9", 77.000, 227.000],
  ["M9", 77.000, 229.000],
  ["M9", 77.000, 231.000],
  ["M9", 77.000, 233.000],
  ["M9", 77.000, 235.000],
  ["M9", 69.000, 215.000],
  ["M9", 69.000, 217.000],
  ["M9", 69.000, 219.000],
  ["M9", 69.000, 221.000],
  ["M9", 69.000, 223.000],
  ["M9", 69.000, 225.000],
  ["M9", 69.000, 227.000],
  ["M9", 69.000, 229.000],
  ["M9", 69.000, 231.000],
  ["M9", 69.000, 233.000],
  ["M9", 69.000, 235.000],
  ["M9", 127.000, 65.000],
  ["M9", 127.000, 67.000],
  ["M9", 127.000, 69.000],
  ["M9", 127.000, 71.000],
  ["M9", 127.000, 73.000],
  ["M9", 127.000, 75.000],
  ["M9", 127.000, 77.000],
  ["M9", 127.000, 79.000],
  ["M9", 127.000, 81.000],
  ["M9", 127.000, 83.000],
  ["M9", 127.000, 85.000],
  ["M9", 119.000, 65.000],
  ["M9", 119.000, 67.000],
  ["M9", 119.000, 69.000],
  ["M9", 119.000, 71.000],
  ["M9", 119.000, 73.000],
  ["M9", 119.000, 75.000],
  ["M9", 119.000, 77.000],
  ["M9", 119.000, 79.000],
  ["M9", 119.000, 81.000],
  ["M9", 119.000, 83.000],
  ["M9", 119.000, 85.000],
  ["M9", 127.000, 165.000],
  ["M9", 127.000, 167.000],
  ["M9", 127.000, 169.000],
  ["M9", 127.000, 171.000],
  ["M9", 127.000, 173.000],
  ["M9", 127.000, 175.000],
  ["M9", 127.000, 177.000],
  ["M9", 127.000, 179.000],
  ["M9", 127.000, 181.000],
  ["M9", 127.000, 183.000],
  ["M9", 127.000, 185.000],
  ["M9", 119.000, 165.000],
  ["M9", 119.000, 167.000],
  ["M9", 119.000, 169.000],
  ["M9", 119.000, 171.000],
  ["M9", 119.000, 173.000],
  ["M9", 119.000, 175.000],
  ["M9", 119.000, 177.000],
  ["M9", 119.000, 179.000],
  ["M9", 119.000, 181.000],
  ["M9", 119.000, 183.000],
  ["M9", 119.000, 185.000],
  ["M9", 177.000, 15.000],
  ["M9", 177.000, 17.000],
  ["M9", 177.000, 19.000],
  ["M9", 177.000, 21.000],
  ["M9", 177.000, 23.000],
  ["M9", 177.000, 25.000],
  ["M9", 177.000, 27.000],
  ["M9", 177.000, 29.000],
  ["M9", 177.000, 31.000],
  ["M9", 177.000, 33.000],
  ["M9", 177.000, 35.000],
  ["M9", 169.000, 15.000],
  ["M9", 169.000, 17.000],
  ["M9", 169.000, 19.000],
  ["M9", 169.000, 21.000],
  ["M9", 169.000, 23.000],
  ["M9", 169.000, 25.000],
  ["M9", 169.000, 27.000],
  ["M9", 169.000, 29.000],
  ["M9", 169.000, 31.000],
  ["M9", 169.000, 33.000],
  ["M9", 169.000, 35.000],
  ["M9", 177.000, 115.000],
  ["M9", 177.000, 117.000],
  ["M9", 177.000, 119.000],
  ["M9", 177.000, 121.000],
  ["M9", 177.000, 123.000],
  ["M9", 177.000, 125.000],
  ["M9", 177.000, 127.000],
  ["M9", 177.000, 129.000],
  ["M9", 177.000, 131.000],
  ["M9", 177.000, 133.000],
  ["M9", 177.000, 135.000],
  ["M9", 169.000, 115.000],
  ["M9", 169.000, 117.000],
  ["M9", 169.000, 119.000],
  ["M9", 169.000, 121.000],
  ["M9", 169.000, 123.000],
  ["M9", 169.000, 125.000],
  ["M9", 169.000, 127.000],
  ["M9", 169.000, 129.000],
  ["M9", 169.000, 131.000],
  ["M9", 169.000, 133.000],
  ["M9", 169.000, 135.000],
  ["M9", 177.000, 215.000],
  ["M9", 177.000, 217.000],
  ["M9", 177.000, 219.000],
  ["M9", 177.000, 221.000],
  ["M9", 177.000, 223.000],
  ["M9", 177.000, 225.000],
  ["M9", 177.000, 227.000],
  ["M9", 177.000, 229.000],
  ["M9", 177.000, 231.000],
  ["M9", 177.000, 233.000],
  ["M9", 177.000, 235.000],
  ["M9", 169.000, 215.000],
  ["M9", 169.000, 217.000],
  ["M9", 169.000, 219.000],
  ["M9", 169.000, 221.000],
  ["M9", 169.000, 223.000],
  ["M9", 169.000, 225.000],
  ["M9", 169.000, 227.000],
  ["M9", 169.000, 229.000],
  ["M9", 169.000, 231.000],
  ["M9", 169.000, 233.000],
  ["M9", 169.000, 235.000],
  ["M9", 227.000, 65.000],
  ["M9", 227.000, 67.000],
  ["M9", 227.000, 69.000],
  ["M9", 227.000, 71.000],
  ["M9", 227.000, 73.000],
  ["M9", 227.000, 75.000],
  ["M9", 227.000, 77.000],
  ["M9", 227.000, 79.000],
  ["M9", 227.000, 81.000],
  ["M9", 227.000, 83.000],
  ["M9", 227.000, 85.000],
  ["M9", 219.000, 65.000],
  ["M9", 219.000, 67.000],
  ["M9", 219.000, 69.000],
  ["M9", 219.000, 71.000],
  ["M9", 219.000, 73.000],
  ["M9", 219.000, 75.000],
  ["M9", 219.000, 77.000],
  ["M9", 219.000, 79.000],
  ["M9", 219.000, 81.000],
  ["M9", 219.000, 83.000],
  ["M9", 219.000, 85.000],
  ["M9", 227.000, 165.000],
  ["M9", 227.000, 167.000],
  ["M9", 227.000, 169.000],
  ["M9", 227.000, 171.000],
  ["M9", 227.000, 173.000],
  ["M9", 227.000, 175.000],
  ["M9", 227.000, 177.000],
  ["M9", 227.000, 179.000],
  ["M9", 227.000, 181.000],
  ["M9", 227.000, 183.000],
  ["M9", 227.000, 185.000],
  ["M9", 219.000, 165.000],
  ["M9", 219.000, 167.000],
  ["M9", 219.000, 169.000],
  ["M9", 219.000, 171.000],
  ["M9", 219.000, 173.000],
  ["M9", 219.000, 175.000],
  ["M9", 219.000, 177.000],
  ["M9", 219.000, 179.000],
  ["M9", 219.000, 181.000],
  ["M9", 219.000, 183.000],
  ["M9", 219.000, 185.000],
]
