source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set start [clock seconds]
set block [ord::get_db_block]

# FILL
# Plain fill cells only: decap cells placed after routing can sit too close
# to the wires over them.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# FINAL CHECKS
set problems {}
foreach net {vccd1 vssd1} {
  if {[catch {check_power_grid -net $net} message]} { lappend problems "$net grid: $message" }
}
# Antenna faults stop no stage here, so that a block with open items still
# reaches sign-off, whose antenna check judges the GDS. They are printed with
# the report's name.
set antenna_nets [check_antennas -report_file $out_dir/6_final.antenna.rpt]
if {$antenna_nets > 0} { puts "final: $antenna_nets nets break the antenna rules, listed in $out_dir/6_final.antenna.rpt" }

set unrouted [unrouted_nets]
if {$unrouted > 0} { lappend problems "$unrouted nets have no wires" }

# SAVE
# The database and DEF are written before extraction, which drops the
# router's patches from the block.
save_stage 6_final
write_def $out_dir/6_final.def

# EXTRACTED TIMING
extract_corner slow $out_dir/6_final.slow.spef
extract_corner fast $out_dir/6_final.fast.spef
read_spef -corner slow $out_dir/6_final.slow.spef
read_spef -corner fast $out_dir/6_final.fast.spef
report_tree final
report_corners final
report_stage final

# GDS
stream_gds $out_dir/6_final.def $out_dir/6_final.gds

puts [format "final: %d s" [expr {[clock seconds] - $start}]]
if {[llength $problems]} { error "final: [join $problems {; }]" }
