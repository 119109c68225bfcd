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
def   = "build/rishi_cdeq/place/rishi_cdeq.def"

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
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the slave treats every beat alike, so burst and protection attributes are accepted and not used"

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
