# Paths from scan_en at the shift period, with scan_en free
# TIMING_DB=FILE.odb [TIMING_SPEF=FILE.spef] [TIMING_CORNER=SS|FF] [TIMING_REPORT=FILE]
#   [SCAN_ENABLE_SLACK_PS=0] [SCAN_ENABLE_HOLD_SLACK_PS=0] [SCAN_ENABLE_ARRIVAL_PS=LIMIT]
#   openroad -exit -no_init scripts/scan_enable_timing.tcl
#
# Both sign-off modes hold scan_en by case analysis, and the flow's own mode
# takes its setup paths out of repair at the functional period. scan_en only
# switches in test, with clk at the shift period, so this report times every
# path from it there, at one corner (SS unless TIMING_CORNER says FF). It
# fails on a setup slack below SCAN_ENABLE_SLACK_PS, a hold slack below
# SCAN_ENABLE_HOLD_SLACK_PS, or when no such path is found. With a SPEF the
# parasitics are extracted and the clock propagated; without one, as on the
# placed database, they are estimated from the placement and the clock is
# ideal. It also gives the arrivals at the SE pins, counted from the port,
# the buffers ahead of them and the worst slew among them. It fails when an SE pin lies off the port's
# buffer tree or behind an odd number of inverters, and, with
# SCAN_ENABLE_ARRIVAL_PS, when the latest arrival exceeds that limit.

proc fail {message} {
  puts "SCAN ENABLE TIMING FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TIMING_DB FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef ""
if {[info exists ::env(TIMING_SPEF)]} {
  set spef $::env(TIMING_SPEF)
}
foreach file [list $::env(TIMING_DB) {*}$spef] {
  if {![file readable $file]} {
    fail "$file is not readable"
  }
}
proc ps_setting {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  set value $::env($name)
  if {![string is double -strict $value]} {
    fail "$name '$value' is not a number of ps"
  }
  return $value
}
set required {}
foreach {check name} {setup SCAN_ENABLE_SLACK_PS hold SCAN_ENABLE_HOLD_SLACK_PS} {
  set value [ps_setting $name]
  dict set required $check [expr {$value eq "" ? 0.0 : $value}]
}
set arrival_limit [ps_setting SCAN_ENABLE_ARRIVAL_PS]

set library_corner SS
if {[info exists ::env(TIMING_CORNER)] && $::env(TIMING_CORNER) ne ""} {
  set library_corner [string toupper $::env(TIMING_CORNER)]
}
if {$library_corner ni {SS FF}} {
  fail "TIMING_CORNER '$library_corner' is neither SS nor FF"
}
source $root/scripts/corner_libraries.tcl

# The clock counts as built only with a SPEF. Before the tree, its latency
# over the bare clock net would shift the port budgets by nanoseconds.
read_db $::env(TIMING_DB)
set ::SIGNOFF_MODE shift
set ::clock_tree_built [expr {$spef ne ""}]
source $root/flow/constraints/brehat_cfu.sdc
unset_case_analysis [get_ports scan_en]
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
  }
  set parasitics "extracted parasitics ($spef), propagated clock"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[catch {estimate_parasitics -placement} message]} {
    fail "estimate_parasitics: $message"
  }
  set parasitics "placement parasitics (estimate_parasitics -placement), ideal clock"
}

# Worst paths from scan_en
set lines {}
set worst {}
set port_arrival {}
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
  dict set port_arrival $delay [get_property [lindex [get_property $path points] 0] arrival]
}
set endpoints [llength [get_fanout -from [get_ports scan_en] -endpoints_only -flat]]

# Buffer tree from the port
# Walked in the database through buffers and inverters, each net with its
# polarity. Every such cell counts, and each SE pin keeps the number of cells
# ahead of it; one behind an odd number of inverters counts as off the tree.
set block [ord::get_db_block]
set buffers 0
set masters {}
set se_depth {}
set tree_inputs {}
set others 0
set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
for {set depth 0} {[llength $frontier]} {incr depth} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        incr buffers
        lappend tree_inputs [$inst getName]/[[$iterm getMTerm] getName]
        dict incr masters $master
        set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $polarity]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
        dict set se_depth [$inst getName] $depth
      } else {
        incr others
      }
    }
  }
  set frontier $next
}
set off_tree {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se ne "NULL" && ![dict exists $se_depth [$inst getName]]} {
    lappend off_tree [$inst getName]
  }
}
if {![dict size $se_depth]} {
  fail "scan_en reaches no SE pin"
}

# Arrivals at the SE pins, from the port
set latest ""
set earliest ""
set late_first ""
foreach name [dict keys $se_depth] {
  set pin [get_pins -quiet $name/SE]
  if {![llength $pin]} {
    fail "no timing pin $name/SE"
  }
  set late {}
  set early {}
  foreach edge {rise fall} {
    lappend late [get_property $pin arrival_max_$edge]
    lappend early [get_property $pin arrival_min_$edge]
  }
  foreach value [concat $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      fail "no arrival at $name/SE ('$value')"
    }
  }
  set late [expr {[tcl::mathfunc::max {*}$late] - [dict get $port_arrival max]}]
  set early [expr {[tcl::mathfunc::min {*}$early] - [dict get $port_arrival min]}]
  if {$latest eq "" || $late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$late_first eq "" || $late < $late_first} {
    set late_first $late
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
}
# Worst slew on the tree, at the buffers' inputs and the SE pins
set slew_worst -1
foreach name [concat $tree_inputs [lmap inst [dict keys $se_depth] {string cat $inst /SE}]] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "no timing pin $name"
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      fail "no slew at $name ('$slew')"
    }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
}

set depths [dict values $se_depth]
set mix [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  string cat "$count $master"}] ", "]

set report [list "Paths from scan_en in shift at $library_corner, clk at $period ps, scan_en free, $parasitics" \
  "Database $::env(TIMING_DB)" "Endpoints reached from scan_en: $endpoints" {*}$lines \
  [format "SE pins on scan_en: %d, late arrival from the port %.1f to %.1f ps (latest at %s), earliest %.1f ps" \
    [dict size $se_depth] $late_first $latest $latest_pin $earliest] \
  [format "Buffers from the port to an SE pin: %d to %d; on the tree: %d (%s); other loads: %d" \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $buffers $mix $others] \
  [format "Worst slew on the tree: %.1f ps at %s" $slew_worst $slew_pin]]
set status PASS
foreach check {setup hold} {
  if {[dict get $worst $check] < [dict get $required $check]} {
    set status FAIL
    lappend report [format "%s slack %.1f ps is below %.1f ps" $check [dict get $worst $check] [dict get $required $check]]
  }
}
if {[llength $off_tree]} {
  set status FAIL
  lappend report "[llength $off_tree] SE pins not reached from scan_en through buffers, or inverted, first [lindex $off_tree 0]"
}
if {$arrival_limit ne "" && $latest > $arrival_limit} {
  set status FAIL
  lappend report [format "latest SE arrival %.1f ps is over %.1f ps" $latest $arrival_limit]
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
