set block_dir [file dirname [info script]]
source [file join $block_dir .. common.tcl]
source [file join $block_dir setup.tcl]
source [file join $flow_dir outline.tcl]
source [file join $flow_dir scan.tcl]

proc um {value} { return [expr {round($value * 1000)}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Top edges of SRAMs go to the nearest allowed height in the given direction.
proc snap_top {top direction} {
  global macro_grid_step macro_grid_offset
  set steps [expr {($top - $macro_grid_offset) / $macro_grid_step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : $direction eq "down" ? floor($steps + 1e-6) : round($steps)}]
  return [expr {$steps * $macro_grid_step + $macro_grid_offset}]
}

# READ
read_tech_lef
read_corners
read_verilog $::env(NETLIST)
link_design $top

# MACRO ROLES
set macros [dict create]
foreach {role pattern orient} $macro_roles {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "floorplan: $role matches [llength $found] instances" }
  dict set macros $role [list [lindex $found 0] $orient]
}

# OUTLINE
lassign [compute_outline $macros] core_width core_height cell_area blocked_area
puts [format "floorplan: the netlist gives a core of %.2f x %.2f um, the frozen outline is %.2f x %.2f um" \
  $core_width $core_height {*}$frozen_core]
lassign $frozen_core core_width core_height
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros with halos %.0f um2" \
  $core_width $core_height $cell_area $blocked_area]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_rc

# MACRO SIZES AND HALOS
foreach role [dict keys $macros] {
  lassign [dict get $macros $role] inst orient
  lassign [placed_size $inst $orient] width height
  dict set size $role [list $width $height]
  dict set halo $role [macro_halo $inst $orient]
}
proc halo_of {role edge} { global halo; return [dict get $halo $role $edge] }
lassign [dict get $size bank0_real] bank_width bank_height
lassign [dict get $size line0] line_width line_height

# ROWS FROM SOUTH TO NORTH
# Row A sits on the south strip, which is its write edge's halo. Row C's line
# buffers sit under the north strip, which is their address edge's halo.
set top_a [snap_top [expr {$core_y0 + [halo_of bank0_real south] + $bank_height}] up]
set top_line [snap_top [expr {$core_y1 - max([halo_of line0 north], [halo_of line1 north])}] down]
set bottom_line [expr {$top_line - $line_height}]
set top_c [snap_top [expr {$bottom_line + $bank_height}] nearest]

# Channels 1 and 2 share the height left between rows A and C around row B.
set low_c [expr {min($bottom_line - max([halo_of line0 south], [halo_of line1 south]), $top_c - $bank_height - [halo_of bank3_real south])}]
set high_a [expr {$top_a + [halo_of bank0_real north]}]
set free [expr {$low_c - $high_a - $bank_height - [halo_of bank0_imag south] - [halo_of bank0_imag north]}]
if {$free < 60} { error "floorplan: channels 1 and 2 have only $free um of rows" }
set top_b [snap_top [expr {$high_a + $channel_share * $free + [halo_of bank0_imag south] + $bank_height}] nearest]

# COLUMNS
# Rows A and B share three bank columns, each with its write gap to the west.
# The east strip over both rows takes the rest.
set column_x {}
for {set lane 0} {$lane < 3} {incr lane} {
  lappend column_x [snap [expr {$core_x0 + $row_gap + $lane * ($bank_width + $row_gap)}] 0.46]
}
set east_strip [expr {$core_x1 - [lindex $column_x 2] - $bank_width}]
if {$east_strip < $bus_gap} { error "floorplan: east strip is only $east_strip um" }

# Row C: west strip, line0, shared read gap, line1, bus gap, bank3_real, bus
# gap, bank3_imag flush with its halo at the east edge.
proc gap_width {west_role east_role} {
  global bus_gap
  return [expr {max($bus_gap, [halo_of $west_role east] + [halo_of $east_role west] + 20.0)}]
}
set x_imag3 [expr {$core_x1 - [halo_of bank3_imag east] - $bank_width}]
set x_real3 [expr {$x_imag3 - [gap_width bank3_real bank3_imag] - $bank_width}]
set x_line1_end [expr {$x_real3 - [gap_width line1 bank3_real]}]
set spare [expr {$x_line1_end - $core_x0 - 2 * $line_width}]
set x_line0 [snap [expr {$core_x0 + $spare / 2}] 0.46]
set x_line1 [expr {floor(($x_line1_end - $line_width) / 0.46) * 0.46}]

set place [dict create \
  bank0_real [list [lindex $column_x 0] [expr {$top_a - $bank_height}]] \
  bank1_real [list [lindex $column_x 1] [expr {$top_a - $bank_height}]] \
  bank2_real [list [lindex $column_x 2] [expr {$top_a - $bank_height}]] \
  bank0_imag [list [lindex $column_x 0] [expr {$top_b - $bank_height}]] \
  bank1_imag [list [lindex $column_x 1] [expr {$top_b - $bank_height}]] \
  bank2_imag [list [lindex $column_x 2] [expr {$top_b - $bank_height}]] \
  line0      [list $x_line0 $bottom_line] \
  line1      [list $x_line1 $bottom_line] \
  bank3_real [list [expr {floor($x_real3 / 0.46) * 0.46}] [expr {$top_c - $bank_height}]] \
  bank3_imag [list [snap $x_imag3 0.46] [expr {$top_c - $bank_height}]]]

# MACRO PLACEMENT
set keepouts {}
dict for {role location} $place {
  lassign [dict get $macros $role] inst orient
  lassign $location x y
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[um $x] - [$box xMin]}] [expr {[um $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {[$box xMin] - [um [halo_of $role west]]}] [expr {[$box yMin] - [um [halo_of $role south]]}] \
    [expr {[$box xMax] + [um [halo_of $role east]]}] [expr {[$box yMax] + [um [halo_of $role north]]}]]
  puts [format "floorplan: %-10s %-4s at (%.2f, %.2f) halo W %.2f E %.2f S %.2f N %.2f" $role $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [halo_of $role west] [halo_of $role east] [halo_of $role south] [halo_of $role north]]
}

# ROWS AROUND THE KEEP-OUTS
# Rows are cut at every macro with its halo. A piece under 14 um would get no
# tap of its own, so it is dropped and left to routing.
set block [ord::get_db_block]
set min_row [um 14.0]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set name [$row getName]
  set box [$row getBBox]
  set row_y0 [$box yMin]
  set row_y1 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $row_y0 || $ky0 >= $row_y1} continue
    set next {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$kx1 <= $px0 || $kx0 >= $px1} { lappend next $piece; continue }
      if {$kx0 > $px0} { lappend next [list $px0 $kx0] }
      if {$kx1 < $px1} { lappend next [list $kx1 $px1] }
    }
    set pieces $next
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px0 px1
    set origin [expr {[um $core_x0] + int(ceil(($px0 - [um $core_x0]) / double($site_width))) * $site_width}]
    set sites [expr {($px1 - $origin) / $site_width}]
    if {$sites * $site_width < $min_row} continue
    odb::dbRow_create $block ${name}_$index $site $origin $row_y0 $orient HORIZONTAL $sites $site_width
    incr index
  }
}

# SCAN FLOPS
set swapped [scan_replace_flops scan_en]
puts "floorplan: $swapped flops swapped for scan flops"

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

# clk and rst_n enter at the row A gap whose mouth is nearest the middle of
# the south edge, so the clock root turns north into a channel at once.
set middle [expr {($core_x0 + $core_x1) / 2}]
set mouths {}
foreach x $column_x {
  lappend mouths [expr {$x - $row_gap / 2}]
}
set mouth [lindex [lsort -real -command [list apply {{middle a b} {
  expr {abs($a - $middle) < abs($b - $middle) ? -1 : abs($a - $middle) > abs($b - $middle) ? 1 : 0}
}} $middle] $mouths] 0]
puts [format "floorplan: clk and rst_n at x %.2f, gap mouth nearest the middle (%.2f)" $mouth $middle]

set_io_pin_constraint -pin_names {clk rst_n} -region [format "bottom:%.2f-%.2f" [expr {$mouth - 4}] [expr {$mouth + 4}]]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$mouth - $row_gap / 2 + 10}] [expr {$mouth + $row_gap / 2 - 10}]]
set_io_pin_constraint -pin_names [port_names {img_*}] \
  -region [format "left:%.2f-%.2f" $bottom_line $top_line]
set_io_pin_constraint -pin_names [port_names {phase_*}] \
  -region [format "right:%.2f-%.2f" [expr {$top_a - $bank_height}] $top_b]
set_io_pin_constraint -pin_names [port_names {ring_*}] \
  -region [format "top:%.2f-%.2f" [expr {$core_x1 - 200}] [expr {$core_x1 - 20}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# POWER GRID
source [file join $block_dir pdn.tcl]

# Every macro's supply pins must already reach the grid here, before any
# cell is placed, so an open strap stops the floorplan rather than placement.
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

# CHECKS AND SAVE
read_mode func
check_constraints floorplan 1
report_stage floorplan
save_stage 1_floorplan
