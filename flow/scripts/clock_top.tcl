# Clock tree built by script: trunk, quad tree, taps and branch roots
#
# Sourced at the end of cts.tcl, after the gate clones. Every branch root (a
# clock gate, a buffer for a group of ungated registers, or a buffer for a
# macro's clock pins) drives its registers itself and hangs from a tap of a
# quad tree of equal wire from the middle of the roots. The tree builder,
# whose own top padded the branches by its delay model and left those far
# from the port last (runs/cts-6.rst), is not run. After the tree,
# post_cts.tcl calls clock_top::balance.

namespace eval clock_top {
  variable block [ord::get_db_block]
  variable core [$block getCoreArea]
  variable keepouts {}
  variable taps [dict create]
  variable top_nets {}
  variable levels 3
  variable cells [expr {1 << $levels}]
  variable width
  variable height
  variable node_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  variable tap_roots 8

  # A point outside every macro's halo, inside the core
  proc free_point {x y} {
    variable keepouts
    variable core
    for {set pass 0} {$pass < 4} {incr pass} {
      set moved 0
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set candidates {}
          if {$x0 > [$core xMin]} { lappend candidates [list [expr {$x - $x0}] $x0 $y] }
          if {$x1 < [$core xMax]} { lappend candidates [list [expr {$x1 - $x}] $x1 $y] }
          if {$y0 > [$core yMin]} { lappend candidates [list [expr {$y - $y0}] $x $y0] }
          if {$y1 < [$core yMax]} { lappend candidates [list [expr {$y1 - $y}] $x $y1] }
          lassign [lindex [lsort -real -index 0 $candidates] 0] distance x y
          set moved 1
        }
      }
      if {!$moved} break
    }
    list [expr {max([$core xMin], min([$core xMax] - 5000, $x))}] \
      [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
  }

  # The output net is not named as the buffer: with a net and an instance of
  # one name, sign-off's extraction check found those nets without
  # parasitics (run layout-7).
  proc add_buffer {master name x y input} {
    variable block
    lassign [free_point $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
  }

  proc centroid {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  }

  # A node drives the quarters of its square that hold roots. At the last
  # level a cell's roots are shared among taps of at most eight, so that no
  # tap net is much slower than the rest.
  proc add_node {level column row x y input name} {
    variable taps
    variable cells
    variable levels
    variable width
    variable height
    variable node_master
    variable top_nets
    variable tap_roots
    set span [expr {$cells >> $level}]
    set occupied 0
    foreach key [dict keys $taps] {
      lassign $key c r
      if {$c >= $column && $c < $column + $span && $r >= $row && $r < $row + $span} {
        incr occupied
      }
    }
    if {!$occupied} {
      return 0
    }

    if {$level == $levels} {
      set roots [dict get $taps [list $column $row]]
      set parts [expr {int(ceil([llength $roots] / double($tap_roots)))}]
      set index 0
      foreach part [split_sinks $roots $parts] {
        set net [add_buffer $node_master ${name}_$index {*}[centroid $part] $input]
        foreach root $part {
          [lindex $root 0] disconnect
          [lindex $root 0] connect $net
        }
        lappend top_nets $net
        incr index
      }
      return $parts
    }

    set net [add_buffer $node_master $name $x $y $input]
    lappend top_nets $net
    set half [expr {$span / 2}]
    set count 0
    foreach {dc dr} {0 0 1 0 0 1 1 1} {
      incr count [add_node [expr {$level + 1}] \
        [expr {$column + $dc * $half}] [expr {$row + $dr * $half}] \
        [expr {$x + ($dc - 0.5) * $width * $half / double($cells)}] \
        [expr {$y + ($dr - 0.5) * $height * $half / double($cells)}] \
        $net ${name}_$dc$dr]
    }
    return $count
  }

  # Masters of the same function, other drives and Vts
  proc alternatives {name} {
    if {![regexp {^(BUF|ICG)x[0-9a-z]+_ASAP7_75t_} $name -> kind]} {
      return {}
    }
    if {$kind eq "BUF"} {
      set drives {2 3 4 6f 8 12f 16f}
    } else {
      set drives {1 2 3 4 5}
    }
    set masters {}
    foreach drive $drives {
      foreach vt {SL L R} {
        set master [[ord::get_db] findMaster ${kind}x${drive}_ASAP7_75t_$vt]
        if {$master ne "NULL" && [$master getName] ne $name} {
          lappend masters $master
        }
      }
    }
    return $masters
  }

  # Balance of the branches by the timer
  # Each branch root gets the master of its own function (drive and Vt) that
  # brings the mean arrival of its registers nearest the median of the
  # roots: early ones slower, late ones faster. A second pass follows, since
  # each swap moves its neighbours' loads. No cell is added. Balancing the
  # taps first made them slow where one root under them was fast, and left
  # their slow roots late (trial cts-7g).
  #
  # Only masters that keep the slew at every pin of the branch within
  # slew_limit qualify; where none does, the one of least slew is taken.
  # Chosen by arrival alone, weak drives slowed the early branches and left
  # 232 register and macro clock pins over sign-off's 60 ps at the typical
  # corner (worst 70.8 ps, at a bank; run layout-9's tree). The session
  # times the slow and fast corners, and the slow corner's slew read 1.26
  # (a strong gate over a long net, trial layout-10a) to 1.47 (weak drives,
  # layout-9) times the typical one's, so the limit at the slow corner is
  # set for at most about 52 ps at the typical one. With a limit of 72 ps,
  # trial layout-10a left 12 pins over 60 ps at the typical corner (worst
  # 63.0 ps), all under one gate that no master brought within it.
  variable slew_limit 66.0

  proc branch_slew {pins} {
    set worst 0.0
    foreach pin $pins {
      set slew [get_property $pin slew_max_rise]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    return $worst
  }

  proc balance {} {
    variable slew_limit
    variable block
    set groups [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_leaf_* [$inst getName]]} {
          dict lappend groups $inst $pin
          break
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    foreach inst [$block getInsts] {
      if {![string match clock_macro_* [$inst getName]]} continue
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend groups $inst [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    }

    foreach pass {1 2} {
      set means [dict create]
      dict for {inst pins} $groups {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        dict set means $inst [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      }
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {[llength $sorted] / 2}]]
      set slowed 0
      set sped 0
      set over 0
      set worst_slew 0.0
      dict for {inst mean} $means {
        set pins [dict get $groups $inst]
        set slew [branch_slew $pins]
        if {abs($mean - $target) < 2.0 && $slew <= $slew_limit} continue
        set original [$inst getMaster]
        set output [sta::find_pin [$inst getName]/[expr {[string match ICG* [$original getName]] ? "GCLK" : "Y"}]]
        set base [get_property $output arrival_max_rise]
        # Candidates in order: those within the slew limit by their miss of
        # the target, then the rest by slew
        set best $original
        set best_key [list [expr {$slew > $slew_limit}] \
          [expr {$slew > $slew_limit ? $slew : abs($mean - $target)}]]
        set best_shift 0.0
        set best_slew $slew
        foreach candidate [alternatives [$original getName]] {
          $inst swapMaster $candidate
          set shift [expr {[get_property $output arrival_max_rise] - $base}]
          set candidate_slew [branch_slew $pins]
          set over_limit [expr {$candidate_slew > $slew_limit}]
          set key [list $over_limit \
            [expr {$over_limit ? $candidate_slew : abs($mean + $shift - $target)}]]
          if {[lindex $key 0] < [lindex $best_key 0] ||
              ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $candidate
            set best_key $key
            set best_shift $shift
            set best_slew $candidate_slew
          }
        }
        $inst swapMaster $best
        if {$best_shift > 0} { incr slowed }
        if {$best_shift < 0} { incr sped }
        if {$best_slew > $slew_limit} { incr over }
        set worst_slew [expr {max($worst_slew, $best_slew)}]
      }
      puts [format "Clock balance, pass %d: of %d roots, %d slowed and %d sped up toward %.1f ps (%.1f to %.1f before); %d changed roots over the slew limit of %.0f ps, worst %.1f ps" \
        $pass [dict size $means] $slowed $sped $target [lindex $sorted 0] [lindex $sorted end] \
        $over $slew_limit $worst_slew]
    }
    set worst_slew 0.0
    set over 0
    dict for {inst pins} $groups {
      set slew [branch_slew $pins]
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $slew_limit} { incr over }
    }
    puts [format "Clock balance: worst clock-pin slew %.1f ps at the slow corner, %d branches over %.0f ps" \
      $worst_slew $over $slew_limit]
  }
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
set top_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Macro halos
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {3 * $microns}]
    lappend clock_top::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Branch roots
# A gate behind another gate would be left without a driver of its own
# level, so every gate must sit on clk itself.
set roots {}
set ungated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
      error "clock_top.tcl: [$inst getName] is not clocked by clk"
    }
  }
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend roots [list $iterm $x $y]
  } else {
    lappend ungated [list $iterm $x $y]
  }
}
set gate_count [llength $roots]

# Ungated registers in groups like the gates' (group_size and span_limit
# come from cts.tcl)
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set index 0
set parts [split_sinks $ungated [expr {int(ceil([llength $ungated] / double($group_size)))}]]
foreach part [split_wide $parts $span_limit] {
  lassign [clock_top::centroid $part] x y
  set net [clock_top::add_buffer $leaf_master clock_leaf_$index $x $y $clock_net]
  foreach sink $part {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  lappend roots [list [[[$net getFirstOutput] getInst] findITerm A] [expr {round($x)}] [expr {round($y)}]]
  incr index
}
puts "Clock top: [llength $ungated] ungated registers in $index leaf groups, $gate_count clock gates"

# Macro clock pins
# cts.tcl took them off the clock. Each bank and register file gets a root
# buffer of its own beside its clock pins, from the ungated tree, since a
# macro can be written while the gate of its read registers is off.
set macro_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set macro_pins 0
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] eq "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} continue
  lassign [[lindex $pins 0] getAvgXY] found x y
  set net [clock_top::add_buffer $macro_master clock_macro_$index $x $y $clock_net]
  foreach iterm $pins {
    $iterm connect $net
  }
  set buffer [[$net getFirstOutput] getInst]
  lassign [$buffer getLocation] x y
  lappend roots [list [$buffer findITerm A] $x $y]
  incr macro_pins [llength $pins]
  incr index
}
if {$macro_pins != 9} {
  error "clock_top.tcl: $macro_pins macro clock pins on the tree, expected 9"
}

# Roots by cell of the tap grid over their bounding box
set xs [lmap root $roots {lindex $root 1}]
set ys [lmap root $roots {lindex $root 2}]
set x_min [tcl::mathfunc::min {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set clock_top::width [expr {[tcl::mathfunc::max {*}$xs] - $x_min}]
set clock_top::height [expr {[tcl::mathfunc::max {*}$ys] - $y_min}]
set cells $clock_top::cells
foreach root $roots {
  lassign $root iterm x y
  set column [expr {min($cells - 1, int(($x - $x_min) * $cells / $clock_top::width))}]
  set row [expr {min($cells - 1, int(($y - $y_min) * $cells / $clock_top::height))}]
  dict lappend clock_top::taps [list $column $row] $root
}

# Trunk from the port to the middle
# The port's driver is weak, so the first stage sits at the port; the
# others are at most 90 um apart.
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found port_x port_y
set middle_x [expr {$x_min + $clock_top::width / 2.0}]
set middle_y [expr {$y_min + $clock_top::height / 2.0}]
set length [expr {(abs($middle_x - $port_x) + abs($middle_y - $port_y)) / double($microns)}]
set stages [expr {max(1, int(ceil($length / 90.0)))}]
set net $clock_net
lappend clock_top::top_nets $net
set net [clock_top::add_buffer $top_master clock_trunk_0 \
  [expr {$port_x + 3 * $microns}] [expr {$port_y + 3 * $microns}] $net]
lappend clock_top::top_nets $net
for {set stage 1} {$stage < $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set net [clock_top::add_buffer $top_master clock_trunk_$stage \
    [expr {$port_x + $fraction * ($middle_x - $port_x)}] \
    [expr {$port_y + $fraction * ($middle_y - $port_y)}] $net]
  lappend clock_top::top_nets $net
}

# Quad tree
# The middle has a buffer for each quarter, since one buffer into four
# branches of 120 um took 60 ps (trial cts-7a).
set tap_count 0
set half [expr {$cells / 2}]
foreach {dc dr} {0 0 1 0 0 1 1 1} {
  set quarter [clock_top::add_buffer $top_master clock_top_$dc$dr $middle_x $middle_y $net]
  set count [clock_top::add_node 1 [expr {$dc * $half}] [expr {$dr * $half}] \
    [expr {$middle_x + ($dc - 0.5) * $clock_top::width / 2.0}] \
    [expr {$middle_y + ($dr - 0.5) * $clock_top::height / 2.0}] \
    $quarter clock_node_$dc$dr]
  if {$count} {
    lappend clock_top::top_nets $quarter
    incr tap_count $count
  } else {
    set buffer [[$quarter getFirstOutput] getInst]
    odb::dbNet_destroy $quarter
    odb::dbInst_destroy $buffer
  }
}
puts [format "Clock top: trunk of %d stages over %.0f um, %d taps, %d nets above the roots, %d macro clock pins" \
  $stages $length $tap_count [llength $clock_top::top_nets] $macro_pins]

# Double spacing on the top's nets, as the builder gave its upper nets
create_ndr -name clock_top -spacing {*2}
foreach net $clock_top::top_nets {
  assign_ndr -ndr clock_top -net [$net getName]
}

# The stock stage calls the tree builder next in any case. Given any net,
# even a macro root's, it puts two levels of buffers under it, so here it
# builds nothing.
rename clock_tree_synthesis clock_tree_builder
proc clock_tree_synthesis {args} {
  puts "Clock tree: built by clock_top.tcl, the tree builder is not run"
}
