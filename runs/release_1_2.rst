Release run of 1.2
==================

``signoff-7`` is the release run of release 1.2, in a clean checkout of c63e69b with an empty build
folder (``build`` a link to an empty folder), after ``signoff-6`` (below) had found one register of
the patch different. ``make eco-frozen-compare`` synthesized release 1.1 and rebuilt its layout from
the empty folder to the routed database, which came out bit for bit as ``route-10``
(``5_2_route.odb``, sha256 205ac809...476632), synthesized the patched copy, computed the patch with
the proof of every taken net and ran the ECO steps; its exception list equalled the committed one.
``make signoff-eco SIGNOFF_FLAGS=--record`` then ran the sign-off command alone, the own checks and
their bad cases, and the equivalence of the resynthesized netlist with the patched RTL. The final
DEF and netlist have the same sums as the working build's ``eco-6`` (``final.def`` 3ca44a04...,
``final.v`` 329f0765...).

Verdict
-------

::

  PASS  frozen       7 of 7 items passed, 499 s
  PASS  parasitics   3 of 3 items passed, 1116 s
  PASS  slack        36 of 36 items passed, 1124 s
  OPEN  equiv        5 of 6 items passed, 1878 s
  PASS  rtl          7 of 7 items passed, 2351 s
  PASS  gatesim      24 of 24 items passed, 2784 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF OPEN frs_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

  error registers: 8 of 21904 registers' next states are undecided: u_sched.u_inflight.expected[0], ... and 3 more [open: tool: ...]

The whole list is in ``runs/excerpts/signoff-7.txt``. No check failed, and no register differs:
the accepted flag of ``signoff-6`` is proved now. The goals include the ECO's own (762 cells added
of 1,150, 2,280 nets rerouted of 2,361) and release 1.1's margins. The equivalence check leaves
eight registers of the in-flight table undecided, ``u_sched.u_inflight.expected[0]`` to ``[7]``:
the resynthesis builds their 32-way sum in another adder structure than release 1.1's netlist,
which the ECO keeps. The rtl check leaves the same eight to random cycles, as in release 1.1. The
row in ``signoff/pending`` is a tool row, and what stands in for it ran in the same checkout:

- ``make eco-prove-undecided``: the eight next states proved equal between the start netlist and
  the ECO netlist, and the bad pairing of ``expected[0]`` with ``expected[1]`` refused.
- ``make eco-equivalence-synth``: the resynthesized netlist proved equal to the patched RTL.

The row's text was made precise after the run (fb940cf: the rtl check does not prove the eight
either); its key is the one that the run read. Release 1.2 is not signed off by a SIGNOFF PASS.

Own checks
----------

13 of 13 own checks passed on the ECO layout with sign-off's SS extraction, and each bad case failed
as it must (``runs/excerpts/own-checks-signoff-7.txt``): gated flops 98.82%, hold buffers 896, SLVT
47 of 115,442 cells (0.04%), outline 5:2, scan shift through 8 of 8 chains, chain lengths
5 x 2,737 and 3 x 2,736, reset X, idle 7.1% (7.8% without parasitics), partial 39.5%, leakage
0.668 mW, no SRAM enabled in idle.

Before and after
----------------

==========================================  ======================  ======================
figure                                      ``signoff-5`` (1.1)     ``signoff-7`` (1.2)
==========================================  ======================  ======================
cells added / removed / resized                                     762 / 407 / 50
cells moved (start cells)                                           0
nets rerouted                                                       2,280 of 2,361
placed cells                                115,087                 115,442
SLVT cells                                  23                      47
setup, func, SS                             +33.1 ps                +25.4 ps
hold, func / shift, FF                      +6.0 / +6.0 ps          +6.0 / +6.0 ps
hold buffers                                892                     896
scan chains                                 3 x 2,733, 5 x 2,732    5 x 2,737, 3 x 2,736
standard-cell leakage, SS, full load        0.662 mW                0.668 mW
idle / partial ratio with parasitics        7.1% / 39.4%            7.1% / 39.5%
full-load cell power with parasitics        25.98 mW                26.06 mW
IR drop, worst rail                         1.70%                   1.70%
mutants, all / control                      96.7% / 95%             96.7% / 95%
==========================================  ======================  ======================

The worst setup path of the block at SS in func (+25.4 ps) runs from
``u_sched.u_hint_intake.h2_page[9]`` to ``u_sched.g_die[10].u_die_queue.entry_state[3][1]``, in
die 10, whose accept logic loads the copied cone of the accepted flag. The worst hold at FF
(+6.0 ps in both modes) is an old scan path, ``u_data.u_fill_rx.port_tid[3]`` to
``u_sched.u_inflight.page[0][7]``'s scan input, held at the repair's 6 ps margin.

Paths through the patch, views and picture
------------------------------------------

``make eco-paths`` in the same checkout times the paths through the patch with sign-off's
extraction, one corner a timer session (``runs/excerpts/paths-eco-signoff-7.txt``). The worst at
SS in func has +21.1 ps, from the input port ``flash_cmd_credit[4]`` to the block wake register,
whose cone the patch replaced; its largest stages are placed gates of release 1.1 (an OR4 of
55.4 ps, an SLVT OR2 of 44.9 ps). The timer session reads this port path at least 4.3 ps below
sign-off, which finds no end under +25.4 ps; as in ``signoff-6`` (+24.0 against +26.1), the cause
of the difference was not traced. The next are the
accepted flag's cone from the hint intake (+26.0 ps) and the queue wake register (+56.2 ps); the
new counter's increment has +96.8 ps. The worst hold through the patch at FF is +13.3 ps in func
and +12.9 ps in shift, from the ring input ``ring_in_data[35]`` into the ring node.

``make eco-handoff`` wrote the views of the ECO layout into ``build/handoff_eco`` in 74 s, and its
check passed: 829 LEF pins against 829 netlist ports, the abstract the size of the die, and the
fast view faster on all 1,468 clock-to-output arcs. ``make eco-clock-insertion`` reported the
clock arrival at the port registers within 0.8 ps of release 1.1's (integration notes, Clocks), and
``make eco-picture`` drew the layout picture of the README.

Run times
---------

================================  ===========================================================
step                              time
================================  ===========================================================
release 1.1, synthesis to route   about 15 minutes from the empty build folder
ECO synthesis, patch and steps    26 minutes for all of ``make eco-frozen-compare``
patch computation with proofs     about 3.5 minutes, two passes of proof
sign-off run                      4,062 s (68 minutes) at 8 jobs
own checks and bad cases          about 23 minutes
stand-in proofs                   eco-equivalence-synth about 1 minute, eco-prove-undecided 37 s
hand-off views, clock insertion   74 s and 5 minutes
================================  ===========================================================

Earlier run: signoff-6
----------------------

signoff-6, first attempt
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off run of the first attempt failed two checks, and it was stopped there::

  FAIL  parasitics   0 of 3 items passed, 675 s
        fail SS: 96 of 118412 loaded nets have no or partial parasitics (unrouted or open?): _0209_, _0211_, ...
  FAIL  electrical   12 of 13 items passed, 676 s
        fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_in_data[44], ring_in_data[45]

- The new registers were made with their names as the netlist reader prints them, while the start
  database keeps the brackets of a register's name escaped. DEF and netlist then named them one
  way and the parasitics the other, and the nets on their pins came out unannotated. They are now
  made with escaped names.
- Two new cells of the ring node read the ring input port before its port buffer. A new cell now
  reads an input port at the output of its buffer, and the placement's taps never choose a net of
  a port.

Both fixes are commit e26f67b. In the working build the ECO was built again and sign-off's frozen,
parasitics and electrical checks passed on it.

signoff-6, second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~

The same checkout was brought to e26f67b. ``make eco-frozen-compare`` rebuilt the ECO on the
release 1.1 database of the first attempt, which no input of it had changed, in 8 minutes, and its
exception list equalled the committed one. The final DEF and netlist have the same sums as the
working build's (``final.def`` 9336b829...0880a7, ``final.v`` 3e5a1f32...c556ed). The sign-off command and the own checks were then
started by hand, as ``make signoff-eco`` runs them, so that the own checks could run beside the
sign-off run once its extraction was written. The own checks passed (13 of 13) and every bad case
failed as it must (``runs/excerpts/own-checks-signoff-6.txt``), on that extraction.

That sign-off run was killed by the kernel's out-of-memory killer after 495 s, with the own
checks, a sign-off equivalence run of the working build and two timer sessions beside it: the
machine runs one whole sign-off at a time. It was started again alone, with ``--record``.

signoff-6, verdict
~~~~~~~~~~~~~~~~~~

::

  PASS  frozen       7 of 7 items passed, 518 s
  PASS  parasitics   3 of 3 items passed, 603 s
  PASS  electrical   13 of 13 items passed, 603 s
  PASS  slack        36 of 36 items passed, 639 s
  PASS  gatesim      24 of 24 items passed, 2789 s
  FAIL  rtl          5 of 6 items passed, 3374 s
  PASS  drc          3 of 3 items passed, 3643 s
  PASS  mutants      2 of 2 items passed, 3680 s
  FAIL  equiv        5 of 6 items passed, 3718 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF FAIL frs_eco (not signed off): 27 passed; failed: equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

  fail registers: 1 of 21904 registers' next states differ from the synthesised netlist: u_sched.u_demand_enq.demand_enq_accepted
  fail registers: 1 of 21904 registers' next states differ from the RTL: u_sched.u_demand_enq.demand_enq_accepted

The whole list is in ``runs/excerpts/signoff-6.txt``. The goals include the ECO's own (758 cells
added of 1,150, 2,243 nets rerouted of 2,361) and release 1.1's margins.

The one register that differs, ``u_sched.u_demand_enq.demand_enq_accepted``, is the accepted flag
that the DEMANDS event reads. The functional patch takes nets of the placed netlist where the two
netlists simulate alike, and one taken net of this register's cone differs from its new net on
values that no round draws (``eco_patch.rst``, Proof of taken nets). Gate simulation of every bench run,
the demands test included, passed on the final netlist, so the difference lies outside what the
bench reaches. The register was listed in ``signoff/pending`` for both checks, and the patch was then made to
prove each placed net that it takes.

