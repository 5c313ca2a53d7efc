set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set skew_limit_ps $::env(FLAT_SKEW_LIMIT_PS)
set unannotated_limit_pct $::env(FLAT_UNANNOTATED_LIMIT_PCT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {what} {
  puts "FLAT_TIMING FAIL $::corner $what"
  exit 1
}

proc progress {step} {
  puts "flat timing: $step at [format %.0f [sta::elapsed_run_time]] s"
}

proc read_parasitics {files} {
  foreach {path spef} $files {
    if {$path eq "top"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc level {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Midpoint of the early and late arrival of the rising clock edge, in ps.
# The derates are 5% either way, so this is the arrival without them.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# LIBERTY
source flow/common/platform.tcl
foreach lib [corner_libs $corner] {
  if {![file readable $lib]} {
    fail "missing Liberty $lib (run make build/platform/lib.done)"
  }
  read_liberty $lib
}

# NETLISTS
progress "netlists"
foreach netlist [list $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    fail "missing netlist $netlist"
  }
  read_verilog $netlist
}
sta::redirect_string_begin
set linked [catch {link_design dsa_top} link_error]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$linked} {
  fail "link_design: $link_error"
}
if {[regexp -line {^(Warning|Error).*$} $link_messages first]} {
  fail "link_design: $first"
}

# Every leaf must be a Liberty cell and every slice its netlist.
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $black_boxes]} {
  fail "[llength $black_boxes] cells without Liberty, first [lindex $black_boxes 0]"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "dsa_slice"} {
    fail "$slice is not an instance of the slice netlist"
  }
}
puts "linked dsa_top: [sta::network_leaf_instance_count] leaf cells"

# PARASITICS
progress "parasitics"
set spef_files {}
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend spef_files top $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    lappend spef_files $slice $::env(FLAT_SLICE_SPEF)
  }
}
foreach {path spef} $spef_files {
  if {![file readable $spef]} {
    fail "missing parasitics $spef"
  }
}
read_parasitics $spef_files

# CONSTRAINTS
# The SDC propagates its clocks and takes its port references from the
# built tree only when this is set.
progress "constraints"
set ::clock_tree_built 1
read_sdc constraints/dsa_top.func.sdc
# The top's constraints derate only the top's SRAMs. The slice's SRAMs also
# have a typical view only, so they get the 10% of the slice's constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is ideal"
  }
}

# WHAT-IF EDIT
if {$::env(FLAT_EDIT) ne ""} {
  puts "edit: $::env(FLAT_EDIT)"
  source $::env(FLAT_EDIT)
}

# The SDC sets port loads after the parasitics were read, and OpenSTA times
# a later load wrongly until they are read again. All of them are read
# again, because the top's alone would cut the nets at the slice pins.
read_parasitics $spef_files

set report [open $out_dir/flat_$corner.rpt w]
puts $report "Flat timing of dsa_top at the $corner corner"
puts $report "top netlist $::env(FLAT_TOP_NETLIST)"
puts $report "slice netlist $::env(FLAT_SLICE_NETLIST)"
foreach {path spef} $spef_files {
  puts $report "parasitics $path $spef"
}
puts $report "SRAM views are typical at every corner, so paths through SRAMs are estimates."
puts $report ""

# ANNOTATION
progress "annotation"
if {[llength $spef_files]} {
  report_parasitic_annotation -report_unannotated > $out_dir/flat_${corner}_unannotated.rpt
  set file [open $out_dir/flat_${corner}_unannotated.rpt]
  set annotation [read $file]
  close $file
  set nets [llength [get_nets -hierarchical *]]

  # Drivers whose net has no load, such as the tree's dummy loads, have no
  # wires to annotate and are not counted.
  set missing 0
  set section ""
  set sections 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      incr sections
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "unparsed report_parasitic_annotation line: $line"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      incr missing
      lappend missing_names($section) $name
    }
  }
  if {$sections != 2} {
    fail "unparsed report_parasitic_annotation"
  }
  set missing_pct [expr {100.0 * $missing / $nets}]
  puts "parasitics: $missing loaded nets unannotated or partly annotated, [format %.3f $missing_pct]% of $nets nets"
  puts $report "Parasitics: $missing loaded nets unannotated or partly annotated, [format %.3f $missing_pct]% of $nets nets"
  foreach section [array names missing_names] {
    puts $report "  $section, first: [lrange $missing_names($section) 0 4]"
  }
  puts $report ""
  if {$missing_pct > $unannotated_limit_pct} {
    fail "parasitics missing on [format %.3f $missing_pct]% of nets (limit $unannotated_limit_pct%)"
  }
} else {
  puts "FLAT_TIMING $corner parasitics missing: wires are not timed, so no result of this run can pass"
  puts $report "Parasitics missing: wires are not timed.\n"
}

# CLOCK ARRIVAL BY LEVEL
# Every register clock pin must see a clock. An ICG whose enable is held at
# 1 passes no edge in OpenSTA, which would leave its registers untimed.
progress "clock arrival"
set unclocked {}
array set arrivals {}
foreach pin [all_registers -clock_pins] {
  set time [arrival $pin]
  set name [get_full_name $pin]
  if {$time eq "" || ![llength [get_property $pin clocks]]} {
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  lappend arrivals([level $name],$clock) $time
  if {$clock eq "clk"} {
    set core_arrival($name) $time
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
puts $report "Clock arrival at register clock pins (ps, midpoint of early and late)"
puts $report [format "%-10s %-8s %7s %9s %9s %9s %9s" level clock pins min mean max spread]
set spread_line {}
foreach key [lsort [array names arrivals]] {
  lassign [split $key ,] where clock
  set times $arrivals($key)
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %9.1f" $where $clock [llength $times] $low $mean $high [expr {$high - $low}]]
  if {$clock eq "clk"} {
    lappend spread_line "${where}_spread_ps=[format %.1f [expr {$high - $low}]]"
  }
}
puts $report ""

# SLACK
progress "slack"
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e12} {
    fail "unparsed slack $value"
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/flat_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/flat_${corner}_hold.rpt

# PATHS ACROSS THE SLICE BOUNDARY
# Every path through a slice pin, the worst one to each endpoint. Into a
# slice means from a top register or port to a slice register, out of a
# slice the reverse.
progress "boundary paths"
set boundary {}
foreach slice $slices {
  set boundary [concat $boundary [get_pins $slice/*]]
}
array set crossing {}
array set crossing_end {}
foreach check {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set from [expr {[$start_pin is_top_level_port] ? "port" : [level $start_name]}]
    set to [expr {[$end_pin is_top_level_port] ? "port" : [level $end_name]}]
    if {$from eq $to} continue
    if {$from eq "top" || $from eq "port"} {
      set kind into_slice
    } elseif {$to eq "top" || $to eq "port"} {
      set kind out_of_slice
    } else {
      set kind slice_to_slice
    }
    set slack [ps [$end slack]]
    lappend crossing($kind,$check) [list $slack $start_name $end_name]
    if {$from ne "port" && $to ne "port"} {
      set crossing_end($end_name) [list $end_pin [[$end target_clk_path] pin]]
    }
  }
}
if {![info exists crossing(into_slice,max)] || ![info exists crossing(out_of_slice,max)]} {
  fail "no register path crosses the slice boundary in both directions"
}

puts $report "Worst paths across the slice boundary (ps)"
set crossing_line {}
foreach check {max min} {
  set name [dict get {max setup min hold} $check]
  foreach kind {into_slice out_of_slice slice_to_slice} {
    if {![info exists crossing($kind,$check)]} continue
    set paths [lsort -real -index 0 $crossing($kind,$check)]
    puts $report "$name $kind: [llength $paths] endpoints"
    foreach path [lrange $paths 0 9] {
      puts $report [format "  %9.1f  %s -> %s" {*}$path]
    }
    lappend crossing_line "${name}_${kind}_ps=[lindex $paths 0 0]"
  }
}
puts $report ""
report_checks -through $boundary -path_delay max -format full_clock_expanded >> $out_dir/flat_${corner}_setup.rpt
report_checks -through $boundary -path_delay min -format full_clock_expanded >> $out_dir/flat_${corner}_hold.rpt

# SKEW ACROSS THE HIERARCHY
# Capture minus launch clock arrival for every pair of registers on clk that
# a path joins across the slice boundary. The launch registers of each
# crossing endpoint come from its whole fan-in, not only its worst path.
# Clock gates are left out, because the slice's root gate sits ahead of the
# slice's tree by design. Their enables are timed by the gating checks above.
progress "skew across the hierarchy"
set skew_pairs 0
set skew_table {}
foreach end_name [array names crossing_end] {
  lassign $crossing_end($end_name) end_pin capture_pin
  set capture_name [get_full_name $capture_pin]
  if {![info exists core_arrival($capture_name)]} continue
  foreach start [get_fanin -to $end_pin -startpoints_only -flat] {
    set launch_name [get_full_name $start]
    if {![info exists core_arrival($launch_name)] || [level $launch_name] eq [level $capture_name]} continue
    incr skew_pairs
    lappend skew_table [list [expr {$core_arrival($capture_name) - $core_arrival($launch_name)}] $launch_name $capture_name]
  }
}
if {!$skew_pairs} {
  fail "no register pair on clk across the slice boundary"
}
set skew_table [lsort -real -index 0 $skew_table]
set lowest [lindex $skew_table 0]
set highest [lindex $skew_table end]
set worst_skew [expr {max(abs([lindex $lowest 0]), abs([lindex $highest 0]))}]
puts $report "Skew across the hierarchy, capture minus launch (ps): $skew_pairs register pairs"
puts $report "Most negative (setup side)"
foreach pair [lrange $skew_table 0 9] {
  puts $report [format "  %8.1f  %s -> %s" {*}$pair]
}
puts $report "Most positive (hold side)"
foreach pair [lreverse [lrange $skew_table end-9 end]] {
  puts $report [format "  %8.1f  %s -> %s" {*}$pair]
}
puts $report ""

# SKEW OVER ALL REGISTER PAIRS
# OpenSTA's own figure, launch minus capture with derates and CRPR, reported
# here as capture minus launch without the uncertainty.
progress "skew over all pairs"
sta::redirect_string_begin
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
set skew_report [sta::redirect_string_end]
puts $report "OpenSTA report_clock_skew, every register pair"
puts $report $skew_report
set all_pairs {}
set clock ""
foreach line [split $skew_report \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {$clock ne "clk"} continue
  regexp {^\s*([-\d.]+) clock uncertainty} $line -> uncertainty
  if {[regexp {^\s*([-\d.]+) (setup|hold) skew} $line -> skew check]} {
    lappend all_pairs [format %.1f [expr {$uncertainty - $skew}]]
  }
}
if {[llength $all_pairs] != 2} {
  fail "unparsed report_clock_skew"
}
close $report

# SUMMARY
progress "summary"
puts "FLAT_TIMING $corner setup_wns_ps=$setup_wns setup_tns_ps=$setup_tns hold_wns_ps=$hold_wns hold_tns_ps=$hold_tns"
puts "FLAT_CROSSING $corner [join $crossing_line]"
puts "FLAT_SKEW $corner worst_ps=[format %.1f $worst_skew] pairs=$skew_pairs min_ps=[format %.1f [lindex $lowest 0]] max_ps=[format %.1f [lindex $highest 0]] all_pairs_setup_ps=[lindex $all_pairs 0] all_pairs_hold_ps=[lindex $all_pairs 1]"
puts "FLAT_ARRIVAL $corner [join $spread_line]"

set misses {}
if {$setup_wns < 0} {
  lappend misses "setup_wns_ps=$setup_wns"
}
if {$hold_wns < 0} {
  lappend misses "hold_wns_ps=$hold_wns"
}
if {$worst_skew > $skew_limit_ps} {
  lappend misses "skew_ps=[format %.1f $worst_skew]"
}
if {[llength $misses]} {
  fail [join $misses]
}
if {![llength $spef_files]} {
  puts "FLAT_TIMING $corner MET without parasitics"
} else {
  puts "FLAT_TIMING $corner MET"
}
