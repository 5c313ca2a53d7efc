# Parser test of the route guard (flow/top/route_guard.tcl): the overflow
# of the router's final congestion table is read from three logs in
# tests/cases, one with overflow, one without and one whose table is cut
# short, which must stop the parser. Run with openroad, which provides tee;
# prints one line per case and exits non-zero if any case goes wrong.
source flow/top/route_guard.tcl
set failures 0
foreach {name want} {overflow 1 clean 0 garbled error} {
  set fh [open tests/cases/route_guard_$name.txt]
  set text [read $fh]
  close $fh
  if {[catch {route_overflow $text} got]} {
    set got error
  }
  if {$got eq $want} {
    puts "PASS route_guard_$name: $got"
  } else {
    puts "FAIL route_guard_$name: got $got, want $want"
    incr failures
  }
}
if {$failures} {
  exit 1
}
