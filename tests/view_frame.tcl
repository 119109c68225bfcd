# ============================================================================
# view_frame.tcl : where the partition's clock pin's leaf loads lie in time
# ============================================================================
# The partition's views count every arc from its clk port, timed in a
# session of the partition alone on the constraints that the view writer
# reads for the mode (flow/common/view_arcs.tcl, plain model: the
# partition's own, without driving cells or derates), so with an ideal
# clock edge at that port. Flat
# timing has no vertex at the partition's clk pin, so a budget that counts
# from that pin is taken there from a leaf pin that clk drives inside the
# partition. This session gives the arrival of the clock's rising edge at
# each such leaf pin, early and late, in the views' own frame, so that
# flat timing can count the budget from the same point as the views.

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_STREAM_NETLIST)
link_design cdeq_stream
read_spef $::env(CHECK_STREAM_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_STREAM_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps
set clocks {}
foreach candidate [all_clocks] {
  foreach source [get_property $candidate sources] {
    if {[get_full_name $source] eq $::env(CHECK_CLOCK_PIN)} {
      lappend clocks $candidate
    }
  }
}
if {[llength $clocks] != 1} {
  error "the partition's $::env(CHECK_CLOCK_PIN) carries [llength $clocks] clocks, not one"
}
set clock [get_name [lindex $clocks 0]]
# Both of the partition's clocks rise at 0 (constraints/cdeq_stream.*.sdc),
# so the rising arrival is the time behind the port's edge.

set result [open $::env(CHECK_PREFIX).result w]
set count 0
foreach pin [get_pins -quiet -of_objects [get_nets $::env(CHECK_CLOCK_PIN)] -filter "direction == input"] {
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "arrival at $name not parsed: $text"
  }
  puts $result "frame $name $early $late"
  incr count
}
if {$count == 0} {
  error "the partition's $::env(CHECK_CLOCK_PIN) drives no leaf pin"
}
puts $result "done"
close $result
puts "view_frame: done"
