Runs
====

Each row is a run of the flow on the RTL of its commit. Slack is setup at the slow corner (SS,
0.63 V, 100 C, 5% derates, 35 ps uncertainty) in mode func, from the flow's own timer at the
stage reached, with ideal clocks before the tree. Hold, overflow and DRC counts come only from a
routed run, so they are blank until then.

===========  ==============  ===========  ===========  =====  ========  ===  ==================================
run          stage reached   WNS (ps)     TNS (ns)     hold   overflow  DRC  area
===========  ==============  ===========  ===========  =====  ========  ===  ==================================
synth-1      synthesis       -507 (a)     -2,670 (a)                         123,532 cells, 42,190 um2
synth-2      synthesis                                                       94,354 cells, 38,143 um2
place-1      global place    -76 (b)      -98.7                              415.8 x 166.3 um die, 62% utilized
place-2      global place    -26 (b)      -0.16                              444.2 x 177.7 um die, 54% utilized
synth-3      synthesis                                                       93,350 cells, 38,042 um2
place-3      global place    -54 (b)      -0.25                              444.2 x 177.7 um die, 54% utilized
synth-4      synthesis                                                       94,701 cells, 38,170 um2
place-4      global place    -24          -0.065                             444.2 x 177.7 um die, 54% utilized
synth-5      synthesis                                                       94,356 cells
route-1      GDS             +65.6        0            +7.0   0 (c)     0    42,913 um2, 56% utilized
signoff-1    full sign-off   +80 (d)      0 (d)        +8.9   0         0    same layout as route-1
route-2      GDS             +24.7        0            +9.8   0 (c)     0    42,951 um2, 56% utilized
route-3      GDS             +30.8        0            +9.5   0 (c)     0    43,546 um2, 57% utilized (e)
synth-6      synthesis                                                       122,879 cells, 46 clock gates (e)
route-4      GDS             +29.0        0            +6.6   0 (c)     0    43,506 um2, 57% utilized (e)
signoff-2    full sign-off   -770 (d)     -0.77 (d)    +4.2   0         0    same layout as route-4
synth-7      synthesis                                                       95,198 cells, 3,540 clock gates
route-5      GDS             +63.3        0            +8.1   0 (c)     0    42,957 um2, 56% utilized
route-6      GDS             +32.9        0            +10.4  0 (c)     0    43,117 um2, 57% utilized
route-7      GDS             +46.6        0            +12.0  0 (c)     0    43,252 um2, 57% utilized
route-8      GDS             +46.6        0            +12.0  0 (c)     0    43,252 um2, 57% utilized
signoff-3    full sign-off   +59 (d)      0 (d)        +10.1  0         0    same layout as route-8
hold-1       GDS             +48.5        0            +6.5   0 (c)     0    43,064 um2, 56% utilized (f)
hold-2       GDS             +41.8        0            +8.2   0 (c)     0    42,817 um2, 56% utilized (f)
hold-3       GDS             +41.7        0            +3.7   0 (c)     0    42,600 um2, 56% utilized (f)
hold-4       GDS             +58.8        0            +3.2   0 (c)     0    42,552 um2, 56% utilized (f)
route-9      GDS             +45.5        0            +6.1   0 (c)     0    42,587 um2, 56% utilized (f)
signoff-4    full sign-off   +47 (d)      0 (d)        +2.1   0         0    same layout as route-9
route-10     GDS             +31.9        0            +6.1   0 (c)     0    42,929 um2, 56% utilized (g)
so-route-10  timing checks   +33 (d)      0 (d)        +6.0   0         0    same layout as route-10
signoff-5    full sign-off   +33 (d)      0 (d)        +6.0   0         0    route-10 built again, clean checkout
eco-1        ECO, global rt  -581 (h)                                        patch of 2,310 gates, then 697 (h)
eco-2        ECO, routed     -43.8 (h)    -1.14 (h)    +6.1   0 (c)     0    733 gates copied (h)
eco-5        ECO, GDS        +25.3 (h)    0 (h)        +6.2   0 (c)     0    42,971 um2, 56% utilized (h)
signoff-6    full sign-off   +26.1 (d)    0 (d)        +6.0   0         0    eco-5 built again, clean checkout
eco-6        ECO, GDS        +24.9 (h)    0 (h)        +6.1   0 (c)     0    42,971 um2, 56% utilized (i)
signoff-7    full sign-off   +25.4 (d)    0 (d)        +6.0   0         0    eco-6 built again, clean checkout
so-equiv-1   equivalence                                                     signoff-7's build, tool row again
grade-start  timing checks   -98.6 (j)    -299.9 (j)   +6.0                  release 1.2 at 1.052 ns
grade-1      global route    -18.3 (k)    -0.02 (k)           70             96,830 cells synthesized
grade-2      global route    -316 (k)     -322 (k)                           latencies reached the registers
grade-3      GDS             +8.7 (k)     0            +6.2   0 (k)     0    42,622 um2, 56% utilized
grade-4      routed          +15.9 (k)    0            +6.1   0 (k)     0    15 ps repair, split recovery
signoff-8    full sign-off   +16.1 (d)    0 (d)        +6.1   0         0    grade-4 built again, clean checkout
grade-5      routed          +12.7 (k)    0            +6.1   0 (k)     0    recovery to 14 ps, not kept
grade-6      GDS             +16.4 (k)    0            +6.2   0 (k)     0    tree skew 60 ps
signoff-9    full sign-off   +18.0 (d)    0 (d)        +6.2   0         0    grade-6 built again, clean checkout
deep-syn-1   synthesis                                                       153,705 cells, 48,241 um2 (l)
deep-pl-1    global place    -462 (l)     -629.6 (l)                         500.9 x 200.3 um die, 53% (l)
deep-syn-2   synthesis                                                       154,865 cells, update bus copies
deep-pl-2    global place    -300 (l)     -118.4 (l)                         same outline
deep-syn-3   synthesis                                                       158,007 cells, hint answers cut
deep-pl-3    global place    -180 (l)     -62.0 (l)                          same outline
deep-pl-4    global place    -262 (l)     -9.4 (l)                           deep-syn-3, SLVT at placement
deep-syn-4   synthesis                                                       161,127 cells, demand decode per die
deep-gr-5    global route    +5.1 (l)     0                   87 (l)             SLVT in every stage, LVT tree, margin 0
deep-tree-1  hold repair     +35.7 (l)    0            +6.2   45 (l)             LVT tree, margin 15; tree 0.549 mW
deep-tree-2  global route    -41.2 (l)    -0.12 (l)                          RVT tree; tree 0.104 mW
deep-tree-3  global route    +28.3 (l)    0                   29 (l)             RVT tree, scan enable left to shift
deep-rt-1    GDS             +16.1 (m)    0            +6.0   29 (l)    0    56,195 um2, 58% utilized
so-deep-1    timing checks   +17.9 (d)    0 (d)        +5.9   0         0    same layout as deep-rt-1
signoff-10   stopped         -            -            -                       deep-rt-1, first 42 minutes (n)
so-layout-1  layout checks                                                    deep-rt-1, IR 1.09% (n)
mend-1       GDS             +3.4 (o)     0            +6.2             0    mended RTL, 96,358 cells
mend-2       GDS             +28.0 (o)    0            +6.2   4 (c)     0    42,909 um2, 56% utilized
so-mend-1    timing checks   +29.8 (d)    0 (d)        +6.1   0         0    same layout as mend-2
signoff-11   full sign-off   +29.8 (d)    0 (d)        +6.1   0         0    same layout as mend-2, PASS
mend-950-1   GDS             +15.2 (o)    0            +6.0   105 (c)   0    42,584 um2, 56% utilized
so-mend-950  timing checks   +17.0 (d)    0 (d)        +6.0   0         0    same layout as mend-950-1
mend-deep-1  GDS             +15.1 (o)    0            +6.1   108 (c)   0    56,000 um2, 58% utilized
so-deep-2    timing checks   +16.0 (d)    0 (d)        +6.1   0         0    same layout, four checks (p)
mend-eco-1   ECO patch       -            -            -                       stopped: gated new register
mend-eco-2   ECO, GDS        -32.8 (h)    -0.03 (h)    +6.2   0 (c)     0    586 gates copied
mend-eco-3   ECO, GDS        +28.4 (h)    0 (h)        +6.1   0 (c)     0    546 gates copied, 7 one-gate patches
so-mend-eco  timing checks   +28.2 (d)    0 (d)        +6.2   0         0    same layout as mend-eco-3
so-equiv-2   equivalence                                                     same layout, 8 registers undecided
signoff-14   full sign-off   +28.2 (d)    0 (d)        +6.2   0         0    same layout as mend-eco-3, OPEN (r)
so-deep-dk   DRC, routing                                               0    mend-deep-1, both pass
signoff-12   full sign-off   +17.0 (d)    0 (d)        +6.0   0         0    same layout as mend-950-1, PASS
signoff-13   stopped         +16.0 (d)    0 (d)        +6.1   0              mend-deep-1, audits too slow (q)
so-equiv-3   equivalence                                                     mend-eco-3, 8 registers undecided
signoff-15   full sign-off   +16.0 (d)    0 (d)        +6.1   0         0    same layout as mend-deep-1, PASS
so-deep-age  bench                                                           bench with age order, 16 of 16
so-deep-mut  mutants                                                         same bench, 29 of 30 and 19 of 20
so-equiv-4   equivalence                                                     mend-eco-3, 8 registers undecided
signoff-16   full sign-off   +29.8 (d)    0 (d)        +6.1   0         0    mend-2 from a clean checkout, PASS
signoff-17   full sign-off   +28.2 (d)    0 (d)        +6.2   0         0    mend-eco-3 from it, OPEN (r)
signoff-18   full sign-off   +17.0 (d)    0 (d)        +6.0   0         0    mend-950-1 from it, PASS
===========  ==============  ===========  ===========  =====  ========  ===  ==================================

(a) Synthesis timing by ideal clocks and wires by fan-out, before any buffering; one unbuffered
net of 129 loads made most of it.

(b) Functional paths only. The same reports show a scan path from the lockup latch on ring_clk
into the first core flop of chain 0 at -89 to -103 ps, and in place-1 scan enable into the ring
flops at -648 ps. Both are shift-only paths that the flow timed as functional crossings while
scan enable was free; the constraints now leave them to mode shift.

(c) Global route ends with 13 to 54 gcell edges over their adjusted capacity, none short of
tracks; the detailed router leaves no violation.

(d) Mode func at SS from sign-off's own extraction, and hold at its worst corner (FF). In
``signoff-1`` shift missed by 3.35 ns on one path; in ``signoff-2`` the miss is the unbounded
lockup-latch hop.

(e) From ``route-3`` to ``route-4`` the netlist had lost its register-level clock gates to the
form of the crossing bounds (``signoff_second.rst``).

(f) Hold repaired after detailed routing on the extracted design, with the margins and chain
orders of ``hold_repair.rst``. Hold is the flow's reading after that repair.

(g) Flavours chosen by stage, hold repaired on the extraction that sign-off uses, and a power
recovery stage on the routed design (``power_recovery.rst``). ``so-route-10`` ran sign-off's timing
checks only.

(h) Release 1.2's ECO on ``route-10`` (``eco_patch.rst``): slack of the patch's paths, on
sign-off's extraction from ``eco-2`` on and before fill. ``eco-1`` reads the global routes of the
touched nets, before the repair.

(i) The patch of ``eco-5`` with every taken net proved (``eco_patch.rst``): three of the 368 taken
nets changed, so the layout differs from ``eco-5`` by a few cells and nets. ``signoff-6`` ran on
``eco-5``'s layout built again.

(j) Release 1.2's routed layout timed at the 950 MHz grade's period on sign-off's extraction
(``grade_start.rst``).

(k) The 950 MHz grade (``grade_layout.rst``), 1.052 ns, scan enable's paths left out before the
route. The global routes of grade-3, grade-4 and grade-6 ended 92, 47 and 36 tracks over capacity on M2 and M6,
none short of tracks, and the detailed router left no violation.

(l) The 12-entry derivative ``frs_deep`` (``deep_trial.rst``, ``deep_layout.rst``): synthesis at 1.176 ns and
placement on its own outline, with release 1.1's tree latencies on the clock gates. Overflow is the tracks over
the adjusted capacity after the repair at global routing, none short of tracks.

(m) After hold repair and power recovery, on the extraction that sign-off uses. The final report's own
extraction reads -27.2 ps on the same layout.

(n) Runs of ``frs_deep`` in the working build: the whole run, stopped after ten checks passed, and the layout
and deck checks alone, whose drc and routing had not ended at landing (``deep_layout.rst``).

(p) Of the eight timing checks, slack, electrical, parasitics and corners had passed at landing; the others
were still running and are not counted.

(r) Every check passes but the equivalence check, which leaves eight registers undecided, the tool row of
``signoff/pending``.

(q) Twenty checks passed; the constraint audits needed about 4.5 hours against 3 and were stopped, and the run
was stopped before its DRC, routing and mutants checks ended.

(o) The RTL of every level after the mend of the demand reads (``demand_mend.rst``), on the extraction that
sign-off uses, after hold repair and power recovery. Overflow is the tracks over the adjusted capacity after
global routing, none short of tracks.

``synth-4`` and ``place-4`` carry the fixes of four faults that the testbench found (admission
count, refresh slot, pick replacement, expired picks). Their worst paths are the channel
arbiters' credit counters (-24 ps).

Records: ``synth_entries.rst`` (synth-1, synth-2), ``place_trial.rst`` (place-1 to place-3),
``route_first.rst`` (route-1 to route-3), ``signoff_first.rst`` (signoff-1),
``signoff_second.rst`` (synth-6, route-4, signoff-2, synth-7, signoff-3), ``sram_clock.rst``
(the SRAM clock feeds, route-5 to route-7), ``hold_repair.rst`` (hold-1 to hold-4, route-9) and
``release.rst`` (signoff-4, the release run of 1.0), ``power_recovery.rst`` (route-10,
so-route-10) and ``release_1_1.rst`` (signoff-5, the release run of 1.1), ``eco_patch.rst`` (eco-1 to eco-6) and
``release_1_2.rst`` (signoff-7, the release run of 1.2, and signoff-6 before it), ``grade_start.rst``
(grade-start), ``grade_layout.rst`` (grade-1 to grade-6) and ``release_1_3.rst`` (so-equiv-1,
signoff-8, and signoff-9, the release run of 1.3), ``deep_trial.rst`` (deep-syn-1 to deep-syn-3, deep-pl-1
to deep-pl-4) and ``deep_layout.rst`` (deep-syn-4 to so-deep-1), ``demand_mend.rst`` (mend-1 to mend-eco-3, so-mend-1,
so-mend-950, so-mend-eco, so-equiv-2 to so-equiv-4, so-deep-2, so-deep-dk, so-deep-age, so-deep-mut, signoff-11 to signoff-15) and
``release_mend.rst`` (signoff-16 to signoff-18, the release runs of the mended levels).
