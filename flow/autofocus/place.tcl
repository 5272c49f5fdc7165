set block_dir [file dirname [info script]]
source [file join $block_dir .. common.tcl]
source [file join $block_dir setup.tcl]

load_stage 2_1_global
use_cells_for place

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. It gets a buffer tree by
# location before repair, which would otherwise grow it one buffer at a time.
source [file join $flow_dir fanout.tcl]
build_fanout_tree scan_en 40 sky130_fd_sc_hd__buf_8

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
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
