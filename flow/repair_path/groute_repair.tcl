source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]

set ::clock_tree_built 1
load_stage 4_1_groute
set_propagated_clock [all_clocks]
set start [clock seconds]
source $flow_dir/layer_rc_groute.tcl
source $flow_dir/groute_settings.tcl

set handle [open $out_dir/4_groute.overflow]
set overflow [string trim [read $handle]]
close $handle
if {![string is integer -strict $overflow]} { error "groute: no overflow figure from the global route" }

estimate_parasitics -global_routing
report_corners groute_before_repair

# REPAIR ON ROUTED WIRE LENGTHS
# Repair, like the antenna repair below, runs only on a route whose overflow
# is under the limit in groute_settings.tcl. Each change re-routes its nets
# with the rip-up iterations. On an overflowing route hold repair had not
# placed its first buffers after 15 minutes, and an incremental route after
# a repair that changed nothing had not ended after 22. There the routed
# block is repaired by the ECO stage.
set block [ord::get_db_block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Cells that repair left alone are locked while the new and resized ones
# are legalized. A free legalization flipped the mirrored cells back and
# moved the clock sinks off the trunk wires that groute.tcl routed, so the
# incremental route dropped 649 of those 817 wires.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

puts "groute: [wired_nets] nets with trunk wires before repair"
if {$overflow < $repair_overflow_limit} {
  use_cells_for place
  repair_electrical
  global_route -start_incremental
  legalize_changed $masters
  global_route -end_incremental {*}$route_options
  estimate_parasitics -global_routing

  # Rebuffering is left out, as at placement: its chains of buf_1 cells at
  # one spot come apart in legalization.
  repair_timing -setup -setup_margin [dict get $setup_margin grt] -repair_tns 100 -skip_buffering
  set hold_margin 0.05
  use_cells_for hold
  repair_timing -hold -hold_margin $hold_margin
  use_cells_for place
  global_route -start_incremental
  legalize_changed $masters
  global_route -end_incremental {*}$route_options
}
puts "groute: [wired_nets] nets with trunk wires after repair"

# ANTENNA CHECK
# Antennas are only reported here and repaired on the detailed wires by the
# route stage. Repaired here, the incremental route of the nets with new
# diodes moved about 2,500 nets from met3 and met4 down to met1 and raised
# the detailed router's first count by half. The trunk wires are detached
# for the check, since with them in place the check takes the block for
# detail-routed and covers only the wired nets.
set trunk_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  lappend trunk_wires $wire $net
}
check_placement -verbose
check_antennas -report_file $out_dir/4_groute.antenna.rpt
foreach {wire net} $trunk_wires {
  $wire attach $net
}

# A trunk net with a pin on a cell that repair moved or flipped is left to
# the detailed router, since its wire no longer reaches that pin.
set released 0
foreach {wire net} $trunk_wires {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
    odb::dbWire_destroy $wire
    incr released
    break
  }
}
puts "groute: $released trunk wires left to the detailed router"
puts "groute: [wired_nets] nets with trunk wires after the check"

# CHECKS AND SAVE
set handle [open $out_dir/4_groute.repaired w]
puts $handle [expr {$overflow < $repair_overflow_limit}]
close $handle
global_connect
estimate_parasitics -global_routing
check_constraints groute
report_tree groute
report_corners groute
report_stage groute
puts [format "groute: repaired and reported in %d s" [expr {[clock seconds] - $start}]]
save_stage 4_groute
