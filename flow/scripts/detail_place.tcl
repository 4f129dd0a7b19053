# Detailed placement and legality

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 5_3_repair

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 5_4_detail_place
write_stage 5_4_detail_place
