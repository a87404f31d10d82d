source flow/setup.tcl
source flow/extract.tcl

# EXTRACTION
# This session writes no database, because extraction drops the router's patches.
# The first ECO extracts the detailed route into eco/; the last one extracts the ECO route into
# eco_last/ (EXTRACT_INPUT and EXTRACT_DIR).
set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "droute"}]
set directory [expr {[info exists ::env(EXTRACT_DIR)] ? $::env(EXTRACT_DIR) : "eco"}]
read_db [stage_db $input]
write_corner_spefs $build_dir/$directory {slow fast}
