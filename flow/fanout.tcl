# HIGH-FANOUT TREES
# repair_design estimates a net's parasitics again after every buffer that
# it adds, which on a net with thousands of pins (scan_en) takes most of an
# hour. Such a net is split here first, by location: its sinks are halved
# along the longer side of their bounding box until a group holds at most
# leaf_size pins, each group gets a buffer at its centre, and the buffers
# are grouped again the same way up to the driver.
proc split_by_location {points leaf_size {max_span 0}} {
  if {[llength $points] <= 1} { return [list $points] }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $leaf_size && ($max_span == 0 || $width + $height <= $max_span)} { return [list $points] }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $leaf_size $max_span] \
    [split_by_location [lrange $sorted $half end] $leaf_size $max_span]]
}

# A leaf group may also be held to a half-perimeter of max_span database
# units, which splits a spread group below leaf_size, and min_levels levels
# are built even where one group would do.
proc build_fanout_tree {net_name leaf_size buffer_name {max_span 0} {min_levels 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} { error "fanout: no cell $buffer_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "fanout: no net $net_name" }

  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend points [list $iterm $x $y]
  }
  set level 0
  set buffers 0
  set span $max_span
  while {$level < $min_levels || [llength [split_by_location $points $leaf_size $span]] > 1} {
    set next {}
    set number 0
    foreach group [split_by_location $points $leaf_size $span] {
      set name [format "%s_fanout_%d_%d" $net_name $level $number]
      set group_net [odb::dbNet_create $block $name]
      set inst [odb::dbInst_create $block $master ${name}_buffer]
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $group_net
      set input [$inst findITerm A]
      $input connect $net
      lappend next [list $input [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
      incr number
      incr buffers
    }
    set points $next
    set span 0
    incr level
  }
  puts "fanout: $net_name split by $buffers buffers in $level levels"
}
