# imsic_cluster synthesis settings for ORFS

export DESIGN_NAME     = imsic_cluster
export DESIGN_NICKNAME = imsic_cluster
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/imsic_cluster.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/imsic_cluster.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis at the slow corner in LVT only. SLVT comes in later, cell by cell,
# from repair_timing, so its share stays under the specification's 35%.
export CORNER       = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The stock adder map (FAx1, HAxp5) is slow at this clock, and yosys's own
# abc pass would only be redone by the flow's.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Floorplan
# The width holds the four macros and two 27 um bank channels. The height
# was derived from the utilization target, with placement and repair adding
# about 4% to the synthesized cells (scan flops included), and is fixed at
# the RTL freeze.
export DIE_WIDTH          = 122.04
export DIE_HEIGHT         = 112.32
export CORE_UTILIZATION   = 52
export PLACED_AREA_GROWTH = 1.04
export MACRO_HALO_X       = 1.08
export MACRO_HALO_Y       = 0.54
export MACRO_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Scan
export SCAN_CHAINS = 6

# Spare cells
# SPARE_REACH is the longest wire from a register to the nearest spare group
# (um), and the instances that SPARE_HOT names get a group within half of it
# (specification, section "Spare cells").
export SPARE_REACH = 20
export SPARE_HOT   = u_hart_port.* g_bank*.u_bank.* g_hart*.u_moderation.*

# Placement and repair
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY     = 0.60
export SLVT_MAX_PERCENT  = 35

# Clock tree and routing
# Global routing reserves more of M2 and M3 than of the layers above, so that
# wires move up and detailed routing converges sooner.
export GRT_LAYER_ADJUST = M2 0.6 M3 0.5 M4-M6 0.15
# Runs repeat exactly only at a fixed thread count, so it is set here.
export NUM_CORES = 8
# Hold is repaired 20 ps above zero, because a partition's hold reads 4 to
# 6 ps worse in flat timing than alone.
export SETUP_MARGIN = 10
export HOLD_MARGIN  = 20
# A scan input short of hold gets a net of its own before hold repair, so
# that the hold buffer does not delay the functional loads of its flop (the
# first global route missed setup by 54 ps behind one with 40 loads).
export HOLD_SPLIT = scan
