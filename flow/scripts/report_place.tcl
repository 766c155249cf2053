# Timing, utilization, Vt shares and supply checks of the placed design

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set reports $::env(BREHAT_REPORTS)
file mkdir $reports
set failures {}

# Constraints, each query held to match something
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::brehat_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::brehat_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
source $::env(BREHAT_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::brehat_$command ::$command
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

estimate_parasitics -placement

# Unconstrained endpoints
with_output_to_variable output {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set check_lines [lsearch -all -inline -not [split $output "\n"] {}]
if {[llength $check_lines]} {
  lappend failures "check_setup: [llength $check_lines] lines, see place_checks.txt"
}

# Timing
set timing [open $reports/place_timing.txt w]
puts $timing "Setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), OCV 5%, macros 10%"
puts $timing "Placement parasitics, ideal clocks, scan and clock gates in"
puts $timing "Not judged at placement: hold is repaired after the clock tree, setup again at each later stage\n"
proc slack_of {scene min_max} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $min_max]
}
proc tns_of {scene min_max} {
  sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max]
}
set setup_wns [slack_of slow max]
set setup_tns [tns_of slow max]
set hold_wns [slack_of fast min]
set hold_tns [tns_of fast min]
set hold_slow [slack_of slow min]
puts $timing [format "setup WNS  %8.1f ps (slow)" $setup_wns]
puts $timing [format "setup TNS  %8.1f ps (slow)" $setup_tns]
puts $timing [format "hold WNS   %8.1f ps (fast), %.1f ps (slow)" $hold_wns $hold_slow]
puts $timing [format "hold TNS   %8.1f ps (fast)\n" $hold_tns]
with_output_to_variable paths {
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format summary
}
puts $timing $paths
with_output_to_variable paths {
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1
}
puts $timing $paths
with_output_to_variable paths {
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format summary
}
puts $timing $paths
close $timing

# Utilization and Vt shares
source $::env(BREHAT_ROOT)/flow/scripts/vt_shares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create logic 0.0 tap 0.0 macro 0.0]
set vts [dict create SLVT 0 LVT 0 RVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    dict set areas logic [expr {[dict get $areas logic] + $area}]
    dict incr vts [brehat_flavour $name]
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $vts]]
lassign [brehat_vt_limits] slvt_max rvt_min
foreach miss [brehat_vt_misses $vts] {
  lappend failures "Vt mix: $miss"
}
set placed [open $reports/place_summary.txt w]
puts $placed [format "core area                %10.1f um2" $core_area]
puts $placed [format "logic cell area          %10.1f um2" [dict get $areas logic]]
puts $placed [format "tap area                 %10.1f um2" [dict get $areas tap]]
puts $placed [format "macro area               %10.1f um2" [dict get $areas macro]]
puts $placed [format "utilization              %10.2f %% (cells, taps and macros over the core)" \
  [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
puts $placed [format "logic cells              %10d" $logic_cells]
set vt_limits [dict create SLVT [format "at most %g %%" $slvt_max] LVT "" RVT [format "at least %g %%" $rvt_min]]
foreach vt {SLVT LVT RVT} {
  puts $placed [string trimright [format "%-24s %10d  %5.1f %%  %s" "$vt cells" [dict get $vts $vt] \
    [expr {100.0 * [dict get $vts $vt] / max(1, $logic_cells)}] [dict get $vt_limits $vt]]]
}
puts $placed [format "setup WNS / TNS (slow)   %10.1f / %.1f ps" $setup_wns $setup_tns]
puts $placed [format "hold WNS (fast)          %10.1f ps" $hold_wns]
close $placed

# Supply pins
# The grid of each supply net is checked beside this report by supply_grid.tcl,
# one process a net, since check_power_grid takes a minute or more on one thread.
set off_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr off_supply
      if {$off_supply <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$off_supply > 10} {
  lappend failures "[expr {$off_supply - 10}] more supply pins off their nets"
}

# Picture, cells and macros without the supply grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $reports/placement.png

# Verdict
set summary [open $reports/place_checks.txt w]
puts $summary $output
foreach failure $failures {
  puts $summary "FAIL $failure"
}
puts $summary [expr {[llength $failures] ? "PLACE CHECKS FAIL" : "PLACE CHECKS PASS"}]
close $summary
puts [exec cat $reports/place_summary.txt]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 951 "[llength $failures] placement checks failed"
}
puts "Placement checks pass"
