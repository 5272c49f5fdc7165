source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]
source [file join $flow_dir antenna.tcl]
source [file join $flow_dir pin_joints.tcl]

set ::clock_tree_built 1
load_stage 4_groute
set_propagated_clock [all_clocks]
set start [clock seconds]

# DETAILED ROUTE
# A route that the global route stage did not repair, because its overflow
# was over the limit, stops after iteration 7. Nets whose guides cross a
# macro cannot be finished there, and on the release run's overflow of 9,390
# each iteration took 22 to 24 minutes on 8 threads while the violations
# fell only from 199,941 to 159,254. What is left stands in the violation
# count. A repaired route stops after iteration 15: on probe B's repaired
# route the count stood at 148 after the sixteenth iteration and at 145
# after the 39th, about 80 minutes later on 8 threads. What is left goes to
# the ECO stage.
set handle [open $out_dir/4_groute.overflow]
set overflow [string trim [read $handle]]
close $handle
if {![string is integer -strict $overflow]} { error "route: no overflow figure from the global route" }
set route_options [list -output_drc $out_dir/5_route.drc.rpt -output_maze $out_dir/5_route.maze.log -verbose 1]
set handle [open $out_dir/4_groute.repaired]
set repaired [string trim [read $handle]]
close $handle
if {$repaired ni {0 1}} { error "route: no repair flag from the global route" }
if {$repaired} {
  lappend route_options -droute_end_iter 15
} else {
  lappend route_options -droute_end_iter 7
}
puts "route: global route overflow $overflow"
tee -variable route_messages [list detailed_route {*}$route_options]

# ANTENNAS
# Each round adds diodes to the nets that still break the rule, which drops
# those nets' wires, and the router routes them again among the others. On
# probe B the first round's 1,063 nets restarted the router at 58,246
# violations. Rounds run on a repaired route only, because on an overflowing
# one the repair's incremental route searches the nets near every congested
# gcell and did not end in an hour.
pad_npc_cells
set round 0
set antenna_nets [check_antennas -report_file $out_dir/5_route.antenna.rpt]
while {$repaired && $antenna_nets > 0 && $round < 3} {
  repair_antennas_in_place 1 10
  tee -variable route_messages [list detailed_route {*}$route_options]
  incr round
  set antenna_nets [check_antennas -report_file $out_dir/5_route.antenna.rpt]
  puts "route: antenna round $round leaves $antenna_nets antenna nets"
}

# ROUTING RESULT
# The router writes at most 10,000 markers of a type to its report, so the
# count is its own last figure.
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_messages]
if {![llength $counts]} { error "route: no violation count in the router's output" }
set violations [lindex $counts end]

# PIN JOINTS
# The patched area is checked again, because the patches are drawn after the
# router's last check.
lassign [patch_pin_joints $out_dir/5_route.drc.rpt] joints joint_area
if {$joints > 0} {
  drt::check_drc -box $joint_area -output_file $out_dir/5_route.joints.rpt
  puts "route: markers around the patched joints: [marker_counts $out_dir/5_route.joints.rpt]"
}

set unrouted [unrouted_nets]
puts "route: $violations router violations, $joints of them pin joints patched afterwards, $antenna_nets antenna nets, $unrouted unrouted nets after $round antenna rounds"
puts [format "route: %d s" [expr {[clock seconds] - $start}]]

global_connect
save_stage 5_route
write_def $out_dir/5_route.def
if {$unrouted > 0} { error "route: $unrouted nets have no wires" }
