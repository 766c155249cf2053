# ASAP7 cell flavours and the Vt mix limits, for the placement report and the leakage script

# Taps, fill and decap are not logic cells.
proc brehat_is_logic_master {master} {
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# The suffix of an ASAP7 master names its flavour. A cell without one is an
# error, so that no cell drops out of the shares unseen.
proc brehat_flavour {name} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    error "cell $name has no known flavour"
  }
  return [dict get {SL SLVT L LVT R RVT} $suffix]
}

proc brehat_vt_counts {block} {
  set counts [dict create SLVT 0 LVT 0 RVT 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[brehat_is_logic_master $master]} {
      dict incr counts [brehat_flavour [$master getName]]
    }
  }
  return $counts
}

# Vt mix of the specification, in percent of logic cells: SLVT at most
# VT_SLVT_MAX_PCT, RVT at least VT_RVT_MIN_PCT
proc brehat_vt_limits {} {
  set limits {}
  foreach {name default} {VT_SLVT_MAX_PCT 35.0 VT_RVT_MIN_PCT 30.0} {
    set value $default
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      set value $::env($name)
    }
    if {![string is double -strict $value] || $value < 0 || $value > 100} {
      error "$name '$value' is not a percentage"
    }
    lappend limits $value
  }
  return $limits
}

# Each share that misses its limit, none when the mix is met
proc brehat_vt_misses {counts} {
  lassign [brehat_vt_limits] slvt_max rvt_min
  set logic [tcl::mathop::+ {*}[dict values $counts]]
  if {$logic == 0} {
    return [list "no logic cells"]
  }
  set slvt [expr {100.0 * [dict get $counts SLVT] / $logic}]
  set rvt [expr {100.0 * [dict get $counts RVT] / $logic}]
  set misses {}
  if {$slvt > $slvt_max} {
    lappend misses [format "SLVT share %.2f %% is over %g %%" $slvt $slvt_max]
  }
  if {$rvt < $rvt_min} {
    lappend misses [format "RVT share %.2f %% is under %g %%" $rvt $rvt_min]
  }
  return $misses
}
