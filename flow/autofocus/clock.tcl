source [file join $flow_dir fanout.tcl]

# TREE SETTINGS
# clk enters at the mouth of the row A gap nearest the middle of the south
# edge. The macros block the rows, so the whole clk tree is laid out here
# from the macro positions: a trunk of inverters in the gaps and channels,
# taps along them, and one level of leaf buffers below each tap, each leaf
# clocking at most clock_leaf_size flops. The tree builder makes only the
# ring_clk tree.
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_tap_inverter sky130_fd_sc_hd__clkinv_8
set clock_buffers {sky130_fd_sc_hd__clkbuf_8}
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_size 24
set clock_leaf_span 150.0 ;# um, half perimeter
set clock_gate_sinks 32
set clock_gate_span 300.0 ;# um, half perimeter
set clock_gate_leaf_size 16
set clock_cluster_size 30
set clock_cluster_diameter 100
set clock_tap_pitch 250.0 ;# um
set clock_gate_direct_sinks 8
set clock_gate_direct_span 100.0 ;# um, half perimeter
set clock_macro_pins {clk0 clk1}

# MACRO CLOCK PINS
# The tree builder gives macro clock pins a tree of their own and balances
# it only coarsely against the flops. Each SRAM clock pin is therefore taken
# off the clock net while the tree is built and then joined to the leaf net
# whose driver is nearest to it, so it is timed like any flop of its channel.
proc macro_clock_pins {} {
  global clock_macro_pins
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $clock_macro_pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend pins $iterm
    }
  }
  return $pins
}

proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_pins] {
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  if {[llength $detached] != 20} {
    error "clock: expected 20 SRAM clock pins on the clock net, found [llength $detached]"
  }
  return $detached
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The design itself has no clkinv cells, so every one is part of the trunk.
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkinv_* $master]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock: [$inst getName] has no output"
}

# Leaf nets of a clock: nets reached from the root through tree buffers and
# trunk inverters alone, never through a clock gate, that drive a flop.
proc clock_leaf_drivers {root_net} {
  set drivers {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_flop 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[is_tree_buffer $inst]} {
        set out [output_iterm $inst]
        if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
        set reaches_flop 1
      }
    }
    if {$reaches_flop && $driver ne ""} { lappend drivers [list $net $driver] }
  }
  return $drivers
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm root_name
    set drivers [clock_leaf_drivers [$block findNet $root_name]]
    if {![llength $drivers]} { error "clock: no leaf net found under $root_name" }
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 0
    foreach driver $drivers {
      lassign $driver net out
      lassign [iterm_center $out] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s joins %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# ENTRY BUFFERS
# The tree builder puts its root buffer at the middle of the sinks, so the
# port itself would drive the wire from the pin to the middle of the die
# (about 1.5 ns at the slow corner). A clock buffer at the clock pin takes
# that wire instead, and the tree is built below it. ring_clk is built so.
proc insert_entry_buffers {ports} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set core [$block getCoreArea]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    set tree_net [odb::dbNet_create $block ${port}_entry]
    $tree_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $tree_net
    }
    set inst [odb::dbInst_create $block $master ${port}_entry_buffer]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $tree_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock: entry buffer for %s at (%.1f, %.1f)" $port [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# FLOORPLAN QUERIES
# Corners of the macro of a floorplan role, in database units.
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
  error "clock: no macro for $role"
}

proc middle {low high} {
  return [expr {($low + $high) / 2}]
}

# TRUNK PLAN
# Stations are the points where the trunk hands over to the taps: name,
# parent station, x, y and band. A station's own buffer sits at its parent
# and drives the wire to it, so every hop is a single strong buffer on a
# bare wire. The port feeds the junctions of both channels on the trunk
# x, and each junction feeds the far stations of its channel. Taps are the
# roots of the leaf trees, in the channels, the row gaps, the row C gaps
# and the north strip, and each tap's buffer sits at its nearest station.
proc clock_plan {} {
  global clock_tap_pitch
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_x1 [$core xMax]
  set core_y1 [$core yMax]

  lassign [macro_box bank0_real] bank0_x0 - bank0_x1 row_a_y1
  lassign [macro_box bank1_real] bank1_x0 - bank1_x1 -
  lassign [macro_box bank2_real] bank2_x0 - bank2_x1 -
  lassign [macro_box bank0_imag] - row_b_y0 - row_b_y1
  lassign [macro_box line0] line0_x0 line0_y0 line0_x1 line0_y1
  lassign [macro_box line1] line1_x0 line1_y0 line1_x1 -
  lassign [macro_box bank3_real] real3_x0 real3_y0 real3_x1 real3_y1
  lassign [macro_box bank3_imag] imag3_x0 - - -
  set row_c_y0 [tcl::mathfunc::min $line0_y0 $line1_y0 $real3_y0]

  # Bands and gaps
  set trunk_x [middle $bank1_x1 $bank2_x0]
  set channel1_y [middle $row_a_y1 $row_b_y0]
  set channel2_y [middle $row_b_y1 $row_c_y0]
  set row_a_y [middle $core_y0 $row_a_y1]
  set row_b_y [middle $row_b_y0 $row_b_y1]
  set row_c_middle [middle $row_c_y0 $real3_y1]
  set row_c_low [expr {$row_c_y0 + ($line0_y1 - $row_c_y0) / 4}]
  set row_c_high [expr {$row_c_y0 + 3 * ($line0_y1 - $row_c_y0) / 4}]
  set north_y [middle $real3_y1 $core_y1]
  set west_x [middle $core_x0 $bank0_x0]
  set gap01_x [middle $bank0_x1 $bank1_x0]
  set east_x [middle $bank2_x1 $core_x1]
  set strip_x [middle $core_x0 $line0_x0]
  set read_x [middle $line0_x1 $line1_x0]
  set line_gap_x [middle $line1_x1 $real3_x0]
  set bank3_gap_x [middle $real3_x1 $imag3_x0]

  # Stations
  set stations {}
  lappend stations [list entry port $trunk_x $channel1_y south]
  lappend stations [list channel1_west entry $gap01_x $channel1_y south]
  lappend stations [list channel1_far_west entry $west_x $channel1_y south]
  lappend stations [list channel1_east entry $east_x $channel1_y south]
  lappend stations [list riser port $trunk_x $channel2_y north]
  lappend stations [list channel2_west riser $gap01_x $channel2_y north]
  lappend stations [list channel2_far_west riser $read_x $channel2_y north]
  lappend stations [list row_c_west riser $read_x $row_c_y0 north]
  lappend stations [list channel2_east riser $east_x $channel2_y north]
  lappend stations [list north_strip riser $bank3_gap_x $north_y north]

  # Channel taps
  set taps {}
  set count [expr {max(1, round(double($core_x1 - $core_x0) / ($clock_tap_pitch * $unit)))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_x0 + int(($index + 0.5) * ($core_x1 - $core_x0) / $count)}]
    lappend taps [list channel1_$index $x $channel1_y south]
    lappend taps [list channel2_$index $x $channel2_y north]
  }

  # Gap and strip taps
  foreach {name x} [list west $west_x gap01 $gap01_x trunk $trunk_x east $east_x] {
    lappend taps [list row_a_$name $x $row_a_y south]
    lappend taps [list row_b_$name $x $row_b_y south]
  }
  foreach {name x} [list strip $strip_x read $read_x] {
    lappend taps [list row_c_${name}_low $x $row_c_low north]
    lappend taps [list row_c_${name}_high $x $row_c_high north]
  }
  lappend taps [list row_c_line_gap $line_gap_x $row_c_middle north]
  lappend taps [list row_c_bank3_gap $bank3_gap_x $row_c_middle north]
  set count [expr {max(1, round(double($core_x1 - $real3_x0) / ($clock_tap_pitch * $unit)))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$real3_x0 + int(($index + 0.5) * ($core_x1 - $real3_x0) / $count)}]
    lappend taps [list north_$index $x $north_y north]
  }
  return [list $stations $taps]
}

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc nearest {items x y} {
  set best ""
  set best_distance 0
  foreach item $items {
    lassign $item name item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# Drivers that share a station are set 20 um apart along the row, so that
# legalization does not have to push them out of one spot.
proc add_driver {port name master input x y} {
  global driver_slots
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  dict incr driver_slots "$x $y"
  set slot [dict get $driver_slots "$x $y"]
  set x [expr {$x + ($slot % 2 ? 1 : -1) * ($slot / 2) * 20 * $unit}]
  set net [odb::dbNet_create $block ${port}_$name]
  $net setSigType CLOCK
  set inst [place_buffer ${port}_${name}_driver [[ord::get_db] findMaster $master] $x $y]
  [$inst findITerm A] connect $input
  [output_iterm $inst] connect $net
  return $net
}

# A gate drives a few flops close to it directly. The tree builder would
# give them a root and leaf buffers of their own, in gaps that are full.
proc small_gated_net {net} {
  global clock_gate_direct_sinks clock_gate_direct_span
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0 || [llength $xs] > $clock_gate_direct_sinks} { return 0 }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span <= $clock_gate_direct_span * $unit}]
}

# TRUNK AND TAPS
# The trunk is built of inverters, which at the slow corner take about
# 0.45 ns on a millimetre of wire against 0.7 ns for a buffer of the same
# size. A tap or gate driver below an odd number of them is an inverter as
# well, so that every leaf tree sees the clock in its own phase.
#
# Every flop of the port's net moves to its nearest tap, and every clock
# gate to the station of that tap, where it takes the place of a tap driver
# so that its branch is as short as a flop's. Returns the tap nets and the
# gated nets that the tree builder gives leaf trees.
proc build_clock_trunk {port} {
  global clock_trunk_buffer clock_trunk_inverter clock_tap_inverter driver_slots clock_locked
  set driver_slots [dict create]
  set clock_locked {}
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [middle [$pin_box xMin] [$pin_box xMax]]
  set pin_y [middle [$pin_box yMin] [$pin_box yMax]]
  lassign [clock_plan] stations taps

  # Nearest tap and station
  set flops [dict create]
  set gates [dict create]
  set tap_station [dict create]
  foreach tap $taps {
    lassign $tap name x y band
    set candidates [lmap station [lsearch -all -inline -index 4 $stations $band] { lreplace $station 1 1 }]
    dict set tap_station $name [lindex [nearest $candidates $x $y] 0]
  }
  foreach iterm [$port_net getITerms] {
    lassign [iterm_center $iterm] sink_x sink_y
    set tap [lindex [nearest $taps $sink_x $sink_y] 0]
    if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
      dict lappend gates [dict get $tap_station $tap] $iterm
    } else {
      dict lappend flops $tap $iterm
    }
  }

  # Stations in use
  set used [dict create]
  foreach tap [dict keys $flops] {
    dict set used [dict get $tap_station $tap] 1
  }
  foreach station [dict keys $gates] {
    dict set used $station 1
  }
  foreach station [lreverse $stations] {
    lassign $station name parent
    if {[dict exists $used $name] && $parent ne "port"} { dict set used $parent 1 }
  }

  # Trunk
  set nets [dict create port $port_net]
  set places [dict create port [list $pin_x $pin_y]]
  set inversions [dict create port 0]
  set trunk 0
  foreach station $stations {
    lassign $station name parent x y
    dict set places $name [list $x $y]
    if {![dict exists $used $name]} continue
    lassign [dict get $places $parent] parent_x parent_y
    dict set nets $name [add_driver $port $name $clock_trunk_inverter [dict get $nets $parent] $parent_x $parent_y]
    dict set inversions $name [expr {[dict get $inversions $parent] + 1}]
    incr trunk
  }

  # Taps
  # A tap's driver sits at its station and drives the wire to the middle of
  # its flops, where the tree builder puts the root of the leaf tree. The
  # tree builder moves the driver of every net it builds to the middle of
  # the sinks, which would put that wire back on the trunk, so the drivers
  # are locked until the leaf trees are built.
  set leaf_nets {}
  foreach tap $taps {
    set name [lindex $tap 0]
    if {![dict exists $flops $name]} continue
    set station [dict get $tap_station $name]
    set master [expr {[dict get $inversions $station] % 2 ? $clock_tap_inverter : $clock_trunk_buffer}]
    lassign [dict get $places $station] x y
    set net [add_driver $port tap_$name $master [dict get $nets $station] $x $y]
    set driver [[$net getFirstOutput] getInst]
    $driver setPlacementStatus LOCKED
    lappend clock_locked $driver
    foreach iterm [dict get $flops $name] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaf_nets $net
  }
  set tap_count [llength $leaf_nets]

  # Clock gates
  # Where the station's clock is in phase, the gates hang on the station's
  # net itself, and otherwise on a driver of their own beside the parent.
  set gate_count 0
  dict for {station iterms} $gates {
    if {[dict get $inversions $station] % 2 == 0} {
      set net [dict get $nets $station]
    } else {
      set parent [lindex [lsearch -inline -index 0 $stations $station] 1]
      set master [expr {[dict get $inversions $parent] % 2 ? $clock_tap_inverter : $clock_trunk_buffer}]
      lassign [dict get $places $parent] x y
      set net [add_driver $port ${station}_gates $master [dict get $nets $parent] $x $y]
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
      set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
      if {![small_gated_net $gated_net]} { lappend leaf_nets $gated_net }
      incr gate_count
    }
  }
  puts [format "clock: %s trunk of %d stations, %d taps, %d clock gates on %d nets" $port \
    $trunk $tap_count $gate_count [dict size $gates]]
  return $leaf_nets
}

# CLOCK GATE COPIES
# A gate that clocks more than clock_gate_sinks flops, or flops spread over
# more than clock_gate_span, is copied, and the copies share its enable and
# test enable. Each copy takes a group of flops found by halving their box,
# and sits at the group's centre, next to its leaves.
proc split_clock_gates {max_sinks max_span} {
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL"} continue
    set net [$gclk getNet]
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend points [list $iterm $x $y]
    }
    set groups [split_by_location $points $max_sinks $max_span]
    if {[llength $groups] == 1} continue
    set master [$inst getMaster]
    set number 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
      if {$number == 0} {
        $inst setLocation $x $y
      } else {
        set clone [odb::dbInst_create $block $master [$inst getName]_$number]
        foreach pin {CLK GATE SCE} {
          [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block [$net getName]_$number]
        [$clone findITerm GCLK] connect $clone_net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr number
    }
  }
  puts "clock: $clones clock gate copies"
}

# BUILD
# The trunk, taps and leaf buffers are laid out here. The tree builder makes
# only the ring_clk tree below its entry buffer.
proc build_clock_tree {} {
  global clock_root_buffer clock_buffers clock_cluster_size clock_cluster_diameter clock_locked
  global clock_leaf_buffer clock_leaf_size clock_leaf_span clock_gate_sinks clock_gate_span clock_gate_leaf_size
  set detached [detach_macro_clocks]
  # A copy of the sequencer's arrival gate clocked its flops across the
  # sequencer through one buffer and ten leaves, and they were the latest
  # sinks, at 3.77 ns on the global route of commit c886aa6.
  split_clock_gates $clock_gate_sinks [expr {round($clock_gate_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  insert_entry_buffers ring_clk
  # A gate's own output drove up to 32 flops on the clock-first run, and
  # those flops had 0.75 ns of clock slew at ss against 0.4 ns behind the
  # taps' leaf buffers, so a gated net gets smaller leaves. Sign-off holds
  # clock slew to 150 ps at tt, which 378 pins missed at the global route
  # of commit 2533c16, behind leaves whose flops were spread along a strip
  # or a lane, so every leaf is also held to a span.
  # Every leaf gets a buffer of its own at its flops, since a tap driver
  # sits at its station and a gate's output is weak. A gate's leaves,
  # held to a span, spread over the sequencer, and the gate driving them
  # all put its flops 0.35 ns later than any tap's, so a gate drives one
  # buffer above its leaves.
  set span [expr {round($clock_leaf_span * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach net [build_clock_trunk clk] {
    if {[[[$net getFirstOutput] getInst] findITerm GCLK] ne "NULL"} {
      build_fanout_tree [$net getName] $clock_gate_leaf_size $clock_leaf_buffer $span 2
    } else {
      build_fanout_tree [$net getName] $clock_leaf_size $clock_leaf_buffer $span 1
    }
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -clk_nets ring_clk_entry \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none -dont_use_dummy_load -repair_clock_nets
  foreach inst $clock_locked {
    $inst setPlacementStatus PLACED
  }
  attach_macro_clocks $detached
}

# PORT REGISTERS
# The clk registers on the image and phase stream paths.
set clock_port_patterns {img_* phase_*}

proc port_register_clock_pins {} {
  global clock_port_patterns
  set pins {}
  foreach pattern $clock_port_patterns {
    foreach port [get_ports $pattern] {
      if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
      }
      foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell] {
          if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend pins [get_full_name $pin] }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# EARLY BRANCHES
# Sign-off also holds the port registers to within 500 ps of the mean
# arrival of every register of the clock, and the image and phase stream
# registers sit at the far ends of the trunk, about 0.45 ns above that mean
# on the tree of commit 2533c16. Each branch (a tap driver or a clock gate)
# whose earliest sink comes before a floor below the latest port register
# therefore gets a clock buffer in front of it, a round at a time. That
# raises the mean and narrows the skew, and the latest sink stays where it
# was.
set clock_floor_window 0.35 ;# ns below the latest port register
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_2

proc clock_branch {pin branches} {
  upvar $branches found
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $found $key]} { return [dict get $found $key] }
  set branch ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[get_pins -quiet $name/GCLK] ne ""} {
      set branch [get_pins $name/CLK]
    } elseif {[regexp {^clk_tap_.*_driver$} $name]} {
      set branch [get_pins $name/A]
    } elseif {[regexp {_fanout_\d+_\d+_buffer$} $name]} {
      set branch [clock_branch [get_pins $name/A] found]
    }
  }
  dict set found $key $branch
  return $branch
}

proc raise_early_branches {} {
  global clock_floor_window clock_delay_buffer
  set ports [port_register_clock_pins]
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set latency [dict create]
    foreach item [clock_sink_latencies slow] {
      lassign $item pin clock value
      if {$clock eq "clk"} { dict set latency $pin $value }
    }
    if {$round == 0} {
      set floor [expr {[tcl::mathfunc::max {*}[lmap pin $ports { dict get $latency $pin }]] - $clock_floor_window}]
    }
    set branches [dict create]
    set earliest [dict create]
    dict for {pin value} $latency {
      set branch [clock_branch [get_pins $pin] branches]
      if {$branch eq ""} continue
      set name [get_full_name $branch]
      if {![dict exists $earliest $name] || $value < [dict get $earliest $name]} { dict set earliest $name $value }
    }
    set values [dict values $latency]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set mean [expr {$total / [llength $values]}]
    puts [format "clock: early branches round %d, floor %.3f ns, sinks %.3f to %.3f ns, mean %.3f ns" $round $floor \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    # Each delay buffer sits at its branch, so that the branch's own driver
    # still drives the wire to it and the buffer only a short stub.
    set count 0
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name value} $earliest {
      if {$value >= $floor} continue
      set cell [get_cells -of_objects [get_pins $name]]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      set net_name [regsub -all {[^A-Za-z0-9_]} [get_full_name $cell] _]_delay$round
      insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $name] -net_name $net_name \
        -buffer_name ${net_name}_buffer -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
      incr count
    }
    if {$count == 0} return
    puts "clock: $count branches delayed"
    detailed_placement
  }
  puts "clock: early branches still below the floor after 10 rounds"
}

# CLOCK NET TYPE
# The global-route stage routes the nets typed CLOCK alone and first. Only
# the trunk and taps were typed so, and on the global route of commit
# 92114c6 the output of one copy of a lane's vector-copy gate took a detour
# with the signals that put its flops 0.7 ns later than at the tree stage
# (3.64 ns). Every net of the clk tree that drives a clock buffer or gate
# is therefore typed CLOCK. The leaf nets are left to the signal route:
# typed as well, they raised the overflow from 1,751 to 4,305.
proc mark_clock_nets {port} {
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $port] getNet]]
  set marked 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst] && [$inst findITerm GCLK] eq "NULL"} continue
      if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} continue
      set drives_tree 1
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} { lappend pending $next }
    }
    if {$drives_tree && [$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
  }
  puts "clock: $marked $port tree nets typed CLOCK"
}
