Release run of 1.3
==================

``signoff-9`` is the release run of release 1.3, the 950 MHz grade ``frs_950``, in a clean checkout of
a990273 with an empty build folder. ``make grade-final`` built the patched copy, synthesized it at
1.052 ns and laid it out to GDS in 1,298 s; its final netlist has the same sum as the working build's
``grade-6`` (``final.v`` 1e5948cb...). ``signoff run signoff/frs_950.toml -j 8 --record`` then ran
alone on sign-off's side, and ``make grade-own-checks`` and ``make grade-own-checks-bad`` ran the
project's own checks and their bad cases in the same checkout. ``signoff-8`` (below) is the run of the
commit before, which passed sign-off and missed the partial load.

Verdict
-------

::

  PASS  equiv        6 of 6 items passed, 871 s
  PASS  slack        36 of 36 items passed, 1156 s
  PASS  rtl          7 of 7 items passed, 1506 s
  PASS  power        4 of 4 items passed, 2351 s
  PASS  ir           2 of 2 items passed, 2842 s
  PASS  mutants      2 of 2 items passed, 3568 s
  PASS  clocks       16 of 16 items passed, 4728 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS frs_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole list is in ``runs/excerpts/signoff-9.txt``. The goals of the grade are met: setup at SS in
func +18.0 ps (at least +10 ps), hold at FF +6.2 ps in func and in shift (at least +5 ps). The
equivalence check proves the final netlist equal to the grade's own synthesis, and the rtl check
proves it equal to the patched RTL.

Own checks
----------

The own checks meet all 10 of the grade's judged targets on its layout with sign-off's SS extraction, and
every bad case fails as it must (``runs/excerpts/own-checks-signoff-9.txt``):

- flops behind clock gates 95.88% (at least 92%), SLVT 439 of 117,217 cells (0.37%, at most 28%)
- idle 8.9% and partial 44.6% of full load with parasitics (9.9% and 44.5% without), full load
  26.27 mW, no SRAM enabled in idle
- outline 5:2, 52.9% at floorplan and 55.6% final; pins and pin order equal to release 1.1's
  (831 of 831, south 710, west 119)
- scan shift through 8 of 8 chains, lengths 5 x 2,737 and 3 x 2,736; no control output unknown after
  80 ns resets

Reported, not judged: standard-cell leakage 0.762 mW at SS under full load (clock tree 0.299, flops
0.112, other logic 0.351 mW; RVT 0.189, LVT 0.534, SLVT 0.039 mW), 415 hold buffers.

The pin check needs release 1.1's final DEF, which ``make final`` builds. Its first run in this
checkout had none and failed, and so did its bad case, which refused to count the missing reference
as a pass; both ran again after ``make final``.

Before and after
----------------

==========================================  ========================  ========================
figure                                      ``signoff-7`` (1.2)       ``signoff-9`` (1.3)
==========================================  ========================  ========================
core clock period                           1.176 ns                  1.052 ns
setup, func, SS / TT / FF                   +25.4 / +163.2 / +238.6   +18.0 / +132.5 / +188.5
hold, func, FF / SS / TT                    +6.0 / +9.3 / +8.4 ps     +6.2 / +6.2 / +10.4 ps
setup, shift, SS / hold, shift, FF          +396 / +6.0 ps            +535 / +6.2 ps
cells RVT / LVT / SLVT                      100,310 / 15,085 / 47     94,458 / 22,320 / 439
standard-cell leakage, SS, full load        0.668 mW                  0.762 mW
leakage, clock tree / flops / other logic   0.321 / 0.087 / 0.260     0.299 / 0.112 / 0.351
full-load cell power with parasitics        26.06 mW                  26.27 mW
idle / partial ratio with parasitics        7.1% / 39.5%              8.9% / 44.6%
IR drop, VDD / VSS                          1.29% / 1.70%             1.42% / 1.87%
hold buffers                                896                       415
cells synthesized / placed                  95,897 / 115,442          96,820 / 117,217
cell area, utilization                      19,016 um2, 56.4%         18,671 um2, 55.9%
flops behind clock gates                    98.82%                    95.88%
scan chains                                 5 x 2,737, 3 x 2,736      5 x 2,737, 3 x 2,736
mutants, all / control                      96.7% / 95%               96.7% / 90%
==========================================  ========================  ========================

Release 1.2's flavour counts and its leakage split come from the own checks on its netlist (at 1.176
and 1.052 ns), the rest from ``signoff-7``. Full-load power rises only 0.8%, although the clock is 12%
faster, because the bench's full load moves less data a cycle at 1.052 ns (``runs/grade_start.rst``).

Worst paths by class
--------------------

Setup at SS in func, from sign-off's timing of ``signoff-9`` (``runs/excerpts/paths-signoff-9.txt``):

============================  ========  ============================================================
class                         slack     worst path
============================  ========  ============================================================
register paths, queue         +18.0 ps  ``u_sched.u_hint_intake.h2_page[21]`` to die 17's
                                        ``entry_state[5][0]``
register paths, tracking      +21.0 ps  ``u_sched.u_inflight.valid[18]`` to ``expected[5]``
clock gate enables            +21.5 ps  ``u_sched.u_hint_intake.h2_page[22]`` to a gate of die 4
register paths, lookup        +25.3 ps  bank 1's read data to ``u_data.u_host_rsp.host_rsp_data[173]``
register paths, buffer        +25.3 ps  die 4's entry state to ``u_data.u_slot_alloc.deadline[82]``
register paths, other         +25.3 ps  die 29's expired count to ``u_sched.expired_sum[6]``
register paths, top           +25.3 ps  ``u_sched.u_hint_intake.replace_die[3]`` to the queue gate's
                                        enable register
other ports                   +26.1 ps  ``hint_valid`` to ``u_sched.u_hint_intake.port_data[18]``
register paths, ring          +28.1 ps  ``u_regs.events[9]`` to ``u_regs.counter[4][31]``
flash ports                   +29.6 ps  ``flash_cpl_valid`` to ``u_sched.u_cmd_link.cpl_port_data[7]``
============================  ========  ============================================================

What limits the grade is the queue's hint path: the page and sector of a hint fan out from the hint
intake's H2 registers to the 32 die queues, whose entry state and clock gates take the match in the
same cycle, as at 850 MHz. The flash ports, which the plan expected to bind, have the most slack: the
flow's timer reads port paths as sign-off does since the start record, and the repair closed them
with the rest. The worst hold at FF, +6.2 ps in both modes, is held at the repair's 6 ps margin.

``signoff-8``: the run before
-----------------------------

``signoff-8`` ran on a clean checkout of 25cce73, with the clock tree's skew bound at release 1.1's
40 ps. Sign-off passed (``runs/excerpts/signoff-8.txt``: SIGNOFF PASS, 28 checks, setup at SS
+16.1 ps, hold at FF +6.1 ps, IR 1.43% and 1.88%, mutants 96.7% and 90%), but the own power check
read the partial load at 45.3% of full load (12.288 of 27.132 mW), over its 45% limit. Its three
attempts and the fix, the tree's skew bound at 60 ps, are in ``runs/grade_layout.rst``. In the same
checkout ``make final`` rebuilt release 1.1's routed database bit for bit as ``route-10``
(``5_2_route.odb``, sha256 205ac809...476632), and ``make eco-final`` release 1.2's final DEF and
netlist with ``signoff-7``'s sums (``final.def`` 3ca44a04..., ``final.v`` 329f0765...). The commits
from 25cce73 to a990273 change only the grade's tree setting, so these rebuilds hold for 1.3's commit.

Equivalence of release 1.2, tried again
---------------------------------------

``so-equiv-1`` ran sign-off's equivalence check alone on ``signoff-7``'s build, with the same sign-off
version (1.6d), in 616 s: 5 of 6 items, and the same eight registers of the in-flight table undecided.
The tool row stays in ``signoff/pending``.

Views and clock insertion
-------------------------

``make grade-handoff`` wrote the grade's views into ``build/handoff_950`` in 60 s, with the grade's func
constraints (``create_clock -period 1052``), and its check passed: 829 LEF pins against 829 netlist ports,
the abstract the size of the die (444.15 x 177.66 um), and the fast view faster on all 1,468
clock-to-output arcs. Power, drop and the SRAM-based figures are marked as estimates in its manifest.
``make grade-clock-insertion`` (298 s) gives the arrival at the port registers of core_clk between 416.8
and 428.4 ps at SS (mean 421.5 ps, spread 11.7 ps) and between 260.4 and 270.7 ps at FF, which the
integration notes list (Release 1.3). Sign-off's port skew check reads 21.1 ps at most, against 52.6 ps
allowed. ``make grade-picture`` drew the README's picture.

Run times
---------

=======================================  ======================================================
step                                     time
=======================================  ======================================================
patched copy, synthesis and layout       1,298 s (``make grade-final``, a CI run beside it)
sign-off run                             4,757 s at 8 jobs
own checks / bad cases                   784 s / 801 s (beside the sign-off run)
release 1.1 rebuilt (``make final``)     935 s, bit for bit again, the pin check's reference
hand-off views, clock insertion          60 s, 298 s
=======================================  ======================================================

Not checked
-----------

- Three mutants survive in the sample of ``signoff-9``, as in ``signoff-8``. Survivor 106 is the hint
  intake's busy term that release 1.2 listed. Survivors 32 (die 25 reads the deadline of the neighbouring
  entry) and 108 (die 27 reloads entry 3's deadline from the bus every cycle) change the deadline that one
  die compares in its expiry scan. The locked testbench does not see either, and a better test needs a
  change of the bench, which the lock does not allow. Their reach at the ports was not analysed.
- The ECO of release 1.2 was rebuilt in ``signoff-8``'s checkout, not in ``signoff-9``'s, and neither
  release 1.1 nor 1.2 was signed off again; their inputs did not change.
- The partial load keeps 0.4 points of margin (44.6%). The 940 ungated register bits that synthesis
  leaves at this period are its main cost and were not gated in layout.
