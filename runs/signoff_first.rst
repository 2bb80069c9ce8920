First full sign-off run
=======================

``signoff-1`` is the full sign-off run (``make signoff``) on ``route-1``, both modes, three
corners, with the constraints and configuration of that hour. Verdict: SIGNOFF FAIL, 24 checks
passed and five failed::

  FAIL  crossings    1 of 2 items passed
  FAIL  slack        33 of 36 items passed
          fail setup/shift/SS: -3.3524 ns, scan_in[0] to u_ring_reset_sync.stage_first/SI
  FAIL  mutants      1 of 2 items passed
          fail all: 70 % (at least 85), 21 of 30 caught
  FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 18 exceptions match no path in any mode (the lockup-latch bound in func)
  ERROR record       runs/signoff.csv has no row for frs

Everything else passed: lock, size, design, placement, structure, grid, bench, equiv,
coverage, electrical, parasitics, corners, lvs, macros, rtl, power, ir, gatesim, routing,
drc, constrained, clocks, sdc and goals.

============================  ===============================  ======================
figure                        signoff-1                        limit
============================  ===============================  ======================
setup slack, func SS/TT/FF    +80 / +210 / +280 ps             >= 0
hold slack, func SS/TT/FF     +21 / +15 / +9 ps                >= 0
setup slack, shift SS         -3,352 ps                        >= 0
clock skew                    39 ps
clock slew at registers (TT)  20.6 ps                          60 ps
power, full_load at SS        67.1 mW (macros 46.8, estimate)
static IR drop                1.69% (VSS), 1.29% (VDD)         2.4%
lines and branches covered    98.9% and 98.0%                  90%
mutants caught                70% all, 80% control             85% and 70%
router and DRC violations     0 and 0
synthesized cells             94,346                           148,500 (1.5 x 99,000)
die                           444.15 x 177.66 um               5:2
============================  ===============================  ======================

Power and IR drop rest on the fakerams' typical-only Liberty and the 4.0 and 1.5 mW macro
figures, so they are estimates.

Causes and fixes, each made after the run and checked as stated:

- crossings: the configuration had no [[crossing]] entries. We added the two reset pins, the
  four toggles and the three held words (configuration, counter index, snapshot) from the
  run's own draft. Not yet seen by a full run.
- slack, shift: chain 0 starts with the ring-domain flops, the first being the ring reset
  synchronizer's first stage. The crossing bound from core_clk caught scan_in[0], timed at
  4 ns. Crossing bounds now start at registers, and scan_in[0] is timed on ring_clk in both
  modes. The early run on route-3's placement passes sdc, constrained and exceptions
  (``early-r3``); full slack is not yet re-run.
- exceptions: open, listed in signoff/pending.
- mutants: the bench gained phases for five survivors (single-mutant runs catch 25 of 30),
  not yet a full count; listed in signoff/pending.
- record: written from the first full run with no open timing item; listed.

The project's own checks on route-1's netlist (``make own-checks``): 99.24% of flops behind a
clock gate, 5.85% SLVT cells, outline 5:2 at 52.7% utilization at the floorplan, no control
output unknown after the resets, idle 9.2% and partial load 38.8% of full-load standard-cell
power at SS (gate-level activity of the bench's idle, partial and full_load runs, no
parasitics), no SRAM enabled in the idle window. The scan shift simulation first passed 7 of
8 chains because its trace stopped at a CKINVDC inverter that repair had put into chain 1;
with the trace fixed, all 8 chains shift their patterns through.
