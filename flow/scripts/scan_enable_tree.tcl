# Balanced buffer tree on scan_en, built after global placement

set block [ord::get_db_block]

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 961 "no scan_en port, or nothing on it"
}
set port_net [$port getNet]

# Loads behind the port, through any buffers placed so far
# Port buffering and the timing-driven placer may have put buffers on the
# net already. They are taken out, and the tree starts again from the port.
set flop_pins {}
set other_pins {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master] || [string match "HB*" $master]} {
      lappend old_buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend flop_pins $iterm
    } else {
      lappend other_pins $iterm
    }
  }
}

# Every scan flop's SE must be among them
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0 || [llength $flop_pins] != $scan_flops} {
  utl::error FLW 962 "scan_en reaches [llength $flop_pins] SE pins of $scan_flops scan flops"
}

source $::env(BREHAT_ROOT)/flow/scripts/scan_enable_groups.tcl

set flop_sinks [lmap iterm $flop_pins {scan_enable_sink $iterm}]
set other_sinks [lmap iterm $other_pins {scan_enable_sink $iterm}]

# Old buffers out
foreach iterm [concat $flop_pins $other_pins] {
  $iterm disconnect
}
foreach inst $old_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $port_net} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# Leaves
# The clock gates and the macro enable logic take leaves of their own whose
# nets stay free, because the tree stage clones clock gates onto the same SE
# net and setup repair may clone a gate, and odb refuses either on a
# dont_touch net. Once the clones are made, the tree stage builds a tree of
# its own for the clock gates' SE pins below each side leaf (cts.tcl).
set leaf [master_of BUFx12f_ASAP7_75t_R]
set branch [master_of BUFx16f_ASAP7_75t_R]
set drivers [buffer_groups $flop_sinks 40 $leaf leaf 1]
set leaves [llength $drivers]
if {[llength $other_sinks]} {
  lappend drivers {*}[buffer_groups $other_sinks 8 $leaf side 0]
}
set sides [expr {[llength $drivers] - $leaves}]

# Branches up to the root
# Eight loads a branch, since twelve left 180 ps of slew at the far inputs
# with placement parasitics.
set level 1
while {[llength $drivers] > 1} {
  set name [expr {[llength $drivers] <= 8 ? "root" : "branch$level"}]
  set drivers [buffer_groups $drivers 8 $branch $name 1]
  incr level
}

# Trunk from the port to the root
# The port lies at the southwest corner, some 230 um from the root. One
# buffer at the pin keeps the port's load to one input, as port buffering
# would, and repeaters at most 60 um apart keep the slew at the root's input
# well inside the library's 320 ps.
set core [$block getCoreArea]
lassign [scan_enable_centre $port] x y
set y [expr {max($y, [$core yMin] + [$branch getHeight] / 2)}]
lassign [lindex $drivers 0] root_input root_x root_y
set segment [expr {round(60.0 * [$block getDbUnitsPerMicron])}]
set repeaters [expr {max(0, int(ceil((abs($root_x - $x) + abs($root_y - $y)) / double($segment))) - 1)}]
set net $port_net
for {set index 0} {$index <= $repeaters} {incr index} {
  set buffer [odb::dbInst_create $block $branch scan_en_trunk_${index}_buf]
  set along [expr {double($index) / ($repeaters + 1)}]
  $buffer setLocation [expr {round($x + $along * ($root_x - $x)) - [$branch getWidth] / 2}] \
    [expr {round($y + $along * ($root_y - $y)) - [$branch getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  set net [odb::dbNet_create $block scan_en_trunk_$index]
  [$buffer findITerm Y] connect $net
}
$root_input connect $net
$net setDoNotTouch 1

puts "Scan enable tree: [llength $flop_pins] scan flops on $leaves leaves, [llength $other_pins] other loads on $sides,\
  trunk of [expr {$repeaters + 1}], [expr {$level + $repeaters + 1}] buffers from the port to a flop, [llength $old_buffers] earlier buffers removed"
