# SUPPLY NETS
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power vccd1 -ground vssd1

# Regular met5 straps keep clear of the bands where the rotated line buffers'
# own straps run, so the offset is searched from the bars' placed positions.
proc supply_bars {inst layer_name} {
  set bars {}
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer_name} continue
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        switch $orient {
          R0 { set corners [list $x0 $y0 $x1 $y1] }
          MX { set corners [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
          R90 { set corners [list [expr {$height - $y1}] $x0 [expr {$height - $y0}] $x1] }
          R270 { set corners [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]] }
          default { error "pdn: no rule for orientation $orient" }
        }
        lassign $corners x0 y0 x1 y1
        lappend bars [list [$mterm getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
          [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
      }
    }
  }
  return $bars
}

set strap_width 1.6
set strap_pitch 54.4
set turned_bars {}
foreach role {line0 line1} {
  lassign [dict get $macros $role] inst orient
  foreach bar [supply_bars $inst met4] {
    lassign $bar net x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} { lappend turned_bars [list $inst $net $y0 $y1] }
  }
}
if {[llength $turned_bars] == 0} { error "pdn: no horizontal met4 bars found on the line buffers" }

# pdngen takes -offset as the strap's centre line. It drops a strap that
# comes within about 3 um of another, so the regular straps of both nets,
# every half pitch, are kept as far as the pitch allows from the turned bars,
# and at least 5 um clear of their straps.
set strap_offset ""
set best_distance 0
for {set step 0} {$step < [expr {int($strap_pitch / 2 / 0.2)}]} {incr step} {
  set offset [expr {$strap_width / 2 + $step * 0.2}]
  set nearest 1e9
  for {set y [expr {$core_y0 + $offset}]} {$y < $core_y1} {set y [expr {$y + $strap_pitch / 2}]} {
    foreach bar $turned_bars {
      lassign $bar inst net y0 y1
      set nearest [expr {min($nearest, abs($y - ($y0 + $y1) / 2000.0))}]
    }
  }
  if {$nearest > $best_distance} {
    set best_distance $nearest
    set strap_offset $offset
  }
}
if {$best_distance < $strap_width + 5.0} { error "pdn: no met5 offset clears the line buffers' bars" }
puts [format "pdn: met5 straps every %.2f um, first centre %.2f um above the core edge, %.2f um from the nearest turned bar" \
  $strap_pitch $strap_offset $best_distance]

# CORE GRID
# met1 rails on every row, met4 straps up the channels and strips (the macros
# block met4), met5 straps across the whole core. The met5 ends on the west
# and east edges are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# Turned line buffers: their met4 bars run horizontally in pairs of one
# vssd1 and one vccd1 bar, so each pair gets a pair of met5 straps right over
# it, across the core. A pair is laid by one call, because pdngen keeps only
# one net's straps of a layer when single-net calls are mixed.
set bar_centres {}
foreach bar $turned_bars {
  lassign $bar inst net y0 y1
  dict set bar_centres [format %.3f [expr {($y0 + $y1) / 2000.0}]] $net
}
set centres [lsort -real [dict keys $bar_centres]]
if {[llength $centres] % 2} { error "pdn: turned bars do not come in pairs: $centres" }
foreach {lower upper} $centres {
  set lower_net [dict get $bar_centres $lower]
  if {$lower_net eq [dict get $bar_centres $upper]} { error "pdn: turned bars at $lower and $upper are both on $lower_net" }
  set first [expr {$lower_net eq "vccd1" ? "POWER" : "GROUND"}]
  puts [format "pdn: met5 pair over the turned bars at y %.2f (%s) and %.2f" $lower $lower_net $upper]
  add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing [expr {$upper - $lower - $strap_width}] \
    -starts_with $first -extend_to_boundary -offset [expr {$lower - $core_y0}] -pitch $core_height -number_of_straps 1
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# One grid for each macro and orientation, since the halos follow the
# orientation. The core's met5 straps cross each macro's met4 bars.
set grids [dict create]
dict for {role entry} $macros {
  lassign $entry inst orient
  dict set grids "[[$inst getMaster] getName] $orient" $role
}
dict for {key role} $grids {
  lassign $key master orient
  define_pdn_grid -name grid_$role -macro -cells $master -orient $orient -voltage_domains CORE \
    -halo [list [halo_of $role west] [halo_of $role south] [halo_of $role east] [halo_of $role north]] -grid_over_boundary
  add_pdn_connect -grid grid_$role -layers {met4 met5}
}

pdngen

# SUPPLY PINS
# pdngen makes every met5 strap a pin over its whole length. The block's
# supply pins are the strap ends on the west and east edges, where the
# neighbours' grid joins, so only the end shapes stay and the IR analysis
# feeds the grid there.
foreach net {vccd1 vssd1} {
  set ends 0
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] - [$box xMin] > 2 * [um $strap_width]} {
        odb::dbBox_destroy $box
      } else {
        incr ends
      }
    }
  }
  if {$ends == 0} { error "pdn: no strap-end pins left on $net" }
  puts "pdn: $ends strap-end pins on $net"
}

