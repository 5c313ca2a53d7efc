source flow/common/openroad.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design dsa_slice
read_sdc constraints/dsa_slice.func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# OUTLINE
# The core holds cells and SRAMs at 48%, W:H = 1:1.5. Flops are counted at
# the size of their scan twin and every port with its buffer, because both are
# added before placement.
set target_utilization 0.48
set aspect 1.5
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set buffer_master [$db findMaster $port_buffer]
set buffer_area [expr {[ord::dbu_to_microns [$buffer_master getWidth]] * [ord::dbu_to_microns [$buffer_master getHeight]]}]
set cell_area [expr {$cell_area + [llength [$block getBTerms]] * $buffer_area}]
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set height [expr {round($aspect * $width / $row_height) * $row_height}]

# A margin of two rows keeps the outer rails and their vias inside the die.
set margin 0.54
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Pins of the kit's SRAMs sit on M4 along the west edge of the master, so R0
# faces them west and MY faces them east. Their pins are 0.144 um apart from
# 0.06 um, so each origin is rounded down to the 0.048 um M4 track grid and
# lies up to one track below the core's north edge.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Merge buffers in the north corners, pins toward the centre
set merge_rams [instances_of fakeram7_64x256]
set merge_master [$db findMaster fakeram7_64x256]
set merge_width [ord::dbu_to_microns [$merge_master getWidth]]
set merge_height [ord::dbu_to_microns [$merge_master getHeight]]
set track 0.048
set merge_y [expr {floor(($margin + $height - $merge_height) / $track) * $track}]
place_sram [lindex $merge_rams 0] $margin $merge_y MY
place_sram [lindex $merge_rams 1] [expr {$margin + $width - $merge_width}] $merge_y R0

# Size table stacked on the west edge under the merge buffer, pins east.
# The tag SRAM goes lowest, nearest the request pins. The SRAMs stand
# 20 M4 tracks apart: stacked edge to edge, the wire leaving each one's
# first read-data pin, 0.048 um above its bottom edge, broke M4 spacing
# against the SRAM below, and 64 router passes did not clear it (slice
# run 12).
set table_rams [instances_of fakeram7_128x64]
set tag_rams [lsearch -all -inline $table_rams *tag*]
set table_rams [concat $tag_rams [lsearch -all -inline -not $table_rams *tag*]]
set table_height [ord::dbu_to_microns [[$db findMaster fakeram7_128x64] getHeight]]
set table_gap 0.96
set y [expr {$merge_y - [llength $table_rams] * ($table_height + $table_gap)}]
foreach name $table_rams {
  place_sram $name $margin $y MY
  set y [expr {$y + $table_height + $table_gap}]
}

# PINS
# Every port is on the south edge, alternating between M3 and M5 tracks.
# Groups follow the data flow from west to east, with the clock, reset and
# scan pins at the centre, where the top's clock tree arrives.
proc bits_of {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp [format {^%s(?:\[(\d+)\])?$} $name] [$bterm getName] -> index]} {
        lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {![llength $found]} {
      error "no port $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}
set west_pins [bits_of {req_valid req_ready req_op req_port req_tile req_mask req_data rsp_ready rsp_valid rsp_port rsp_last rsp_data}]
set centre_pins [bits_of {scan_in scan_en rst_n clk clk_wake flush_req flush_done scan_out}]
set east_pins [bits_of {l2q_valid l2q_ready l2q_write l2q_addr l2q_mask l2q_data l2r_valid l2r_ready l2r_data cfg_tile_base cfg_size_base cfg_clear_value rb_sel rb_write rb_addr rb_wdata rb_ack rb_rdata}]
if {[llength $west_pins] + [llength $centre_pins] + [llength $east_pins] != [llength [$block getBTerms]]} {
  error "pin groups leave out ports"
}

set edge_margin 2.0
set centre_pitch 0.5
set centre_width [expr {[llength $centre_pins] * $centre_pitch}]
set centre_start [expr {($die_width - $centre_width) / 2}]
set centre_end [expr {$centre_start + $centre_width}]
set spans [list \
  [list $west_pins $edge_margin [expr {($centre_start - $edge_margin) / [llength $west_pins]}]] \
  [list $centre_pins $centre_start $centre_pitch] \
  [list $east_pins $centre_end [expr {($die_width - $edge_margin - $centre_end) / [llength $east_pins]}]]]
set pin_layers {M3 M5}
set track_offset [dict create M3 0.009 M5 0.012]
set track_pitch [dict create M3 0.036 M5 0.048]
set pin_size [dict create M3 {0.018 0.2} M5 {0.024 0.2}]
set last_x [dict create M3 -1 M5 -1]
set count 0
foreach span $spans {
  lassign $span pins start pitch
  set slot 0
  foreach pin $pins {
    set layer [lindex $pin_layers [expr {$count % 2}]]
    set offset [dict get $track_offset $layer]
    set step [dict get $track_pitch $layer]
    set x [expr {$start + ($slot + 0.5) * $pitch}]
    set x [expr {$offset + round(($x - $offset) / $step) * $step}]
    if {$x <= [dict get $last_x $layer]} {
      set x [expr {[dict get $last_x $layer] + $step}]
    }
    dict set last_x $layer $x
    place_pin -pin_name $pin -layer $layer -location "$x 0" -pin_size [dict get $pin_size $layer] -force_to_die_boundary -placed_status
    incr slot
    incr count
  }
}

# TAPS AND KEEP-OUTS
# Rows are cut 2 um around every SRAM, and each row segment gets end caps and
# taps within the kit's 25 um.
set macro_halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set report [open $build/2_floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format %.3f $width] x [format %.3f $height]"
puts $report "die_um [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]"
close $report

write_db $build/2_floorplan.odb
