source flow/setup.tcl
source flow/extract.tcl

# EXTRACTION
# This session writes no database, because extraction drops the router's patches.
read_db [stage_db droute]
write_corner_spefs $build_dir/eco {slow fast}
