Release run of 1.2
==================

``signoff-6`` is the release run of release 1.2, in a clean checkout with an empty build folder
(``build`` a link to an empty folder). The first attempt ran ``make signoff-eco
SIGNOFF_FLAGS=--record`` on commit d92a7ec. It synthesized release 1.1 and rebuilt its layout from
the empty folder to the routed database in 15 minutes, which came out bit for bit as
``route-10`` (``5_2_route.odb``, sha256 205ac809...476632, the sum of ``route-10``'s clean build),
then synthesized the patched copy and ran the ECO on it.

First attempt
-------------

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

Second attempt
--------------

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

Verdict
-------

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
values that no round draws (``eco_patch.rst``, What is left). Gate simulation of every bench run,
the demands test included, passed on the final netlist, so the difference lies outside what the
bench reaches. The register is listed in ``signoff/pending`` for both checks, and release 1.2 is
not signed off.

Before and after
----------------

==========================================  ======================  ======================
figure                                      ``signoff-5`` (1.1)     ``signoff-6`` (1.2)
==========================================  ======================  ======================
cells added / removed / resized                                     758 / 407 / 40
cells moved (start cells)                                           0
nets rerouted                                                       2,243 of 2,361
placed cells                                115,087                 115,438
cells R / L / SL                            100,222 / 14,842 / 23   100,327 / 15,061 / 50
setup, func, SS                             +33.1 ps                +26.1 ps
hold, func / shift, FF                      +6.0 / +6.0 ps          +5.96 / +5.96 ps
hold buffers: SRAM / scan / other           0 / 193 / 699           0 / 199 / 701
scan chains                                 3 x 2,733, 5 x 2,732    5 x 2,737, 3 x 2,736
clock arrival at the counters' registers,   441.6 to 452.0 ps       442.4 to 459.5 ps
SS (spread)                                 (10.4 ps, 416 flops)    (17.2 ps, 448 flops)
standard-cell leakage, SS, full load        0.662 mW                0.668 mW
idle / partial ratio with parasitics        7.1% / 39.4%            7.1% / 39.5%
full-load cell power with parasitics        25.98 mW                26.06 mW
==========================================  ======================  ======================

The worst setup path of the block at SS is an old one, counter 9's increment (+26.1 ps, ``runs/excerpts/paths-signoff-6.txt``), whose
counter bits share the counters' gate with the new counter. The worst setup path through the patch at SS in func
has +24.0 ps, from an input port to the block wake register, whose cone the patch replaced
(``runs/excerpts/paths-eco-signoff-6.txt``, ``make eco-paths`` in the same checkout; that excerpt's
times were reported in ps and divided by 1,000 for the excerpt script, which reads ns). The clock arrival at the counters' registers was read with one timer session a
layout (``get_fanout`` of the counters' gate, sign-off's SS extraction): the three new leaf
buffers put the counter bits of counter 13 at most 7.5 ps after the latest of release 1.1.

Run times
---------

================================  ===========================================================
step                              time
================================  ===========================================================
release 1.1, synthesis to route   15 minutes from the empty build folder (first attempt)
patch computation                 45 s (``scripts/eco_patch.py`` on the start netlist)
apply, place, clock, scan         3, 4, 3 and 2 s
setup repair at global route      30 s
route and routed setup repair     184 s, two extractions
hold over every end               181 s, two extractions, 4 hold buffers
fill, final report, GDS           34 s
sign-off run                      3,754 s (62 minutes) at 8 jobs
own checks, bad cases             716 s and 660 s
================================  ===========================================================

Not run in this checkout: the hand-off views of the ECO layout (``make eco-handoff``) and its
clock insertion report (``make eco-clock-insertion``), for lack of time before the release
landed. The integration notes keep release 1.1's clock insertion figures.

