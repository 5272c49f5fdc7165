source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir $::env(TOP) clock.tcl]
source [file join $flow_dir stages.tcl]

load_stage 2_place
set block [ord::get_db_block]
set start [clock seconds]

# CLOCK TREE
# Clock buffers are allowed only while the tree is built.
use_cells_for cts
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
build_clock_tree
set_propagated_clock [all_clocks]
detailed_placement
raise_early_branches
mark_clock_nets clk
estimate_parasitics -placement
report_tree cts_tree

# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again before any timing repair.
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_before_repair

# SETUP REPAIR
use_cells_for place
repair_electrical
# Rebuffering is left out, as at placement: its chains of buf_1 cells at one
# spot come apart in legalization.
repair_timing -setup -setup_margin [dict get $setup_margin cts] -repair_tns 100 -skip_buffering
detailed_placement
estimate_parasitics -placement

# HOLD REPAIR
# Delay cells are allowed only here. The margin covers the gap between the
# placement estimate and extracted wires at the fast corner.
set hold_margin 0.05
use_cells_for hold
repair_timing -hold -hold_margin $hold_margin
use_cells_for place
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
estimate_parasitics -placement
check_constraints cts
report_tree cts
report_corners cts
report_stage cts
puts [format "cts: %d s" [expr {[clock seconds] - $start}]]
save_stage 3_cts
