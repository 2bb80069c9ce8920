# SLVT is kept for the setup repairs after the clock tree (SLVT_CELLS in flow/config.mk).
set_dont_use $::env(SLVT_CELLS)
