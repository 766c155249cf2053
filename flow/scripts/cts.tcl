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
source $::env(BREHAT_ROOT)/flow/scripts/scan_enable_groups.tcl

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

# Scan enable below the side leaves
# The clones share the SE net of their gate, which is a side leaf of the
# scan enable tree (scan_enable_tree.tcl), so a side leaf now reaches gates
# all over the die. Left to repair_design below, one side leaf with 676 SE
# pins over 210 x 245 um became a chain of BUFx24, whose last buffer drove
# 28 of them and switched its latest SE pin 1,311.9 ps after the port at SS
# (run layout-11), against the plan's 1 ns. Each side leaf with more than
# 16 gates therefore gets a tree of its own, built as at placement: groups of
# at most 12 SE pins, any group wider than 40 um halved again, each with a
# BUFx12f at its centroid, and BUFx16f branches of at most 8 up to the side
# leaf's buffer. The new nets hold clock gates and tree buffers only and are
# dont_touch like the rest of the tree; the side leaf's own net, with the
# macro enable logic on it, stays free.
set side_leaf [master_of BUFx12f_ASAP7_75t_R]
set side_branch [master_of BUFx16f_ASAP7_75t_R]
set side_nets {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_side_([0-9]+)$} [$net getName] -> index]} {
    lappend side_nets [list $index $net]
  }
}
foreach side [lsort -integer -index 0 $side_nets] {
  lassign $side index net
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq "SE"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] <= 16} {
    continue
  }
  set sinks [lmap iterm $pins {scan_enable_sink $iterm}]
  foreach iterm $pins {
    $iterm disconnect
  }
  set drivers [buffer_groups $sinks 12 $side_leaf side${index}_leaf 1 $span_limit]
  set leaves [llength $drivers]
  set level 1
  while {[llength $drivers] > 8} {
    set drivers [buffer_groups $drivers 8 $side_branch side${index}_branch$level 1]
    incr level
  }
  foreach driver $drivers {
    [lindex $driver 0] connect $net
  }
  puts "Scan enable below side leaf $index: [llength $pins] clock gate SE pins on $leaves leaves,\
    [expr {$level - 1}] branch levels, [llength $drivers] inputs on [$net getName]"
}

# Enable nets
# Each split gate's enable now fans out to its clones across the die, so the
# nets are buffered here, before the tree, rather than left to setup repair.
estimate_parasitics -placement
repair_design

# Tree
source $::env(BREHAT_ROOT)/flow/scripts/clock_top.tcl
