# Decap and filler cells in every free site, ahead of detailed routing
# because the decaps carry M1 shapes that the router must see

source $::env(FLOW_SCRIPTS)/load.tcl
read_db $run_dir/7_1_grt.odb

# The placer matches each gap's implant to its neighbours, so both
# flavours' fillers are offered.
set fillers {}
foreach vt {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose

write_stage 7_2_fill
