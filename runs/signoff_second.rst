Second and third full sign-off runs
===================================

``signoff-2`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e126227,
from synthesis to GDS (``route-4``) and the full run in both modes at three corners, then the
project's own checks. It took 89 minutes at 8 threads, with 16.7 GB at its peak. Verdict:
SIGNOFF FAIL, 26 checks passed, slack failed, mutants open::

  FAIL  slack        33 of 36 items passed
          fail setup/func/SS: -0.77013 ns, scan_lockup_0/Q to
               u_sched.g_die[19].u_die_queue.entry_page[1][24]$_DFFE_PP_/SI
          (the same path at TT, -0.475 ns, and at FF, -0.317 ns)
          fail all: 83.333 % (at least 85), 25 of 30 caught [open]
  PASS  crossings    8 of 8 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL frs (not signed off): 26 passed; failed: slack; open: mutants

The crossing entries and the shift constraints of ``signoff-1`` hold: crossings pass, and shift
setup at SS is +525 ps.

Causes and fixes
----------------

- Slack, func. Commit e126227 had taken out the bound on the hop from the lockup latch into the
  first core flop of chain 0, because ``signoff-1`` reported that it matched no path. In that
  run the crossing bounds still started at whole clocks and covered the hop as well. Since they
  start at registers, the hop has no other bound, and the flop's scan input keeps its setup check
  with scan enable held low. The bound is back.
- Synthesis had lost its register-level clock gates. The run recorded 122,869 synthesized
  cells, against 94,346 at the freeze. Since the crossing bounds were written from every
  register of a clock, synthesis took no clock gate at all (a register that starts an excepted
  path keeps its multiplexer): 46 gates, the instantiated hierarchy alone, against 3,538.
  ``route-3`` and ``route-4`` were built on that netlist. The gating check still passed at
  94.91%, since the hierarchy gates most flops, but partial-load power rose to 42.3% of full
  load. Each bound now names its launching registers (the toggles and the counter index), and
  synthesis gives 3,540 gates and 95,198 cells (``synth-7``).
- The reset-X check's bad case could not be built: hold repair had swapped host_rsp_valid's
  output buffer for a delay cell, which the case builder did not accept. It now does.
- Every gate-level bench run of the power check ended in BENCH FAIL (ring_out_valid during
  ring reset, cycle 24), and the check passed all the same with a note. The bench counted the
  reset held from time zero from ring cycle 0, one edge before the first edge that sees it, so
  with flops unknown at power-up it looked one ring cycle too early. It now counts from the
  first ring edge, and the power check fails when a workload's bench fails.
- Mutants: the bench gained checks of open-entry merges and replaced creators in dies 9, 15
  and 18 and of hint replacement after a core reset. A mutants run alone on the new bench
  caught 28 of 30 (93.3%). Mutant 26 (a free entry's demand bit out of reset) cannot reach a
  port, and mutant 1 (victim class) changes only which of two slots, both allowed by the
  specification, a fill takes in a two-cycle window.

The SRAM clock feeds and the flipped banks that came next are recorded in ``sram_clock.rst``.

signoff-3
---------

``signoff-3`` is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f3f1e06,
with the fixes above, the flipped banks and the flow's hold margin of 20 ps. Its layout is
``route-8``, the same figures as ``route-7``. It took about 65 minutes at 8 threads. Verdict::

  SIGNOFF PASS frs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv``. The project's own checks all passed on its netlist and
layout, and each failed on its bad input (``excerpts/own-checks-signoff-3.txt``).

A run on the commit before it had failed the netlist readers of
six checks and the parasitics check, because the new SRAM clock feed buffers had the names of
their own nets (``sram_clock_0_1`` as both a cell and a wire, 18 such names). The buffers now
have names of their own; that run was stopped and is not in the table.

===============================  ==================  ==================  ==================
figure                           signoff-2           signoff-3           limit
===============================  ==================  ==================  ==================
setup slack func, SS / TT / FF   -770 / -475 / -317  +59 / +202 / +278   >= 0 (ps)
hold slack func, SS / TT / FF    +34 / +13 / +4      +20 / +18 / +10     >= 0 (ps)
setup slack shift, SS            +525                +414                >= 0 (ps)
clock skew, port skew (FF)       34, 19 ps           35, 22 ps           port skew 58.8 ps
synthesized cells                122,869             95,188
cells after layout               141,767             120,795
power, full_load at SS           73.5 mW             67.4 mW             (macros 47.0, estimate)
static IR drop, VSS / VDD        1.80% / 1.34%       1.70% / 1.29%       2.4% (estimate)
mutants caught, all / control    83.3% / 90%         93.3% / 90%         85% / 70%
lines, branches covered          99.54%, 98.53%      99.54%, 98.53%      90%
flops behind clock gates         94.91%              98.83%              >= 92%
idle / partial, of full load     8.8% / 42.3% (a)    9.8% / 40.4%        15% / 45%
SLVT cells                       6.24%               5.09%               <= 28%
===============================  ==================  ==================  ==================

(a) Every gate-level bench run of that power check failed at power-up (see above), so these
two ratios do not count.

Not run in these runs: an IR analysis with the SRAMs' own current profile (the 4.0 and 1.5 mW
figures stand in), and any timing with SRAM views other than the typical one.
