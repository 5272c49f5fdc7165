yosys -import

set tech $::env(TECH_DIR)
set out $::env(OUT_DIR)
set top $::env(TOP)
set slow_lib $tech/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dont_use {}
foreach cell [split [string trim [read [open $tech/dont_use_synth.txt]]] "\n"] {
  lappend dont_use -dont_use $cell
}

# READ
read_liberty -lib $slow_lib
foreach lib [glob $tech/lib/sky130_sram_*_25C.lib] {
  read_liberty -lib $lib
}
# Each instance stays a module of its own until mapping is done, so that
# no register is merged across lanes and every cell keeps its unit's name
# for the floorplan's regions.
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -noabc -booth -arith_tree -extra-map +/choices/kogge-stone.v

# Flops take the name of the register bit they hold, so that equivalence
# checks and the floorplan's queries (read_data) find them.
splitnets
yosys rename -wire t:*DFF*

# MAPPING AT THE SLOW CORNER
dfflibmap -liberty $slow_lib {*}$dont_use
opt -fast

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_4"
puts $handle "set_load 0.005"
close $handle
# ABC's stock script rewrites for area first (dc2), which folds the
# Kogge-Stone adders back into carry chains of 20 and more gates (10 ns at
# the slow corner for a 32-bit add). This script keeps the prefix structure
# and maps for delay with a 4 ns target, leaving room for placement wires.
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash"
puts $handle "&get -n"
puts $handle "&st"
puts $handle "&dch -f"
puts $handle "&nf -p -D 4000"
puts $handle "&put"
puts $handle "buffer -p"
puts $handle "upsize -D 4000"
puts $handle "dnsize -D 4000"
close $handle
abc -liberty $slow_lib -constr $constraints -script $abc_script {*}$dont_use

# FLATTEN
yosys rename -enumerate -pattern cell% t:*
flatten

# CLEAN UP
setundef -zero
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_2 A X
check -assert
opt_clean -purge

# REPORTS AND NETLIST
tee -o $out/stat.txt stat -liberty $slow_lib
tee -q -o $out/stat.json stat -json -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
