include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# The 950 MHz grade keeps release 1.1's outline, pins, macros, grid and scan ports, and differs in the
# settings below.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/frs_950/frs_func.sdc

# TIMING REPAIR
# Sign-off must see 10 ps of setup at SS. The repair after the tree and after global routing aims 5 ps
# above that, SLVT is let in while an end misses the goal, and the recovery keeps the repair's margin. The
# repair takes far more cells to faster flavours than the ends need, and the recovery gives them back.
export SETUP_SLACK_MARGIN    = 15
export SLVT_SETUP_MARGIN     = 10
export RECOVERY_SETUP_MARGIN = 15

# A batch of the recovery that fails is tried again in quarters down to this many cells, because here the
# first L to R batch that failed ended the recovery with 48,000 cells left at LVT.
export RECOVERY_SPLIT        = 64
