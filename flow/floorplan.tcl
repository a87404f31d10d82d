source flow/setup.tcl

read_kit_lefs
read_kit_libs
read_verilog $build_dir/synth/$top.v
link_design $top
read_sdc constraints/func.sdc

# DIE AND CORE
initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area $core_box \
  -site CoreSite

# ROUTING TRACKS
# Metal1 to Metal5 share one 0.48 x 0.42 grid with the cell pins, so every pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SYNTHESIS BUFFERS
# The mapper's buffers are removed by name, and placement rebuffers. An empty list would make
# remove_buffers strip every buffer, the delay chains of the stagger included.
set abc_buffers [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*"]
puts "removing [llength $abc_buffers] synthesis buffers"
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

save_stage floorplan
