Grade layout: closing the 950 MHz grade
=======================================

The grade's netlist is release 1.2's patched copy synthesized again at 1.052 ns with the frozen synthesis
script (``make grade-synth``). Synthesis estimated the clock missed by 221 ps where release 1.2's
synthesis at 1.176 ns missed by 31 ps, and it left the enables that it judged late as multiplexers: in
the top module it built 1,071 clock gates for 5,973 register bits and gave none to 940 bits with a late
enable (its log, quoted in ``tools/README.rst``). Release 1.2's synthesis has 1,262 gates in that module and no late enable. The 940 bits are mostly the data
registers of the fill receiver (267) and of the host response (265), whose enables come from ``fill_tvalid``
and ``host_rsp_ready`` through the port budgets. 95.9% of the flops are behind gates (98.8% in release 1.2),
which stays over the 92% limit but costs idle and partial power (below).

The layout runs of ``make grade-route`` each start from placement, in ``build/frs_950/flow``, at 8 threads.
Slack is the flow's own at SS in func, with scan enable's paths left out where noted.

grade-1: the first layout
-------------------------

Release 1.1's settings with a 10 ps SLVT margin. Placement read −338 ps on ideal clocks. After the tree the
worst ends were the hierarchy gates' test enables from ``scan_en`` (−74.8 ps at ``u_block_gate.u_icg/SE``),
paths that sign-off does not time in func, where scan enable is held low, and that shift times at 100 MHz.
Without them setup was −32.7 ps after the tree and −18.3 ps after global routing, with an overflow of 70.

Fix: in the flow's branch of the func SDC, scan enable's setup to core_clk is left to mode shift (its hold
stays). The gating checks before the tree got the latencies of release 1.1's tree (plan, 950 MHz grade).

grade-2: latencies that reached the registers
---------------------------------------------

A clock latency set on a gate's clock pin also reached every register behind the gate, so the registers of
the block gate's tree were timed 349 ps early: −472 ps at placement and −312 ps after the tree, which the
flow's own latencies did not undo. Discarded. Fix: the registers' clock pins are held at the clock's own
latency before the gates get theirs, and all are taken off when the tree is built.

grade-3: first routed grade
---------------------------

After the tree the RVT and LVT repair left −76.9 ps, and the SLVT pass went to +6.9 ps. Global routing
read +21.0 ps with an overflow of 92, and detailed routing ended with no violation. The hold repair took
the worst hold from −12.6 ps to +6.22 ps with 108 cells. But the SLVT pass had swapped far more cells than
its ends needed::

  [INFO FLW-0975] before recovery: RVT 76528, LVT 27805, SLVT 20372; setup 7.78 ps, hold 6.22 ps

and the recovery, whose batches had to keep 15 ps of setup, took every batch back. With the recovery
keeping the design's own worst slack when it starts below the margin, it gave back 12,677 cells from SLVT
to LVT and 28,482 from LVT to RVT (SLVT 7,695, LVT 12,000, setup +8.72 ps). The own power check on that
layout, with the flow's extraction (the tool and rules that sign-off uses), found::

  PASS idle_power: 9.5% (target <= 15%) 2.669 of 28.113 mW with parasitics
  FAIL partial_power: 45.7% (target <= 45%) 12.844 of 28.113 mW with parasitics
  INFO leakage_flavours: RVT 0.197, LVT 0.389, SLVT 0.503 mW (not judged) cells RVT 97930, LVT 12000, SLVT 7695

grade-4: margin above the goal, and a recovery that retries
-----------------------------------------------------------

The repair after the tree and after global routing aimed at 15 ps (``SETUP_SLACK_MARGIN``). After the tree
the RVT and LVT repair left −65.7 ps and the SLVT pass reached +36.5 ps; global routing read +43.3 ps with
an overflow of 47, detailed routing had no violation, and hold went to +6.09 ps with 505 cells. The
recovery took 21,236 cells from SLVT to LVT, and then its first LVT to RVT batch that missed the margin
ended the step with 48,235 cells at LVT. With a failed batch tried again in quarters down to 64 cells
(``RECOVERY_SPLIT``), it took 27,008 cells to RVT::

  [INFO FLW-0975] before recovery: RVT 73693, LVT 27523, SLVT 22029; setup 27.19 ps, hold 6.09 ps
  [INFO FLW-0975] after recovery: RVT 100701, LVT 21751, SLVT 793; setup 15.93 ps, hold 6.09 ps

The timer's total leakage at SS fell from 2.90 to 2.00 mW, of which 1.29 mW are the SRAMs' estimate, so the
standard cells leak about 0.71 mW (release 1.1's recovery report: 0.63 mW). These settings are committed,
and the release run builds them from a clean checkout (``runs/release_1_3.rst``).

The partial load: three attempts
--------------------------------

``signoff-8``, the release run of grade-4's settings, passed sign-off, but the own power check read the
partial load at 45.3% of full load (12.288 of 27.132 mW, limit 45%), with idle at 9.0% and standard-cell
leakage at 0.770 mW. Against release 1.2 at the same period (``grade_start.rst``) the registers take
0.66 mW more in partial and 0.50 mW more in idle: the ungated data registers clock in every cycle.

1. The recovery of grade-3 gave back SLVT only after its floor and retry were fixed, which took the
   partial ratio from 45.7% (grade-3, flow extraction) to 45.3% (``signoff-8``), with SLVT from 7,695 to
   793 cells.
2. grade-5: the recovery's thresholds went on below 30 ps (26 down to 14 ps) with a floor of 12 ps, on
   grade-4's routed database. It moved 430 more cells to RVT and 101 more off SLVT, and the timer's
   leakage fell by 0.01 mW (2.00 to 1.99 mW), where 0.14 mW would be needed; 3,641 cells were refused
   because their paths fell short. Not kept.
3. grade-6: the tree's skew bound went from 40 to 60 ps. With 40, the builder had balanced the shallow
   ungated leaves against the deep gated branches with chains of single-load buffers (138 of the 4,121
   tree buffers drove one other tree buffer), which toggle in every workload. With 60 the tree has 7,227
   clock cells instead of 7,459, and the own power check on the flow's extraction reads::

     PASS idle_power: 8.9% (target <= 15%) 2.341 of 26.267 mW with parasitics; 9.9% without
     PASS partial_power: 44.6% (target <= 45%) 11.720 of 26.267 mW with parasitics; 44.5% without

   The clock network takes 12.40 mW at full load and 5.80 mW in partial, against 13.57 and 6.51 mW.
   Setup is +16.39 ps and hold +6.15 ps in the flow, with 439 SLVT cells. This is the released setting
   (``flow/frs_950/tree.mk``), signed off in ``runs/release_1_3.rst``.

Runs
----

======== =========================== ========== ========== ======== ======== ======== ==========
run      change                      after tree global rt  overflow routed   hold     SLVT cells
======== =========================== ========== ========== ======== ======== ======== ==========
grade-1  release 1.1's settings      −32.7 (a)  −18.3 (a)  70
grade-2  latencies on gates          −312       −316 (a)
grade-3  scan enable, latencies held +6.9       +21.0      92       +8.72    +6.22    7,695
grade-4  15 ps repair, split retry   +36.5      +43.3      47       +15.93   +6.09    793
grade-5  recovery to 14 ps           (b)                              +12.74   +6.09    692
grade-6  tree skew 60 ps             +39.5      +40.3      36       +16.39   +6.15    439
======== =========================== ========== ========== ======== ======== ======== ==========

(a) scan enable's paths left out. (b) on grade-4's routed database, the recovery alone.

Not done: a placement region for the credit and wake logic next to the flash pins. The flash port paths
met the goal without one (``runs/release_1_3.rst``), so the floorplan stayed release 1.1's. The
ungated data registers, the cause of the partial load's rise, were left as synthesis built them:
gating them in layout would need their enables found in the mapped logic, which was not tried.
