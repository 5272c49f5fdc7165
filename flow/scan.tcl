# SCAN FLOP SWAP
# Each plain flop becomes its scan twin with the same drive. The instance keeps
# its name and nets, SCE goes to scan_en, and SCD waits for stitching.
proc scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> base drive]} {
    return sky130_fd_sc_hd__s${base}_$drive
  }
  return ""
}

proc scan_replace_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan: no scan twin $twin_name" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr swapped
  }
  return $swapped
}

# CLOCK DOMAINS
# A flop's domain is the clock port its CLK pin traces back to, through clock
# gates and any single-input buffer or inverter.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      set next [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { lappend inputs $candidate }
      }
      if {[llength $inputs] == 1} { set next [lindex $inputs 0] }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend flops $inst }
  }
  return $flops
}

proc falling_edge {inst} {
  return [expr {[$inst findITerm CLK_N] ne "NULL"}]
}

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
  return $pin
}

# STITCHING
# Chains 0 to core_chains-1 share the core flops, cut from one serpentine
# order over bands of the core so that neighbours in a chain are neighbours
# on the die. The last chain holds the ring flops, with the falling-edge
# one inside it after its nearest rising-edge neighbour. At either end it
# would leave 2.5 ns of the 22.5 ns port budget in shift, since the ring
# pins are far from the scan pins. Behind a rising-edge flop it shifts in
# the same cycle and acts as a lockup stage, so the chain shifts one cycle
# fewer than it has flops. No chain ends on a synchronizer's first stage,
# because that stage would then drive a port as well as the next flop.
proc serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc move_first_stage_from_end {chain pattern} {
  set last [lindex $chain end]
  if {![regexp $pattern [$last getName]]} { return $chain }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp $pattern [[lindex $chain $index] getName]]} {
      set other [lindex $chain $index]
      return [lreplace [lreplace $chain $index $index $last] end end $other]
    }
  }
  error "scan: every flop of a chain is a synchronizer first stage"
}

proc nearest_flop {chain inst} {
  lassign [$inst getLocation] x y
  set best 0
  set best_distance ""
  for {set index 0} {$index < [llength $chain]} {incr index} {
    lassign [[lindex $chain $index] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

proc connect_chain {number chain} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} { error "scan: [$inst getName] has no Q net" }
  }

  # scan_out is tied low in the RTL, through a tie cell and the buffer that
  # synthesis put before the port. The port takes the chain's last Q, and
  # the cells left driving nothing are removed, the tie cell only when no
  # other pin uses it.
  set port [$block findBTerm "scan_out\[$number\]"]
  set old [$port getNet]
  $port disconnect
  remove_undriven_cone $old
  $port connect $previous
}

proc remove_undriven_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set master [[$driver getMaster] getName]
    if {![string match *buf* $master] && ![string match *conb* $master]} {
      error "scan: unexpected driver $master on scan_out net [$net getName]"
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} continue
      if {[$iterm isOutputSignal]} return
      if {[$iterm isInputSignal]} { set next $other }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_stitch {core_clock ring_clock core_chains first_stage_pattern report} {
  set core {}
  set ring {}
  set other {}
  foreach inst [scan_flops] {
    set source [clock_source [clock_pin $inst]]
    if {$source eq $core_clock} {
      lappend core $inst
    } elseif {$source eq $ring_clock} {
      lappend ring $inst
    } else {
      lappend other [$inst getName]
    }
  }
  if {[llength $other]} { error "scan: flops with no clock port: [lrange $other 0 9]" }

  set falling {}
  set rising {}
  foreach inst $ring {
    if {[falling_edge $inst]} { lappend falling $inst } else { lappend rising $inst }
  }
  if {[llength $falling] != 1} { error "scan: expected one falling-edge ring flop, found [llength $falling]" }

  set ordered [serpentine $core [expr {50 * 2720}]]
  set count [llength $ordered]
  set handle [open $report w]
  for {set number 0} {$number < $core_chains} {incr number} {
    set first [expr {$number * $count / $core_chains}]
    set last [expr {($number + 1) * $count / $core_chains - 1}]
    set chain [move_first_stage_from_end [lrange $ordered $first $last] $first_stage_pattern]
    connect_chain $number $chain
    puts $handle "chain $number clock $core_clock length [llength $chain] last [[lindex $chain end] getName]"
  }
  set chain [move_first_stage_from_end [serpentine $rising [expr {50 * 2720}]] $first_stage_pattern]
  set position [expr {[nearest_flop $chain [lindex $falling 0]] + 1}]
  if {$position == [llength $chain]} { incr position -1 }
  set chain [linsert $chain $position [lindex $falling 0]]
  connect_chain $core_chains $chain
  puts $handle "chain $core_chains clock $ring_clock length [llength $chain] last [[lindex $chain end] getName] falling $position"
  close $handle
}
