# Corner views, every Vt and the macros
# Sourced by the project's timing scripts, each of which defines fail and
# sets library_corner to SS, TT or FF.
if {$library_corner ni {SS TT FF}} {
  fail "corner '$library_corner' is neither SS, TT nor FF"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}

# The platform's releases of each group (a later SIMPLE_RVT_FF lies beside
# the one that the flow reads)
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach vt {RVT LVT SLVT} {
    set library $lib_dir/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_$release
    if {[file readable $library]} {
      lappend libraries $library
    }
  }
}

# The macros have a typical view only, used at both corners
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
if {[llength $libraries] != 17} {
  fail "found [llength $libraries] of 17 $library_corner libraries in $lib_dir"
}
foreach library $libraries {
  read_liberty $library
}
