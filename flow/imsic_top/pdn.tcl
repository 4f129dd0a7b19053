# imsic_top power grid: rails on M1 and M2, straps from M5 to M9, with the
# partitions joined on M6 and M7

source $::env(FLOW_SCRIPTS)/load.tcl
read_stage 2_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry power only, and they are thin (0.4 ohm a square), so each
# rail has a 2 um strap every 6 um on both, as wide as the deck allows. With
# 1.6 um straps every 25 um the drop built up along them between the bumps
# and reached 4.1% at the partitions' centres (limit 2%).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, reached from the top's M7 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells imsic_cluster \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tables
define_pdn_grid -name tables -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

write_stage 3_pdn
