# ============================================================================
# resize_repair.tcl : setup repair after the electrical repair
# ============================================================================

# ------------------------------------------------------------ setup
# Long routes from the strip to the channels and from the partitions to
# the south edge leave repair_design's chains of small buffers; timing
# repair builds them again for speed.
repair_timing -setup

report_worst_slack -max
report_tns
