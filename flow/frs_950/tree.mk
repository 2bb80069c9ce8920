# CLOCK TREE
# The grade's tree may spread 60 ps where release 1.1's kept 40. With 40 ps the builder balanced the
# shallow ungated leaves against the deep gated branches with chains of buffers that toggle in every
# workload, and the partial load missed its limit by 0.3 points (signoff-8). Port registers stay within
# sign-off's 5% of the period.
GRADE_CTS_SKEW = 60
