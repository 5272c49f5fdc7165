set block_dir [file dirname [info script]]
source [file join $block_dir .. common.tcl]
source [file join $block_dir setup.tcl]
source [file join $flow_dir scan.tcl]

load_stage 1_floorplan
use_cells_for place
set block [ord::get_db_block]

# SUPPLIES
# Cells sit on their rails only once legalized, so the grid itself is checked
# after legalization. Here every supply pin must at least be on its net.
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
if {[llength $open_supplies]} {
  error "global: [llength $open_supplies] supply pins on no net, first [lrange $open_supplies 0 4]"
}

# SEEDED START
# Each unit starts spread over the part of the core that the floorplan gives
# it, and global placement then works from there without its own initial
# placement, which would pull the lanes together by wire length alone.
# Lanes 0 to 2 start in channel 1 over their column, the gap west of it with
# the write registers and the south strip under the real bank's write edge.
# Lane 3 starts in channel 2 east of the line buffers, the gaps beside its
# banks' port-0 corners and the north strip over its write edges. GPL fences
# take only a region's bounding box and ignore the macros inside it, so they
# cannot hold these shapes.
proc macro_box {role} {
  global macro_roles
  foreach {name pattern orient} $macro_roles {
    if {$name ne $role} continue
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        set box [$inst getBBox]
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "global: no macro for $role"
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set seed_boxes [dict create]
set west_edge $core_x0
foreach lane {0 1 2} {
  lassign [macro_box bank${lane}_real] real_x0 real_y0 real_x1 real_y1
  lassign [macro_box bank${lane}_imag] imag_x0 imag_y0 imag_x1 imag_y1
  dict set seed_boxes [format $lane_pattern $lane] [list \
    [list $west_edge $real_y1 $real_x1 $imag_y0] \
    [list $west_edge $core_y0 $real_x0 $imag_y1] \
    [list $real_x0 $core_y0 $real_x1 $real_y0]]
  set west_edge $real_x1
}
lassign [macro_box bank2_real] east_x0 east_y0 east_x1 east_y1
lassign [macro_box bank2_imag] row_b_x0 row_b_y0 row_b_x1 row_b_y1
lassign [macro_box bank3_real] real_x0 real_y0 real_x1 real_y1
lassign [macro_box bank3_imag] imag_x0 imag_y0 imag_x1 imag_y1
lassign [macro_box line0] line0_x0 line0_y0 line0_x1 line0_y1
lassign [macro_box line1] line1_x0 line1_y0 line1_x1 line1_y1
dict set seed_boxes [format $lane_pattern 3] [list \
  [list $line1_x1 $row_b_y1 $core_x1 $real_y0] \
  [list $line1_x1 $real_y0 $real_x0 $real_y1] \
  [list $real_x1 $real_y0 $imag_x0 $imag_y1] \
  [list $real_x0 $real_y1 $core_x1 $core_y1]]
dict set seed_boxes {^u_ingest\.} [list [list $core_x0 $line0_y0 $line0_x0 $core_y1]]
dict set seed_boxes {^u_config_ring\.} [list [list [expr {$core_x1 - 200000}] $real_y1 $core_x1 $core_y1]]
dict set seed_boxes {^u_(normalize|twiddle|cordic|phase_out)\.} [list [list $east_x1 $core_y0 $core_x1 $row_b_y1]]
dict set seed_boxes {^u_line_buffer\.} [list [list $line0_x1 $line0_y0 $line1_x0 $line0_y1]]
dict set seed_boxes {.} [list [list $core_x0 $row_b_y1 $line1_x1 $line0_y0]]

expr {srand(1)}
set seeded [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  dict for {pattern boxes} $seed_boxes {
    if {![regexp $pattern [$inst getName]]} continue
    set areas {}
    set total 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
      lappend areas $total
    }
    set pick [expr {rand() * $total}]
    foreach box $boxes area $areas {
      if {$pick <= $area} break
    }
    lassign $box x0 y0 x1 y1
    $inst setLocation [expr {int($x0 + rand() * ($x1 - $x0))}] [expr {int($y0 + rand() * ($y1 - $y0))}]
    $inst setPlacementStatus PLACED
    dict incr seeded $pattern
    break
  }
}
dict for {pattern count} $seeded { puts "global: $count cells seeded for $pattern" }

# RING FENCE
# config_ring is held under the ring pins at the east end of the north
# strip. Left free, its handshake with the core pulled it to the west
# corner, 2.3 mm from the pins, and ring_dout missed its 2.5 ns to the port.
# The strip has no macro there, so a single rectangle serves as the fence,
# and it is removed again after global placement.
set ring_region [odb::dbRegion_create $block ring]
$ring_region setRegionType EXCLUSIVE
odb::dbBox_create $ring_region [expr {$core_x1 - 300000}] $imag_y1 $core_x1 $core_y1
set ring_group [odb::dbGroup_create $ring_region ring]
set ring_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_config_ring\.} [$inst getName]]} {
    $ring_group addInst $inst
    incr ring_cells
  }
}
puts "global: $ring_cells config_ring cells fenced under the ring pins"

# WRITE REGISTERS
# Each bank's write data registers are held beside its port-0 corner, at the
# end of the edge that carries the data pins. Left free, they sat in the
# channel on the far side of the macro, and the global route took their
# nets straight over it (54,059 overflow against 46,584 with them held).
# The regions are inclusive and are removed after global placement.
proc hold_registers {name pattern x0 y0 x1 y1} {
  global block held_groups
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} { error "global: no cells for $name" }
  lappend held_groups [list $group $region]
  puts [format "global: %d cells of %s held at (%.0f, %.0f) to (%.0f, %.0f)" $count $name \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
}

set held_groups {}
set hold_height 60000
set west_edge $core_x0
foreach lane {0 1 2} {
  lassign [macro_box bank${lane}_real] real_x0 real_y0 real_x1 real_y1
  lassign [macro_box bank${lane}_imag] imag_x0 imag_y0 imag_x1 imag_y1
  set lane_prefix [format $lane_pattern $lane]
  hold_registers write_real_$lane ${lane_prefix}write_real_data $west_edge $core_y0 $real_x0 [expr {$real_y0 + $hold_height}]
  hold_registers write_imag_$lane ${lane_prefix}write_imag_data $west_edge [expr {$imag_y1 - $hold_height}] $imag_x0 $imag_y1
  set west_edge $real_x1
}

# Bank 3 is mirrored in row C, so its port-0 corners face the north strip.
lassign [macro_box bank3_real] real_x0 real_y0 real_x1 real_y1
lassign [macro_box bank3_imag] imag_x0 imag_y0 imag_x1 imag_y1
set lane_prefix [format $lane_pattern 3]
hold_registers write_real_3 ${lane_prefix}write_real_data [expr {$real_x0 - 60000}] $real_y1 [expr {$real_x0 + 100000}] $core_y1
hold_registers write_imag_3 ${lane_prefix}write_imag_data [expr {$imag_x0 - 50000}] $imag_y1 [expr {$imag_x0 + 100000}] $core_y1

# GLOBAL PLACEMENT
# One site of padding on each side leaves room for repair buffers.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -skip_initial_place -density $place_density -pad_left 1 -pad_right 1

# The fenced and held cells keep their places through the second pass, in
# which the regions are gone. Left free there, config_ring drifted 1.8 mm
# west of the ring pins, and ring_dout missed its budget by 1.168 ns.
set kept_cells [$ring_group getInsts]
odb::dbGroup_destroy $ring_group
odb::dbRegion_destroy $ring_region
foreach held $held_groups {
  lassign $held group region
  lappend kept_cells {*}[$group getInsts]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# GAP DENSITY
# The gaps beside the bank columns carry every crossing between the rows,
# so global placement fills them to at most 25% and the channels take the
# rest (765 overflow against 5,636 at 40% on one placement). The blockages
# are removed after a second global placement from the first one's
# positions, since the placer cannot hold regions and partial blockages
# together.
set gap_density 25
set gap_blockages {}
proc gap_blockage {x0 y0 x1 y1} {
  global block gap_blockages gap_density
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $gap_density
  lappend gap_blockages $blockage
}
set west_edge $core_x0
foreach lane {0 1 2} {
  lassign [macro_box bank${lane}_real] real_x0 real_y0 real_x1 real_y1
  lassign [macro_box bank${lane}_imag] imag_x0 imag_y0 imag_x1 imag_y1
  gap_blockage $west_edge [expr {$real_y0 + $hold_height}] $real_x0 $real_y1
  gap_blockage $west_edge $imag_y0 $imag_x0 [expr {$imag_y1 - $hold_height}]
  set west_edge $real_x1
}
lassign [macro_box bank3_real] real_x0 real_y0 real_x1 real_y1
lassign [macro_box bank3_imag] imag_x0 imag_y0 imag_x1 imag_y1
lassign [macro_box line1] line1_x0 line1_y0 line1_x1 line1_y1
gap_blockage $line1_x1 $real_y0 $real_x0 $real_y1
gap_blockage $real_x1 $imag_y0 $imag_x0 $imag_y1
puts "global: [llength $gap_blockages] gap blockages at $gap_density%"

# The north strip over the line buffers is only a few rows tall and is the
# one way past them on the north side, so global placement leaves it to
# routing. Its taps stay, so the blockage goes with the others.
set strip_blockage [odb::dbBlockage_create $block $core_x0 $line1_y1 [expr {$line1_x1 + 20000}] $core_y1]

# The north strip over the bank3 pair holds that lane's write registers and
# config_ring, both fixed in this pass. Left open, it drew a third of lane 3's
# pipeline away from its read edges in channel 2, and the global route took
# those nets over the bank3 macros and line1.
set bank3_strip_blockage [odb::dbBlockage_create $block [expr {$line1_x1 + 20000}] [expr {min($real_y1, $imag_y1)}] $core_x1 $core_y1]

foreach inst $kept_cells {
  $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -density $place_density -pad_left 1 -pad_right 1
foreach blockage [concat $gap_blockages [list $strip_blockage $bank3_strip_blockage]] {
  odb::dbBlockage_destroy $blockage
}
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
puts "global: [llength $kept_cells] fenced and held cells kept in place in the second pass"

# A placement that diverged leaves cells piled on the macros, and repair and
# legalization then take hours, so such a run stops here.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set on_macros 0
set movable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  incr movable
  lassign [$inst getLocation] x y
  foreach box $macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr on_macros; break }
  }
}
puts "place: $on_macros of $movable cells on macros after global placement"
if {$on_macros > 0.01 * $movable} { error "place: global placement did not converge" }

# SCAN CHAINS
scan_stitch clk ring_clk $scan_chains_core $scan_first_stage $out_dir/scan_chains.txt
puts [read [open $out_dir/scan_chains.txt]]

# CONSTRAINTS
global_connect
estimate_parasitics -placement
check_constraints global
report_stage global
write_db $out_dir/2_1_global.odb
