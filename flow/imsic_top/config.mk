# imsic_top synthesis settings for ORFS

export DESIGN_NAME     = imsic_top
export DESIGN_NICKNAME = imsic_top
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/designs/imsic_top.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/imsic_top.sdc
export SYNTH_HDL_FRONTEND = slang

# The partitions are hardened once and placed as blocks, so synthesis keeps
# imsic_cluster as a black box.
export SYNTH_BLACKBOXES = imsic_cluster
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/imsic_top/synth_canonicalize.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
# The partition's macros are listed as well, because its RTL is parsed
# before it is set aside.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Same synthesis recipe as the partition
export CORNER       = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 1176

export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Floorplan
# The partitions' row sets the width, and the MSI table with the partitions
# above it sets the height. The tables stand 10 um above the core's foot,
# with 20 um of translation logic between them.
export DIE_WIDTH         = 525
export DIE_HEIGHT        = 328
export PARTITION_CHANNEL = 10
# Rows between the partitions and the north edge for the cluster ports'
# buffers and the hold cells on their nets (697 ports, about 2% of the strip)
export PORT_STRIP        = 5.4
export TABLE_LIFT        = 10
export TABLE_GAP         = 20
export MACRO_HALO_X      = 1.08
export MACRO_HALO_Y      = 0.54
export PARTITION_VIEWS   = $(PROJECT_ROOT)/build/imsic_cluster/$(REVISION)
export MACRO_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                           $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                           $(PARTITION_VIEWS)/imsic_cluster.lef
export MACRO_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                           $(PARTITION_VIEWS)/imsic_cluster_slow.lib
# Every corner's view, early view and mean clock arrival, on which each
# stage depends (load.tcl maps the slow view's name to the others)
PARTITION_VIEW_FILES     = $(foreach corner,slow typical fast,$(PARTITION_VIEWS)/imsic_cluster_$(corner).lib \
                           $(PARTITION_VIEWS)/imsic_cluster_$(corner)_early.lib $(PARTITION_VIEWS)/imsic_cluster_$(corner).clock)

# Scan
export SCAN_CHAINS = 4

# Spare cells, as in the partition
export SPARE_REACH = 100
export SPARE_HOT   = u_translate.* u_notice_queue.* u_ctl_slave.*

# Placement and repair
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY     = 0.60
export SLVT_MAX_PERCENT  = 35

# Clock tree and routing
# Runs repeat exactly only at a fixed thread count, so it is set here.
export NUM_CORES = 8
# The partitions' clock pins are fed early by their own insertion delay.
# Hold is repaired 20 ps above zero, as in the partition.
export PARTITIONS   = imsic_cluster
export MACRO_GDS    = $(PARTITION_VIEWS)/final.gds
export SETUP_MARGIN = 10
export HOLD_MARGIN  = 20
# ctl_clk is generated at a clock gate, so each repair session loads one corner.
export REPAIR_SESSIONS = SS FF
# Loads short of hold get a net of their own before hold repair, so that
# delay cells do not slow the other loads of a net (see cts_repair.tcl).
export HOLD_SPLIT = all
