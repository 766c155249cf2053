# Trial: hold buffers only, on the routed database, and a new detailed route
#
# Not a stage of the Makefile. It asks whether the detailed router settles a
# handful of new cells on this block, where the rerouting round of eco.tcl
# (331 new cells) did not converge. It reads 5_2_route.odb (after the Vt
# ECO) with the parasitics that sign-off extracted from the same wires
# (BREHAT_ECO_SPEF), adds RVT hold buffers for a small margin
# (BREHAT_TRIAL_HOLD_MARGIN, ps), legalizes them with every other cell
# locked, takes the wires off each net on a new or moved cell, and routes.
# Should the router stop on a pin without an access point (DRT-1231), the
# wires of every net on that pin's cell are taken off too and it runs again,
# at most twice more. Writes 5_2_route_hold.odb and eco_hold_trial.txt.
# On layout-3 (15 buffers, 3 ps margin) the router did not converge and the
# trial was stopped by hand: see runs/layout-3.rst.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(BREHAT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(BREHAT_TRIAL_HOLD_MARGIN)
set report [open $::env(BREHAT_REPORTS)/eco_hold_trial.txt w]
proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

foreach {scene file} {slow SS.spef fast FF.spef} {
  if {![file exists $::env(BREHAT_ECO_SPEF)/$file]} {
    error "trial: $::env(BREHAT_ECO_SPEF)/$file is missing"
  }
  read_spef -corner $scene $::env(BREHAT_ECO_SPEF)/$file
}
proc slacks {label} {
  foreach {scene side check} {slow max setup fast min hold slow min hold} {
    set found [sta::find_scene $scene]
    say [format "%s: %s WNS %.2f ps, TNS %.2f ps (%s)" $label $check \
      [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]] $scene]
  }
}
slacks routed

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
set faster_cells [get_lib_cells {*_ASAP7_75t_L *_ASAP7_75t_SL}]
set_dont_use $faster_cells
repair_timing -hold -hold_margin $margin
unset_dont_use $faster_cells
set_dont_use $::env(DONT_USE_CELLS)

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dpl::set_padding_inst $inst 1 1
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

proc take_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr moved
  } else {
    incr added
  }
  take_wires $inst
}
say "hold margin $margin ps: cells added $added, moved or resized $moved"
slacks "repaired, new nets unrouted"

global_route -end_incremental -allow_congestion
set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_trial_drc.rpt -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$attempt >= 3 || [llength $pins] == 0} {
    say "detailed route attempt $attempt failed after [expr {[clock seconds] - $start}] s: $message"
    close $report
    error "trial: detailed route failed: $message"
  }
  foreach {found pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "trial: no cell for pin $pin"
    }
    say "detailed route attempt $attempt: DRT-1231 on $pin, wires of its cell's nets taken off"
    take_wires $inst
  }
}
say "detailed route: [detailed_route_num_drvs] violations left after [expr {[clock seconds] - $start}] s, attempt $attempt"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route_hold.odb
close $report
