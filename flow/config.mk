# DESIGN
export PLATFORM        = asap7
export DESIGN_NAME     = frs
export DESIGN_NICKNAME = frs

FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/frs.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/frs_func.sdc

# LIBRARIES AND CORNERS
# The first flavour gives taps, ties and fill, and matches the clock-gate wrapper.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file, so the list is an override.
# DFFHQx4 and DFFLQx4 have Q and no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# FLOORPLAN
# The die is 5:2, and its core holds the standard cells after scan insertion and the macros
# at 53%. The cell area is that of the scan netlist of the trial synthesis (about 16,500 um2,
# against the plan's 11,500); it is entered again at RTL freeze, and the outline follows from it.
CELL_AREA_UM2  ?= 16500
MACRO_AREA_UM2 ?= 23750
UTILIZATION     = 0.53
CORE_MARGIN_UM  = 2.16

# The die is 1.35 n by 0.54 n, which keeps it 5:2 and on the site and row grid. n is the
# smallest count whose core, inside the margin, reaches the target area.
OUTLINE := $(shell awk 'BEGIN { \
  area = ($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / $(UTILIZATION); m = $(CORE_MARGIN_UM); \
  a = 1.35 * 0.54; b = -2 * m * (1.35 + 0.54); c = 4 * m * m - area; \
  n = int((-b + sqrt(b * b - 4 * a * c)) / (2 * a)) + 1; \
  printf "%.3f %.3f %.3f %.3f", 1.35 * n, 0.54 * n, 1.35 * n - m, 0.54 * n - m }')
export DIE_AREA  = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))

# FLAVOURS BY STAGE
# SLVT leaks about six times as much as LVT at SS. The stages ahead of the clock tree time ideal
# clocks on estimated wires, and in release 1.0 they took 9,657 cells to SLVT that later stages
# did not need, so they size with RVT and LVT alone. After the tree and after global routing,
# setup is repaired with RVT and LVT first, and SLVT is allowed in a second pass only while an
# end misses SLVT_SETUP_MARGIN. Hold repair and the recovery stage never take SLVT.
export SLVT_CELLS           = *_ASAP7_75t_SL
export SLVT_SETUP_MARGIN    = 0
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/flavours.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/flavours.tcl
export PRE_RESIZE_TCL       = $(FLOW_SCRIPTS)/flavours.tcl

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/pins.tcl

# MACROS AND TAPS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO    = 2.16 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
# Taps are placed by floorplan.tcl with the macros; the tap stage then only trims rows.
export TAPCELL_TCL         =

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
# The target density sits a fifth of the way from the netlist's own density to full.
export PLACE_DENSITY_LB_ADDON         = 0.2
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ROUTING
# Signals stay on M2 to M7, because M1 is left to the cell pins. M8 and M9 carry only power.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE before the tree stage, which reads the constraints again once the clocks
# are propagated.
export TREE_SDC_FILE          = $(SDC_FILE)

# TIMING REPAIR
# Setup is repaired after the tree and after global routing up to 25 ps, 5 ps above sign-off's goal
# of 20 ps at SS, because detailed routing took up to 15 ps from the slack of global routing.
export SETUP_SLACK_MARGIN     = 25
# Hold is repaired once, after detailed routing, on the extracted design (flow/hold_eco.tcl). The
# estimates of the tree and global routing stages read hold worse than the extraction on thousands
# of paths, and repairs there added buffers that the routed design did not need. The tree stage
# therefore repairs setup alone, and at global routing a hold margin far below zero pads no end.
export HOLD_SLACK_MARGIN      = -1000
# The hold repair extracts the routed design as sign-off does, and on the signed-off layout of
# release 1.0 the flow's timer read sign-off's parasitics within 0.1 ps of sign-off's own setup
# and hold. The margin is the 5 ps that sign-off must see at FF, and 1 ps for the changes of
# the recovery stage, which may take hold down to this margin.
export HOLD_ECO_MARGIN        = 6

# POWER RECOVERY
# After the hold repair, cells with spare setup slack move to slower flavours on the routed
# design (flow/power_recovery.tcl). Sign-off must see at least 20 ps of setup at SS, and the
# recovery keeps 5 ps more. A swapped cell's output slew at SS stays under 280 ps, which leaves
# an eighth of the library's 320 ps limit in hand.
export RECOVERY_SETUP_MARGIN  = 25
export RECOVERY_SLEW_PS       = 280

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_post.tcl

# The technology LEF has no antenna rules, so there is nothing to repair.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_pre.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_post.tcl
