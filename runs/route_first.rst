First routed layouts
====================

The netlist of ``synth-5`` (94,356 cells) went through the clock tree, global and
detailed routing, fill and the GDS merge three times. The flow's own final report reads
the extracted parasitics of each corner:

==========================  =========  =========  =========
                            route-1    route-2    route-3
==========================  =========  =========  =========
setup WNS, SS (ps)          +65.6      +24.7      +30.8
hold WNS, FF (ps)           +7.0       +9.8       +9.5
router violations           0          0          0
global route overflow (a)   19         54         28
core_clk insertion, SS      467-510    484-535    400-429
hold buffers: SRAM inputs   7          26         253
hold buffers: scan          3,409      3,173      3,579
hold buffers: other         1,715      2,872      1,145
area with macros (um2)      42,913     42,951     43,546
utilization                 56%        56%        57%
==========================  =========  =========  =========

(a) Gcell edges over the adjusted capacity in the last round, all with free tracks, so none
short for the detailed router.

Between the runs:

- route-2 put the macros on their M4 pin tracks and closed the 14 nm gaps between abutting
  banks before the rows are cut. Before that, 4,429 SRAM pins had no access point and the
  router left spacing markers between bank pairs; after the move, the floorplan check found
  row pieces inside the macro halos, which route-3 no longer has.
- route-3 took the constraints that the first sign-off run called for (chain 0's scan input
  on ring_clk, crossing bounds from registers only).

The plan asks for the SRAM clock pins to be fed at least 30 ps ahead of their input
registers at FF. route-3 reaches 9 to 11 ps at banks 2 and 3 and lags by up to 52 ps at the
others. Hold is met anyway, with 253 hold buffers on SRAM inputs rather than the thousands
that the plan feared, so we leave it open and keep the count in this table.

Not judged here: the sign-off checks (see ``signoff_first.rst``).
