# PIN JOINTS
# A macro pin that lies across its layer's direction (the turned line
# buffers' met4 pins) is met by a wire along its edge, which overlaps the pin
# by less than the layer's width. The router marks it NS Metal and cannot mend
# it, and the GDS has a width fault there (m4.1). A patch as wide as the wire
# and as long as the pin closes each joint that the router's report names.
# Returns the number of joints patched and the box that holds them.
proc patch_pin_joints {report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle

  set pattern {violation type: NS Metal\n\tsrcs: net:(\S+)\s*\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  set patched 0
  set left 0
  set area {}
  foreach {match name x0 y0 x1 y1 layer_name} [regexp -all -inline $pattern $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} { incr left; continue }
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] mx0 my0 mx1 my1

    set pin {}
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} continue
      lassign [macro_pin_shape $iterm] pin_layer box
      if {$pin_layer ne $layer} continue
      lassign $box px0 py0 px1 py1
      if {$mx0 >= $px0 && $mx1 <= $px1 && $my0 >= $py0 && $my1 <= $py1} { set pin $box }
    }
    if {$pin eq {}} { incr left; continue }

    # The wire lies across the pin and ends inside it, at the edge that the
    # marker touches.
    lassign $pin px0 py0 px1 py1
    set width [$layer getWidth]
    if {[$layer getDirection] eq "VERTICAL" && $px1 - $px0 > $py1 - $py0} {
      if {$mx0 == $px0} {
        set patch [list [expr {$mx1 - $width}] $py0 $mx1 $py1]
      } elseif {$mx1 == $px1} {
        set patch [list $mx0 $py0 [expr {$mx0 + $width}] $py1]
      } else { incr left; continue }
    } elseif {[$layer getDirection] eq "HORIZONTAL" && $py1 - $py0 > $px1 - $px0} {
      if {$my0 == $py0} {
        set patch [list $px0 [expr {$my1 - $width}] $px1 $my1]
      } elseif {$my1 == $py1} {
        set patch [list $px0 $my0 $px1 [expr {$my0 + $width}]]
      } else { incr left; continue }
    } else { incr left; continue }

    lassign $patch qx0 qy0 qx1 qy1
    set cx [expr {($qx0 + $qx1) / 2}]
    set cy [expr {($qy0 + $qy1) / 2}]
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_append $encoder [$net getWire]
    odb::dbWireEncoder_newPath $encoder $layer ROUTED
    odb::dbWireEncoder_addPoint $encoder $cx $cy
    odb::dbWireEncoder_addRect $encoder [expr {$qx0 - $cx}] [expr {$qy0 - $cy}] [expr {$qx1 - $cx}] [expr {$qy1 - $cy}]
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
    incr patched
    if {$area eq {}} {
      set area $patch
    } else {
      lassign $area ax0 ay0 ax1 ay1
      set area [list [expr {min($ax0, $qx0)}] [expr {min($ay0, $qy0)}] [expr {max($ax1, $qx1)}] [expr {max($ay1, $qy1)}]]
    }
  }
  puts "pin joints: $patched patched, $left NS Metal markers elsewhere"
  return [list $patched $area]
}

# Layer and placed box of a macro pin drawn as one rectangle, else nothing.
proc macro_pin_shape {iterm} {
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes $box }
  }
  if {[llength $boxes] != 1} { return {} }
  set bbox [$iterm getBBox]
  return [list [[lindex $boxes 0] getTechLayer] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
}

# Router markers by type in a report, as a dict.
proc marker_counts {report} {
  set handle [open $report]
  set counts [dict create]
  foreach type [regexp -all -inline -line {^violation type: (.*)$} [read $handle]] {
    if {[string match "violation type:*" $type]} continue
    dict incr counts $type
  }
  close $handle
  return $counts
}
