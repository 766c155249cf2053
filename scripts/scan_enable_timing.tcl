# Paths from scan_en at the shift period, with scan_en free
# TIMING_DB=FILE.odb TIMING_SPEF=FILE.spef [TIMING_REPORT=FILE] [SCAN_ENABLE_SLACK_PS=0]
#   openroad -exit -no_init scripts/scan_enable_timing.tcl
#
# Both sign-off modes hold scan_en by case analysis, and the flow's own mode
# takes its setup paths out of repair at the functional period. scan_en only
# switches in test, with clk at the shift period, so this report times every
# path from it there, at SS with extracted parasitics, and fails on a setup
# slack below SCAN_ENABLE_SLACK_PS or when no such path is found.

proc fail {message} {
  puts "SCAN ENABLE TIMING FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TIMING_DB TIMING_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TIMING_DB TIMING_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name ($::env($name)) is not readable"
  }
}
set required 0.0
if {[info exists ::env(SCAN_ENABLE_SLACK_PS)]} {
  set required $::env(SCAN_ENABLE_SLACK_PS)
  if {![string is double -strict $required]} {
    fail "SCAN_ENABLE_SLACK_PS '$required' is not a number of ps"
  }
}

set library_corner SS
source $root/scripts/corner_libraries.tcl

read_db $::env(TIMING_DB)
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
source $root/flow/constraints/brehat_cfu.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
if {[catch {read_spef $::env(TIMING_SPEF)} message]} {
  fail "read_spef: $message"
}

# Worst paths from scan_en
set lines {}
set worst {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path from scan_en"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "the $check slack from scan_en is not a number ('$slack')"
  }
  dict set worst $check $slack
  lappend lines [format "%-6s %10.1f ps  to %s" $check $slack [get_full_name [get_property $path endpoint]]]
}
set endpoints [llength [get_fanout -from [get_ports scan_en] -endpoints_only -flat]]

set report [list "Paths from scan_en in shift at SS, clk at $period ps, scan_en free, extracted parasitics" \
  "Database $::env(TIMING_DB)" "Endpoints reached from scan_en: $endpoints" {*}$lines]
set status PASS
if {[dict get $worst setup] < $required} {
  set status FAIL
  lappend report [format "setup slack %.1f ps is below %.1f ps" [dict get $worst setup] $required]
}
lappend report "SCAN ENABLE TIMING $status"
set text [join $report "\n"]
puts $text
if {[info exists ::env(TIMING_REPORT)] && $::env(TIMING_REPORT) ne ""} {
  set handle [open $::env(TIMING_REPORT) w]
  puts $handle $text
  close $handle
}
if {$status ne "PASS"} {
  exit 1
}
