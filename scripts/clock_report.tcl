# Clock insertion delay and skew, on a database with a built tree
# CLOCK_DB=FILE.odb [CLOCK_SPEF=FILE.spef] [CLOCK_CORNER=SS|FF] [CLOCK_INSERTION_PS=350] [CLOCK_SKEW_PS=80]
# [CLOCK_MACRO_OFFSET_PS=40] [CLOCK_REPORT=FILE] openroad -exit -no_init scripts/clock_report.tcl

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set database [setting CLOCK_DB ""]
set insertion_limit [setting CLOCK_INSERTION_PS 350.0]
set skew_limit [setting CLOCK_SKEW_PS 80.0]
set offset_limit [setting CLOCK_MACRO_OFFSET_PS 40.0]
set report_file [setting CLOCK_REPORT ""]
set spef [setting CLOCK_SPEF ""]
set library_corner [string toupper [setting CLOCK_CORNER SS]]
foreach limit [list $insertion_limit $skew_limit $offset_limit] {
  if {![string is double -strict $limit] || $limit < 0} {
    fail "limit '$limit' is not a number of ps"
  }
}
if {$database eq "" || ![file readable $database]} {
  fail "no readable database in CLOCK_DB ('$database')"
}
if {$spef ne "" && ![file readable $spef]} {
  fail "no readable SPEF in CLOCK_SPEF ('$spef')"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# The clock targets are set at SS and FF only
if {$library_corner ni {SS FF}} {
  fail "corner '$library_corner' is neither SS nor FF"
}
source $root/scripts/corner_libraries.tcl

read_db $database
set ::clock_tree_built 1
source $root/flow/constraints/brehat_cfu.sdc
set_propagated_clock [all_clocks]

# Parasitics
# Extracted ones when a SPEF is given, else the placement estimate with the
# clock wires as M5. Only one corner is loaded, so the SPEF goes to it.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  set parasitics "parasitics from [file tail $spef]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $root/flow/scripts/clock_rc.tcl
  estimate_parasitics -placement
  set parasitics [format "placement parasitics, clock wires at %.2f ohm/um and %.3f fF/um" \
    [expr {1000.0 * $::brehat_clock_wire_r}] $::brehat_clock_wire_c]
}

# Sinks
# Every register and macro clock pin, clock gates aside. A clock pin that
# the clock does not reach is a miss in itself.
set arrivals [dict create]
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] liberty_cell]
  if {[string match ICG* [$cell name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    lappend unclocked $name
    continue
  }
  dict set arrivals $name $arrival
}
if {![dict size $arrivals]} {
  fail "no clock pin has an arrival"
}

# Macros and their read registers
set macros {}
foreach inst [get_cells -hierarchical *] {
  set cell [$inst liberty_cell]
  if {$cell ne "NULL" && [$cell name] in {fakeram_256x128 fakeregfile_128x64}} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "found [llength $macros] of 7 macros"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set failures {}
set macro_lines {}
set macro_pins {}
foreach inst [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set read_arrivals {}
  foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pin [[$endpoint instance] find_pin CLK]
    if {$clock_pin ne "NULL" && [dict exists $arrivals [get_full_name $clock_pin]]} {
      lappend read_arrivals [dict get $arrivals [get_full_name $clock_pin]]
    }
  }
  foreach port {clk rclk wclk} {
    set pin [$inst find_pin $port]
    if {$pin eq "NULL"} continue
    set name [get_full_name $pin]
    lappend macro_pins $name
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      lappend failures "$name has no clock arrival"
      lappend macro_lines [format "%-58s %8s" $name none]
      continue
    }
    dict set arrivals $name $arrival
    if {![llength $read_arrivals]} {
      lappend failures "$name: no read register found"
      lappend macro_lines [format "%-58s %8.1f" $name $arrival]
      continue
    }
    set offset [expr {$arrival - [mean $read_arrivals]}]
    lappend macro_lines [format "%-58s %8.1f %8.1f %8.1f %5d" $name $arrival [mean $read_arrivals] $offset [llength $read_arrivals]]
    if {abs($offset) > $offset_limit} {
      lappend failures [format "%s is %.1f ps from its read registers (limit %.1f)" $name $offset $offset_limit]
    }
  }
}
if {[llength $macro_pins] != 9} {
  lappend failures "found [llength $macro_pins] of 9 macro clock pins"
}

# Registers
set register_arrivals {}
dict for {name arrival} $arrivals {
  if {$name ni $macro_pins} {
    lappend register_arrivals $arrival
  }
}
set all_arrivals [dict values $arrivals]
set insertion [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_arrivals]}]
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion delay %.1f ps over %.1f" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.1f" $skew $skew_limit]
}
foreach name $unclocked {
  lappend failures "$name has no clock arrival"
}

# Report
set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals]]
set lines {}
set conditions [dict get {SS "0.63 V, 100 C" FF "0.77 V, 0 C"} $library_corner]
lappend lines "Clock clk at $library_corner ($conditions), late arrivals with OCV, $parasitics"
lappend lines "Database $database"
if {$spef ne ""} {
  lappend lines "SPEF $spef"
}
lappend lines ""
lappend lines [format "%-24s %8s %8s %8s %8s" group pins min mean max]
lappend lines [format "%-24s %8d %8.1f %8.1f %8.1f" registers [llength $register_arrivals] \
  [tcl::mathfunc::min {*}$register_arrivals] [mean $register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
lappend lines [format "%-24s %8d %8.1f %8.1f %8.1f" "all sinks" [llength $all_arrivals] \
  [tcl::mathfunc::min {*}$all_arrivals] [mean $all_arrivals] $insertion]
lappend lines ""
lappend lines [format "%-58s %8s %8s %8s %5s" "macro clock pin" arrival "read reg" offset regs]
lappend lines {*}$macro_lines
lappend lines ""
lappend lines "Earliest sinks"
foreach {name arrival} [lrange $sorted 0 9] {
  lappend lines [format "  %8.1f  %s" $arrival $name]
}
lappend lines "Latest sinks"
foreach {name arrival} [lrange $sorted end-9 end] {
  lappend lines [format "  %8.1f  %s" $arrival $name]
}
lappend lines ""
lappend lines [format "insertion delay %8.1f ps (limit %.1f)" $insertion $insertion_limit]
lappend lines [format "skew            %8.1f ps (limit %.1f)" $skew $skew_limit]
lappend lines [format "macro offset limit %5.1f ps" $offset_limit]
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set out [open $report_file w]
  puts $out $text
  close $out
}
exit [expr {[llength $failures] ? 1 : 0}]
