# Grouping by location, shared by the scan enable tree at placement
# (scan_enable_tree.tcl) and by the clock gate clones and the scan enable
# below the side leaves in the tree stage (cts.tcl)
#
# A sink is a list {item x y}, with x and y in database units, as the
# clock tree's scripts (clock_top.tcl) take it too.

# Groups by recursive bisection, each cut across the wider side
proc split_sinks {sinks parts} {
  if {$parts <= 1} {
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

# Halves any group whose half perimeter exceeds `limit` until none does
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

proc scan_enable_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_enable_sink {iterm} {
  concat [list $iterm] [scan_enable_centre [$iterm getInst]]
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 963 "no master $name"
  }
  return $master
}

# One buffer for each group of at most `size` input pins, at the group's
# centroid, driving the group on a net named scan_en_<level>_<index>, which
# is made dont_touch when `keep` is 1. With `limit` above 0, a group whose
# half perimeter exceeds it is halved again. Returns the buffers' inputs as
# sinks.
proc buffer_groups {sinks size master level keep {limit 0}} {
  set block [ord::get_db_block]
  set parts [expr {max(1, int(ceil([llength $sinks] / double($size))))}]
  set groups [split_sinks $sinks $parts]
  if {$limit > 0} {
    set groups [split_wide $groups $limit]
  }
  set parts [llength $groups]
  set drivers {}
  set index 0
  set sizes {}
  foreach group $groups {
    lappend sizes [llength $group]
    set name scan_en_${level}_$index
    set buffer [odb::dbInst_create $block $master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach member $group {
      lassign $member iterm member_x member_y
      incr x $member_x
      incr y $member_y
      $iterm connect $net
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    $net setDoNotTouch $keep
    lappend drivers [list [$buffer findITerm A] [expr {$x + [$master getWidth] / 2}] \
      [expr {$y + [$master getHeight] / 2}]]
    incr index
  }
  puts [format "Scan enable tree: %-8s %4d x %s, %d to %d loads each" $level $parts [$master getName] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]
  return $drivers
}
