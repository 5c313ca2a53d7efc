source flow/common/platform.tcl

set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

set name $::env(VIEW_NAME)

# DATABASE AT ONE CORNER
# One corner a session, because with several loaded every view takes the slow
# clock-to-output. A level that holds hardened slices reads their view of the
# same corner.
read_db $::env(VIEW_DB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[info exists ::env(SLICE_VIEWS_DIR)]} {
  read_liberty $::env(SLICE_VIEWS_DIR)/dsa_slice_$corner.lib
}

# PARASITICS
# Read before the constraints, which measure the tree's mean arrival.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# CONSTRAINTS WITHOUT DRIVERS
# The clock port's driving cell would be counted into every arc of the model,
# so the level's own SDC is read without its set_driving_cell lines.
set ::clock_tree_built $::env(CLOCK_TREE)
set sdc_file [open $::env(VIEW_SDC)]
set sdc_lines {}
set dropped 0
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend sdc_lines $line
}
close $sdc_file
if {$dropped == 0} {
  error "views: $::env(VIEW_SDC) has no set_driving_cell line to drop, so its layout has changed"
}
eval [join $sdc_lines "\n"]

# The next level applies its own 5% derates and its uncertainty to this one,
# so the view is written without them. The SRAMs keep only the part of their
# 10% derate that lies beyond that 5%.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay [get_lib_cells -quiet */fakeram*]
set_timing_derate -late [expr {1.10 / 1.05}] -cell_delay [get_lib_cells -quiet */fakeram*]
set_clock_uncertainty 0 [all_clocks]

set_clock_latency -source 0 [all_clocks]

# INPUT EDGES
# The model's check and delay arcs are single values, each taken at one edge
# on its input, while the next level may bring a slow edge to the pin over a
# long wire (run 19 brought 0.4 to 1.25 ns to some of them). So the view
# puts a transition limit on every data input, which the next level's
# repair and sign-off keep to, and takes the late arcs at that limit and the
# early ones at a sharp edge: each is then on the safe side for any edge
# within the limit. The clock pin is left ideal; its edge is the next
# level's tree, held by that tree's own limits.
set input_slew_limit 100
set data_inputs [all_inputs -no_clocks]
if {[llength $data_inputs] == 0} {
  error "views: no data input to limit"
}
set_input_transition -max $input_slew_limit $data_inputs
set_input_transition -min 0 $data_inputs

# Each written model is finished alike: its clock-tree arcs and the
# transition limits on its data inputs.
proc finish_view {lib_file} {
  global data_inputs input_slew_limit
  # Without a tree, the model's clock-tree arcs measure one unbuffered net to
  # every flop (several ns), so they are removed and the slice's clock pin is
  # taken as ideal, like the top's clock before its own tree.
  if {!$::env(CLOCK_TREE)} {
    set lib_channel [open $lib_file]
    set lib_text [read $lib_channel]
    close $lib_channel
    set tree_arc {\n\s*timing\(\) \{[^{}]*timing_type : (?:min|max)_clock_tree_path;(?:[^{}]*\{[^{}]*\})*[^{}]*\}}
    set removed [regsub -all $tree_arc $lib_text {} lib_text]
    if {$removed != 2} {
      error "views: found $removed clock-tree arcs in $lib_file, expected 2"
    }
    set lib_channel [open $lib_file w]
    puts -nonewline $lib_channel $lib_text
    close $lib_channel
  }

  # With a tree, the model's clock-tree arcs give the earliest and latest
  # clock pin, an SRAM's among them, and the next level's tree builder
  # balances its registers against the latest. The port budgets count from the
  # registers' mean arrival, so both arcs are set to that mean.
  if {$::env(CLOCK_TREE)} {
    set total 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      set cell [[$pin instance] cell]
      if {[string match fakeram* [get_name $cell]] || [string match ICG* [get_name $cell]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "views: no register clock pin with an arrival"
    }
    set mean [format %.3f [expr {$total / $count}]]
    set lib_channel [open $lib_file]
    set lib_text [read $lib_channel]
    close $lib_channel
    set tree_arc {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
    set changed [regsub -all $tree_arc $lib_text "\\1$mean\\2$mean" lib_text]
    if {$changed != 2} {
      error "views: found $changed clock-tree arcs in $lib_file, expected 2"
    }
    set lib_channel [open $lib_file w]
    puts -nonewline $lib_channel $lib_text
    close $lib_channel
    puts "views: clock-tree arcs set to the mean register arrival, $mean ps over $count registers"
  }
  # The transition limit goes on each data input pin of the view, after its
  # direction line.
  set limited {}
  foreach port $data_inputs {
    dict set limited [get_full_name $port] 1
  }
  set lib_channel [open $lib_file]
  set lib_lines [split [read $lib_channel] "\n"]
  close $lib_channel
  set kept {}
  set pin ""
  set added 0
  foreach line $lib_lines {
    lappend kept $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} continue
    if {$pin ne "" && [regexp {^(\s*)direction : input;$} $line -> indent] && [dict exists $limited $pin]} {
      lappend kept "${indent}max_transition : $input_slew_limit;"
      incr added
    }
    set pin ""
  }
  if {$added != [dict size $limited]} {
    error "views: put a transition limit on $added input pins of $lib_file, expected [dict size $limited]"
  }
  set lib_channel [open $lib_file w]
  puts -nonewline $lib_channel [join $kept "\n"]
  close $lib_channel
  puts "views: transition limit of $input_slew_limit ps on $added data inputs"
}

# VIEWS
set lib_file $views_dir/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $lib_file
finish_view $lib_file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$name.lef
}

# EARLY VIEW
# write_timing_model takes each clock-to-output arc from the latest arrival
# at the output, for hold checks too. Without derates the earliest arrival
# is still smaller, by the min and max pin capacitances and edges along the
# slice's tree: on run 14's fast view, 303 against 291 ps at l2q_data[68],
# which flat timing of run 24 showed as hold met at the top through the view
# and missed by 9 ps flat. The arrival also counts the constraints' load on
# each output, to which the model's table then adds the next level's load
# (3 ps more on that output at the top); that is on the safe side for setup
# and is kept in the views above.
# A second view, ${name}_${corner}_min.lib, is written without the output
# loads, and its clock-to-output tables move down by the gap between the
# latest and the earliest arrival at each output, edge by edge. It serves
# the corners at which the next level checks hold. OpenSTA times a load
# set after the parasitics with the parasitics' old reduction, so they are
# read again once the loads are off.
set_load 0 [all_outputs]
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {[info exists ::env(VIEW_ESTIMATE)] && $::env(VIEW_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set min_file $views_dir/${name}_${corner}_min.lib
write_timing_model -library_name ${name}_${corner}_min -cell_name $name $min_file
finish_view $min_file

# The arrivals are read at the pin that drives each output's net, which
# carries the same edges as the output.
set shifts {}
set block [ord::get_db_block]
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "views: output $port_name has no net in the database"
  }
  set drivers [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    continue
  }
  foreach rf {rise fall} {
    set late_arrival [get_property $drivers arrival_max_$rf]
    set early_arrival [get_property $drivers arrival_min_$rf]
    if {![string is double -strict $late_arrival] || ![string is double -strict $early_arrival]
        || abs($late_arrival) > 1e6 || abs($early_arrival) > 1e6} continue
    set gap [expr {$late_arrival - $early_arrival}]
    if {$gap < 0} {
      error "views: $port_name $rf arrives earlier late ($late_arrival) than early ($early_arrival)"
    }
    dict set shifts $port_name $rf $gap
  }
}
set lib_channel [open $min_file]
set lib_lines [split [read $lib_channel] "\n"]
close $lib_channel
set kept {}
set pin ""
set clocked 0
set table ""
set moved 0
set largest 0.0
foreach line $lib_lines {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set clocked 0
  } elseif {[regexp {^\s*timing_type : rising_edge;$} $line]} {
    set clocked 1
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set clocked 0
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$clocked && $table ne "" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    if {![dict exists $shifts $pin $table]} {
      error "views: no early arrival for the $table arc of $pin"
    }
    set gap [dict get $shifts $pin $table]
    set values {}
    foreach value [split $numbers ","] {
      lappend values [format %.5f [expr {[string trim $value] - $gap}]]
    }
    set line "$head[join $values ,]$tail"
    set largest [expr {max($largest, $gap)}]
    incr moved
    set table ""
  }
  lappend kept $line
}
set arcs [regexp -all {timing_type : rising_edge;} [join $lib_lines "\n"]]
if {$moved != 2 * $arcs} {
  error "views: moved $moved clock-to-output tables of $min_file, expected [expr {2 * $arcs}]"
}
set lib_channel [open $min_file w]
puts -nonewline $lib_channel [join $kept "\n"]
close $lib_channel
puts "views: early view $min_file, $moved clock-to-output tables moved down by up to [format %.2f $largest] ps"
