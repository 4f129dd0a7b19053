# Bad input of the flat timing check (scripts/flat_timing.sh): the top's SDC
# with the scan inputs' paths made false too, so that each chain's first
# scan input is left unconstrained in shift. The check allows only clock-gate
# SE pins that the static scan_en alone reaches, so it must fail here with
# unconstrained endpoints. Run:
#   FLAT_SDC=tests/cases/flat_scan_in_static.sdc FLAT_OUT_DIR=... scripts/flat_timing.sh
source constraints/imsic_top.sdc
set_false_path -from [get_ports scan_in*]
