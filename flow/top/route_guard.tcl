# INCREMENTAL GLOBAL ROUTE WITH A FULL-ROUTE FALLBACK
# Used by the stages before detailed routing (7_grt.tcl, 7_hold.tcl). An
# incremental route reroutes only the nets that an edit touched, and on a
# crowded spot it may leave overflow that a route of every net clears: on
# the fifth build from an empty folder (a new machine), the clock balance's
# incremental route in 7_grt.tcl rerouted 149 nets and left one overflow on
# M2 (GRT-0116), where the full route before it had none. The incremental
# route therefore runs with congestion allowed, its own congestion table is
# read back, and any overflow sends the design to a full global route,
# which stops the stage (GRT-0116) if overflow is still left. A table that
# cannot be read stops the stage too.

# Total overflow from the router's final congestion table in TEXT: the
# last field of the last row that starts with "Total". No such row is an
# error, never a zero.
proc route_overflow {text} {
  set overflow ""
  set seen_table 0
  foreach line [split $text "\n"] {
    if {[string match {*GRT-0096*} $line]} {
      set seen_table 1
      set overflow ""
    }
    if {$seen_table && [regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> max_h max_v total]} {
      set overflow $total
    }
  }
  if {!$seen_table || $overflow eq ""} {
    error "route_overflow: no final congestion table (GRT-0096 and its Total row) in the router's output"
  }
  return $overflow
}

# Ends the open incremental route. REPORT is the congestion report file of
# the incremental route, or "" for none; the full route, when it runs,
# writes REPORT with "_full" before its extension.
proc end_incremental_route {report} {
  set command [list global_route -end_incremental -allow_congestion -verbose]
  if {$report ne ""} {
    lappend command -congestion_report_file $report
  }
  tee -variable ::route_guard_output $command
  set overflow [route_overflow $::route_guard_output]
  if {$overflow == 0} {
    return
  }
  puts "route guard: the incremental route left $overflow overflow; every net is routed again"
  set command [list global_route -verbose]
  if {$report ne ""} {
    lappend command -congestion_report_file "[file rootname $report]_full[file extension $report]"
  }
  tee -variable ::route_guard_output $command
  set overflow [route_overflow $::route_guard_output]
  if {$overflow != 0} {
    error "route guard: $overflow overflow left after a full global route"
  }
  puts "route guard: full global route without overflow"
}
