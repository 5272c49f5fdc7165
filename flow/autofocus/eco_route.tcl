# ROUTE OF THE CHANGED NETS
# The router starts from the frozen route and routes the nets without wires
# in its first iteration. That iteration also routes again nets with open
# markers far from the change (the frozen block's reset tree to ingest came
# back 31 fF heavier), and its later iterations revisit every open marker of
# the block, so the route stops after the first, and every net that kept its
# pins gets its frozen wires back from a copy held as the net's global wire.
proc route_changed_nets {report} {
  global block release_file route_messages
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $net 1]
    $copy append [$net getWire]
    incr held
  }
  set route_options [list -output_drc $report -verbose 1 -droute_end_iter 1]
  if {[catch {tee -variable route_messages [list detailed_route {*}$route_options]} message]} {
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $route_messages -> pin_name]} { error $message }
    set handle [open $release_file a]
    puts $handle $pin_name
    close $handle
    puts "handshake: DRT-1231 at $pin_name, whose net the next attempt routes from its guide"
    exit 3
  }
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_messages]
  if {![llength $counts]} { eco_error "no violation count in the router's output" }

  set restored 0
  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    incr restored
  }
  if {$restored != $held} { eco_error "$held frozen wires held, $restored restored" }
  puts "handshake: $restored nets keep their wires"
  return [lindex $counts end]
}

