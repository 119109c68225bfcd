# ============================================================================
# route_overflow.tcl : overflow summary of the global router
# ============================================================================

# laypnr ends each global route with a summary line (GRT-9038) that
# separates edges over the adjusted capacity from edges short of tracks.
# Returns the tracks over, the edges over and the edges short of tracks
# from the last such line of the messages.
proc route_overflow {messages} {
  set lines [regexp -all -inline {Overflow[^:\n]*: [^\n]*} $messages]
  if {![regexp {Overflow[^:]*: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks} \
        [lindex $lines end] -> tracks edges short]} {
    error "global route: no overflow summary in the router's messages"
  }
  list $tracks $edges $short
}
