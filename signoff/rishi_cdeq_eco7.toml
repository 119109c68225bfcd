# ============================================================================
# rishi_cdeq_eco7.toml : sign-off of the top after functional ECO 7
# ============================================================================

include = ["signoff/rishi_cdeq_eco7.limits.toml", "signoff/rishi_cdeq_eco7.frozen.toml"]
design  = "designs/rishi_cdeq_eco7.json"

# The partition of release 1.3 is the partition of release 1.7; an early
# run may point this elsewhere.
[vars]
stream_views = "build/cdeq_stream_eco3/views"

# The patched RTL, synthesized, is the reference of the equivalence check.
[files]
synth = "build/rishi_cdeq_eco7/synth/rishi_cdeq.v"
def   = "build/rishi_cdeq_eco7/final/rishi_cdeq.def"
gds   = "build/rishi_cdeq_eco7/final/rishi_cdeq.gds"

# ------------------------------------------------------------ frozen base
# The routed top of release 1.6 is the start. Ports, pins and their order,
# the outline, the place of every base cell and the clock tree are kept.
# The exceptions (rishi_cdeq_eco7.frozen.toml) are the gates of the old
# fan-in cone that the patch replaces, which are removed.
[frozen]
start  = "build/rishi_cdeq_eco6/final/rishi_cdeq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO 7 on the routed top of release 1.6: the replaced gates of the changed cone are removed"

# ------------------------------------------------------------ ECO targets
# Set from the patch (make route-eco7, specification, section 18.3): 4
# gates of the port's new cone and 3 buffers that take the patch's loads
# off base registers' nets, 7 cells. As for ECO 1, 5 and 6, the ECO may
# add 1.6 times its patch, 11 cells. The ECO stage routes 10 nets again;
# with two nets for each of the 4 cells that the allowance leaves for
# repair, and two neighbours for each net, the goal for rerouted nets is
# three times 18.
[[goal]]
figure = "cells_added"
max    = 11

[[goal]]
figure = "nets_rerouted"
max    = 54

# Release 1.6's top leaks 0.27056 mW at the power corner and draws
# 126.86 mW (run r36). The 7 added cells, less the 2 removed, leak under
# 0.000001 mW by the mean of their typical views' leakage states
# (tests/eco_leakage.py), so the goal is that of ECO 6. Were 11 cells,
# with about 3 fF of pin and wire each, to toggle like a clock at 1.1 GHz
# and 0.7 V, they would draw 0.018 mW.
[[goal]]
figure = "leakage_power_mw"
max    = 0.2706

[[goal]]
figure = "power_mw"
max    = 126.88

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

# The partition's own run is that of its spare level.
[[macro]]
name   = "cdeq_stream"
report = "build/signoff/cdeq_stream_eco3/report.json"
lef    = "$stream_views/cdeq_stream.lef"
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
from   = ["u_bridge.request", "u_bridge.notice_ack"]
reason = "bridge request and the acknowledge of the sample reset's notice into the sample domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.acknowledge", "u_bridge.busy", "u_bridge.notice_clear", "u_loader.irq"]
reason = "bridge acknowledge, sample busy, the sample reset's notice and interrupt into the fabric domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.payload_address", "u_bridge.payload_write", "u_bridge.payload_wdata"]
reason = "bridge payload, loaded while the handshake is idle and taken by the sample side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.result_rdata", "u_bridge.result_error", "u_bridge.reset_error"]
reason = "bridge result, loaded with the acknowledge and taken by the fabric side only after the synchronized acknowledge"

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
# Each library SRAM counts at least 4 mW, all active, against the 3.09 mW
# that its typical view gives on the workload (run r18b); the difference
# is added to each instance. The partitions count their own run's power.
[power]
macro_mw.fakeram_256x128 = 0.92

# Bump feed points: the M9 straps of each rail within 20 um squares on the
# 50 um bump grid. Generated by flow/rishi_cdeq/bumps.tcl, which writes them
# to build/rishi_cdeq/results/power_sources.toml; copied here unchanged,
# and copied again whenever the power grid changes.
[power.sources]
VDD = [
  ["M9", 33.080, 15.000],
  ["M9", 33.080, 17.000],
  ["M9", 33.080, 19.000],
  ["M9", 33.080, 21.000],
  ["M9", 33.080, 23.000],
  ["M9", 33.080, 25.000],
  ["M9", 33.080, 27.000],
  ["M9", 33.080, 29.000],
  ["M9", 33.080, 31.000],
  ["M9", 33.080, 33.000],
  ["M9", 33.080, 35.000],
  ["M9", 27.480, 15.000],
  ["M9", 27.480, 17.000],
  ["M9", 27.480, 19.000],
  ["M9", 27.480, 21.000],
  ["M9", 27.480, 23.000],
  ["M9", 27.480, 25.000],
  ["M9", 27.480, 27.000],
  ["M9", 27.480, 29.000],
  ["M9", 27.480, 31.000],
  ["M9", 27.480, 33.000],
  ["M9", 27.480, 35.000],
  ["M9", 21.880, 15.000],
  ["M9", 21.880, 17.000],
  ["M9", 21.880, 19.000],
  ["M9", 21.880, 21.000],
  ["M9", 21.880, 23.000],
  ["M9", 21.880, 25.000],
  ["M9", 21.880, 27.000],
  ["M9", 21.880, 29.000],
  ["M9", 21.880, 31.000],
  ["M9", 21.880, 33.000],
  ["M9", 21.880, 35.000],
  ["M9", 16.280, 15.000],
  ["M9", 16.280, 17.000],
  ["M9", 16.280, 19.000],
  ["M9", 16.280, 21.000],
  ["M9", 16.280, 23.000],
  ["M9", 16.280, 25.000],
  ["M9", 16.280, 27.000],
  ["M9", 16.280, 29.000],
  ["M9", 16.280, 31.000],
  ["M9", 16.280, 33.000],
  ["M9", 16.280, 35.000],
  ["M9", 33.080, 115.000],
  ["M9", 33.080, 117.000],
  ["M9", 33.080, 119.000],
  ["M9", 33.080, 121.000],
  ["M9", 33.080, 123.000],
  ["M9", 33.080, 125.000],
  ["M9", 33.080, 127.000],
  ["M9", 33.080, 129.000],
  ["M9", 33.080, 131.000],
  ["M9", 33.080, 133.000],
  ["M9", 33.080, 135.000],
  ["M9", 27.480, 115.000],
  ["M9", 27.480, 117.000],
  ["M9", 27.480, 119.000],
  ["M9", 27.480, 121.000],
  ["M9", 27.480, 123.000],
  ["M9", 27.480, 125.000],
  ["M9", 27.480, 127.000],
  ["M9", 27.480, 129.000],
  ["M9", 27.480, 131.000],
  ["M9", 27.480, 133.000],
  ["M9", 27.480, 135.000],
  ["M9", 21.880, 115.000],
  ["M9", 21.880, 117.000],
  ["M9", 21.880, 119.000],
  ["M9", 21.880, 121.000],
  ["M9", 21.880, 123.000],
  ["M9", 21.880, 125.000],
  ["M9", 21.880, 127.000],
  ["M9", 21.880, 129.000],
  ["M9", 21.880, 131.000],
  ["M9", 21.880, 133.000],
  ["M9", 21.880, 135.000],
  ["M9", 16.280, 115.000],
  ["M9", 16.280, 117.000],
  ["M9", 16.280, 119.000],
  ["M9", 16.280, 121.000],
  ["M9", 16.280, 123.000],
  ["M9", 16.280, 125.000],
  ["M9", 16.280, 127.000],
  ["M9", 16.280, 129.000],
  ["M9", 16.280, 131.000],
  ["M9", 16.280, 133.000],
  ["M9", 16.280, 135.000],
  ["M9", 33.080, 215.000],
  ["M9", 33.080, 217.000],
  ["M9", 33.080, 219.000],
  ["M9", 33.080, 221.000],
  ["M9", 33.080, 223.000],
  ["M9", 33.080, 225.000],
  ["M9", 33.080, 227.000],
  ["M9", 33.080, 229.000],
  ["M9", 33.080, 231.000],
  ["M9", 33.080, 233.000],
  ["M9", 33.080, 235.000],
  ["M9", 27.480, 215.000],
  ["M9", 27.480, 217.000],
  ["M9", 27.480, 219.000],
  ["M9", 27.480, 221.000],
  ["M9", 27.480, 223.000],
  ["M9", 27.480, 225.000],
  ["M9", 27.480, 227.000],
  ["M9", 27.480, 229.000],
  ["M9", 27.480, 231.000],
  ["M9", 27.480, 233.000],
  ["M9", 27.480, 235.000],
  ["M9", 21.880, 215.000],
  ["M9", 21.880, 217.000],
  ["M9", 21.880, 219.000],
  ["M9", 21.880, 221.000],
  ["M9", 21.880, 223.000],
  ["M9", 21.880, 225.000],
  ["M9", 21.880, 227.000],
  ["M9", 21.880, 229.000],
  ["M9", 21.880, 231.000],
  ["M9", 21.880, 233.000],
  ["M9", 21.880, 235.000],
  ["M9", 16.280, 215.000],
  ["M9", 16.280, 217.000],
  ["M9", 16.280, 219.000],
  ["M9", 16.280, 221.000],
  ["M9", 16.280, 223.000],
  ["M9", 16.280, 225.000],
  ["M9", 16.280, 227.000],
  ["M9", 16.280, 229.000],
  ["M9", 16.280, 231.000],
  ["M9", 16.280, 233.000],
  ["M9", 16.280, 235.000],
  ["M9", 83.480, 65.000],
  ["M9", 83.480, 67.000],
  ["M9", 83.480, 69.000],
  ["M9", 83.480, 71.000],
  ["M9", 83.480, 73.000],
  ["M9", 83.480, 75.000],
  ["M9", 83.480, 77.000],
  ["M9", 83.480, 79.000],
  ["M9", 83.480, 81.000],
  ["M9", 83.480, 83.000],
  ["M9", 83.480, 85.000],
  ["M9", 77.880, 65.000],
  ["M9", 77.880, 67.000],
  ["M9", 77.880, 69.000],
  ["M9", 77.880, 71.000],
  ["M9", 77.880, 73.000],
  ["M9", 77.880, 75.000],
  ["M9", 77.880, 77.000],
  ["M9", 77.880, 79.000],
  ["M9", 77.880, 81.000],
  ["M9", 77.880, 83.000],
  ["M9", 77.880, 85.000],
  ["M9", 72.280, 65.000],
  ["M9", 72.280, 67.000],
  ["M9", 72.280, 69.000],
  ["M9", 72.280, 71.000],
  ["M9", 72.280, 73.000],
  ["M9", 72.280, 75.000],
  ["M9", 72.280, 77.000],
  ["M9", 72.280, 79.000],
  ["M9", 72.280, 81.000],
  ["M9", 72.280, 83.000],
  ["M9", 72.280, 85.000],
  ["M9", 66.680, 65.000],
  ["M9", 66.680, 67.000],
  ["M9", 66.680, 69.000],
  ["M9", 66.680, 71.000],
  ["M9", 66.680, 73.000],
  ["M9", 66.680, 75.000],
  ["M9", 66.680, 77.000],
  ["M9", 66.680, 79.000],
  ["M9", 66.680, 81.000],
  ["M9", 66.680, 83.000],
  ["M9", 66.680, 85.000],
  ["M9", 83.480, 165.000],
  ["M9", 83.480, 167.000],
  ["M9", 83.480, 169.000],
  ["M9", 83.480, 171.000],
  ["M9", 83.480, 173.000],
  ["M9", 83.480, 175.000],
  ["M9", 83.480, 177.000],
  ["M9", 83.480, 179.000],
  ["M9", 83.480, 181.000],
  ["M9", 83.480, 183.000],
  ["M9", 83.480, 185.000],
  ["M9", 77.880, 165.000],
  ["M9", 77.880, 167.000],
  ["M9", 77.880, 169.000],
  ["M9", 77.880, 171.000],
  ["M9", 77.880, 173.000],
  ["M9", 77.880, 175.000],
  ["M9", 77.880, 177.000],
  ["M9", 77.880, 179.000],
  ["M9", 77.880, 181.000],
  ["M9", 77.880, 183.000],
  ["M9", 77.880, 185.000],
  ["M9", 72.280, 165.000],
  ["M9", 72.280, 167.000],
  ["M9", 72.280, 169.000],
  ["M9", 72.280, 171.000],
  ["M9", 72.280, 173.000],
  ["M9", 72.280, 175.000],
  ["M9", 72.280, 177.000],
  ["M9", 72.280, 179.000],
  ["M9", 72.280, 181.000],
  ["M9", 72.280, 183.000],
  ["M9", 72.280, 185.000],
  ["M9", 66.680, 165.000],
  ["M9", 66.680, 167.000],
  ["M9", 66.680, 169.000],
  ["M9", 66.680, 171.000],
  ["M9", 66.680, 173.000],
  ["M9", 66.680, 175.000],
  ["M9", 66.680, 177.000],
  ["M9", 66.680, 179.000],
  ["M9", 66.680, 181.000],
  ["M9", 66.680, 183.000],
  ["M9", 66.680, 185.000],
  ["M9", 133.880, 15.000],
  ["M9", 133.880, 17.000],
  ["M9", 133.880, 19.000],
  ["M9", 133.880, 21.000],
  ["M9", 133.880, 23.000],
  ["M9", 133.880, 25.000],
  ["M9", 133.880, 27.000],
  ["M9", 133.880, 29.000],
  ["M9", 133.880, 31.000],
  ["M9", 133.880, 33.000],
  ["M9", 133.880, 35.000],
  ["M9", 128.280, 15.000],
  ["M9", 128.280, 17.000],
  ["M9", 128.280, 19.000],
  ["M9", 128.280, 21.000],
  ["M9", 128.280, 23.000],
  ["M9", 128.280, 25.000],
  ["M9", 128.280, 27.000],
  ["M9", 128.280, 29.000],
  ["M9", 128.280, 31.000],
  ["M9", 128.280, 33.000],
  ["M9", 128.280, 35.000],
  ["M9", 122.680, 15.000],
  ["M9", 122.680, 17.000],
  ["M9", 122.680, 19.000],
  ["M9", 122.680, 21.000],
  ["M9", 122.680, 23.000],
  ["M9", 122.680, 25.000],
  ["M9", 122.680, 27.000],
  ["M9", 122.680, 29.000],
  ["M9", 122.680, 31.000],
  ["M9", 122.680, 33.000],
  ["M9", 122.680, 35.000],
  ["M9", 117.080, 15.000],
  ["M9", 117.080, 17.000],
  ["M9", 117.080, 19.000],
  ["M9", 117.080, 21.000],
  ["M9", 117.080, 23.000],
  ["M9", 117.080, 25.000],
  ["M9", 117.080, 27.000],
  ["M9", 117.080, 29.000],
  ["M9", 117.080, 31.000],
  ["M9", 117.080, 33.000],
  ["M9", 117.080, 35.000],
  ["M9", 133.880, 115.000],
  ["M9", 133.880, 117.000],
  ["M9", 133.880, 119.000],
  ["M9", 133.880, 121.000],
  ["M9", 133.880, 123.000],
  ["M9", 133.880, 125.000],
  ["M9", 133.880, 127.000],
  ["M9", 133.880, 129.000],
  ["M9", 133.880, 131.000],
  ["M9", 133.880, 133.000],
  ["M9", 133.880, 135.000],
  ["M9", 128.280, 115.000],
  ["M9", 128.280, 117.000],
  ["M9", 128.280, 119.000],
  ["M9", 128.280, 121.000],
  ["M9", 128.280, 123.000],
  ["M9", 128.280, 125.000],
  ["M9", 128.280, 127.000],
  ["M9", 128.280, 129.000],
  ["M9", 128.280, 131.000],
  ["M9", 128.280, 133.000],
  ["M9", 128.280, 135.000],
  ["M9", 122.680, 115.000],
  ["M9", 122.680, 117.000],
  ["M9", 122.680, 119.000],
  ["M9", 122.680, 121.000],
  ["M9", 122.680, 123.000],
  ["M9", 122.680, 125.000],
  ["M9", 122.680, 127.000],
  ["M9", 122.680, 129.000],
  ["M9", 122.680, 131.000],
  ["M9", 122.680, 133.000],
  ["M9", 122.680, 135.000],
  ["M9", 117.080, 115.000],
  ["M9", 117.080, 117.000],
  ["M9", 117.080, 119.000],
  ["M9", 117.080, 121.000],
  ["M9", 117.080, 123.000],
  ["M9", 117.080, 125.000],
  ["M9", 117.080, 127.000],
  ["M9", 117.080, 129.000],
  ["M9", 117.080, 131.000],
  ["M9", 117.080, 133.000],
  ["M9", 117.080, 135.000],
  ["M9", 133.880, 215.000],
  ["M9", 133.880, 217.000],
  ["M9", 133.880, 219.000],
  ["M9", 133.880, 221.000],
  ["M9", 133.880, 223.000],
  ["M9", 133.880, 225.000],
  ["M9", 133.880, 227.000],
  ["M9", 133.880, 229.000],
  ["M9", 133.880, 231.000],
  ["M9", 133.880, 233.000],
  ["M9", 133.880, 235.000],
  ["M9", 128.280, 215.000],
  ["M9", 128.280, 217.000],
  ["M9", 128.280, 219.000],
  ["M9", 128.280, 221.000],
  ["M9", 128.280, 223.000],
  ["M9", 128.280, 225.000],
  ["M9", 128.280, 227.000],
  ["M9", 128.280, 229.000],
  ["M9", 128.280, 231.000],
  ["M9", 128.280, 233.000],
  ["M9", 128.280, 235.000],
  ["M9", 122.680, 215.000],
  ["M9", 122.680, 217.000],
  ["M9", 122.680, 219.000],
  ["M9", 122.680, 221.000],
  ["M9", 122.680, 223.000],
  ["M9", 122.680, 225.000],
  ["M9", 122.680, 227.000],
  ["M9", 122.680, 229.000],
  ["M9", 122.680, 231.000],
  ["M9", 122.680, 233.000],
  ["M9", 122.680, 235.000],
  ["M9", 117.080, 215.000],
  ["M9", 117.080, 217.000],
  ["M9", 117.080, 219.000],
  ["M9", 117.080, 221.000],
  ["M9", 117.080, 223.000],
  ["M9", 117.080, 225.000],
  ["M9", 117.080, 227.000],
  ["M9", 117.080, 229.000],
  ["M9", 117.080, 231.000],
  ["M9", 117.080, 233.000],
  ["M9", 117.080, 235.000],
  ["M9", 184.280, 65.000],
  ["M9", 184.280, 67.000],
  ["M9", 184.280, 69.000],
  ["M9", 184.280, 71.000],
  ["M9", 184.280, 73.000],
  ["M9", 184.280, 75.000],
  ["M9", 184.280, 77.000],
  ["M9", 184.280, 79.000],
  ["M9", 184.280, 81.000],
  ["M9", 184.280, 83.000],
  ["M9", 184.280, 85.000],
  ["M9", 178.680, 65.000],
  ["M9", 178.680, 67.000],
  ["M9", 178.680, 69.000],
  ["M9", 178.680, 71.000],
  ["M9", 178.680, 73.000],
  ["M9", 178.680, 75.000],
  ["M9", 178.680, 77.000],
  ["M9", 178.680, 79.000],
  ["M9", 178.680, 81.000],
  ["M9", 178.680, 83.000],
  ["M9", 178.680, 85.000],
  ["M9", 173.080, 65.000],
  ["M9", 173.080, 67.000],
  ["M9", 173.080, 69.000],
  ["M9", 173.080, 71.000],
  ["M9", 173.080, 73.000],
  ["M9", 173.080, 75.000],
  ["M9", 173.080, 77.000],
  ["M9", 173.080, 79.000],
  ["M9", 173.080, 81.000],
  ["M9", 173.080, 83.000],
  ["M9", 173.080, 85.000],
  ["M9", 167.480, 65.000],
  ["M9", 167.480, 67.000],
  ["M9", 167.480, 69.000],
  ["M9", 167.480, 71.000],
  ["M9", 167.480, 73.000],
  ["M9", 167.480, 75.000],
  ["M9", 167.480, 77.000],
  ["M9", 167.480, 79.000],
  ["M9", 167.480, 81.000],
  ["M9", 167.480, 83.000],
  ["M9", 167.480, 85.000],
  ["M9", 184.280, 165.000],
  ["M9", 184.280, 167.000],
  ["M9", 184.280, 169.000],
  ["M9", 184.280, 171.000],
  ["M9", 184.280, 173.000],
  ["M9", 184.280, 175.000],
  ["M9", 184.280, 177.000],
  ["M9", 184.280, 179.000],
  ["M9", 184.280, 181.000],
  ["M9", 184.280, 183.000],
  ["M9", 184.280, 185.000],
  ["M9", 178.680, 165.000],
  ["M9", 178.680, 167.000],
  ["M9", 178.680, 169.000],
  ["M9", 178.680, 171.000],
  ["M9", 178.680, 173.000],
  ["M9", 178.680, 175.000],
  ["M9", 178.680, 177.000],
  ["M9", 178.680, 179.000],
  ["M9", 178.680, 181.000],
  ["M9", 178.680, 183.000],
  ["M9", 178.680, 185.000],
  ["M9", 173.080, 165.000],
  ["M9", 173.080, 167.000],
  ["M9", 173.080, 169.000],
  ["M9", 173.080, 171.000],
  ["M9", 173.080, 173.000],
  ["M9", 173.080, 175.000],
  ["M9", 173.080, 177.000],
  ["M9", 173.080, 179.000],
  ["M9", 173.080, 181.000],
  ["M9", 173.080, 183.000],
  ["M9", 173.080, 185.000],
  ["M9", 167.480, 165.000],
  ["M9", 167.480, 167.000],
  ["M9", 167.480, 169.000],
  ["M9", 167.480, 171.000],
  ["M9", 167.480, 173.000],
  ["M9", 167.480, 175.000],
  ["M9", 167.480, 177.000],
  ["M9", 167.480, 179.000],
  ["M9", 167.480, 181.000],
  ["M9", 167.480, 183.000],
  ["M9", 167.480, 185.000],
  ["M9", 234.680, 15.000],
  ["M9", 234.680, 17.000],
  ["M9", 234.680, 19.000],
  ["M9", 234.680, 21.000],
  ["M9", 234.680, 23.000],
  ["M9", 234.680, 25.000],
  ["M9", 234.680, 27.000],
  ["M9", 234.680, 29.000],
  ["M9", 234.680, 31.000],
  ["M9", 234.680, 33.000],
  ["M9", 234.680, 35.000],
  ["M9", 229.080, 15.000],
  ["M9", 229.080, 17.000],
  ["M9", 229.080, 19.000],
  ["M9", 229.080, 21.000],
  ["M9", 229.080, 23.000],
  ["M9", 229.080, 25.000],
  ["M9", 229.080, 27.000],
  ["M9", 229.080, 29.000],
  ["M9", 229.080, 31.000],
  ["M9", 229.080, 33.000],
  ["M9", 229.080, 35.000],
  ["M9", 223.480, 15.000],
  ["M9", 223.480, 17.000],
  ["M9", 223.480, 19.000],
  ["M9", 223.480, 21.000],
  ["M9", 223.480, 23.000],
  ["M9", 223.480, 25.000],
  ["M9", 223.480, 27.000],
  ["M9", 223.480, 29.000],
  ["M9", 223.480, 31.000],
  ["M9", 223.480, 33.000],
  ["M9", 223.480, 35.000],
  ["M9", 217.880, 15.000],
  ["M9", 217.880, 17.000],
  ["M9", 217.880, 19.000],
  ["M9", 217.880, 21.000],
  ["M9", 217.880, 23.000],
  ["M9", 217.880, 25.000],
  ["M9", 217.880, 27.000],
  ["M9", 217.880, 29.000],
  ["M9", 217.880, 31.000],
  ["M9", 217.880, 33.000],
  ["M9", 217.880, 35.000],
  ["M9", 234.680, 115.000],
  ["M9", 234.680, 117.000],
  ["M9", 234.680, 119.000],
  ["M9", 234.680, 121.000],
  ["M9", 234.680, 123.000],
  ["M9", 234.680, 125.000],
  ["M9", 234.680, 127.000],
  ["M9", 234.680, 129.000],
  ["M9", 234.680, 131.000],
  ["M9", 234.680, 133.000],
  ["M9", 234.680, 135.000],
  ["M9", 229.080, 115.000],
  ["M9", 229.080, 117.000],
  ["M9", 229.080, 119.000],
  ["M9", 229.080, 121.000],
  ["M9", 229.080, 123.000],
  ["M9", 229.080, 125.000],
  ["M9", 229.080, 127.000],
  ["M9", 229.080, 129.000],
  ["M9", 229.080, 131.000],
  ["M9", 229.080, 133.000],
  ["M9", 229.080, 135.000],
  ["M9", 223.480, 115.000],
  ["M9", 223.480, 117.000],
  ["M9", 223.480, 119.000],
  ["M9", 223.480, 121.000],
  ["M9", 223.480, 123.000],
  ["M9", 223.480, 125.000],
  ["M9", 223.480, 127.000],
  ["M9", 223.480, 129.000],
  ["M9", 223.480, 131.000],
  ["M9", 223.480, 133.000],
  ["M9", 223.480, 135.000],
  ["M9", 217.880, 115.000],
  ["M9", 217.880, 117.000],
  ["M9", 217.880, 119.000],
  ["M9", 217.880, 121.000],
  ["M9", 217.880, 123.000],
  ["M9", 217.880, 125.000],
  ["M9", 217.880, 127.000],
  ["M9", 217.880, 129.000],
  ["M9", 217.880, 131.000],
  ["M9", 217.880, 133.000],
  ["M9", 217.880, 135.000],
  ["M9", 234.680, 215.000],
  ["M9", 234.680, 217.000],
  ["M9", 234.680, 219.000],
  ["M9", 234.680, 221.000],
  ["M9", 234.680, 223.000],
  ["M9", 234.680, 225.000],
  ["M9", 234.680, 227.000],
  ["M9", 234.680, 229.000],
  ["M9", 234.680, 231.000],
  ["M9", 234.680, 233.000],
  ["M9", 234.680, 235.000],
  ["M9", 229.080, 215.000],
  ["M9", 229.080, 217.000],
  ["M9", 229.080, 219.000],
  ["M9", 229.080, 221.000],
  ["M9", 229.080, 223.000],
  ["M9", 229.080, 225.000],
  ["M9", 229.080, 227.000],
  ["M9", 229.080, 229.000],
  ["M9", 229.080, 231.000],
  ["M9", 229.080, 233.000],
  ["M9", 229.080, 235.000],
  ["M9", 223.480, 215.000],
  ["M9", 223.480, 217.000],
  ["M9", 223.480, 219.000],
  ["M9", 223.480, 221.000],
  ["M9", 223.480, 223.000],
  ["M9", 223.480, 225.000],
  ["M9", 223.480, 227.000],
  ["M9", 223.480, 229.000],
  ["M9", 223.480, 231.000],
  ["M9", 223.480, 233.000],
  ["M9", 223.480, 235.000],
  ["M9", 217.880, 215.000],
  ["M9", 217.880, 217.000],
  ["M9", 217.880, 219.000],
  ["M9", 217.880, 221.000],
  ["M9", 217.880, 223.000],
  ["M9", 217.880, 225.000],
  ["M9", 217.880, 227.000],
  ["M9", 217.880, 229.000],
  ["M9", 217.880, 231.000],
  ["M9", 217.880, 233.000],
  ["M9", 217.880, 235.000],
]
VSS = [
  ["M9", 30.280, 65.000],
  ["M9", 30.280, 67.000],
  ["M9", 30.280, 69.000],
  ["M9", 30.280, 71.000],
  ["M9", 30.280, 73.000],
  ["M9", 30.280, 75.000],
  ["M9", 30.280, 77.000],
  ["M9", 30.280, 79.000],
  ["M9", 30.280, 81.000],
  ["M9", 30.280, 83.000],
  ["M9", 30.280, 85.000],
  ["M9", 24.680, 65.000],
  ["M9", 24.680, 67.000],
  ["M9", 24.680, 69.000],
  ["M9", 24.680, 71.000],
  ["M9", 24.680, 73.000],
  ["M9", 24.680, 75.000],
  ["M9", 24.680, 77.000],
  ["M9", 24.680, 79.000],
  ["M9", 24.680, 81.000],
  ["M9", 24.680, 83.000],
  ["M9", 24.680, 85.000],
  ["M9", 19.080, 65.000],
  ["M9", 19.080, 67.000],
  ["M9", 19.080, 69.000],
  ["M9", 19.080, 71.000],
  ["M9", 19.080, 73.000],
  ["M9", 19.080, 75.000],
  ["M9", 19.080, 77.000],
  ["M9", 19.080, 79.000],
  ["M9", 19.080, 81.000],
  ["M9", 19.080, 83.000],
  ["M9", 19.080, 85.000],
  ["M9", 30.280, 165.000],
  ["M9", 30.280, 167.000],
  ["M9", 30.280, 169.000],
  ["M9", 30.280, 171.000],
  ["M9", 30.280, 173.000],
  ["M9", 30.280, 175.000],
  ["M9", 30.280, 177.000],
  ["M9", 30.280, 179.000],
  ["M9", 30.280, 181.000],
  ["M9", 30.280, 183.000],
  ["M9", 30.280, 185.000],
  ["M9", 24.680, 165.000],
  ["M9", 24.680, 167.000],
  ["M9", 24.680, 169.000],
  ["M9", 24.680, 171.000],
  ["M9", 24.680, 173.000],
  ["M9", 24.680, 175.000],
  ["M9", 24.680, 177.000],
  ["M9", 24.680, 179.000],
  ["M9", 24.680, 181.000],
  ["M9", 24.680, 183.000],
  ["M9", 24.680, 185.000],
  ["M9", 19.080, 165.000],
  ["M9", 19.080, 167.000],
  ["M9", 19.080, 169.000],
  ["M9", 19.080, 171.000],
  ["M9", 19.080, 173.000],
  ["M9", 19.080, 175.000],
  ["M9", 19.080, 177.000],
  ["M9", 19.080, 179.000],
  ["M9", 19.080, 181.000],
  ["M9", 19.080, 183.000],
  ["M9", 19.080, 185.000],
  ["M9", 80.680, 15.000],
  ["M9", 80.680, 17.000],
  ["M9", 80.680, 19.000],
  ["M9", 80.680, 21.000],
  ["M9", 80.680, 23.000],
  ["M9", 80.680, 25.000],
  ["M9", 80.680, 27.000],
  ["M9", 80.680, 29.000],
  ["M9", 80.680, 31.000],
  ["M9", 80.680, 33.000],
  ["M9", 80.680, 35.000],
  ["M9", 75.080, 15.000],
  ["M9", 75.080, 17.000],
  ["M9", 75.080, 19.000],
  ["M9", 75.080, 21.000],
  ["M9", 75.080, 23.000],
  ["M9", 75.080, 25.000],
  ["M9", 75.080, 27.000],
  ["M9", 75.080, 29.000],
  ["M9", 75.080, 31.000],
  ["M9", 75.080, 33.000],
  ["M9", 75.080, 35.000],
  ["M9", 69.480, 15.000],
  ["M9", 69.480, 17.000],
  ["M9", 69.480, 19.000],
  ["M9", 69.480, 21.000],
  ["M9", 69.480, 23.000],
  ["M9", 69.480, 25.000],
  ["M9", 69.480, 27.000],
  ["M9", 69.480, 29.000],
  ["M9", 69.480, 31.000],
  ["M9", 69.480, 33.000],
  ["M9", 69.480, 35.000],
  ["M9", 80.680, 115.000],
  ["M9", 80.680, 117.000],
  ["M9", 80.680, 119.000],
  ["M9", 80.680, 121.000],
  ["M9", 80.680, 123.000],
  ["M9", 80.680, 125.000],
  ["M9", 80.680, 127.000],
  ["M9", 80.680, 129.000],
  ["M9", 80.680, 131.000],
  ["M9", 80.680, 133.000],
  ["M9", 80.680, 135.000],
  ["M9", 75.080, 115.000],
  ["M9", 75.080, 117.000],
  ["M9", 75.080, 119.000],
  ["M9", 75.080, 121.000],
  ["M9", 75.080, 123.000],
  ["M9", 75.080, 125.000],
  ["M9", 75.080, 127.000],
  ["M9", 75.080, 129.000],
  ["M9", 75.080, 131.000],
  ["M9", 75.080, 133.000],
  ["M9", 75.080, 135.000],
  ["M9", 69.480, 115.000],
  ["M9", 69.480, 117.000],
  ["M9", 69.480, 119.000],
  ["M9", 69.480, 121.000],
  ["M9", 69.480, 123.000],
  ["M9", 69.480, 125.000],
  ["M9", 69.480, 127.000],
  ["M9", 69.480, 129.000],
  ["M9", 69.480, 131.000],
  ["M9", 69.480, 133.000],
  ["M9", 69.480, 135.000],
  ["M9", 80.680, 215.000],
  ["M9", 80.680, 217.000],
  ["M9", 80.680, 219.000],
  ["M9", 80.680, 221.000],
  ["M9", 80.680, 223.000],
  ["M9", 80.680, 225.000],
  ["M9", 80.680, 227.000],
  ["M9", 80.680, 229.000],
  ["M9", 80.680, 231.000],
  ["M9", 80.680, 233.000],
  ["M9", 80.680, 235.000],
  ["M9", 75.080, 215.000],
  ["M9", 75.080, 217.000],
  ["M9", 75.080, 219.000],
  ["M9", 75.080, 221.000],
  ["M9", 75.080, 223.000],
  ["M9", 75.080, 225.000],
  ["M9", 75.080, 227.000],
  ["M9", 75.080, 229.000],
  ["M9", 75.080, 231.000],
  ["M9", 75.080, 233.000],
  ["M9", 75.080, 235.000],
  ["M9", 69.480, 215.000],
  ["M9", 69.480, 217.000],
  ["M9", 69.480, 219.000],
  ["M9", 69.480, 221.000],
  ["M9", 69.480, 223.000],
  ["M9", 69.480, 225.000],
  ["M9", 69.480, 227.000],
  ["M9", 69.480, 229.000],
  ["M9", 69.480, 231.000],
  ["M9", 69.480, 233.000],
  ["M9", 69.480, 235.000],
  ["M9", 131.080, 65.000],
  ["M9", 131.080, 67.000],
  ["M9", 131.080, 69.000],
  ["M9", 131.080, 71.000],
  ["M9", 131.080, 73.000],
  ["M9", 131.080, 75.000],
  ["M9", 131.080, 77.000],
  ["M9", 131.080, 79.000],
  ["M9", 131.080, 81.000],
  ["M9", 131.080, 83.000],
  ["M9", 131.080, 85.000],
  ["M9", 125.480, 65.000],
  ["M9", 125.480, 67.000],
  ["M9", 125.480, 69.000],
  ["M9", 125.480, 71.000],
  ["M9", 125.480, 73.000],
  ["M9", 125.480, 75.000],
  ["M9", 125.480, 77.000],
  ["M9", 125.480, 79.000],
  ["M9", 125.480, 81.000],
  ["M9", 125.480, 83.000],
  ["M9", 125.480, 85.000],
  ["M9", 119.880, 65.000],
  ["M9", 119.880, 67.000],
  ["M9", 119.880, 69.000],
  ["M9", 119.880, 71.000],
  ["M9", 119.880, 73.000],
  ["M9", 119.880, 75.000],
  ["M9", 119.880, 77.000],
  ["M9", 119.880, 79.000],
  ["M9", 119.880, 81.000],
  ["M9", 119.880, 83.000],
  ["M9", 119.880, 85.000],
  ["M9", 131.080, 165.000],
  ["M9", 131.080, 167.000],
  ["M9", 131.080, 169.000],
  ["M9", 131.080, 171.000],
  ["M9", 131.080, 173.000],
  ["M9", 131.080, 175.000],
  ["M9", 131.080, 177.000],
  ["M9", 131.080, 179.000],
  ["M9", 131.080, 181.000],
  ["M9", 131.080, 183.000],
  ["M9", 131.080, 185.000],
  ["M9", 125.480, 165.000],
  ["M9", 125.480, 167.000],
  ["M9", 125.480, 169.000],
  ["M9", 125.480, 171.000],
  ["M9", 125.480, 173.000],
  ["M9", 125.480, 175.000],
  ["M9", 125.480, 177.000],
  ["M9", 125.480, 179.000],
  ["M9", 125.480, 181.000],
  ["M9", 125.480, 183.000],
  ["M9", 125.480, 185.000],
  ["M9", 119.880, 165.000],
  ["M9", 119.880, 167.000],
  ["M9", 119.880, 169.000],
  ["M9", 119.880, 171.000],
  ["M9", 119.880, 173.000],
  ["M9", 119.880, 175.000],
  ["M9", 119.880, 177.000],
  ["M9", 119.880, 179.000],
  ["M9", 119.880, 181.000],
  ["M9", 119.880, 183.000],
  ["M9", 119.880, 185.000],
  ["M9", 181.480, 15.000],
  ["M9", 181.480, 17.000],
  ["M9", 181.480, 19.000],
  ["M9", 181.480, 21.000],
  ["M9", 181.480, 23.000],
  ["M9", 181.480, 25.000],
  ["M9", 181.480, 27.000],
  ["M9", 181.480, 29.000],
  ["M9", 181.480, 31.000],
  ["M9", 181.480, 33.000],
  ["M9", 181.480, 35.000],
  ["M9", 175.880, 15.000],
  ["M9", 175.880, 17.000],
  ["M9", 175.880, 19.000],
  ["M9", 175.880, 21.000],
  ["M9", 175.880, 23.000],
  ["M9", 175.880, 25.000],
  ["M9", 175.880, 27.000],
  ["M9", 175.880, 29.000],
  ["M9", 175.880, 31.000],
  ["M9", 175.880, 33.000],
  ["M9", 175.880, 35.000],
  ["M9", 170.280, 15.000],
  ["M9", 170.280, 17.000],
  ["M9", 170.280, 19.000],
  ["M9", 170.280, 21.000],
  ["M9", 170.280, 23.000],
  ["M9", 170.280, 25.000],
  ["M9", 170.280, 27.000],
  ["M9", 170.280, 29.000],
  ["M9", 170.280, 31.000],
  ["M9", 170.280, 33.000],
  ["M9", 170.280, 35.000],
  ["M9", 181.480, 115.000],
  ["M9", 181.480, 117.000],
  ["M9", 181.480, 119.000],
  ["M9", 181.480, 121.000],
  ["M9", 181.480, 123.000],
  ["M9", 181.480, 125.000],
  ["M9", 181.480, 127.000],
  ["M9", 181.480, 129.000],
  ["M9", 181.480, 131.000],
  ["M9", 181.480, 133.000],
  ["M9", 181.480, 135.000],
  ["M9", 175.880, 115.000],
  ["M9", 175.880, 117.000],
  ["M9", 175.880, 119.000],
  ["M9", 175.880, 121.000],
  ["M9", 175.880, 123.000],
  ["M9", 175.880, 125.000],
  ["M9", 175.880, 127.000],
  ["M9", 175.880, 129.000],
  ["M9", 175.880, 131.000],
  ["M9", 175.880, 133.000],
  ["M9", 175.880, 135.000],
  ["M9", 170.280, 115.000],
  ["M9", 170.280, 117.000],
  ["M9", 170.280, 119.000],
  ["M9", 170.280, 121.000],
  ["M9", 170.280, 123.000],
  ["M9", 170.280, 125.000],
  ["M9", 170.280, 127.000],
  ["M9", 170.280, 129.000],
  ["M9", 170.280, 131.000],
  ["M9", 170.280, 133.000],
  ["M9", 170.280, 135.000],
  ["M9", 181.480, 215.000],
  ["M9", 181.480, 217.000],
  ["M9", 181.480, 219.000],
  ["M9", 181.480, 221.000],
  ["M9", 181.480, 223.000],
  ["M9", 181.480, 225.000],
  ["M9", 181.480, 227.000],
  ["M9", 181.480, 229.000],
  ["M9", 181.480, 231.000],
  ["M9", 181.480, 233.000],
  ["M9", 181.480, 235.000],
  ["M9", 175.880, 215.000],
  ["M9", 175.880, 217.000],
  ["M9", 175.880, 219.000],
  ["M9", 175.880, 221.000],
  ["M9", 175.880, 223.000],
  ["M9", 175.880, 225.000],
  ["M9", 175.880, 227.000],
  ["M9", 175.880, 229.000],
  ["M9", 175.880, 231.000],
  ["M9", 175.880, 233.000],
  ["M9", 175.880, 235.000],
  ["M9", 170.280, 215.000],
  ["M9", 170.280, 217.000],
  ["M9", 170.280, 219.000],
  ["M9", 170.280, 221.000],
  ["M9", 170.280, 223.000],
  ["M9", 170.280, 225.000],
  ["M9", 170.280, 227.000],
  ["M9", 170.280, 229.000],
  ["M9", 170.280, 231.000],
  ["M9", 170.280, 233.000],
  ["M9", 170.280, 235.000],
  ["M9", 231.880, 65.000],
  ["M9", 231.880, 67.000],
  ["M9", 231.880, 69.000],
  ["M9", 231.880, 71.000],
  ["M9", 231.880, 73.000],
  ["M9", 231.880, 75.000],
  ["M9", 231.880, 77.000],
  ["M9", 231.880, 79.000],
  ["M9", 231.880, 81.000],
  ["M9", 231.880, 83.000],
  ["M9", 231.880, 85.000],
  ["M9", 226.280, 65.000],
  ["M9", 226.280, 67.000],
  ["M9", 226.280, 69.000],
  ["M9", 226.280, 71.000],
  ["M9", 226.280, 73.000],
  ["M9", 226.280, 75.000],
  ["M9", 226.280, 77.000],
  ["M9", 226.280, 79.000],
  ["M9", 226.280, 81.000],
  ["M9", 226.280, 83.000],
  ["M9", 226.280, 85.000],
  ["M9", 220.680, 65.000],
  ["M9", 220.680, 67.000],
  ["M9", 220.680, 69.000],
  ["M9", 220.680, 71.000],
  ["M9", 220.680, 73.000],
  ["M9", 220.680, 75.000],
  ["M9", 220.680, 77.000],
  ["M9", 220.680, 79.000],
  ["M9", 220.680, 81.000],
  ["M9", 220.680, 83.000],
  ["M9", 220.680, 85.000],
  ["M9", 215.080, 65.000],
  ["M9", 215.080, 67.000],
  ["M9", 215.080, 69.000],
  ["M9", 215.080, 71.000],
  ["M9", 215.080, 73.000],
  ["M9", 215.080, 75.000],
  ["M9", 215.080, 77.000],
  ["M9", 215.080, 79.000],
  ["M9", 215.080, 81.000],
  ["M9", 215.080, 83.000],
  ["M9", 215.080, 85.000],
  ["M9", 231.880, 165.000],
  ["M9", 231.880, 167.000],
  ["M9", 231.880, 169.000],
  ["M9", 231.880, 171.000],
  ["M9", 231.880, 173.000],
  ["M9", 231.880, 175.000],
  ["M9", 231.880, 177.000],
  ["M9", 231.880, 179.000],
  ["M9", 231.880, 181.000],
  ["M9", 231.880, 183.000],
  ["M9", 231.880, 185.000],
  ["M9", 226.280, 165.000],
  ["M9", 226.280, 167.000],
  ["M9", 226.280, 169.000],
  ["M9", 226.280, 171.000],
  ["M9", 226.280, 173.000],
  ["M9", 226.280, 175.000],
  ["M9", 226.280, 177.000],
  ["M9", 226.280, 179.000],
  ["M9", 226.280, 181.000],
  ["M9", 226.280, 183.000],
  ["M9", 226.280, 185.000],
  ["M9", 220.680, 165.000],
  ["M9", 220.680, 167.000],
  ["M9", 220.680, 169.000],
  ["M9", 220.680, 171.000],
  ["M9", 220.680, 173.000],
  ["M9", 220.680, 175.000],
  ["M9", 220.680, 177.000],
  ["M9", 220.680, 179.000],
  ["M9", 220.680, 181.000],
  ["M9", 220.680, 183.000],
  ["M9", 220.680, 185.000],
  ["M9", 215.080, 165.000],
  ["M9", 215.080, 167.000],
  ["M9", 215.080, 169.000],
  ["M9", 215.080, 171.000],
  ["M9", 215.080, 173.000],
  ["M9", 215.080, 175.000],
  ["M9", 215.080, 177.000],
  ["M9", 215.080, 179.000],
  ["M9", 215.080, 181.000],
  ["M9", 215.080, 183.000],
  ["M9", 215.080, 185.000],
]
