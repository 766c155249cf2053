# Clock-pin slew at one corner on a database with a built tree (the tree stage
# uses placement parasitics). Figures for the tree script, not a sign-off check.
# DIAG_DB=FILE.odb DIAG_CORNER=TT|SS|FF DIAG_MODE=func|shift DIAG_ROOT=REPO [DIAG_SPEF=FILE]
#   openroad -exit -no_init scripts/clock_pin_slew.tcl
proc fail {message} {
  puts "clock_pin_slew.tcl: $message"
  exit 1
}
set root $::env(DIAG_ROOT)
set library_corner $::env(DIAG_CORNER)
source $root/scripts/corner_libraries.tcl
read_db $::env(DIAG_DB)
set ::SIGNOFF_MODE $::env(DIAG_MODE)
set ::clock_tree_built 1
source $root/flow/constraints/brehat_cfu.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(DIAG_SPEF)]} {
  read_spef $::env(DIAG_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $root/flow/scripts/clock_rc.tcl
  estimate_parasitics -placement
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
puts "mean (sdc.tcl): [mean_clock_arrival clk]"
# slew at register clock pins
set worst {}
set over 0
set n 0
foreach pin [sta::all_registers -clock_pins] {
  set s [get_property $pin slew_max_rise]
  if {![string is double -strict $s]} continue
  incr n
  lappend worst [list $s [get_full_name $pin]]
  if {$s > 60.0} { incr over }
}
set worst [lsort -real -decreasing -index 0 $worst]
puts "clock pins $n, slew over 60 ps: $over"
foreach w [lrange $worst 0 9] { puts [format "  slew %.1f %s" {*}$w] }
if {$n == 0} {
  fail "no register clock pin has a slew"
}
