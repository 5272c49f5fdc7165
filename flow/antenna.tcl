# ANTENNA REPAIR IN PLACE
# The repair legalizes its diodes after each iteration. Left free, that
# moved or flipped 27,258 cells of the block, and with every cell locked it
# still flipped 673 of them, whose pins then lay off the wires already
# routed to them (DRT-1231 in the detailed route). Cells are locked for the
# repair, and each one that kept its place gets its orientation back.
proc repair_antennas_in_place {iterations ratio_margin} {
  set block [ord::get_db_block]
  set places [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $iterations -ratio_margin $ratio_margin
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] eq $orient} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  puts "antenna: $restored cells flipped back after the repair"
  return $restored
}
