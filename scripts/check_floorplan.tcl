# Floorplan and scan targets against the databases and the flow settings
# Run from the project's root with openroad -exit -no_init; CHECK_RESULTS,
# CHECK_CONFIG, CHECK_PDN and CHECK_LIMITS name other inputs in place of the
# flow's own, and CHECK_LAYOUT names a routed database to check in place of
# the placed one.

set results build/flow/results/asap7/brehat_cfu/base
if {[info exists ::env(CHECK_RESULTS)]} { set results $::env(CHECK_RESULTS) }
set config flow/config.mk
if {[info exists ::env(CHECK_CONFIG)]} { set config $::env(CHECK_CONFIG) }
set pdn flow/scripts/pdn.tcl
if {[info exists ::env(CHECK_PDN)]} { set pdn $::env(CHECK_PDN) }
set limits signoff/brehat_cfu.limits.toml
if {[info exists ::env(CHECK_LIMITS)]} { set limits $::env(CHECK_LIMITS) }

# Targets
set target_utilization 54.0
set utilization_tolerance 1.0
set target_aspect 1.2
set aspect_tolerance 0.01
set chains 16
set pin_channel 10.0

set failures {}
set passes 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    lappend ::failures $message
  }
}

proc open_db {path} {
  if {![file exists $path]} {
    lappend ::failures "no database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Settings
set settings {}
set file [open $config]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  if {![dict exists $::settings $name]} {
    lappend ::failures "$::config sets no $name"
    return ""
  }
  dict get $::settings $name
}
check {[setting CORE_TARGET_UTILIZATION] eq $target_utilization || [setting CORE_TARGET_UTILIZATION] == $target_utilization} \
  "settings: CORE_TARGET_UTILIZATION is [setting CORE_TARGET_UTILIZATION], not $target_utilization"
check {[setting CORE_TARGET_ASPECT] ne "" && [setting CORE_TARGET_ASPECT] == $target_aspect} \
  "settings: CORE_TARGET_ASPECT is [setting CORE_TARGET_ASPECT], not $target_aspect"
check {[setting MIN_ROUTING_LAYER] eq "M2"} "settings: MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], not M2"
check {[setting MAX_ROUTING_LAYER] eq "M7"} "settings: MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not M7"
check {[setting SCAN_CHAINS] == $chains} "settings: SCAN_CHAINS is [setting SCAN_CHAINS], not $chains"
foreach layer [concat [setting IO_PLACER_H] [setting IO_PLACER_V]] {
  check {$layer in {M2 M3 M4 M5 M6 M7}} "settings: pins on $layer, above the signal layers"
}
set file [open $pdn]
set grid [read $file]
close $file
check {[regexp {define_pdn_grid -name core [^\n]*-pins M9} $grid]} "settings: the core grid's pins are not on M9"
foreach layer {M8 M9} {
  check {[regexp "add_pdn_stripe -grid core -layer $layer " $grid]} "settings: no $layer straps in the grid"
}

# Die area goal of the limits
set goals {}
set table ""
set file [open $limits]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*\[+\s*([\w.]+)} $line -> table]} {
    if {$table eq "goal"} { lappend goals {} }
  } elseif {$table eq "goal" && [regexp {^\s*(\w+)\s*=\s*"?([^"]*?)"?\s*$} $line -> key value]} {
    lset goals end [dict replace [lindex $goals end] $key $value]
  }
}
close $file
set die_area_goal {}
foreach goal $goals {
  if {[dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2"} { set die_area_goal $goal }
}
if {![dict exists $die_area_goal min] || ![dict exists $die_area_goal max] ||
    ![string is double -strict [dict get $die_area_goal min]] || ![string is double -strict [dict get $die_area_goal max]]} {
  lappend failures "limits: $limits has no die_area_um2 goal with a min and a max"
  set die_area_goal {}
}

# Floorplan
set block [open_db $results/2_floorplan.odb]
if {$block ne ""} {
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  check {abs($utilization - $target_utilization) <= $utilization_tolerance} \
    [format "floorplan: utilization %.2f %%, not %.0f +- %.0f %%" $utilization $target_utilization $utilization_tolerance]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  check {abs($aspect - $target_aspect) <= $aspect_tolerance} [format "floorplan: core aspect %.4f, not %.2f" $aspect $target_aspect]
  puts [format "floorplan: core %.3f x %.3f um, utilization %.2f %%, aspect %.4f" \
    [um $block [$core dx]] [um $block [$core dy]] $utilization $aspect]
}

# Placed or routed database
set routed [info exists ::env(CHECK_LAYOUT)]
set block [open_db [expr {$routed ? $::env(CHECK_LAYOUT) : "$results/3_place.odb"}]]
if {$block eq ""} {
  set block NULL
}
if {$block ne "NULL"} {
  set core [$block getCoreArea]
  set die [$block getDieArea]

  # Macros
  set banks {}
  set files {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} { lappend banks $inst }
    if {$master eq "fakeregfile_128x64"} { lappend files $inst }
  }
  check {[llength $banks] == 5} "macros: [llength $banks] banks, not 5"
  check {[llength $files] == 2} "macros: [llength $files] register files, not 2"
  set macros [concat $banks $files]
  set bank_bottom [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
      "macros: $name lies outside the core"
    check {[$inst getPlacementStatus] in {LOCKED FIRM}} "macros: $name is not fixed"
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      check {!([$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax])} \
        "macros: $name overlaps [$other getName]"
    }
  }
  foreach bank $banks {
    set box [$bank getBBox]
    set name [$bank getName]
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
    check {[$bank getOrient] eq "R0"} "macros: $name is [$bank getOrient], not R0 with its pins to the west"
    check {[$box yMax] == [$core yMax]} "macros: $name is not flush with the north edge of the core"
    # Pin channel
    set channel_lx [expr {[$box xMin] - round($pin_channel * [$block getDbUnitsPerMicron])}]
    check {$channel_lx >= [$core xMin]} "macros: $name has no pin channel inside the core"
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $bank} continue
      check {!([$other_box xMax] > $channel_lx && [$other_box xMin] < [$box xMin] && [$other_box yMax] > [$box yMin])} \
        "macros: [$other getName] lies in the pin channel of $name"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMax] >= [$box xMin] && [$area xMin] <= $channel_lx &&
          [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    check {$covered} "keep-outs: the pin channel of $name has no soft placement blockage"
  }
  foreach file $files {
    set box [$file getBBox]
    set name [$file getName]
    check {[$file getOrient] eq "MY"} "macros: $name is [$file getOrient], not MY with its pins to the east"
    check {[$box xMin] == [$core xMin]} "macros: $name is not flush with the west edge of the core"
    check {[$box yMax] < $bank_bottom} "macros: $name is not below the bank row"
  }

  # Rows keep off the macros
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] &&
          [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
        lappend failures "keep-outs: row [$row getName] runs under [$inst getName]"
      }
    }
  }

  # Pins by group
  proc side_of {block bterm} {
    set die [$block getDieArea]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin] [[$box getTechLayer] getName]] }
        if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin] [[$box getTechLayer] getName]] }
        if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin] [[$box getTechLayer] getName]] }
        if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin] [[$box getTechLayer] getName]] }
      }
    }
    return [list none 0 none]
  }
  set corner_reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
      }
      check {[lsort -unique $layers] eq "M9"} "pins: supply port $name is on [lsort -unique $layers], not M9"
      continue
    }
    lassign [side_of $block $bterm] side offset layer
    switch -glob -- $name {
      clk - rst_n { set wanted west
        check {$offset - [$die yMin] <= $corner_reach} "pins: $name is not at the southwest corner" }
      s_axis_* { set wanted west }
      m_axis_* { set wanted north }
      scan_* { set wanted south }
      default { set wanted none }
    }
    check {$side eq $wanted} "pins: $name is on the $side edge, not the $wanted edge"
    check {$layer in {M2 M3 M4 M5 M6 M7}} "pins: $name is on $layer"
    incr counted
  }
  puts "pins: $counted signal ports checked"

  # Outline and utilization
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} continue
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  puts [format "outline: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2), aspect %.4f, utilization %.2f %%" \
    [um $block [$die dx]] [um $block [$die dy]] [expr {[um $block [$die dx]] * [um $block [$die dy]]}] \
    [um $block [$core dx]] [um $block [$core dy]] [expr {[um $block [$core dx]] * [um $block [$core dy]]}] \
    [expr {double([$core dy]) / [$core dx]}] [expr {100.0 * $used / ([um $block [$core dx]] * [um $block [$core dy]])}]]
  check {abs(double([$core dy]) / [$core dx] - $target_aspect) <= $aspect_tolerance} \
    [format "outline: core aspect %.4f, not %.2f" [expr {double([$core dy]) / [$core dx]}] $target_aspect]
  if {[llength $die_area_goal]} {
    set die_area [expr {[um $block [$die dx]] * [um $block [$die dy]]}]
    check {$die_area >= [dict get $die_area_goal min] && $die_area <= [dict get $die_area_goal max]} \
      [format "outline: die area %.1f um2, not within %s to %s um2" $die_area \
        [dict get $die_area_goal min] [dict get $die_area_goal max]]
  }

  # Supply layers
  foreach net [$block getNets] {
    if {$routed || [$net getSigType] in {POWER GROUND}} continue
    check {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} "routing: signal net [$net getName] has wires before routing"
  }
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} { dict set supply_layers [[$wire getTechLayer] getName] 1 }
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    check {[dict exists $supply_layers $layer]} "routing: no supply wires on $layer"
  }

  # Scan chains
  proc buffer_like {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
  }
  # The SI pin and the output port that a net reaches through buffers
  proc reach {net} {
    set found_si {}
    set found_out {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
      set next {}
      foreach current $frontier {
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
          if {[string match "scan_out*" [$bterm getName]]} { lappend found_out [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found_si $inst
          } elseif {[buffer_like $inst]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          }
        }
      }
      set frontier $next
    }
    list $found_si $found_out
  }

  # Nets that rst_n reaches through buffers and inverters
  set reset_nets {}
  set frontier [list [[$block findBTerm rst_n] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [$net getName] in $reset_nets} continue
      lappend reset_nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [buffer_like [$iterm getInst]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal]} { lappend next [$out getNet] }
          }
        }
      }
    }
    set frontier $next
  }

  set on_chain {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend failures "scan: no scan_in\[$chain\] or nothing on it"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      lassign [reach $net] found_si found_out
      if {[llength $found_out]} {
        check {[llength $found_out] == 1 && [lindex $found_out 0] eq "scan_out\[$chain\]" && ![llength $found_si]} \
          "scan: chain $chain ends on [join $found_out { }] with [llength $found_si] more flops"
        break
      }
      if {[llength $found_si] != 1} {
        lappend failures "scan: chain $chain splits or stops after $length flops ([llength $found_si] next flops)"
        break
      }
      set flop [lindex $found_si 0]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend failures "scan: [$flop getName] is on chains [dict get $on_chain [$flop getName]] and $chain"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend failures "scan: [$flop getName] drives nothing on chain $chain"
        break
      }
    }
    # A chain's last flop must not be a first synchronizer stage
    if {$last ne ""} {
      set d_net [[$last findITerm D] getNet]
      check {$d_net eq "NULL" || [$d_net getName] ni $reset_nets} \
        "scan: chain $chain ends on the synchronizer's first stage [$last getName]"
    }
    puts "scan: chain $chain has $length flops"
  }
  set flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
      lappend failures "scan: [$inst getName] ($master) is not a scan flop"
    }
    if {[string match SDFH* $master]} {
      incr flops
      check {[dict exists $on_chain [$inst getName]]} "scan: [$inst getName] is on no chain"
    }
  }
  puts "scan: $flops scan flops, [dict size $on_chain] on chains"
}

# Verdict
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL ... [expr {[llength $failures] - 50}] more"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] failed, $passes passed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $passes passed"
