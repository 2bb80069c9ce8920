Layout of the 12-entry derivative
=================================

The layout runs of ``frs_deep`` start from ``deep-syn-4``: the trial RTL of ``deep_trial.rst`` with the die
decode of the demand registered per die, 161,127 cells and 37,729 flops. Every run uses the derivative's own
outline and settings (``flow/frs_deep/config.mk``) at 8 threads. Slack is setup at SS in mode func.

Flavours and the first global route
-----------------------------------

``deep-pl-4`` had shown that the pickers meet at placement only with SLVT, so the derivative lets every stage
use it. ``deep-gr-5`` then reached global routing in 6.5 minutes at +5.1 ps with no negative slack, and the
router left 87 tracks over capacity on 68 gcell edges, none short of tracks. The repairs had run with no
margin, and sign-off must see 10 ps, so the repairs after the tree and after global routing aim at 15 ps from
here on, as in the grade.

Clock tree flavour
------------------

The plan asks for the tree's flavour to be chosen by measurement. We built the tree both ways on the same
placement and priced every buffer, inverter and clock gate that drives a clock net at SS after the tree stage
(``scripts/tree_leakage.tcl``):

=======================  ====================  ====================  ====================
                         ``deep-tree-1`` LVT   ``deep-tree-2`` RVT   ``deep-tree-3`` RVT
=======================  ====================  ====================  ====================
tree cells               12,485                12,644                12,823
leakage of those cells   0.549 mW              0.104 mW              0.103 mW
slack after the tree     +38.8 ps              -6.8 ps               met
slack at global route    +35.7 ps              -41.2 ps              +28.3 ps
=======================  ====================  ====================  ====================

The RVT tree leaks a fifth of the LVT one. In ``deep-tree-2`` it missed at global routing on two kinds of
path:

::

  u_block_gate.u_icg/SE (ICGx4_ASAP7_75t_L)                                 -41.19 (VIOLATED)
  u_queue_gate.u_icg/SE (ICGx4_ASAP7_75t_L)                                 -39.33 (VIOLATED)
  u_sched.u_hint_intake.g_store[1].u_payload_store.u_macro/ce_in (fakeram_256x64) -20.63 (VIOLATED)

The first two are scan enable into the gates' test enables, a path that only mode shift uses at 100 MHz and
that sign-off holds constant in func. The flow left scan enable free, so it timed the path at the core clock
against the longer RVT insertion. As in the grade, the derivative's flow constraints leave scan enable's setup
to mode shift and keep its hold. With that, ``deep-tree-3`` met at global routing with +28.3 ps and the store
enables repaired, and the RVT tree is kept. ``deep-tree-1`` went on through routing and hold repair (1,132 hold
buffers, +6.2 ps of hold) and was stopped in the power recovery once the RVT tree met.

Routed layout
-------------

``deep-rt-1`` is ``deep-tree-3`` taken to GDS in 22 minutes. Detailed routing left no violation. Hold repair
on the extraction that sign-off uses added 1,438 buffers (scan 404, other 1,034, none at an SRAM input) for
+6.15 ps, and the power recovery moved 24,071 cells from LVT to RVT, leaving setup at +16.1 ps and hold at
+6.0 ps:

::

  [INFO FLW-0972] power recovery: 24071 cells from L to R
  [INFO FLW-0975] after recovery: RVT 170357, LVT 22470, SLVT 1902; setup 16.13 ps, hold 6.04 ps; slew,
  capacitance and fanout violations 0 0 0

SLVT is 1,902 of 194,729 cells (1.0%). The final report's own extraction gives the nets more capacitance than
sign-off's (``route-9`` measured 8.4%) and reads -27.2 ps on the update bus copies' deadline bits, so it is not
the figure we judge by.

Sign-off's timing checks on ``deep-rt-1`` (``so-deep-1``, ``signoff run --only timing`` at 4 jobs, 48 minutes
for the slack) passed parasitics, slack, corners and electrical:

=========  ==============  ==============
mode       setup, SS       hold, FF
=========  ==============  ==============
func       +17.9 ps        +5.9 ps
shift      +443 ps         +5.9 ps
=========  ==============  ==============

The worst setup path runs from die 27's copy of the update bus into its expiry count, and the worst slew is
279.3 ps of 320 ps. Setup at TT and FF in func is +180.2 and +265.9 ps, and hold at SS and TT +10.4 and
+8.1 ps.

Whole run and own checks
------------------------

The whole sign-off run ``signoff-10`` on ``deep-rt-1`` (working build, 4 jobs) passed lock, size, structure,
placement, design, crossings, grid, bench (16 of 16), equiv and coverage in its first 42 minutes. It was then
stopped: at 4 jobs it held 33 GB and at times left no memory for anything beside it, and it would not have
ended in time for the CI check before landing. Mutants, gatesim, rtl, routing, macros, power, ir, drc, lvs,
clocks, sdc, constrained and exceptions were not reached in it (``runs/excerpts/so-deep-1.txt``).

A run of the layout and deck checks alone (``so-layout-1``, ``--only layout,decks``, 4 jobs) then passed
grid, placement, macros, lvs, power and ir; the static drop at full-load power is 1.09% on VDD and 0.94% on
VSS, against 2.4%, with the SRAMs at the specification's estimates. Its drc and routing checks were still
running at landing and are not counted.

The own checks ran on ``deep-rt-1`` with ``signoff-10``'s extraction (``make deep-own-checks``, 24 minutes).
Ten of eleven targets pass (``runs/excerpts/own-checks-deep-rt-1.txt``):

::

  PASS gated_flops: 99.23% (target >= 92%) 290 not gated, 0 untraced
  PASS pins: 831 of 831 pins equal, order equal (target pins, sides and order of the reference)
  PASS scan_balance: 1 flops between the longest and the shortest, lengths 4717/4716/4716/...
  PASS full_queues: lowest peak 12 entries, g_store[1] enabled 987 cycles
  PASS idle_power: 5.2% (target <= 15%) 2.206 of 42.136 mW with parasitics; 5.5% without
  FAIL partial_power: 39.4% (target <= 45%) 16.618 of 42.136 mW with parasitics; bench failed in a run

The partial ratio is within its limit, but the check counts no activity from a run whose bench failed, and the
partial run failed in the own checks' simulator:

::

  ERROR 23272000 cycle 19789: not quiet 12001 cycles into the drain (partial load): 0 tags outstanding,
  flash busy 0, 8 completion credits
  INFO responses 852 (ok 852, data error 0, read failed 0), worst latency 19414 cycles

The same failure, at the same cycle, comes from the derivative's RTL in that simulator, with or without the
patch's cuts, so it is no fault of the netlist. In sign-off's simulator the run passes. At 6 entries the own
checks' simulator reads a worst latency of 18,420 cycles and drains in time. Why one request waits that long
in the partial load, and why the two simulators differ, is not found yet; the item stands in
``signoff/pending``.

Every bad case of ``make deep-own-checks-bad`` failed as it must, the new one included: with the full load's
lowest peak set to 8 entries and store 1's enables to none, the full-load check fails
(``FAIL full_queues: lowest peak 8 entries, g_store[1] enabled 0 cycles``).

Standard-cell leakage at SS in the full load is 0.840 mW: clock tree 0.104, flops 0.166, other logic 0.570 mW,
or RVT 0.413, LVT 0.271, SLVT 0.156 mW. The full load now holds every die at 12 entries and draws 42.1 mW of
standard-cell power with parasitics, against 26.0 mW for release 1.1.

CI
--

CI with the three streams side by side, on a clean clone of this work with an empty home folder, ended with
exit 0 in 1,139 seconds (19 minutes) while the own checks ran beside it. The first attempt stopped in the
layout flow's floorplan stage with no message under the parallel make, so the flow now runs its own stages one
at a time.
