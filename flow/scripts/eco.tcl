# Timing ECO on the routed database, with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(BREHAT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BREHAT_REPORTS)
file mkdir $reports
set report [open $reports/eco.txt w]

proc report_slacks {report label} {
  foreach {scene side check} {slow max setup fast min hold} {
    set found [sta::find_scene $scene]
    set line [format "%s: %s WNS %.1f ps, TNS %.1f ps (%s)" $label $check \
      [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]] $scene]
    puts $line
    puts $report $line
  }
}

# Extracted slack
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks $report routed
set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 0.0}]
set hold_miss [expr {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < 0.0}]

if {!$setup_miss && !$hold_miss} {
  puts $report "no violation, database unchanged"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Hold buffers stay RVT, as in the tree stage, to keep the RVT share.
global_route -start_incremental
if {$setup_miss} {
  repair_timing -setup -skip_pin_swap
}
if {$hold_miss} {
  set faster_cells [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
  set_dont_use $faster_cells
  repair_timing -hold -hold_margin 5
  unset_dont_use $faster_cells
  set_dont_use $::env(DONT_USE_CELLS)
}
detailed_placement

# Wires of every net on a new, resized or moved cell
# The router keeps a net's old wires unless they are taken off, and a pin that
# moved under them has no access.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed [expr {[llength [$block getInsts]] - [dict size $before]}]
puts $report "cells added $changed, nets rerouted [dict size $touched]"

# The routed wires fill M2 and M3, so the incremental global route reports
# congestion on a handful of changed nets; the detailed router settles them.
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
global_connect

# Database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_slacks $report eco
close $report
