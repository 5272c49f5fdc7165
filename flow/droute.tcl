source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]

set ::clock_tree_built 1
load_stage 4_groute
set_propagated_clock [all_clocks]
set start [clock seconds]

# DETAILED ROUTE
# While the global route overflows, the route stops after iteration 7. Nets
# whose guides cross a macro cannot be finished there, and on the release
# run's overflow of 9,390 each iteration took 22 to 24 minutes on 8 threads
# while the violations fell only from 199,941 to 159,254. What is left
# stands in the violation count. A route without overflow runs to the end.
set handle [open $out_dir/4_groute.overflow]
set overflow [string trim [read $handle]]
close $handle
if {![string is integer -strict $overflow]} { error "route: no overflow figure from the global route" }
set route_options [list -output_drc $out_dir/5_route.drc.rpt -output_maze $out_dir/5_route.maze.log -verbose 1]
if {$overflow > 0} {
  lappend route_options -droute_end_iter 7
}
puts "route: global route overflow $overflow"
tee -variable route_messages [list detailed_route {*}$route_options]

# ANTENNAS
# Wires that the router made longer than their guides can break the ratio
# again, so the repair is followed by another route, once. It runs only on
# a clean route, since its incremental global route searches the nets near
# every congested gcell and did not end in an hour on an overflowing one.
set handle [open $out_dir/5_route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set round 0
set antenna_nets [check_antennas -report_file $out_dir/5_route.antenna.rpt]
if {$antenna_nets > 0 && $violations == 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  tee -variable route_messages [list detailed_route {*}$route_options]
  incr round
  set antenna_nets [check_antennas -report_file $out_dir/5_route.antenna.rpt]
}

# ROUTING RESULT
# The router writes at most 10,000 markers of a type to its report, so the
# count is its own last figure.
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_messages]
if {![llength $counts]} { error "route: no violation count in the router's output" }
set violations [lindex $counts end]

set unrouted [unrouted_nets]
puts "route: $violations router violations, $antenna_nets antenna nets, $unrouted unrouted nets after $round antenna rounds"
puts [format "route: %d s" [expr {[clock seconds] - $start}]]

global_connect
save_stage 5_route
write_def $out_dir/5_route.def
if {$unrouted > 0} { error "route: $unrouted nets have no wires" }
