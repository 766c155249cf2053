# Hand-off views of the final block, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set views $::env(BREHAT_VIEWS)
file mkdir $views
set view $::env(BREHAT_VIEW_KIND)
set ::clock_tree_built 1
set ::BREHAT_VIEW 1
set ::SIGNOFF_MODE [expr {$view eq "shift" ? "shift" : "func"}]
source $::env(BREHAT_SDC)
set_propagated_clock [all_clocks]

# Constraints as timed, with the port budgets resolved
if {$view ne "ff"} {
  write_sdc -no_timestamp $views/brehat_cfu.$::SIGNOFF_MODE.sdc
}
if {$view eq "shift"} {
  exit
}

# Timing model
# The model carries the clock's latency through the block, so the source
# latency is zero.
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/brehat_cfu_$view.lib

if {$view eq "ff"} {
  write_abstract_lef -bloat_occupied_layers $views/brehat_cfu.lef
}
