set tech_dir $::env(TECH_DIR)
set out_dir $::env(OUT_DIR)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

source $flow_dir/margins.tcl

proc read_tech_lef {} {
  global tech_dir
  read_lef $tech_dir/lef/sky130_fd_sc_hd__nom.tlef
  read_lef $tech_dir/lef/sky130_fd_sc_hd.lef
  foreach lef [lsort [glob $tech_dir/lef/sky130_sram_*.lef]] {
    read_lef $lef
  }
}

# The SRAMs have only a typical view, which stands in at both corners with
# the derate that the SDC puts on them.
proc read_corners {} {
  global tech_dir flow_dir
  define_corners slow fast
  read_liberty -corner slow $tech_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $tech_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [lsort [glob $tech_dir/lib/sky130_sram_*_25C.lib]] {
    read_liberty -corner slow $lib
    read_liberty -corner fast [file rootname $lib]_fast.lib
  }
}

proc set_rc {} {
  global flow_dir
  source $flow_dir/layer_rc.tcl
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# scan_en and test_mode are constants in func, so repair there never sees
# the scan enable tree. A second pass with both free repairs it: sign-off
# found the tree's first buffers at 13 ns of input slew in shift. Both are
# set back to their func value of 0 after it.
proc repair_electrical {} {
  repair_design -slew_margin 10 -cap_margin 10
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc use_cells_for {stage} {
  global tech_dir
  set handle [open $tech_dir/dont_use_$stage.txt]
  set cells [split [string trim [read $handle]] "\n"]
  close $handle
  unset_dont_use [get_lib_cells */sky130_fd_sc_hd__*]
  set_dont_use $cells
}

# A name in the SDC that matches nothing is only a warning to the timer, so
# any warning while the SDC is read stops the stage.
proc read_mode {mode} {
  tee -quiet -variable messages [list read_sdc constraints/$mode.sdc]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $messages]
  if {[llength $warnings]} {
    puts [join $warnings "\n"]
    error "constraints/$mode.sdc: [llength $warnings] warnings while reading"
  }
}

proc load_stage {name} {
  global out_dir
  read_db $out_dir/$name.odb
  read_corners
  set_rc
  read_mode func
}

proc save_stage {name} {
  global out_dir stage_start
  write_db $out_dir/$name.odb
  write_verilog $out_dir/$name.v
  puts "$name: saved after [expr {[clock seconds] - $stage_start}] s"
}

# Fails the stage on an endpoint without a constraint or a constraint that
# matches nothing, both of which would otherwise pass silently. Until the
# chains are stitched, scan data pins are open and are the only exception.
proc check_constraints {stage {unstitched 0}} {
  global out_dir
  set report $out_dir/$stage.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set problems {}
  set skipped 0
  foreach line $lines {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} continue
    if {$unstitched && [regexp {/SCD$} [string trim $line]]} { incr skipped; continue }
    if {[string trim $line] ne ""} { lappend problems $line }
  }
  if {$skipped} { puts "$stage: $skipped open scan data pins left for stitching" }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 40] "\n"]
    error "$stage: check_setup is not clean, [llength $problems] lines in $report"
  }
}

proc report_stage {stage} {
  global out_dir
  set report $out_dir/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 > $report
  report_worst_slack -max -digits 3 >> $report
  report_tns -digits 3 >> $report
  puts [format "%s: worst setup slack %.3f ns, total %.3f ns" $stage [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
}
