SRAM clock feeds
================

The specification (Floorplan and clocking, Clock trees) asks for every SRAM clock pin to be fed
at least 30 ps ahead of the registers that drive its inputs at the fast corner. In ``route-3``
only banks 2 and 3 led, by 10 to 11 ps, and the other eight SRAMs lagged by up to 52 ps. This
record covers the tree stage, which feeds the SRAMs. The netlist, floorplan and placement are
those of ``route-3``.

Cause
-----

The tree is built on the registers alone. Each SRAM, or the bank gate that clocks only it, was
then hung through one BUFx12f on a net of the tree of the gate that had clocked it (the buffer
unit gate for the banks, the queue unit gate for the hint table and the payload store). The
registers that launch into the SRAM inputs (about 360, from the fill path, the host response
issue register and the hint intake) sit on leaves of the same trees. At the tree stage they
were clocked at 233 to 243 ps at FF.

The trees reach their registers sooner than any tap on them can reach an SRAM. The buffer unit
gate stands in the band south of the corridor, 110 to 290 um from the bank clock pins, which
lie at the top of the 84 um macros. Its output arrives at 165 ps and its leaves at about 235 ps.
A bank clock also passes its bank gate, which adds about 23 ps. Bank 6 at the tree stage of
the old hook-up:

::

  clkbuf_leaf_24__04154_  (162,173)  259.0 ps
  sram_clock_buffer_6     (162,173)  268.8 ps
  bank 6 gate             (165,173)  291.2 ps
  bank 6 SRAM clk                    295.8 ps
  launch, u_data.u_fill_rx.head_data[47]   235.1 ps

Banks 2 and 3 hung on the gate output itself, through one buffer driving about 110 um of wire
without repeaters, which took about 40 ps before the bank gate. The queue unit gate stands 140
to 180 um from the hint intake SRAMs and fed them the same way. Repeated clock wire costs 0.3 to
0.4 ps per um at FF.

Delaying the launching registers' leaf nets was ruled out. The write data and address registers
drive all eight banks, so a delay large enough for the east banks (about 70 ps at FF) would move
the hold problem onto their data and scan inputs, which are mostly driven flop to flop.

Fix
---

Each SRAM, or its bank gate, now gets a feed of its own, a run of repeaters about every 90 um
from a net of the tree of the gate that clocked it, along the row of the tap and up the channel
column of the pin. The root and the best ranked nets are tried with the timer. Among the feeds
that reach 40 ps, the one with the smallest lead is kept, because each extra ps costs setup on
the SRAM inputs at SS. The first buffer on a tapped net is shared by all feeds from it, and
every SRAM is tried twice so that the feeds see each other's load. The feed buffers and the bank
gates are SLVT cells.

The placement estimate that the trials use is pessimistic for the feeds. The extracted design
led by 12 to 39 ps more than the tree stage, about 0.13 ps for each um of feed, while the tree's
own registers moved by about 10 ps. Each trial is credited with 0.13 ps per um of its feed.

We also fed the bank gates and the hint intake SRAMs through copies of their unit gate, beside
the SRAM and fed from the block gate's tree, with the same enable and test enable
(``sram-1`` to ``sram-3``). In ``sram-3`` these led by 25 to 51 ps at every SRAM. The
project's equivalence check found no answer on ``sram-2`` and ``sram-3`` in 12 to 15 minutes,
also when its job allowed cloned gates, where it passes ``route-3`` and ``sram-4``
in about a minute. The copies are therefore not used.

Results
-------

The figures are from the final report of each run (extracted parasitics). ``sram-4`` is the
present flow:

=====================================  ===========  ===========  ===========  ===========
                                       route-3      sram-2       sram-3       sram-4
=====================================  ===========  ===========  ===========  ===========
unit gate copies                       no           yes          yes          no
feed length credit                     no           no           yes          yes
bank 0 lead, FF (ps)                   -38.6        +6.5         +25.0        +3.9
bank 1                                 -39.0        +7.0         +26.1        -5.4
bank 2                                 +11.1        +21.3        +41.2        +5.8
bank 3                                 +9.8         +47.4        +42.7        +4.7
bank 4                                 -34.4        +43.4        +36.3        -20.0
bank 5                                 -34.8        +65.2        +36.6        -15.3
bank 6                                 -52.3        +62.2        +51.4        -23.5
bank 7                                 -52.5        +62.3        +51.3        -32.0
payload store                          -12.6        +57.4        +40.1        +48.0
hint table                             -3.5         +64.1        +47.0        +57.6
hold buffers: SRAM inputs              253          9            70           58
hold buffers: scan                     3,579        3,337        3,336        3,224
hold buffers: other                    1,145        904          895          829
setup WNS, SS (ps)                     +30.8        +31.7        +45.5        +45.4
setup TNS                              0            0            0            0
hold WNS, FF (ps)                      +9.5         +9.7         +9.7         +10.6
core_clk registers, FF (ps)            212.8-233.2  222.6-238.8  215.9-233.8  218.7-237.3
router violations                      0            0            0            0
equivalence check                      pass         no answer    no answer    pass
area with macros (um2)                 43,546       43,479       43,495       43,470
=====================================  ===========  ===========  ===========  ===========

``route-3`` is ``build/flow_r3`` and ``sram-4`` is ``build/flow_sram``. The reports of
``sram-1`` (LVT copies, -14.0 to +58.8 ps), ``sram-2``, ``sram-3`` and ``sram-4`` are kept in
``build/flow_sram/trials``. The equivalence check ran the project's job on each final netlist.
In ``sram-4`` the worst setup slack at SS is 188 ps into an SRAM and 181 ps out of one, with
scan enable left out.

``sram-1`` to ``sram-3`` ran with the functional constraints of the last commit, which lack the
lockup-latch bound that ``route-3`` had, and ``sram-4`` ran with the bound back in place. A
repeat of its tree stage and global routing with the present scripts gave the same figures at
both stages.

The leads move between stages. For bank 4 of ``sram-4`` the tree stage gave -33.3 ps, global
routing -24.1 ps and the extracted design -20.0 ps. The hold repair of the tree stage works on
the tree stage's estimate, so some SRAM inputs take hold buffers that the routed design would
not need.

Flipped banks
-------------

The runs above used the netlist of ``synth-6``, which had lost its register-level clock gates
(see ``signoff_second.rst``). With the gates back (``synth-7``) and the ``sram-4`` feeds,
``route-5`` led at the two hint intake SRAMs only. Each bank's clock pin lies at the top of its
84 um pin edge, the end farthest from the logic, so every bank was flipped upside down
(orientations MX and R180, the pairs still facing their channels). ``route-6`` then led by 38
to 79 ps at every SRAM. Both runs failed sign-off's hold at SS by a few ps on paths from the
hint table's outputs, which the early SRAM clock shortens, while the flow's own timer showed
them above its 10 ps margin. ``route-7`` raised the flow's hold margin to 20 ps and passed
every slack item of sign-off.

==========================  ==================  ==================  ==================
                            route-5             route-6             route-7
==========================  ==================  ==================  ==================
banks                       upright             flipped             flipped
flow hold margin (ps)       10                  10                  20
bank leads, FF (ps)         -1.6 to +26.9       +37.9 to +78.6      +38.2 to +77.0
hint table, payload (ps)    +64.9, +71.5        +68.7, +77.3        +68.2, +78.3
hold buffers (SRAM, scan,   0, 3,730, 1,535     18, 4,474, 2,502    26, 6,783, 2,343
other)
flow setup, hold (ps)       +63.3, +8.1         +32.9, +10.4        +46.6, +12.0
sign-off setup SS (ps)      +85.5               +44.2               +59.4
sign-off hold SS, FF (ps)   -3.4, +7.1          -2.4, +10.2         +0.6, +10.1
router violations           0                   0                   0
area with macros (um2)      42,957              43,117              43,252
==========================  ==================  ==================  ==================

Sign-off figures come from ``signoff run --only slack`` on each final DEF. The early SRAM
clocks move hold onto the read data: the SRAM outputs launch up to 78 ps sooner, and the
"other" hold buffers rose by about 800. The larger margin added about 2,300 buffers on scan
paths, whose hold is otherwise met. A stage that repairs only the paths that sign-off misses
would save most of them.

Open
----

- The hold margin of 20 ps covers a gap between the flow's extraction and sign-off's on the
  SRAM clock feeds. ``route-7`` keeps 0.6 ps of hold at SS on the worst hint table path.
- The credit of 0.13 ps per um was fitted on ``sram-2`` alone.
- The equivalence check does not fail fast on a wrong clock feed. With bank 6's gate clocked
  from the lookup unit gate instead, it searched for 9 minutes without a verdict, as it did with
  the copies, so its silence on the copies tells nothing either way.
