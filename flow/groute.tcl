source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]

set ::clock_tree_built 1
load_stage 3_cts
set_propagated_clock [all_clocks]
set start [clock seconds]

# Global-route lengths run longer than the routed wire on met1 and met2, so
# the estimates from here on take the table calibrated for them.
source $flow_dir/layer_rc_groute.tcl

source $flow_dir/groute_settings.tcl

# The congestion report is read together with the router's own resource
# table, and the two must agree, so that a missing or stale report cannot
# pass as zero.
proc congestion_overflow {report messages} {
  set table ""
  regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> table
  if {$table eq ""} { error "groute: no resource table in the router's output" }
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] { incr overflow $count }
    close $handle
  }
  if {($overflow == 0) != ($table == 0)} {
    error "groute: the congestion report gives $overflow and the router's table $table"
  }
  return $overflow
}
# CLOCK TRUNK FIRST
# Routed together with the signals, the trunk nets detoured round the
# congested gap above the clk pin and the latest sink reached 5.2 ns at
# global route, against 2.5 ns when the trunk was routed alone first
# (runs/global_route.rst). The router has no option to route a subset of
# nets, so every other net's pins are taken off for this pass and put back
# after it. The global route of the rest leaves nets that have wires alone.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend clock_nets $net }
}
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  if {[lsearch -exact $clock_nets $net] < 0} { lappend clock_nets $net }
}
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact $clock_nets $net] >= 0} continue
  foreach iterm [$net getITerms] {
    lappend detached $iterm $net
    $iterm disconnect
  }
}
puts "groute: [llength $clock_nets] clock trunk nets routed first"
global_route -allow_congestion -congestion_iterations 30
detailed_route -output_drc $out_dir/4_groute.clock_drc.rpt -droute_end_iter 10 -verbose 0
foreach {iterm net} $detached {
  $iterm connect $net
}
set handle [open $out_dir/4_groute.clock_drc.rpt]
set clock_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unwired [llength [lmap net $clock_nets { if {[$net getWire] ne "NULL"} continue; set net }]]
puts "groute: clock trunk routed with $clock_violations violations, $unwired nets without wires"

file delete -force $out_dir/4_groute.congestion.rpt
tee -variable route_messages [list global_route {*}$route_options -congestion_report_file $out_dir/4_groute.congestion.rpt -verbose]
set overflow [congestion_overflow $out_dir/4_groute.congestion.rpt $route_messages]
set handle [open $out_dir/4_groute.overflow w]
puts $handle $overflow
close $handle
puts "groute: overflow $overflow in the congestion report"
# The trunk nets keep the guides of their own pass in the database, but the
# router of this session holds routes only for the nets of the second pass,
# so estimates made here would see the trunk without wire (0.8 to 1.3 ns
# early at the latest sinks). Repair and the reports therefore run in a new
# session on the saved database (flow/groute_repair.tcl).
puts [format "groute: routed in %d s" [expr {[clock seconds] - $start}]]
save_stage 4_1_groute
