# ============================================================================
# rishi_cdeq.capture.layout.sdc : repair target of the layout in capture mode
# ============================================================================

# Read by the layout after rishi_cdeq.capture.sdc, and by nothing else.
# The partitions take 2.5 ns of the 5.0 ns scan_en bound inside, so their
# scan_en pins are due 2.5 ns after the launching edge. The layout's timer
# ends paths at those pins and repairs the top's scan_en tree to them. The
# port is named too, because a bound from the port alone takes precedence
# over one to the pins alone. Sign-off and the hand-off read the views,
# where the pins are no endpoint, so this bound is not part of the block's
# constraints; make scan-en-share holds the arrival at every pin to it.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_stream*/scan_en]
