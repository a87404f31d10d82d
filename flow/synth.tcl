yosys -import

source flow/setup.tcl

set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/synth $build_dir/reports
set report_dir $build_dir/reports

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# READ
foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --top $top {*}$rtl_files
hierarchy -check -top $top
chformal -remove
delete {t:$check} {t:$print}

# Pads, clock muxes, delay chains, clock gates and the falling-edge gate are instantiated on purpose
# and must survive every optimisation, including those whose outputs are unused in RTL (group 1 to 3
# clock roots).
setattr -set keep 1 t:sg13g2_IOPad* t:sg13g2_mux2_1 t:sg13g2_dlygate4sd3_1 t:sg13g2_slgcp_1 t:sg13g2_dlhrq_1 t:sg13g2_nor2b_1 t:RM_IHPSG13_*

# GENERIC SYNTHESIS
synth -top $top -flatten
opt -purge

# CLOCK GATES
# Every set of eight or more flops that share an enable gets a gated clock instead of a hold mux
# on each flop. The kit has no enable flop, so this saves about one mux per register bit. The gate's
# test enable is tied low here and joined to scan_en by the scan stage.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# FLOPS
# Flops are named after the register they hold, so that constraints and flow scripts can find them.
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
yosys rename -wire -suffix _reg t:sg13g2_dfrbp*

# LOGIC MAPPING
# Delay-driven map with area recovery, at the core period in picoseconds.
# The mapper chooses its wire-load model by the logic's area from the kit's selection table, and run
# r27's logic passed the table's step from the 50k to the 100k model at 317,520 um2, which more than
# doubled the mapped delays and added about 25,000 buffers. The mapper therefore reads a copy of the
# cell library, made here under the build folder, whose default is the 50k model and which has no
# selection table, the model that every earlier netlist was mapped with.
set abc_lib $build_dir/synth/abc_cells.lib
set source [open $cell_lib]
set copy [open $abc_lib w]
set models 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*default_wire_load_selection\s*:} $line]} {
    continue
  }
  if {[regsub {^(\s*default_wire_load\s*:\s*)"[^"]*"} $line {\1"50k"} line]} {
    incr models
  }
  puts $copy $line
}
close $source
close $copy
if {$models != 1} {
  error "synth: expected one default wire-load line in $cell_lib, found $models"
}
setundef -zero
abc -D 8680 -liberty $abc_lib {*}$dont_use_args \
  -script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,{D},-c;dnsize,{D},-c"
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH WIRES
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

# REPORTS
tee -o $report_dir/synth_check.txt check -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib
tee -o $report_dir/synth_stat_unbuffered.txt stat -liberty $cell_lib t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth/$top.v
