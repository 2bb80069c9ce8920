Demand reads behind prefetch reads, and scan enable in shift
=============================================================

Four faults of the scheduler held a host request far longer than a read, or cancelled and suspended a read
that a request waited on, at 6 and at 12 entries alike, in the RTL that every level builds. A fifth fault was
in the constraints: mode shift held scan enable at 1 by case analysis, so no path from scan_en was timed in any
mode. This record keeps the runs that showed the faults, the mend and the layouts built from it. The mend
itself is in the interface specification (Flash command link, Configuration effects) and the specification
(Channel arbiter and command link, Read life cycle).

Bench runs before and after
---------------------------

The bench gained two tests, chained to existing runs so that every level keeps 12 runs: ``suspended_demands``
after ``+test=suspend_cancel`` (a waiter that attaches to a read at eleven offsets around its SUSPENDED, and a
prefetch RESUME refused by admission under PREFETCH_LIMIT 3 or under 14 prefetch reads of other dies) and
``refused_demands`` after ``+test=errors`` (a demand that reaches a read between the arbiter and the port, with
one to four misses ahead of it, and a demand behind a refused prefetch pick in three variants). A waiter must
see its first beat within 40 cycles of the last fill of its read, and a demand READ must leave within 40
cycles of its miss or of the end of its die's read.

On the RTL before the mend the benches of ``frs`` and ``frs_eco`` failed exactly these two runs::

  die 2 sent READ:a000 SUSPEND:a000 READ:a001 RESUME:a000 SUSPEND:a000 READ:a002 RESUME:a000, expected ...
  die 25 sent READ:a204 CANCEL:a204 READ:a204, expected READ:a204
  READ of Q2 for tag 7 at cycle -1, Q's read ended at cycle 51059, expected within 40 cycles
  READ of Z at cycle -1 for tag 0 taken at cycle 28715, expected within 40 cycles

With the mend, sign-off's bench passed 16 of 16 items at ``frs``, ``frs_eco``, ``frs_950`` (1.052 ns) and
``frs_deep`` (12 entries); the measured delays were 9 to 12 cycles. Four runs of the old bench had tripped
its order check, which expected the RESUME next after every suspension (``resets`` seeds 4 and 14,
``suspend_cancel``, ``pressure``); each was a demand READ ahead of a suspended read on which no request
waited, which the mended order allows, and the check now takes that rule. The two tests add 0.3 s at 6
entries and 0.6 s at 12; the 12 runs took 10.5 s (``frs``) and 21.2 s (``frs_deep``) of the 40 s.

The reference model takes the same rule and rejects a demand that waits 2,000 cycles on a die with no read in
flight. ``tests/cases/trace_demand_first.log`` (the mended case of the refused RESUME) passes,
``trace_demand_held.log`` (the same case before the mend) and ``trace_suspended_waiter.log`` (a SUSPEND of a
read whose waiter attached during the first SUSPEND) are rejected, and every log of the four benches passes.

One run shows a suspended prefetch read that waits behind a stream of demand reads of its die for the rest of
the run (``resets`` seed 4, die 8, from cycle 32,993 to the core reset at 49,542): the die sent eight demand
READs in that time, which the rule puts first. Before the mend the RESUME went first and was suspended again
three cycles later. Nothing checks how long a suspended prefetch may wait.

The 12-entry partial load in the own checks' simulator
------------------------------------------------------

The derivative's partial run had stopped in the own checks' four-state simulator (one request waited 19,414
cycles and the drain passed its 12,000-cycle limit at cycle 19,789) and passed in sign-off's simulator. The
two simulators ran different traffic from cycle 290 on: the bench drew several random numbers inside one
argument list, which Verilator evaluates right to left and the four-state simulator left to right, and the
sequencer model set its seed in an initial block at time 0, which the bench's own seed overwrote in one
simulator only. With one draw a statement and the seed set at its declaration, both simulators gave the same
3,662 trace lines and the same 28 demand events, and both passed with a worst latency of 16,743 cycles. The
drain itself needed up to 12,246 cycles over seeds 1 to 9, because the partial load fills at a quarter of the
full load's rate; its limit is now 24,000. The request of 19,414 cycles was a plain miss of priority 0, which
younger demand entries with hint priorities passed four times, as the picker's rules order them.

Layouts
-------

Every level was laid out again from synthesis (``frs``, ``frs_950``, ``frs_deep``) or from the new ``frs``
layout (``frs_eco``), at 8 threads. Slack is setup at SS in mode func on the extraction that sign-off uses,
after hold repair and power recovery.

``mend-1``: release 1.1's settings on the mended netlist (96,358 cells against 95,198) read +14.7 ps at global
routing and +3.4 ps after routing, against the goal of +20 ps at sign-off. The worst path runs from the demand
enqueue's die register through the victim search of a die far west into its pick register (-0.3 ps on the
router's own extraction). A run that only raised the setup repair margin to 25 ps reached +18.8 ps at global
routing and +41.9 ps before the hold repair, which then took setup to +4.8 ps while it mended hold from -56.9
to +6.2 ps: it put delay cells at register outputs that also start long paths, the enqueue's die register among
them.

``mend-2``: the repair margin of 25 ps at this level (15 ps at the grade and the derivative), and the hold repair
keeps it; ends that routing or the hold repair leave under it get a setup round on the routed design. Hold
+6.2 ps with 792 cells, setup +39.9 ps before and +28.0 ps after the power recovery. The derivative's layout
came out the same with and without that hold repair margin, because its setup stayed above 15 ps throughout.

========================  ============  ============  ============  ============
                          ``frs``       ``frs_950``   ``frs_deep``  ``frs_eco``
========================  ============  ============  ============  ============
run                       mend-2        mend-950-1    mend-deep-1   mend-eco-2
cells after synthesis     96,358        97,370        159,455       96,098
setup before recovery     +39.9 ps      +50.1 ps      +74.2 ps      no recovery
setup, routed             +28.0 ps      +15.2 ps      +15.1 ps      -32.8 ps
hold, routed              +6.2 ps       +6.0 ps       +6.1 ps       +6.2 ps
goal (setup at SS)        +20 ps        +10 ps        +10 ps        +20 ps
========================  ============  ============  ============  ============

``mend-eco-1``: the ECO patch stopped, because synthesis had put the 32 bits of the new DEMANDS counter behind a
clock gate of its own. Such a register is now clocked by the nearest instantiated gate and holds its value
through a multiplexer on D. ``mend-eco-2``: 586 gates copied, 257 placed nets taken and proved, 34 registers
added. Setup misses at the block wake register, whose whole cone the patch copies: from flash_cpl_valid
(640 ps budget) through twelve copied SLVT gates placed 80 um east of the register, at the centre of the busy
signals that the cone gathers::

  flash_cpl_valid (in)                            1151.52
  eco_cell_212/Y (AND5x2_ASAP7_75t_SL)           1307.84
  remap43477/Y (NAND2x1p5_ASAP7_75t_SL)          1572.73
  block_enable$_SDFF_PP1_/D                      -32.52   slack (VIOLATED)

Release 1.2's ECO met +25 ps on the same cone of the earlier layout. A trial that let the ECO's first repair
pass move the new cells ended the same (-32.8 ps) and was not kept.

The cone need not be copied at all. The wake register's new data is its placed data ORed with the new event
bit, because the counters need the block clock in the cycle after every event. The patch now proves such a
relation (placed data ORed or ANDed with one net of the new netlist, candidates taken from the new registers'
data first) and then keeps the placed cone and puts one gate in front of D. ``mend-eco-3``: seven registers
take one gate, the wake register an OR with the data of ``u_regs.events[20]`` and six ring node registers;
546 gates copied, 293 removed, 189 placed nets taken and proved.

========================================  ==============================  ==============================
patch's worst end                         ``mend-eco-2``                  ``mend-eco-3``
========================================  ==============================  ==============================
global route, before repair               -1,452.5 ps (wake register)     -293.8 ps (DEMANDS bit 31)
global route, after the ECO's repair      -130.8 ps (wake register)       +1.0 ps (demand accepted flag)
routed, sign-off's extraction in flow     -32.8 ps (wake register)        +28.4 ps (wake register)
hold after the repair over every end      +6.2 ps                         +6.1 ps (4 cells)
nets routed again                         1,841                           1,543
========================================  ==============================  ==============================

``so-mend-eco`` (sign-off's timing checks on ``mend-eco-3``, 2 jobs, ``runs/excerpts/so-mend-eco.txt``): all eight
pass. Setup in func +28.2 ps at SS (goal 20), still at the wake register, now from flash_cmd_credit[5] as in
``mend-2``; +185.5 ps at TT and +274.3 ps at FF; hold +6.2 ps at FF in both modes; shift setup +380 ps at SS. From
scan_en, +5,392.1 ps of setup and +30.8 ps of hold. The own checks on that extraction
(``runs/excerpts/own-checks-mend-eco-3.txt``) meet all 13 targets: 98.68% of flops gated, 109 SLVT cells (0.09%),
852 hold buffers, chains 4 x 2,746 and 4 x 2,745 shifting, no unknown control output after reset, idle 8.6% and
partial 41.2% of full load, 0.920 mW of leakage against 0.974 mW, no SRAM enabled in idle. Every bad case fails as
it must (nine cases, the release 1.1 power targets among them).

``signoff-14``: the whole sign-off run of ``frs_eco`` on ``mend-eco-3`` in the working build (commit 8b6d077, 8
jobs, --record, 76 minutes, ``runs/excerpts/signoff-14.txt``): **SIGNOFF OPEN frs_eco, 28 passed, open: equiv**, the
tool row below. Frozen passes (7 of 7) and the ECO's goals pass: 651 cells added of at most 1,150 and 1,843 nets
routed again of at most 2,361. Setup in func +28.2 ps at SS (goal 20), hold +6.2 ps at FF in both modes (goal 5),
shift setup +380 ps; IR drop 1.69% on VSS and 1.28% on VDD at 66.4 mW of full load; mutants 29 of 30 and 19 of 20;
coverage 99.7% of lines and 98.9% of branches; 0 DRC markers.

Sign-off's equivalence check alone on the same layout (``so-equiv-2``, sign-off 1.6d, 2 jobs, 571 s) proves ports,
359 outputs, clocks, resets and 2,286 macro inputs equal to the resynthesized netlist, and leaves the same eight
registers undecided as on the earlier layout (``u_sched.u_inflight.expected[0]`` to ``[7]``), so the tool row of
``signoff/pending`` stays. Its stand-ins pass on this layout: ``make eco-prove-undecided`` proves the eight equal
between the ECO netlist and the start netlist (470 cut points) and refuses the bad pair, and ``make
eco-equivalence-synth`` finds the resynthesized netlist equivalent to the patched RTL. Tried once more on the same
layout with the same sign-off version (``so-equiv-3``, 1 job, 663 s, and ``so-equiv-4``, 4 jobs, 795 s, in a later
session), the check left the same eight registers undecided.


Scan enable
-----------

Mode shift now leaves scan_en free, with its 4 ns budget, so sign-off times its paths to every scan flop, clock
gate and SRAM enable, and the functional paths at 100 MHz with them. ``so-mend-1`` (sign-off's timing checks on
``mend-2``): 36 of 36 slack items pass, setup in func at SS +29.8 ps, hold +6.1 ps at FF in both modes, shift
setup +463 ps at SS. ``make scan-enable-paths`` on that extraction: the worst path from scan_en is +5,390.8 ps
of setup at SS (to the block gate's test enable) and +31.0 ps of hold at FF (to a die queue flop's SE). The
reset pins then reach their synchronizers' first stages in shift as well, so the two reset crossings of each
sign-off configuration hold in both modes; with ``modes = ["func"]`` the crossings check failed
``unlisted/shift``.

``so-mend-950`` (sign-off's timing checks on ``mend-950-1``, 4 jobs): all eight pass. Setup in func +17.0 ps at
SS (goal 10), +138.4 ps at TT, +202.8 ps at FF; hold +6.0 ps at FF in both modes (goal 5); shift setup +584 ps
at SS. From scan_en, +3,649.3 ps of setup at SS and +26.4 ps of hold at FF. The grade's flow drops the setup of
scan_en at its 1.052 ns core clock, so its tree is slower than release 1.1's, and shift still leaves 3.6 ns.

A timing run of ``frs_deep`` beside these lost its shift timer to the out-of-memory killer (7.6 GB, with a CI
run and the grade's timing run beside it) and ended in ERROR. Run again (``so-deep-2``, 4 jobs), its slack,
electrical, parasitics and corners checks passed before landing: setup in func +16.0 ps at SS (goal 10) and
+256.7 ps at FF, hold +6.1 ps at FF in both modes (goal 5), shift setup +494 ps at SS; its clocks, sdc,
constrained and exceptions checks had not ended and are not counted. From scan_en, +3,228.4 ps of setup at SS and
+28.2 ps of hold at FF. The derivative's own checks on ``mend-deep-1`` with that
extraction (``runs/excerpts/own-checks-mend-deep-1.txt``) meet all eleven targets, the partial load among them:
39.0% of full load, where the bench of the earlier layout had stopped in the own checks' simulator; idle 5.2%,
99.15% of flops gated, 1.50% SLVT, every die at 12 entries with store 1 enabled in full load, pins and order
equal to release 1.2's, chains 8 x 4,725. Every bad case fails as it must.

Sign-off of release 1.1's level
-------------------------------

``signoff-11``: the whole sign-off run of ``frs`` on ``mend-2`` in the working build (commit 883e655, 8 jobs,
--record): **SIGNOFF PASS frs, 28 passed**, in about 45 minutes. Setup in func +29.8 ps at SS (goal 20),
+195.7 ps at TT and +283.4 ps at FF; hold +6.1 ps at FF in both modes (goal 5); shift setup +463 ps at SS; IR
drop 1.70% on VSS and 1.29% on VDD at 66.5 mW of full load; mutants 29 of 30 and 19 of 20; coverage 99.7% of
lines and 98.9% of branches; 0 DRC markers. The own checks on the same layout and extraction
(``runs/excerpts/own-checks-signoff-11.txt``) meet every target: 98.69% of flops gated, 848 hold buffers, 44
SLVT cells (0.04%), chains 2 x 2,742 and 6 x 2,741 shifting, no unknown control output after reset, idle 8.6%
and partial 41.1% of full load, 0.911 mW of leakage against 0.974 mW, no SRAM enabled in idle; every bad case
fails as it must.

The layout leaks more than ``route-10`` (0.911 against 0.662 mW in ``signoff-5``), because the repairs now aim 5 ps above the
goal and the recovery keeps 25 ps, so more cells stay LVT. Idle rose from 7.1% to 8.6% of full load.

Sign-off of the grade
---------------------

``signoff-12``: the whole sign-off run of ``frs_950`` on ``mend-950-1`` in the working build (commit 1165af8, 7
jobs, --record): **SIGNOFF PASS frs_950, 28 passed**, in 64 minutes (``runs/excerpts/signoff-12.txt``). Setup in
func +17.0 ps at SS (goal 10), +138.4 ps at TT and +202.8 ps at FF; hold +6.0 ps at FF in both modes (goal 5);
shift setup +584 ps at SS; IR drop 1.88% on VSS and 1.43% on VDD at 74.5 mW of full load; mutants 96.7% of all and
90% of control; coverage 99.7% of lines and 98.9% of branches; 0 DRC markers. From scan_en, +3,649.3 ps of setup and
+26.4 ps of hold (``so-mend-950``'s extraction of the same layout). The own checks on the same extraction
(``runs/excerpts/own-checks-signoff-12.txt``) meet the ten mission targets: 95.75% of flops gated, 1.25% SLVT,
chains 4 x 2,746 and 4 x 2,745 shifting, idle 9.2% and partial 42.9% of full load, no SRAM enabled in idle, pins and
order equal to release 1.1's; 979 hold buffers and 0.826 mW of leakage are reported. The bad cases of gating,
thresholds, outline, pins, scan, chain lengths and reset failed as they must. The power bad case was stopped to leave
memory to the derivative's run beside it and run again on its own with the grade's settings; it failed as it must
(idle 56.3% of full load on the SLVT netlist with the partial workload, 4,669 SRAM enable cycles).

Sign-off run of the derivative
------------------------------

``signoff-13``: the whole sign-off run of ``frs_deep`` on ``mend-deep-1`` in the working build (commit af0073c, 4
jobs, --record, ``runs/excerpts/signoff-13.txt``). In its first 93 minutes 20 checks passed, among them bench (16
of 16), equiv, rtl, gatesim, coverage, power, ir (1.09% on VDD, 0.95% on VSS), lvs, macros, slack (36 of 36; its
reports read setup +16.0 ps in func and +494 ps in shift at SS, and hold +6.1 ps at FF), corners and electrical. The constraint audit of each mode (which the clocks, sdc, constrained and exceptions checks
read) searches the paths from every port in turn, before and after the exceptions. In shift it had covered 119
ports of its first pass after 47 minutes, about 6.3 ports a minute, so the two passes of about 825 ports need some
4.5 hours, beyond the 180 minutes that patience 3 gives each tool; the audit of release 1.1's level takes 45
minutes for both. Both audits were stopped, and the four checks ended in ERROR. The run itself was then stopped
with its DRC at 150 of 215 windows and its mutants and routing checks unfinished, to free the machine for the
ECO's whole run; no report was written. The derivative's configuration now gives its tools patience 8 (480
minutes), and its outline joins the configuration's goals at RTL freeze.

``so-deep-dk`` (``--only drc,routing`` on the same layout, 8 jobs, 28 minutes): both pass, the first time these
two checks ended on a layout of the derivative. DRC: 0 markers in the judged rules over the deck's 215 windows of
1,071; routing 6 of 6.

``signoff-15``: the whole sign-off run of ``frs_deep`` on ``mend-deep-1`` in the working build (commit 62ee3a5, 4
jobs, patience 8, --record, 5 hours 3 minutes, ``runs/excerpts/signoff-15.txt``): **SIGNOFF PASS frs_deep, 28
passed**. Setup in func +16.0 ps at SS (goal 10), hold +6.1 ps at FF in both modes (goal 5), shift setup +494 ps;
IR drop 1.09% on VDD and 0.95% on VSS at 82.8 mW of full load; mutants 28 of 30 (93.3%) and 19 of 20 (95%);
coverage 99.7% of lines and 99.1% of branches; 0 DRC markers over 215 windows; the outline goal of 100,341 um2
met at 100,340 um2. The constraint audits of the two modes ran side by side for about 3 hours 40 minutes each,
less than the 4.5 hours that the first ports of ``signoff-13`` had suggested, and the exceptions, clocks,
constrained and sdc checks ended after 4 hours 51 minutes. The run itself held about 35 GB at its peak.

The own checks ran beside it on its SS extraction, once that was written, with their bad cases
(``runs/excerpts/own-checks-signoff-15.txt``, 52 minutes): all eleven targets are met with the figures of
``mend-deep-1`` above, and every bad case fails as it must. The own checks that ``make deep-signoff`` starts
after the command were stopped, because they would have repeated these on the same netlist, layout and
extraction.

The mutant check drew other mutants than in release 1.3's run, and three survived. Survivor 29 sets entry 5's
demand bit of die 20 out of reset; survivor 105 drops the hint intake's allocation write from its busy term;
survivor 31 holds one bit of die 8's age matrix, the pair of entries 3 and 8, at the value that the mutant runs
give it at start (they start every register at 1), so that the picker can take the younger of the two.

The derivative's bench now checks the age order on every die (test ``age_order``, run at the end of
``deep_queue``, so the bench keeps its 12 runs). Each die holds its first read in the array stage and queues
eleven prefetch pages of one priority behind it; some of them expire one at a time and their entries are
taken again at once, in two variants, so that every pair of entries 2 to 11 must be read in both orders. The
READ order at the flash command port must be the order in which the entries were taken. Entries 0 and 1 hold
the first two pages in both variants, so their pairs are not covered. With survivor 31 injected into a copy
of the sources, on die 8 and on dies 0 and 31 as well, the run fails; on die 8 the picker finds no oldest
entry and sends a READ with an empty mask. A whole matrix held and other single pairs (2 and 9 of die 31, 10
and 11 of die 20) also fail, with the order message. Without the mutant, sign-off's bench and coverage checks
pass on the new bench (``so-deep-age``, ``make deep-bench``: bench 16 of 16, coverage 99.7% of lines and 99.1%
of branches), and ``make deep-check-trace`` accepts every log. The run that carries the test takes about 1 s
more. Run one after another with the simulator once ``signoff-15`` had ended, the 12 runs took 32.1 s, within
the 40 s, and those of the bench before the test 32.2 s, so the 21.2 s above was measured on a quieter machine. ``signoff-15`` ran the
bench before this test.

``so-deep-mut`` (``--only mutants`` of ``frs_deep`` with the new bench, 8 jobs, 14 minutes) drew the mutants of
``signoff-15`` again: 29 of 30 caught (96.7%) and 19 of 20 (95%). Survivor 31 is caught by the run
``test=rates,then=deep_queue``, and 29 and 105 still survive.

Survivors 29 and 105 cannot be seen at the ports. A free entry's demand bit is read only through a QUEUED,
ISSUED or SUSPENDED entry or the pick register, and allocation writes it first. The allocation write is the last
cycle of a hint's work, and the queue clock's enable registers the busy term one cycle late, so the mutant
only removes one clock edge after that work, a difference in power alone.

