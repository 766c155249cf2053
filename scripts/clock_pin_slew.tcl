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
# Slew at a list of pins: prints the count read, the count over 60 ps and
# the worst few, and returns the count read
proc report_slew {label pins shown} {
  set worst {}
  set over 0
  foreach pin $pins {
    set s [get_property $pin slew_max_rise]
    if {![string is double -strict $s]} continue
    lappend worst [list $s [get_full_name $pin]]
    if {$s > 60.0} { incr over }
  }
  set worst [lsort -real -decreasing -index 0 $worst]
  puts "$label [llength $worst], slew over 60 ps: $over"
  foreach w [lrange $worst 0 [expr {$shown - 1}]] { puts [format "  slew %.1f %s" {*}$w] }
  return [llength $worst]
}

# slew at register clock pins
if {[report_slew "clock pins" [sta::all_registers -clock_pins] 10] == 0} {
  fail "no register clock pin has a slew"
}
# slew at the clock gates' clock pins, which the taps drive
set gate_pins [lmap inst [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  get_pins -of_objects $inst -filter "name == CLK"
}]
report_slew "clock gate CLK pins" $gate_pins 5

# Registers on port paths against the mean arrival
# The registers that paths from inputs end at and paths to outputs start
# from, each with its arrival at the corner (midway between early and late,
# as sdc.tcl's mean) and its offset from the mean of all registers, macros
# left out. Sign-off's bound at ASAP7 is 5% of the period or 30 ps.
lassign [::clock_arrival::measure clk] clock_name arrivals means
if {![dict size $means]} {
  fail "no propagated arrival at any register"
}
set corner [lindex [dict keys $means] 0]
set mean [dict get $means $corner]
set port_pins {}
foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
  set ports [lsearch -all -inline -not [lmap port $ports {get_full_name $port}] clk]
  # Each register that an input reaches is an endpoint of its own; an output
  # may be fed by several registers, so up to 64 paths an output are read
  set per_end [expr {$direction eq "from" ? 1 : 64}]
  set ends [find_timing_paths -$direction [get_ports $ports] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count $per_end -unique_paths_to_endpoint]
  foreach path_end $ends {
    set pin [expr {$direction eq "from" ? [get_property $path_end endpoint] : [get_property $path_end startpoint]}]
    set inst [get_cells -of_objects $pin]
    # A macro's clock pin is no sink of the mean and is not in arrivals
    foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[dict exists $arrivals $clock_pin]} {
        dict set port_pins $clock_pin $direction
      }
    }
  }
}
if {![dict size $port_pins]} {
  fail "no register on a port path"
}
set offsets {}
dict for {pin direction} $port_pins {
  set time [dict get $arrivals $pin $corner]
  lappend offsets [list [sta::time_sta_ui [expr {$time - $mean}]] [get_full_name $pin] $direction]
}
set offsets [lsort -real -index 0 $offsets]
puts [format "registers on port paths %d, mean %.1f ps; offsets %.1f to %.1f ps" \
  [llength $offsets] [sta::time_sta_ui $mean] [lindex $offsets 0 0] [lindex $offsets end 0]]
set beyond 0
foreach offset $offsets {
  if {abs([lindex $offset 0]) > 30.0} { incr beyond }
}
puts "port-path registers beyond 30 ps of the mean: $beyond"
foreach offset [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
  puts [format "  offset %+.1f %s (%s a port)" {*}$offset]
}
