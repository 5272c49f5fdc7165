set block_dir [file dirname [info script]]
source [file join $block_dir .. common.tcl]
source [file join $block_dir setup.tcl]
source [file join $flow_dir stages.tcl]
source [file join $flow_dir antenna.tcl]
source [file join $flow_dir pin_joints.tcl]

# A timing ECO round on the finished block: the misses that extracted
# parasitics show are repaired in place, and only the nets whose pins moved
# or changed are routed again.
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start [clock seconds]

# PARASITICS
# Sign-off's own extraction is used where it exists, else the flow's.
foreach {corner signoff_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef build/signoff/$top/parasitics/$signoff_corner.spef
  if {![file exists $spef]} { set spef $out_dir/6_final.$corner.spef }
  read_spef -corner $corner $spef
  puts "eco: $corner parasitics from $spef"
}
report_corners eco_before

# STATE BEFORE THE EDITS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS
remove_fillers
global_route -start_incremental
use_cells_for place
repair_electrical
# Rebuffering is left out, as at placement: its chains of buf_1 cells at one
# spot come apart in legalization.
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_buffering
use_cells_for hold
repair_timing -hold -hold_margin 0.02
use_cells_for place

# Unchanged cells are locked, so that legalization moves only new and
# resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# A pin that the router named in DRT-1231 on an earlier attempt has its net
# routed again from its guide.
set release_file $out_dir/7_eco.release
if {[file exists $release_file]} {
  set handle [open $release_file]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net on $pin_name to route again" }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  close $handle
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $changed instances new or changed, [dict size $touched] nets to route again"
# The block's global route overflows, so the incremental route must accept
# congestion, or it stops the round.
global_route -end_incremental -allow_congestion

# ROUTE, FILL AND SAVE
# Every iteration revisits each open violation of the block, which took 11
# to 18 minutes an iteration on a route with 45,000 of them. On a route
# that is not clean the ECO's route stops after three iterations, and the
# antenna repair, whose incremental route searches every congested gcell,
# is left out, as in the routing stage.
set handle [open $out_dir/5_route.drc.rpt]
set route_markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set eco_route_options [list -output_drc $out_dir/7_eco.drc.rpt -verbose 1]
if {$route_markers > 0} {
  lappend eco_route_options -droute_end_iter 3
}
puts "eco: the routed block's report has $route_markers router markers"

# The router stops with DRT-1231 when a worker of its first iteration holds
# a pin of a net that starts from its old wire but none of the pin's access
# points. On probe B it was a config_ring reset pin that reaches 0.055 um
# across a worker's edge, and with that pin's net routed from its guide the
# route ran. A second call in the same session starts from the first call's
# wires as well, so the pin is written down and make runs the stage again.
if {[catch {tee -variable route_messages [list detailed_route {*}$eco_route_options]} message]} {
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $route_messages -> pin_name]} { error $message }
  set handle [open $release_file a]
  puts $handle $pin_name
  close $handle
  puts "eco: DRT-1231 at $pin_name, whose net the next attempt routes from its guide"
  exit 3
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_messages]
if {![llength $counts]} { error "eco: no violation count in the router's output" }
set route_violations [lindex $counts end]
set joints [lindex [patch_pin_joints $out_dir/7_eco.drc.rpt] 0]
puts "eco: $route_violations router violations after the round, $joints of them pin joints patched afterwards"
if {$route_violations == $joints} {
  repair_antennas_in_place 1 10
  if {[check_antennas -report_file $out_dir/7_eco.antenna.rpt] > 0} {
    detailed_route {*}$eco_route_options
    patch_pin_joints $out_dir/7_eco.drc.rpt
  }
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
set unrouted [unrouted_nets]
save_stage 7_eco
write_def $out_dir/7_eco.def

extract_corner slow $out_dir/7_eco.slow.spef
extract_corner fast $out_dir/7_eco.fast.spef
read_spef -corner slow $out_dir/7_eco.slow.spef
read_spef -corner fast $out_dir/7_eco.fast.spef
report_corners eco
stream_gds $out_dir/7_eco.def $out_dir/7_eco.gds
puts [format "eco: %d s" [expr {[clock seconds] - $start}]]
if {$unrouted > 0} { error "eco: $unrouted nets have no wires" }
