read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# The picture is drawn here and written as a PNG by hand, because the GUI's
# save_image cannot write a file on this machine without a display.

# COLOURS
# Macros in grey, other cells in light grey, flops by the unit that their
# name starts with, one colour a unit in the order of their names
set background {255 255 255}
set palette {{31 119 180} {23 190 207} {44 160 44} {214 39 40} {255 127 14} {148 103 189}
  {227 119 194} {140 86 75} {188 189 34} {127 127 127} {57 59 121} {99 121 57}}
set colours [dict create slice {150 150 150} sram {90 90 90} cell {205 205 205} flop {80 80 80}]
set units {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(u_[a-z0-9_]+)[.]} [string map {\\ ""} [$inst getName]] -> unit]} {
    dict set units $unit 1
  }
}
set index 0
foreach unit [lsort [dict keys $units]] {
  dict set colours $unit [lindex $palette [expr {$index % [llength $palette]}]]
  incr index
}

set die [$block getDieArea]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

proc colour_of {inst} {
  global colours
  set master [$inst getMaster]
  if {[$master getName] eq "dsa_slice"} {
    return [dict get $colours slice]
  }
  if {[$master isBlock]} {
    return [dict get $colours sram]
  }
  if {![$master isSequential]} {
    return [dict get $colours cell]
  }
  if {[regexp {^(u_[a-z0-9_]+)[.]} [string map {\\ ""} [$inst getName]] -> unit] && [dict exists $colours $unit]} {
    return [dict get $colours $unit]
  }
  return [dict get $colours flop]
}

# RASTER
# Macros first, so that cells in their halo stay visible
set insts [lsort -command {apply {{a b} {expr {[[$b getMaster] isBlock] - [[$a getMaster] isBlock]}}}} [$block getInsts]]
foreach inst $insts {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set colour [colour_of $inst]
  set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
  set x1 [expr {max($x0, int(([$box xMax] - [$die xMin]) * $scale) - 1)}]
  set y0 [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
  set y1 [expr {max($y0, int(([$die yMax] - [$box yMin]) * $scale) - 1)}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      set pixel($x,$y) $colour
    }
  }
}

# PNG
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set rows ""
for {set y 0} {$y < $height} {incr y} {
  append rows \x00
  for {set x 0} {$x < $width} {incr x} {
    if {[info exists pixel($x,$y)]} {
      append rows [binary format ccc {*}$pixel($x,$y)]
    } else {
      append rows [binary format ccc {*}$background]
    }
  }
}
set file [open $::env(IMAGE_FILE) wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $rows 9]]
puts -nonewline $file [chunk IEND ""]
close $file
