# Correlation of the layer RC table, used before routing, with OpenRCX on the
# routed block, at the slow corner:
#  - wire capacitance on each signal layer, from the global routes and the
#    table, within 10% of the extracted capacitance on that layer;
#  - setup slack at the 200 worst endpoints, from the global-route estimate,
#    within 500 ps of the extracted slack.
# Extraction gives one capacitance a net, so the extracted capacitance per um
# of each layer is fitted by least squares over all signal nets from their
# routed length on each layer.
set block_dir $::env(BLOCK_DIR)
set ::env(OUT_DIR) $block_dir
if {![info exists ::env(TECH_DIR)]} { set ::env(TECH_DIR) build/tech }
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 8 }
source flow/common.tcl
source flow/stages.tcl
set ::clock_tree_built 1

set layer_rc_file [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "flow/layer_rc_groute.tcl"}]
set groute_database [expr {[info exists ::env(GROUTE_DB)] ? $::env(GROUTE_DB) : "$block_dir/4_groute.odb"}]
set routed_database [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$block_dir/6_final.odb"}]
set routed_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$block_dir/6_final.slow.spef"}]
set layers {met1 met2 met3 met4}
set capacitance_limit 0.10
set slack_limit 0.5
set endpoint_count 200
set estimate_prefix $block_dir/rc_correlation.estimate
set report $block_dir/rc_correlation.txt

# Per-layer wire length of every net, from the router's own report, as a
# dict of net to lengths in the order of layers. Each line is checked
# against its total, so a changed format stops the script.
proc wire_lengths {tool} {
  global layers out_dir
  set file $out_dir/rc_correlation.$tool.wire_length.txt
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
  }
  report_wire_length -net $nets -[dict get {grt global_route drt detailed_route} $tool] -verbose -file $file
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header [lindex $lines 0]
  set names [lmap field [lrange $header 5 end] { regsub {_wl$} $field {} }]
  set lengths [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "$tool:"} continue
    set net [string map {\\ ""} [lindex $fields 1]]
    set total [lindex $fields 2]
    set values [lrange $fields 5 end]
    if {[llength $values] != [llength $names]} { error "rc_correlation: unexpected line in $file: $line" }
    set by_layer [dict create]
    set sum 0.0
    foreach name $names value $values {
      dict set by_layer $name $value
      set sum [expr {$sum + $value}]
    }
    if {abs($sum - $total) > 0.01 * $total + 0.01} { error "rc_correlation: layer lengths of $net do not add up to $total in $file" }
    dict set lengths $net [lmap name $layers { dict get $by_layer $name }]
  }
  if {[dict size $lengths] == 0} { error "rc_correlation: no $tool lengths in $file" }
  return $lengths
}

proc table_capacitance {file} {
  global layers
  set handle [open $file]
  set text [read $handle]
  close $handle
  set table {}
  foreach name $layers {
    if {![regexp -line "^set_layer_rc -layer $name -resistance \\S+ -capacitance (\\S+)$" $text -> value]} {
      error "rc_correlation: no capacitance for $name in $file"
    }
    lappend table [expr {$value * 1000.0}]
  }
  return $table
}

# ESTIMATE FROM GLOBAL ROUTES
# A session reads one database, so the global-route stage is measured in a
# child session of this script.
if {[info exists ::env(RC_STEP)]} {
  read_db $groute_database
  read_slow_corner
  source $layer_rc_file
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  read_mode func
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  write_slacks [endpoint_slacks] $estimate_prefix.slack.txt
  set handle [open $estimate_prefix.length.txt w]
  dict for {net lengths} [wire_lengths grt] {
    puts $handle "$net $lengths"
  }
  close $handle
  exit
}
set ::env(RC_STEP) estimate
exec [info nameofexecutable] -threads $::env(THREADS) -no_init -exit [info script] >@ stdout 2>@ stderr
unset ::env(RC_STEP)

# EXTRACTED BLOCK
foreach file [list $routed_database $routed_spef] {
  if {![file exists $file]} { error "rc_correlation: missing $file" }
}
read_db $routed_database
read_slow_corner
read_spef $routed_spef
read_mode func
set_propagated_clock [all_clocks]
set extracted_slacks [endpoint_slacks]
set routed_lengths [wire_lengths drt]

# Total extracted capacitance of each net in fF, from the SPEF's name map
# and net headers.
set handle [open $routed_spef]
set names [dict create]
set extracted [dict create]
set unit 1.0
while {[gets $handle line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale name]} {
    set unit [expr {$scale * [dict get {PF 1000.0 FF 1.0} [string toupper $name]]}]
  } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    dict set names "*$index" [string map {\\ ""} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key value]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ ""} $key]}]
    dict set extracted $name [expr {$value * $unit}]
  }
}
close $handle
if {[dict size $extracted] == 0} { error "rc_correlation: no nets read from $routed_spef" }

# FIT OF EXTRACTED CAPACITANCE PER UM
# Nets with a non-default rule (wider spacing) are left out of the fit.
set block [ord::get_db_block]
set size [expr {[llength $layers] + 1}]
for {set row 0} {$row < $size} {incr row} {
  for {set column 0} {$column <= $size} {incr column} { set normal($row,$column) 0.0 }
}
set wide_nets [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { dict set wide_nets [string map {\\ ""} [$net getName]] 1 }
}
set fitted_nets 0
dict for {net lengths} $routed_lengths {
  if {![dict exists $extracted $net] || [dict exists $wide_nets $net]} continue
  if {[tcl::mathop::+ {*}$lengths] < 5.0} continue
  set terms [concat $lengths 1.0]
  set value [dict get $extracted $net]
  for {set row 0} {$row < $size} {incr row} {
    for {set column 0} {$column < $size} {incr column} {
      set normal($row,$column) [expr {$normal($row,$column) + [lindex $terms $row] * [lindex $terms $column]}]
    }
    set normal($row,$size) [expr {$normal($row,$size) + [lindex $terms $row] * $value}]
  }
  incr fitted_nets
}
if {$fitted_nets < 100} { error "rc_correlation: only $fitted_nets nets matched between the routed lengths and the SPEF" }

for {set pivot 0} {$pivot < $size} {incr pivot} {
  set best $pivot
  for {set row $pivot} {$row < $size} {incr row} {
    if {abs($normal($row,$pivot)) > abs($normal($best,$pivot))} { set best $row }
  }
  for {set column 0} {$column <= $size} {incr column} {
    set swap $normal($pivot,$column)
    set normal($pivot,$column) $normal($best,$column)
    set normal($best,$column) $swap
  }
  if {abs($normal($pivot,$pivot)) < 1e-12} { error "rc_correlation: the fit is singular" }
  for {set row 0} {$row < $size} {incr row} {
    if {$row == $pivot} continue
    set factor [expr {$normal($row,$pivot) / $normal($pivot,$pivot)}]
    for {set column $pivot} {$column <= $size} {incr column} {
      set normal($row,$column) [expr {$normal($row,$column) - $factor * $normal($pivot,$column)}]
    }
  }
}
set fitted {}
for {set row 0} {$row < [llength $layers]} {incr row} {
  lappend fitted [expr {$normal($row,$size) / $normal($row,$row)}]
}
set intercept [expr {$normal([llength $layers],$size) / $normal([llength $layers],[llength $layers])}]

# CAPACITANCE BY LAYER
set estimate_lengths [dict create]
set handle [open $estimate_prefix.length.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  dict set estimate_lengths [lindex $fields 0] [lrange $fields 1 end]
}
close $handle
set table [table_capacitance $layer_rc_file]

set handle [open $report w]
puts $handle "# layer table_fF_per_um fitted_fF_per_um groute_um routed_um estimate_pF extracted_pF error_pct"
set failures {}
for {set index 0} {$index < [llength $layers]} {incr index} {
  set name [lindex $layers $index]
  set groute_length 0.0
  set routed_length 0.0
  dict for {net lengths} $estimate_lengths {
    if {[dict exists $routed_lengths $net]} { set groute_length [expr {$groute_length + [lindex $lengths $index]}] }
  }
  dict for {net lengths} $routed_lengths {
    if {[dict exists $estimate_lengths $net]} { set routed_length [expr {$routed_length + [lindex $lengths $index]}] }
  }
  set estimate [expr {[lindex $table $index] * $groute_length / 1000.0}]
  set actual [expr {[lindex $fitted $index] * $routed_length / 1000.0}]
  set error_pct [expr {$actual > 0 ? 100.0 * ($estimate - $actual) / $actual : 0.0}]
  set line [format "%s %.4f %.4f %.0f %.0f %.2f %.2f %+.1f" $name [lindex $table $index] [lindex $fitted $index] \
    $groute_length $routed_length $estimate $actual $error_pct]
  puts $handle $line
  puts "rc_correlation: $line"
  if {$actual <= 0 || abs($error_pct) > 100 * $capacitance_limit} { lappend failures "$name capacitance $error_pct%" }
}
puts [format "rc_correlation: fit over %d nets, %.2f fF for each net besides its wires" $fitted_nets $intercept]

# SLACK AT THE WORST ENDPOINTS
set estimated_slacks [read_slacks $estimate_prefix.slack.txt]
set ranked [lsort -real -index 1 [lmap {pin slack} $extracted_slacks { list $pin $slack }]]
puts $handle "# endpoint extracted_slack_ns estimated_slack_ns difference_ns"
set worst_difference 0.0
set compared 0
foreach entry [lrange $ranked 0 [expr {$endpoint_count - 1}]] {
  lassign $entry pin slack
  if {![dict exists $estimated_slacks $pin]} {
    lappend failures "$pin has no estimated slack"
    continue
  }
  set difference [expr {[dict get $estimated_slacks $pin] - $slack}]
  puts $handle [format "%s %.3f %.3f %+.3f" $pin $slack [dict get $estimated_slacks $pin] $difference]
  if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
  if {abs($difference) > $slack_limit} { lappend failures "$pin slack differs by $difference ns" }
  incr compared
}
close $handle
puts [format "rc_correlation: %d worst endpoints compared, largest difference %+.3f ns (estimate minus extracted), limit %.2f ns" \
  $compared $worst_difference $slack_limit]
if {$compared < $endpoint_count} { lappend failures "only $compared endpoints compared" }
if {[llength $failures]} { error "rc_correlation: FAIL, [llength $failures] items, first: [lrange $failures 0 4]" }
puts "rc_correlation: PASS"
