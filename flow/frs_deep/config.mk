# FLOORPLAN
# The derivative has its own outline, by release 1.1's rule from its own trial scan netlist. Its macros are the
# eight banks and three 256x64 macros (hint table and two payload stores).
CELL_AREA_UM2  = 27100
MACRO_AREA_UM2 = 24451

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/frs_deep/frs_func.sdc

# FLAVOURS BY STAGE
# At 12 entries a die's picker runs 37 cells deep, from an entry's mask through the five key bits and the age
# matrix, and at RVT and LVT it missed by 180 ps at placement (deep-pl-3). Every stage may therefore use SLVT.
# SLVT_CELLS names only the fractional-drive SLVT cells, which DONT_USE_CELLS bars in every stage anyway. The
# power recovery after routing returns the cells that the routed design does not need.
export SLVT_CELLS = *x1p*_ASAP7_75t_SL

# TIMING REPAIR
# Sign-off must see 10 ps of setup at SS, as for the grade. The repairs after the tree and after global routing
# aim 5 ps above that, and the recovery keeps the same margin.
export SETUP_SLACK_MARGIN    = 15
export RECOVERY_SETUP_MARGIN = 15
export RECOVERY_SPLIT        = 64

# CLOCK TREE
# The tree is built of RVT buffers. At the first tree the LVT buffers of release 1.1 leaked 0.549 mW at SS and the
# RVT ones 0.103 mW, and with scan enable's setup left to mode shift the RVT tree met at global routing (+28.3 ps
# against +35.7 ps for LVT, deep-tree-1 and deep-tree-3).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
