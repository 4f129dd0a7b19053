# Bad constraints for scripts/flat_timing.sh: the top's own, with one clock
# gate of a partition held open by its test enable in both modes, so that
# OpenSTA passes no rising edge to the flops behind it

source constraints/imsic_top.sdc
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[string match u_cluster1/* [get_full_name $gate]]} {
    set_case_analysis 1 [get_pins [get_full_name $gate]/SE]
    break
  }
}
