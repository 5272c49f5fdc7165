# ROUTE OF THE CHANGED NETS
# The nets without wires are routed in a session of their own, from a DEF,
# with every other signal net held as a special net whose segments and vias
# are copied into special wires. The router can then neither move a frozen
# wire nor route across one. The same router session on the database itself
# stops in its write-back of pin access points, so the routed wires come
# back to this session as a list of wire codes.
proc route_changed_nets {report {iterations 8}} {
  global block out_dir stage
  set violations [held_route $report $iterations [file rootname [file rootname $report]].held_route]
  set base [file rootname $report]

  # Where a routed net still meets a held net at a marker, often a frozen
  # met1 wire over a new cell's pin, the held net is routed again in a
  # further round with every other net held. Clock nets and the nets on the
  # frozen block's critical paths keep their wires, so once only such nets
  # or routed ones are left at the markers, the routed nets there go again.
  # There are at most four rounds.
  set critical [dict create]
  set handle [open $out_dir/$stage.critical_nets]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set critical $name 1
  }
  close $handle
  for {set round 2} {$round <= 4 && $violations > 0} {incr round} {
    set held {}
    set routed {}
    foreach name [marker_nets $report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[dict exists $::routed_nets $name]} {
        lappend routed $name
      } elseif {[$net getSigType] eq "SIGNAL" && ![dict exists $critical $name]} {
        lappend held $name
      }
    }
    set released $held
    if {![llength $released]} { set released $routed }
    if {![llength $released]} break
    foreach name $released {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set ::routed_nets $name $net
    }
    puts "handshake: round $round routes again [llength $released] nets at the router's markers: [lrange $released 0 9]"
    set report $base.round$round.rpt
    set violations [held_route $report $iterations [file rootname $base].round${round}_route]
  }
  return $violations
}

proc marker_nets {report} {
  set handle [open $report]
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    dict set names $name 1
  }
  close $handle
  return [dict keys $names]
}

proc held_route {report iterations prefix} {
  global block release_file flow_dir out_dir stage
  set held 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr held }
  }
  write_guides $prefix.guide
  write_def $prefix.def

  set status [catch {exec env IN_DEF=$prefix.def IN_GUIDE=$prefix.guide OUT_WIRES=$prefix.wires CRITICAL_NETS=$out_dir/$stage.critical_nets \
    DRC_REPORT=$report ITERATIONS=$iterations RELEASE_FILE=$release_file \
    openroad -threads [thread_count] -no_init -exit [file join $flow_dir $::env(TOP) eco_route_held.tcl] \
    > $prefix.log 2>@1} message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && $code == 3} {
      puts "handshake: the held route stopped on a pin without access, which the next attempt routes from its guide"
      exit 3
    }
    eco_error "held route failed ($message), see $prefix.log"
  }
  set handle [open $prefix.log]
  set route_messages [read $handle]
  close $handle
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_messages]
  if {![llength $counts]} { eco_error "no violation count in the held route's output" }

  set routed [read_wires $prefix.wires]
  puts "handshake: $held nets held, $routed nets routed, [lindex $counts end] router violations"
  return [lindex $counts end]
}

# WIRE CODES
# One line a net: its name, then the decoder's codes with their layers,
# vias, rules and points. Junctions refer to the code that they branch from.
proc write_wires {file nets} {
  set handle [open $file w]
  foreach net $nets {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set codes {}
    while {1} {
      set op [$decoder next]
      set id [$decoder getJunctionId]
      switch -- $op {
        0 { lappend codes [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
        1 { lappend codes [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
        4 { lappend codes [list point $id {*}[$decoder getPoint]] }
        5 { lappend codes [list point $id {*}[$decoder getPoint_ext]] }
        6 { lappend codes [list via $id [[$decoder getVia] getName]] }
        7 { lappend codes [list tech_via $id [[$decoder getTechVia] getName]] }
        8 {
          # The decoder gives a patch's corners only through references,
          # so they are read from the wire's four codes at the patch.
          set wire [$net getWire]
          lappend codes [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }]]
        }
        11 { lappend codes [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
        12 { break }
        default { error "held route: wire code $op of [$net getName] is not copied" }
      }
    }
    odb::delete_dbWireDecoder $decoder
    puts $handle [list [$net getName] $codes]
  }
  close $handle
}

proc read_wires {file} {
  global block
  set tech [[ord::get_db] getTech]
  set handle [open $file]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign $line name codes
    set net [$block findNet $name]
    if {$net eq "NULL"} { eco_error "held route: no net $name" }
    if {[$net getWire] ne "NULL"} { eco_error "held route: $name has a wire already" }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    for {set index 0} {$index < [llength $codes]} {incr index} {
      set code [lindex $codes $index]
      set next [lindex $codes [expr {$index + 1}]]
      set rule ""
      if {[lindex $next 0] eq "rule"} {
        set layer_name [lindex $code [expr {[lindex $code 0] eq "path" ? 1 : 2}]]
        set ndr [$block findNonDefaultRule [lindex $next 1]]
        if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule [lindex $next 1]] }
        if {$ndr eq "NULL"} { eco_error "held route: no rule [lindex $next 1]" }
        set rule [$ndr getLayerRule [$tech findLayer $layer_name]]
        incr index
      }
      switch -- [lindex $code 0] {
        path {
          lassign $code - layer_name type
          if {$rule eq ""} {
            $encoder newPath [$tech findLayer $layer_name] $type
          } else {
            $encoder newPath [$tech findLayer $layer_name] $type $rule
          }
        }
        junction {
          lassign $code - value layer_name type
          if {![dict exists $ids $value]} { eco_error "held route: $name branches from an unknown code" }
          if {$rule eq ""} {
            $encoder newPath [dict get $ids $value] $type
          } else {
            $encoder newPath [dict get $ids $value] $type $rule
          }
        }
        point {
          dict set ids [lindex $code 1] [$encoder addPoint {*}[lrange $code 2 end]]
        }
        via {
          set via [$block findVia [lindex $code 2]]
          if {$via eq "NULL"} { eco_error "held route: no block via [lindex $code 2]" }
          dict set ids [lindex $code 1] [$encoder addVia $via]
        }
        tech_via {
          dict set ids [lindex $code 1] [$encoder addTechVia [$tech findVia [lindex $code 2]]]
        }
        rect {
          $encoder addRect {*}[lrange $code 1 end]
        }
      }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
    incr count
  }
  close $handle
  return $count
}
