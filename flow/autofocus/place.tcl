set block_dir [file dirname [info script]]
source [file join $block_dir .. common.tcl]
source [file join $block_dir setup.tcl]

load_stage 2_1_global
use_cells_for place

# SCAN ENABLE AND RESET TREES
# scan_en reaches every flop and clock gate, and the synchronized core reset
# about 550 reset pins across the die. Each gets a buffer tree by location
# before repair, which would otherwise grow it one buffer at a time; repair
# made the reset a chain of ten buffers, 5 ns from the synchronizer to the
# last pin.
source [file join $flow_dir fanout.tcl]
build_fanout_tree scan_en 40 sky130_fd_sc_hd__buf_8
build_fanout_tree core_rst_n 24 sky130_fd_sc_hd__buf_8

# PORTS AND TIES
# Repair leaves a net driven by a port or by one tie cell alone, so every
# port gets its own buffer and every tied pin its own tie cell beside it. On
# the second release run one conb_1 held 30 pins low and another 46 high,
# each net spanning about 3.9 mm, and the scan_in ports reached their
# chains' first flops on bare wire, all far over the slew limit at sign-off.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_electrical

# SETUP REPAIR
# Sizing, pin swaps and cloning on the placed wires, against the placement
# margin. Rebuffering is left out here: it strung about 40 buf_1 cells on
# one carry path at a single spot, which legalization then spread into a
# path 7 ns longer than the one that it repaired.
repair_timing -setup -setup_margin [dict get $setup_margin place] -repair_tns 100 -skip_buffering
write_db $out_dir/2_2_repair.odb

# Repair drops wire buffers along nets that cross the macros, up to 340 um
# from the nearest row, so legalization may move cells that far.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {800 500}
optimize_mirroring
check_placement -verbose
write_db $out_dir/2_3_detail.odb

# SUPPLIES AND CONSTRAINTS
global_connect
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}
estimate_parasitics -placement
read_mode func
check_constraints place
report_stage place
save_stage 2_place
write_def $out_dir/2_place.def
