# Clock cells, gate clones and the clock tree

# SLVT cells
# Placement ran with RVT and LVT only, so the SLVT masters are added here and
# their Liberty cells, marked unusable for want of a master, are freed again.
if {[[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $::env(SLVT_LEF)
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $::env(DONT_USE_CELLS)

# Clock gates to LVT
# Each gate drives its registers without a buffer tree, so it takes the x4
# drive; the balance after the tree picks each one's own drive and Vt.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
puts "Clock gates moved to LVT: [llength $gates]"

# Clock wires, as extraction reads them (see clock_rc.tcl)
source $::env(BREHAT_ROOT)/flow/scripts/clock_rc.tcl

# Macro clock pins
# Taken off the clock here, so that the gate clones below see registers
# only; clock_top.tcl gives each macro a root buffer of its own.
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr macro_pins
    }
  }
}
if {$macro_pins != 9} {
  error "cts.tcl: took $macro_pins macro clock pins off the clock, expected 9"
}

# Gate clones
# Synthesis gives one gate to each enable, and the registers of some gates
# spread over the whole die. Each gate of more than 24 registers is split into
# clones on the same CLK, ENA and SE nets, one for every group of about 24
# nearby registers, and any group wider than 40 um (half perimeter) is
# halved again, so that each clone sits among its registers and drives them
# over a short net. A gate of 32 registers over 37.7 um, left whole when the
# split began above 32, slewed its clock pins to 63 ps at the typical corner
# in its strongest master, ICGx5 in SLVT (write buffer entries; trial
# layout-10a's tree), against sign-off's 60 ps.
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($first_parts) / $parts)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_sinks [lrange $sorted $cut end] [expr {$parts - $first_parts}]]
}

proc split_wide {parts limit} {
  set result {}
  while {[llength $parts]} {
    set part [lindex $parts 0]
    set parts [lrange $parts 1 end]
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit && [llength $part] > 1} {
      lappend parts {*}[split_sinks $part 2]
    } else {
      lappend result $part
    }
  }
  return $result
}

set group_size 24
set split_above 24
set span_limit [expr {40 * [$block getDbUnitsPerMicron]}]
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] > $split_above} {
    set parts [split_sinks $sinks [expr {int(ceil([llength $sinks] / double($group_size)))}]]
  } else {
    set parts [list $sinks]
  }
  set parts [split_wide $parts $span_limit]
  if {[llength $parts] == 1} {
    continue
  }
  set index 0
  foreach part $parts {
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      set clone $gate
      set net $gated_net
    } else {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gate clones: $clones"

# Enable nets
# Each split gate's enable now fans out to its clones across the die, so the
# nets are buffered here, before the tree, rather than left to setup repair.
estimate_parasitics -placement
repair_design

# Tree
source $::env(BREHAT_ROOT)/flow/scripts/clock_top.tcl
