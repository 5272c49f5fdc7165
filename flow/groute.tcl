source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]

set ::clock_tree_built 1
load_stage 3_cts
set_propagated_clock [all_clocks]
set start [clock seconds]

# Global-route lengths run longer than the routed wire on met1 and met2, so
# the estimates from here on take the table calibrated for them.
source $flow_dir/layer_rc_groute.tcl

# ROUTING LAYERS
# Light adjustments, because the channels are the only routing area and
# heavier ones send more nets straight over the macros, where no track
# exists (67,437 overflow at 0.45/0.35/0.10/0.10 against 9,638 at none on
# one placement, runs/global_route.rst). They are set here and not before
# placement, because the placer reads them too and would inflate the cells.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE
# The route is kept even where it overflows, so that the later stages and
# sign-off can run. The overflow is printed and stands as an open item.
# 100 rip-up iterations left 562 of the 765 overflow that 30 left on one
# placement, for about 15 minutes more.
set route_options [list -allow_congestion -congestion_iterations 100]

# The congestion report is read together with the router's own resource
# table, and the two must agree, so that a missing or stale report cannot
# pass as zero.
proc congestion_overflow {report messages} {
  set table ""
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> table
  if {$table eq ""} { error "groute: no resource table in the router's output" }
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] { incr overflow $count }
    close $handle
  }
  if {($overflow == 0) != ($table == 0)} {
    error "groute: the congestion report gives $overflow and the router's table $table"
  }
  return $overflow
}
# CLOCK TRUNK FIRST
# Routed together with the signals, the trunk nets detoured round the
# congested gap above the clk pin and the latest sink reached 5.2 ns at
# global route, against 2.5 ns when the trunk was routed alone first
# (runs/global_route.rst). The router has no option to route a subset of
# nets, so every other net's pins are taken off for this pass and put back
# after it. The global route of the rest leaves nets that have wires alone.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend clock_nets $net }
}
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {[lsearch -exact $clock_nets $net] < 0} { lappend clock_nets $net }
}
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $clock_nets $net] >= 0} continue
  foreach iterm [$net getITerms] {
    lappend detached $iterm $net
    $iterm disconnect
  }
}
puts "groute: [llength $clock_nets] clock trunk nets routed first"
global_route -allow_congestion -congestion_iterations 30
detailed_route -output_drc $out_dir/4_groute.clock_drc.rpt -droute_end_iter 10 -verbose 0
foreach {iterm net} $detached {
  $iterm connect $net
}
set handle [open $out_dir/4_groute.clock_drc.rpt]
set clock_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unwired [llength [lmap net $clock_nets { if {[$net getWire] ne "NULL"} continue; set net }]]
puts "groute: clock trunk routed with $clock_violations violations, $unwired nets without wires"

file delete -force $out_dir/4_groute.congestion.rpt
tee -variable route_messages [list global_route {*}$route_options -congestion_report_file $out_dir/4_groute.congestion.rpt -verbose]
set overflow [congestion_overflow $out_dir/4_groute.congestion.rpt $route_messages]
set handle [open $out_dir/4_groute.overflow w]
puts $handle $overflow
close $handle
puts "groute: overflow $overflow in the congestion report"
estimate_parasitics -global_routing
report_corners groute_before_repair

# REPAIR ON ROUTED WIRE LENGTHS
# Repair, like the antenna repair below, runs only on a route without
# overflow. Each change re-routes its nets with the rip-up iterations. On an
# overflowing route hold repair had not placed its first buffers after 15
# minutes, and an incremental route after a repair that changed nothing had
# not ended after 22. There the routed block is repaired by the ECO stage.
if {$overflow == 0} {
  use_cells_for place
  repair_electrical
  global_route -start_incremental
  detailed_placement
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
  detailed_placement
  global_route -end_incremental {*}$route_options
}

# ANTENNAS
# The ratio margin leaves room for the detailed router's longer wires, and
# the SRAM inputs are protected through the gate area in their LEF copies.
# On an overflowing route the repair is skipped and the check stands as an
# open item, because its incremental route searches the nets near every
# congested gcell and ran for over an hour without ending on this block.
if {$overflow == 0} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $out_dir/4_groute.antenna.rpt

# CHECKS AND SAVE
global_connect
estimate_parasitics -global_routing
check_constraints groute
report_tree groute
report_corners groute
report_stage groute
puts [format "groute: %d s" [expr {[clock seconds] - $start}]]
save_stage 4_groute
