# rxfec scan stitching
source flow/setup.tcl
source flow/lib.tcl
load_stage 3_spare

source scripts/scan_stitch.tcl

save_stage 4_stitch
