set block_dir [file dirname [info script]]
source [file join $block_dir .. common.tcl]
source [file join $block_dir setup.tcl]
source [file join $flow_dir stages.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir pin_joints.tcl]
source [file join $block_dir eco_route.tcl]

set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]
set stage 7_handshake

proc eco_error {message} {
  error "handshake: $message"
}

# STATE BEFORE THE EDITS
# Every net's pins, so that the nets whose pins change are routed again. A
# pin counts by its cell type, place and orientation, so that a net keeps
# its wire where a new flop takes over a removed one's place.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The incremental global route takes the wires of every net whose pins
# were touched, so each net's wires are copied into its global wire first.
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  if {[$net getWire] eq "NULL"} continue
  set copy [odb::dbWire_create $net 1]
  $copy append [$net getWire]
}
# Each frozen cell's type, place and orientation, so that new, moved and
# resized cells can be told apart after the edits.
proc cell_site {inst} {
  return "[[$inst getMaster] getName]@[join [$inst getLocation] ,],[$inst getOrient]"
}
set frozen_sites [dict create]
foreach inst [$block getInsts] {
  dict set frozen_sites [cell_site $inst] 1
}
remove_fillers
global_route -start_incremental

# CHANGE LIST
# From eco_match.py: config_ring cells to remove, cells to add and pins of
# kept cells that move. Every other cell keeps its place and every other net
# its wires.
set handle [open $::env(ECO_CHANGES)]
set changes [split [string trim [read $handle]] "\n"]
close $handle

# A net reference is resolved before any cell is removed: a new net by its
# name, a port net by the port, and an old net through the first of its
# pins in the unit that still has a net, the driver first. The two clock
# ports are left for the clock step.
set created_nets [dict create]
proc resolve {reference} {
  global block created_nets
  set kind [lindex $reference 0]
  set name [lindex $reference 1]
  if {$kind eq "new"} {
    if {![dict exists $created_nets $name]} {
      if {[$block findNet $name] ne "NULL"} { eco_error "new net $name exists already" }
      dict set created_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $created_nets $name]
  }
  if {$kind eq "port" && $name in {clk ring_clk}} {
    return "clock:$name"
  }
  foreach pin [lrange $reference 2 end] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { return [$bterm getNet] }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { eco_error "no net for $reference" }
  return $net
}

set removals {}
set additions {}
set reconnections {}
set old_flops [dict create]
set site_candidates [dict create]
foreach line $changes {
  switch -- [lindex $line 0] {
    remove {
      lappend removals [lindex $line 1]
    }
    site {
      foreach old_name [lrange $line 2 end] {
        set old [$block findInst $old_name]
        if {$old eq "NULL"} { eco_error "no cell $old_name whose place a new flop can take" }
        set scan_in [[$old findITerm SCD] getNet]
        set far_scan_in 0
        foreach iterm [$scan_in getITerms] {
          if {[$iterm isOutputSignal] && ![string match u_config_ring.* [[$iterm getInst] getName]]} { set far_scan_in 1 }
        }
        dict set old_flops $old_name [dict create place [list {*}[$old getLocation] [$old getOrient]] \
          clock [clock_source [clock_pin $old]] falling [falling_edge $old] leaf [[clock_pin $old] getNet] \
          enable [[$old findITerm SCE] getNet] scan_in $scan_in far_scan_in $far_scan_in]
      }
      dict set site_candidates [lindex $line 1] [lrange $line 2 end]
    }
    add {
      set connections {}
      foreach {pin reference} [lindex $line 3] {
        lappend connections $pin [resolve $reference]
      }
      lappend additions [list [lindex $line 1] [lindex $line 2] $connections]
    }
    reconnect {
      lappend reconnections [list [lindex $line 1] [lindex $line 2] [resolve [lindex $line 3]]]
    }
    default {
      eco_error "unread line in the change list: $line"
    }
  }
}
puts "handshake: [llength $removals] cells to remove, [llength $additions] to add, [llength $reconnections] pins to move"

# PLACES OF REMOVED FLOPS
# A new flop takes the place of a removed flop that read the same outside
# net on the same pin, one of its own clock first, and among those one whose
# scan input comes from outside the unit. On its own clock it also takes the
# removed flop's clock leaf and place in the chain, so that its scan input,
# often a long net, keeps its pins. Any new flop on a removed place takes
# the removed flop's scan enable.
set new_clock [dict create]
foreach addition $additions {
  foreach {pin net} [lindex $addition 2] {
    if {[string match clock:* $net]} { dict set new_clock [lindex $addition 0] [string range $net 6 end] }
  }
}
set takeovers [dict create]
set taken {}
foreach same_clock {1 0} {
  dict for {name olds} $site_candidates {
    if {[dict exists $takeovers $name]} continue
    set choices {}
    foreach old_name $olds {
      if {[lsearch -exact $taken $old_name] >= 0} continue
      set same [expr {[dict get $old_flops $old_name clock] eq [dict get $new_clock $name] && ![dict get $old_flops $old_name falling]}]
      if {$same_clock && !$same} continue
      lappend choices [list [expr {!$same || ![dict get $old_flops $old_name far_scan_in]}] $old_name $same]
    }
    if {![llength $choices]} continue
    lassign [lindex [lsort -index 0 -integer $choices] 0] - old_name same
    dict set takeovers $name [dict merge [dict get $old_flops $old_name] [dict create old $old_name inherit $same]]
    lappend taken $old_name
  }
}

# SCAN LINKS OF REMOVED FLOPS
# The chain closes over a removed flop: whatever its Q fed in the chain, a
# flop's SCD, a hold buffer towards one or the scan_out port, takes the
# removed flop's SCD net instead.
proc scan_only {net} {
  set seen {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $current] >= 0} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} continue
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [$other getNet] }
      }
      if {![regexp {__(buf|dlygate\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]] || [llength $outputs] != 1} { return 0 }
      lappend frontier [lindex $outputs 0]
    }
  }
  return 1
}

set inherited_by [dict create]
dict for {name takeover} $takeovers {
  if {[dict get $takeover inherit]} { dict set inherited_by [dict get $takeover old] $name }
}
set chain_successors [dict create]
set relinked 0
foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { eco_error "no cell $name to remove" }
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} continue
  set before [$scd getNet]
  set q [[$inst findITerm Q] getNet]
  set inherit [expr {[dict exists $inherited_by $name] && ![llength [$q getBTerms]]}]
  if {[dict exists $inherited_by $name] && !$inherit} { dict set takeovers [dict get $inherited_by $name] inherit 0 }
  foreach iterm [$q getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set pin [[$iterm getMTerm] getName]
    set chain_link 0
    if {$pin eq "SCD"} {
      set chain_link 1
    } elseif {[$iterm isInputSignal] && [regexp {__(buf|dlygate\w*|clkdlybuf\w*)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set output ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal]} { set output [$other getNet] }
      }
      if {$output ne "" && $output ne "NULL" && [scan_only $output]} { set chain_link 1 }
    }
    if {$chain_link && $inherit} {
      dict lappend chain_successors [dict get $inherited_by $name] $iterm
    } elseif {$chain_link} {
      $iterm disconnect
      $iterm connect $before
      incr relinked
    }
  }
  foreach bterm [$q getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    $bterm disconnect
    $bterm connect $before
    incr relinked
  }
}

# REMOVE, ADD AND MOVE
foreach name $removals {
  odb::dbInst_destroy [$block findInst $name]
}

# A new cell keeps its name unless a kept cell holds it.
set added {}
set clock_of [dict create]
foreach addition $additions {
  lassign $addition name master_name connections
  set twin [scan_twin $master_name]
  if {$twin ne ""} { set master_name $twin }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { eco_error "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} {
    regsub {^u_config_ring\.} $name {u_config_ring.eco_} name
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    if {[string match clock:* $net]} {
      dict set clock_of $inst [string range $net 6 end]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_error "$master_name has no pin $pin" }
    $iterm connect $net
  }
  lappend added $inst
}

set inherited 0
dict for {name takeover} $takeovers {
  if {![dict get $takeover inherit]} continue
  set inst [$block findInst $name]
  [$inst findITerm SCD] connect [dict get $takeover scan_in]
  [$inst findITerm SCE] connect [dict get $takeover enable]
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} { eco_error "$name has no output net for the chain" }
  foreach iterm [expr {[dict exists $chain_successors $name] ? [dict get $chain_successors $name] : {}}] {
    $iterm disconnect
    $iterm connect $q
  }
  incr inherited
}

foreach reconnection $reconnections {
  lassign $reconnection name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  if {[string match clock:* $net]} { eco_error "a kept cell's clock moves: $name/$pin" }
  $iterm disconnect
  $iterm connect $net
}

# Cells that the removed ones left driving nothing go as well: repair
# buffers inside the unit.
set swept 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|inv|dlygate\w*)_\d+$} $master]} continue
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq ""} continue
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    puts "handshake: [$inst getName] ($master) drives nothing and is removed"
    odb::dbInst_destroy $inst
    incr swept
    set again 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "handshake: $relinked scan links closed over removed flops, $swept cells left driving nothing removed"

# FIRST PLACES
# A new cell starts at the mean place of the unit's cells on its nets,
# leaving out wide nets such as resets and the scan enable, and again once
# its new neighbours have places. Cells of other units are left out, since
# a port net or a far unit drew new cells across the die. The legalizer
# then finds the rows.
proc mean_place {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
      lassign [dict get $placed $neighbour] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
set unit_x 0
set unit_y 0
set unit_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  if {![string match u_config_ring.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict set placed $inst [list $x $y]
  set unit_x [expr {$unit_x + $x}]
  set unit_y [expr {$unit_y + $y}]
  incr unit_count
}
set unit_place [list [expr {$unit_x / $unit_count}] [expr {$unit_y / $unit_count}]]
for {set pass 0} {$pass < 3} {incr pass} {
  set next [dict create]
  foreach inst $added {
    set place [mean_place $inst $placed]
    if {$place eq {}} { set place $unit_place }
    dict set next $inst $place
  }
  foreach inst $added {
    dict set placed $inst [dict get $next $inst]
  }
}
foreach inst $added {
  lassign [dict get $placed $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A new flop that takes over a removed flop's place stays there.
set taken_over {}
dict for {name takeover} $takeovers {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lsearch -exact $added $inst] < 0} { eco_error "no new flop $name for a removed flop's place" }
  lassign [dict get $takeover place] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend taken_over $inst
}
puts "handshake: [llength $taken_over] new flops on removed flops' places, $inherited of them in the removed flop's place in the chain"

# CLOCKS
# Each new flop takes the leaf of the nearest kept flop of its clock and
# edge. Where a leaf would gain more than four sinks, its new sinks get a
# leaf buffer of their own, a copy of the leaf's driver, so that no leaf's
# slew grows much over what the tree was built for. The copy hangs on the
# leaf itself rather than beside the driver, because the tree's upper nets
# are long frozen nets that would otherwise be routed again.
proc nearest_kept_flop {inst clock_name kept} {
  lassign [$inst getLocation] x y
  set falling [falling_edge $inst]
  set best ""
  set best_distance ""
  foreach candidate $kept {
    if {[lindex $candidate 1] ne $clock_name || [lindex $candidate 2] != $falling} continue
    lassign [lindex $candidate 3] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [lindex $candidate 0]
      set best_distance $distance
    }
  }
  if {$best eq ""} { eco_error "no kept flop on $clock_name for [$inst getName]" }
  return $best
}

set kept_flops {}
foreach inst [scan_flops] {
  if {[lsearch -exact $added $inst] >= 0} continue
  lappend kept_flops [list $inst [clock_source [clock_pin $inst]] [falling_edge $inst] [$inst getLocation]]
}
set by_leaf [dict create]
set leaves_kept 0
dict for {inst clock_name} $clock_of {
  if {[dict exists $takeovers [$inst getName]] && [dict get $takeovers [$inst getName] inherit]} {
    [clock_pin $inst] connect [dict get $takeovers [$inst getName] leaf]
    incr leaves_kept
    continue
  }
  set neighbour [nearest_kept_flop $inst $clock_name $kept_flops]
  dict lappend by_leaf [[clock_pin $neighbour] getNet] [list $inst $neighbour]
}
set leaf_buffers 0
dict for {leaf members} $by_leaf {
  set target $leaf
  if {[llength $members] > 4} {
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { eco_error "leaf [$leaf getName] has no driver" }
    set parent $leaf
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 0] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_handshake"]
    set target [odb::dbNet_create $block "[$leaf getName]_handshake"]
    $target setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $parent }
      if {[$iterm isOutputSignal]} { $iterm connect $target }
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr leaf_buffers
  }
  foreach member $members {
    [clock_pin [lindex $member 0]] connect $target
  }
}
puts "handshake: [dict size $clock_of] new flops, $leaves_kept on the leaf of the flop whose place they took, the others on [dict size $by_leaf] leaves, $leaf_buffers new leaf buffers"

# LEGALIZATION
# Only the new cells move. The tie cells and and2_0 cells among them keep a
# site free on each side, as in the frozen flow's legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 && [lsearch -exact $taken_over $inst] < 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set padded {}
foreach inst $added {
  if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}} { lappend padded [$inst getName] }
}
if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
detailed_placement -max_displacement {200 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SCAN
# A new flop enters the chain of the nearest kept flop of its clock and edge,
# ahead of that flop, so no chain ends on a new flop. Its scan enable comes
# from the nearest kept flop whose scan enable net serves only the unit, so
# that no scan enable net that runs on to other units gains loads. A flop on
# a removed flop's place takes that flop's scan enable.
proc unit_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match u_config_ring.* [[$iterm getInst] getName]]} { return 0 }
  }
  return 1
}

set enable_flops {}
foreach candidate $kept_flops {
  set inst [lindex $candidate 0]
  if {![string match u_config_ring.* [$inst getName]]} continue
  set enable [[$inst findITerm SCE] getNet]
  if {$enable ne "NULL" && [unit_only $enable]} { lappend enable_flops [list $inst [$inst getLocation] $enable] }
}
if {![llength $enable_flops]} { eco_error "no scan enable net that serves only config_ring" }
proc nearest_enable {inst} {
  global enable_flops
  lassign [$inst getLocation] x y
  set best ""
  foreach candidate $enable_flops {
    lassign [lindex $candidate 1] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $candidate 2]] }
  }
  return [lindex $best 1]
}

# A new flop goes ahead of the nearest kept flop whose scan input net lies
# inside the unit, so that no long net changes its pins.
set local_kept_flops {}
foreach candidate $kept_flops {
  set inst [lindex $candidate 0]
  if {![string match u_config_ring.* [$inst getName]]} continue
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL" || [llength [$scan_in getBTerms]]} continue
  set local 1
  foreach iterm [$scan_in getITerms] {
    if {![string match u_config_ring.* [[$iterm getInst] getName]]} { set local 0 }
  }
  if {$local} { lappend local_kept_flops $candidate }
}

set stitched 0
foreach inst $added {
  if {![dict exists $clock_of $inst]} continue
  if {[dict exists $takeovers [$inst getName]] && [dict get $takeovers [$inst getName] inherit]} continue
  set neighbour [nearest_kept_flop $inst [dict get $clock_of $inst] $local_kept_flops]
  set scd [$neighbour findITerm SCD]
  set previous [$scd getNet]
  $scd disconnect
  [$inst findITerm SCD] connect $previous
  $scd connect [[$inst findITerm Q] getNet]
  if {[dict exists $takeovers [$inst getName]]} {
    [$inst findITerm SCE] connect [dict get $takeovers [$inst getName] enable]
  } else {
    [$inst findITerm SCE] connect [nearest_enable $inst]
  }
  incr stitched
}

# The stitching report that the scan shift check reads, traced from each
# scan_in through SCD pins and any buffer on the way.
proc chain_next {net end} {
  set seen {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[lsearch -exact $seen $current] >= 0} continue
    lappend seen $current
    if {[lsearch -exact [lmap bterm [$current getBTerms] { $bterm getName }] $end] >= 0} { return [list end $current] }
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__(buf|dlygate\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} continue
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend frontier [$other getNet] }
      }
    }
  }
  return {}
}

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in*}]]
set handle [open $out_dir/$stage.scan_chains.txt w]
for {set number 0} {$number < $chain_count} {incr number} {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set flops {}
  set falling ""
  set end "scan_out\[$number\]"
  while {1} {
    set step [chain_next $net $end]
    if {$step eq {}} { eco_error "chain $number ends at net [$net getName] without reaching $end" }
    lassign $step kind object
    if {$kind eq "end"} break
    if {[falling_edge $object]} { set falling [llength $flops] }
    lappend flops $object
    set net [[$object findITerm Q] getNet]
    if {[llength $flops] > 5000} { eco_error "chain $number does not end" }
  }
  set line "chain $number clock [clock_source [clock_pin [lindex $flops 0]]] length [llength $flops] last [[lindex $flops end] getName]"
  if {$falling ne ""} { append line " falling $falling" }
  puts $handle $line
  puts "handshake: $line"
}
close $handle
puts "handshake: $stitched new flops stitched"

# ELECTRICAL
# The new cells come from a synthesis that sized them for no wire, so the
# new and changed nets get the frozen flow's slew and capacitance repair on
# placement estimates. Every net that keeps its pins is dont_touch, and so
# is every old cell that drives a changed net, so that no frozen cell is
# resized. Old cells that only load a changed net stay free, because a
# dont_touch load stops the resizer from buffering the net (RSZ-3006).
proc hold_frozen {flag} {
  global block pins_before added
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set kept [expr {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [net_pins $net]}]
    if {$kept} {
      $net setDoNotTouch $flag
      incr count
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      if {[lsearch -exact $added [$iterm getInst]] < 0} { [$iterm getInst] setDoNotTouch $flag }
    }
  }
  return $count
}

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair $inst [[$inst getMaster] getName]
}
hold_frozen 1
estimate_parasitics -placement
repair_electrical
hold_frozen 0
set repair_cells {}
set resized 0
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair $inst]} {
    lappend repair_cells $inst
    lappend added $inst
    continue
  }
  if {[dict get $before_repair $inst] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {200 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "handshake: [llength $repair_cells] buffers and $resized resized cells from the electrical repair"

# HOLD
# The new paths get hold repair on placement estimates, with twice the clock
# tree stage's margin, because they are never repaired on routed wire: with
# 50 ps a new scan link ended at 38 ps in sign-off's fast corner. Placement
# estimates also put some frozen scan paths under the margin, which the
# routed block meets, so the frozen nets and cells stay dont_touch here too.
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold $inst 1
}
hold_frozen 1
estimate_parasitics -placement
use_cells_for hold
repair_timing -hold -hold_margin 0.1
use_cells_for place
hold_frozen 0
set locked {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold $inst]} {
    incr hold_cells
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {200 200}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "handshake: $hold_cells hold cells"

# NETS TO ROUTE AGAIN
# Every net whose pins changed is routed again, and every other net gets
# its wires back from the copy.
global_route -end_incremental -allow_congestion
set rerouted 0
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set copy [$net getGlobalWire]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    if {$copy eq "NULL"} continue
    if {[$net getWire] eq "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append $copy
      incr restored
    }
    odb::dbWire_destroy $copy
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {$copy ne "NULL"} { odb::dbWire_destroy $copy }
  incr rerouted
}

# FROZEN WIRES BESIDE NEW CELLS
# The legalizer puts new cells on free sites, and a frozen met1 wire can run
# across such a site. It then touches the cell's met1 pin or inner met1, or
# passes closer than the met1 spacing, and the router's markers miss it
# because the cell's shapes belong to no wire. Such a net is routed again
# with the changed nets.
proc placed_box {inst box} {
  set bbox [$inst getBBox]
  set x [$bbox xMin]
  set y [$bbox yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch -- [$inst getOrient] {
    R0 { set rect [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { set rect [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { set rect [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { set rect [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { eco_error "[$inst getName]: orientation [$inst getOrient] is not handled" }
  }
  return [list [$box getTechLayer] {*}$rect]
}

# Cell shapes are sorted into 10 um bins, and a wire's met1 rectangles,
# its via pads too, are compared with the shapes in the bins they touch.
proc bins_of {x0 y0 x1 y1} {
  set bins {}
  for {set i [expr {$x0 / 10000}]} {$i <= $x1 / 10000} {incr i} {
    for {set j [expr {$y0 / 10000}]} {$j <= $y1 / 10000} {incr j} {
      lappend bins $i,$j
    }
  }
  return $bins
}

proc wire_near_shapes {net bins layer clearance} {
  set name [$net getName]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin [$net getWire]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {!$near && [$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set rects {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set point [odb::dbWirePathShape_point_get $path_shape]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          lappend rects [list [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        foreach bin [bins_of [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]] {
          if {![dict exists $bins $bin]} continue
          foreach cell_shape [dict get $bins $bin] {
            lassign $cell_shape pin_net a0 b0 a1 b1
            if {$pin_net eq $name} continue
            if {$x1 + $clearance > $a0 && $x0 - $clearance < $a1 && $y1 + $clearance > $b0 && $y0 - $clearance < $b1} {
              set near 1
              break
            }
          }
          if {$near} break
        }
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $near
}

set tech [$db getTech]
set met1 [$tech findLayer met1]
set clearance [$met1 getSpacing]
set cell_shapes {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_sites [cell_site $inst]]} continue
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend cell_shapes [list $net_name {*}[placed_box $inst $box]]
      }
    }
  }
  foreach box $boxes {
    lappend cell_shapes [list "" {*}[placed_box $inst $box]]
  }
}
set bins [dict create]
foreach shape $cell_shapes {
  lassign $shape net_name layer x0 y0 x1 y1
  if {$layer ne $met1} continue
  foreach bin [bins_of $x0 $y0 $x1 $y1] {
    dict lappend bins $bin [list $net_name $x0 $y0 $x1 $y1]
  }
}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[wire_near_shapes $net $bins $met1 $clearance]} { lappend crossing $net }
}
foreach net $crossing {
  if {[$net getSigType] eq "CLOCK"} { eco_error "clock net [$net getName] runs beside a new cell" }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "handshake: [llength $crossing] frozen nets run on met1 across or beside new cells and are routed again: [lmap net $crossing { $net getName }]"

# A pin that stopped the router with DRT-1231 on an earlier attempt has its
# net routed again from its guide, as in the timing ECO stage.
set release_file $out_dir/$stage.release
if {[file exists $release_file]} {
  set handle [open $release_file]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_error "no net on $pin_name to route again" }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  close $handle
}
puts "handshake: $rerouted nets to route, $restored nets given their wires back after the global route"

# ROUTE
save_stage ${stage}_edit
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  dict set routed_nets [$net getName] $net
}
set violations [route_changed_nets $out_dir/$stage.drc.rpt]
set handle [open $out_dir/$stage.routed_nets w]
puts $handle [join [dict keys $routed_nets] "\n"]
close $handle
puts "handshake: $violations router violations on the routed nets"
save_stage ${stage}_route
