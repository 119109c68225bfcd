# ============================================================================
# spef_view.tcl : Liberty view on given extracted wires, one corner
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# ------------------------------------------------------------ corner
# Every library that names a corner must name this one. In run r18b the
# top's fast view was written on the partition's slow view, and took its
# slow hold and clock-to-output at every scan port. Libraries that name no
# corner (the SRAMs' typical models) serve every corner.
set corner $::env(VIEW_CORNER)
foreach lib [get_libs *] {
  foreach token [split [string tolower [get_name $lib]] _] {
    if {$token in {ss ff tt} && $token ne $corner} {
      error "library [get_name $lib] belongs to corner $token, not $corner"
    }
  }
}

# ------------------------------------------------------------ timing
# Sign-off's wires of the corner, then the SDC with propagated clocks, so
# that the port budgets count from this corner's mean clock arrival on
# those wires. The SDC carries no derate, since the level above derates
# the view's delay arcs once, as it does every other cell.
set name    $::env(DESIGN_NAME)
set spef    $::env(VIEW_DIR)/extracted/${name}_$corner.spef

file mkdir [file dirname $spef]
file copy -force $::env(VIEW_SPEF_DIR)/[string toupper $corner].spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------ view
# With a derated SDC given, the model is written twice: as before, and
# again with the mode's derates read. The make include then takes the
# check arcs from the second, because the level above derates the view's
# delay arcs but never its checks. The timer was seen to change only the
# check arcs with the derates, so the delay arcs of both models agree.
set view     ${name}_$corner.lib
set derated  [expr {[info exists ::env(VIEW_DERATED_SDC)] && $::env(VIEW_DERATED_SDC) ne ""}]
set model    $::env(VIEW_DIR)/$view
if {$derated} {
  set model $::env(VIEW_DIR)/plain/$view
  file mkdir [file dirname $model]
}
write_timing_model -library_name ${name}_$corner -cell_name $name $model

puts [format "view %-22s setup %.1f ps, hold %.1f ps inside, ideal ports, propagated clocks, sign-off wires, no derate" \
  $view [sta::worst_slack -max] [sta::worst_slack -min]]

# ------------------------------------------------------------ derated model
if {$derated} {
  read_sdc $::env(VIEW_DERATED_SDC)
  set_propagated_clock [all_clocks]
  file mkdir $::env(VIEW_DIR)/derated
  write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/derated/$view

  puts [format "view %-22s setup %.1f ps, hold %.1f ps inside, derated as the mode's constraints" \
    $view [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ------------------------------------------------------------ ports as sign-off drives them
# The model's input arcs are tables over the input slew, and in run r18b
# they came out the same with and without port drivers. The drivers of the
# mode SDC are therefore applied only after the model is written, so that
# the figures below compare with sign-off's. Each driver comes from this
# corner's library, the only one loaded.
set sources [list $::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] common $name.sdc]]
set drivers {}
foreach source $sources {
  if {![file exists $source]} {
    continue
  }
  set channel [open $source]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)} $line -> cell]} {
      eval $line
      lappend drivers [get_full_name [get_lib_cells */$cell]]
    }
  }
  close $channel
}
if {$drivers eq ""} {
  error "no set_driving_cell in [join $sources { or }]"
}

puts [format "view %-22s setup %.1f ps, hold %.1f ps inside, ports driven by %s" \
  $view [sta::worst_slack -max] [sta::worst_slack -min] [join [lsort -unique $drivers] " "]]
