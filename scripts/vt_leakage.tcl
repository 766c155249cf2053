# Vt shares over logic cells and leakage at the typical corner (TT, 0.7 V, 25 C)
# Usage: VT_DB=<database> [VT_REPORT=<file>] [VT_SLVT_MAX_PCT=35] [VT_RVT_MIN_PCT=30]
#   openroad -exit -no_init scripts/vt_leakage.tcl

if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "VT LEAKAGE FAIL: no database (set VT_DB)"
  exit 1
}
read_db $::env(VT_DB)

# Typical libraries of every flavour, and the macros' one view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    if {[llength $files] != 1} {
      puts "VT LEAKAGE FAIL: no single $group $vt typical library"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Vt shares
source [file join [file dirname [info script]] .. flow scripts vt_shares.tcl]
set count [brehat_vt_counts [ord::get_db_block]]
set logic [tcl::mathop::+ {*}[dict values $count]]
if {$logic == 0} {
  puts "VT LEAKAGE FAIL: no logic cells"
  exit 1
}

# Leakage
# Leakage needs no activity, so the clock alone is enough to run the power report.
create_clock -name clk -period 941 [get_ports clk]
set leakage 0.0
set macro_leakage 0.0
foreach inst [get_cells *] {
  set cell [get_lib_cells -of_objects $inst]
  if {$cell eq ""} {
    puts "VT LEAKAGE FAIL: [get_full_name $inst] has no typical view"
    exit 1
  }
}
sta::redirect_string_begin
report_power -digits 6
set lines [split [sta::redirect_string_end] \n]
foreach line $lines {
  if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak]} {
    set macro_leakage [expr {$leak * 1000.0}]
  }
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total]} {
    set leakage [expr {$leak * 1000.0}]
  }
}
if {$leakage <= 0.0} {
  puts "VT LEAKAGE FAIL: no leakage in the power report"
  exit 1
}

# Shares against the specification
if {[catch {brehat_vt_misses $count} misses]} {
  puts "VT LEAKAGE FAIL: $misses"
  exit 1
}
lassign [brehat_vt_limits] slvt_max rvt_min

set output [list \
  [format "database        %s" $::env(VT_DB)] \
  [format "logic cells     %d" $logic] \
  [format "SLVT cells      %6d %5.1f %% (at most %g %%)" [dict get $count SLVT] [expr {100.0 * [dict get $count SLVT] / $logic}] $slvt_max] \
  [format "LVT cells       %6d %5.1f %%" [dict get $count LVT] [expr {100.0 * [dict get $count LVT] / $logic}]] \
  [format "RVT cells       %6d %5.1f %% (at least %g %%)" [dict get $count RVT] [expr {100.0 * [dict get $count RVT] / $logic}] $rvt_min] \
  [format "leakage at TT   %8.4f mW, of which cells %.4f mW and macros %.4f mW" $leakage [expr {$leakage - $macro_leakage}] $macro_leakage]]
foreach miss $misses {
  lappend output "FAIL $miss"
}
lappend output [expr {[llength $misses] ? "VT LEAKAGE FAIL: Vt mix missed" : "VT LEAKAGE PASS"}]
set text [join $output \n]
puts $text
if {[info exists ::env(VT_REPORT)]} {
  set file [open $::env(VT_REPORT) w]
  puts $file $text
  close $file
}
exit [expr {[llength $misses] ? 1 : 0}]
