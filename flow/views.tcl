source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir $::env(TOP) setup.tcl]
source [file join $flow_dir stages.tcl]

# The views are written from the final stage, or from the ECO stage that
# VIEW_STAGE names, into a folder of their own.
set view $::env(VIEW)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set views_dir [expr {$view_stage eq "6_final" ? "$out_dir/views" : "$out_dir/views_$view_stage"}]
file mkdir $views_dir
read_db $out_dir/$view_stage.odb
set ::clock_tree_built 1

# MODEL CONSTRAINTS
# The timing models are written from a copy of the functional SDC without
# set_driving_cell, because the model would otherwise count the port's
# driver into every arc.
proc model_sdc {} {
  global views_dir
  set sdc_dir $views_dir/sdc
  file mkdir $sdc_dir
  foreach name {func common} {
    set handle [open constraints/$name.sdc]
    set text [read $handle]
    close $handle
    if {$name eq "common"} {
      set text [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
      if {[string match *set_driving_cell* $text]} { error "views: set_driving_cell left in the model SDC" }
    }
    set handle [open $sdc_dir/$name.sdc w]
    puts -nonewline $handle $text
    close $handle
  }
  return $sdc_dir/func.sdc
}

if {$view eq "common"} {
  # NETLIST, ABSTRACT, SDC AND GDS
  read_corners
  read_mode func
  set_propagated_clock [all_clocks]
  write_verilog $views_dir/$top.v
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_sdc -no_timestamp $views_dir/$top.sdc
  file copy -force $out_dir/$view_stage.gds $views_dir/$top.gds
} else {
  # ONE CORNER
  set cell_libs {slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80 fast sky130_fd_sc_hd__ff_n40C_1v95}
  set lib_name [dict get $cell_libs $view]
  define_corners $view
  read_liberty -corner $view $tech_dir/lib/$lib_name.lib
  foreach lib [lsort [glob $tech_dir/lib/sky130_sram_*_25C.lib]] {
    read_liberty -corner $view $lib
  }
  extract_corner $view $views_dir/$top.$view.spef
  read_spef $views_dir/$top.$view.spef
  read_sdc [model_sdc]
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -format end -group_path_count 5 > $views_dir/$top.$view.timing.rpt
  set model_name [string map {sky130_fd_sc_hd__ ""} $lib_name]
  write_timing_model -library_name ${top}_$model_name $views_dir/${top}__$model_name.lib
}
