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
puts [format "groute: repaired and reported in %d s" [expr {[clock seconds] - $start}]]
save_stage 4_groute
