# ============================================================================
# clock_report.tcl : clock insertion and skew of a routed level
# ============================================================================

# One corner per session, with that corner's libraries and extracted wires,
# as the views are written. CLOCK_MODES names the mode constraints to read.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(REPORT_SPEF)

set corner $::env(REPORT_CORNER)
set output [open $::env(REPORT_OUTPUT) w]
foreach mode $::env(CLOCK_MODES) {
  set ::clock_tree_built 1
  set_mode $mode
  read_sdc [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).$mode.sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    set pins {}
    set blocks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_macro]} {
        lappend blocks $pin
      } else {
        lappend pins $pin
      }
    }
    # hardened blocks and SRAMs by their clock pins
    foreach pin $blocks {
      with_output_to_variable text {
        report_arrival -digits 3 $pin
      }
      if {[regexp {\^\)\s+r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
        puts $output [format "%-8s %-3s %-12s block pin %-34s %6.1f ps" $mode $corner [get_name $clock] \
          [get_full_name $pin] [expr {($early + $late) / 2}]]
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set arrivals {}
    foreach pin $pins {
      with_output_to_variable text {
        report_arrival -digits 3 $pin
      }
      if {[regexp {\^\)\s+r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    if {[llength $arrivals] == 0} {
      error "clock report: no rising arrival at the registers of [get_name $clock] in $mode"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $output [format "%-8s %-3s %-12s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
      $mode $corner [get_name $clock] [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean \
      [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
close $output
