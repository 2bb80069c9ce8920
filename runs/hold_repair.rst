Hold repair
===========

``route-8``, the layout of ``signoff-3``, repaired hold at the tree and global routing stages
with a margin of 20 ps on every path. The margin was meant to cover a gap on the SRAM clock feeds
between the flow's parasitics and sign-off's (``sram_clock.rst``). It left 9,152 hold buffers in
the layout: 6,783 on scan paths, 2,343 other and 26 on SRAM inputs. This record covers the runs
that replaced the margin by a repair on the extracted design and reordered the scan chains. The
netlist is that of ``synth-7`` throughout.

Extractions compared
--------------------

We compared the router's extraction of ``route-8`` with sign-off's extraction of the same DEF,
net by net, and timed both with the same netlist, constraints and Liberty at each corner.

=========================================  ==============  ==============
sign-off over router                       capacitance     resistance
=========================================  ==============  ==============
all 123,789 nets, median                   0.86            1.02
clock nets (4,588), median                 0.85            1.02
SRAM clock feeds (18 nets), median         1.01            1.01
=========================================  ==============  ==============

Hold slack, sign-off's minus the router's, at the ends with less than 40 ps in either:

=======  =======  ========  ==============  ========  ========  =============
corner   ends     median    1st percentile  minimum   maximum   worst end
=======  =======  ========  ==============  ========  ========  =============
FF       20,296   -0.6 ps   -3.1 ps         -8.0 ps   +3.9 ps   10.1 / 12.0
SS       11       +2.2 ps   -0.7 ps         -0.7 ps   +2.5 ps   19.9 / 18.3
=======  =======  ========  ==============  ========  ========  =============

The worst end is sign-off's slack against the router's, in ps.

The two extractions agree on the SRAM clock feeds. The ends that differ most (-5 to -8 ps) are
registers behind input ports, whose budgets count from the mean clock arrival, and all of them
keep more than 20 ps. The gap that the margin was set for lies between the estimates on which
the tree and global routing stages repair and the extraction of the routed design. The estimate
of the global routing stage reads hold on many paths worse than the extraction: in ``hold-2`` it
added 785 scan and 1,840 other hold buffers after the tree stage, and the routed design still
kept 8.2 ps at its worst end.

We therefore repair hold once, after detailed routing, on the router's extraction with the cuts'
resistance as sign-off sets it (``flow/hold_eco.tcl``), to a margin of 3 ps, which covers 99% of
the differences above. New cells are legalized around the placed ones, and only the nets of new,
resized or moved cells are routed again. The tree stage repairs setup alone, and the global
routing stage pads no end.

Scan chains
-----------

The 20 worst scan inputs before hold repair at the tree stage (fast corner, placement estimate)
with the chains stitched by location alone (``hold-1``):

::

  SCAN HOPS before repair: 753 scan inputs miss hold at the fast corner
    leaf        0  mean skew    0.0 ps
    gate        5  mean skew    5.3 ps
    apart     741  mean skew    4.3 ps
     slack    skew  class launch -> capture
     -38.5    22.5  apart u_sched.g_die[8].u_die_queue.expired_count[1] -> queue_enable
     -37.8    13.5  apart u_sched.u_inflight.retire_die[4] -> u_sched.u_inflight.waiter_event_die[1]
     -35.3    25.3  apart u_sched.g_die[16].u_die_queue.pair_older[7] -> u_sched.u_cmd_link.cpl_port_valid

Nearly every failing hop joins flops under two different clock gates (apart), and the worst ones
see 14 to 26 ps of skew between the two branches. The chains are now walked in clusters: the flops
of one gate, halved along their longer side down to at most 16 flops, about what one leaf of the
tree clocks. Clusters are dealt into the eight bands by their centres, and the chains keep their
lengths (2,733 and 2,732 flops). With that order 112 scan inputs missed before repair
(``hold-2``), the worst by 21.6 ps.

Runs
----

=====================================  =========  =========  =========  =========  =========  =========
                                       route-8    hold-1     hold-2     hold-3     hold-4     route-9
=====================================  =========  =========  =========  =========  =========  =========
hold margin at tree and global route   20         0          0          0, none    none       none
chains by clock gate                   no         no         yes        yes        yes        yes
repair after routing, margin (ps)      none       3          3          3          3          6
hold buffers: scan                     6,783      3,955      1,066      281        147        207
hold buffers: SRAM inputs              26         18         0          0          0          0
hold buffers: other                    2,343      2,231      2,576      736        377        498
cells added after routing              none       0          0          0          499        646
cells after layout                     120,795    117,807    115,370    112,745    112,251    112,349
cell area with macros (um2)            43,252     43,064     42,817     42,600     42,552     42,587
SLVT share of cells                    5.1%       5.0%       8.7%       8.9%       10.9%      13.4%
flow setup WNS, SS (ps)                +46.6      +48.5      +41.8      +41.7      +58.8      +45.5
flow hold WNS (ps)                     +12.0      +6.5       +8.2       +3.7       +3.2       +6.1
sign-off setup WNS, SS (ps)            +59.4                 +56.1                 +69.2      +46.8
sign-off hold WNS, FF (ps)             +10.1                 +8.0                  -0.9       +2.1
SRAM clock leads, FF (ps)              38 to 78   39 to 79   35 to 74   36 to 73   37 to 75   34 to 71
=====================================  =========  =========  =========  =========  =========  =========

Cell counts are those of the final netlist, without fill and taps. Sign-off figures come from
``signoff run --only slack`` on each final DEF (``signoff-3`` for ``route-8``); blank columns were
not run through it. In ``hold-3`` the repair after routing resized one cell.

``hold-4`` failed sign-off's hold at FF by 0.9 ps on ``hint_data[21]`` into its port register,
where the flow had kept 3.2 ps. The input's hold budget counts from the mean clock arrival, and the
flow's constraints still held the reference register that the tree stage had chosen on its
estimate. The repair now reads the constraints again after each extraction, as sign-off does, and
its margin is 6 ps, above the largest difference seen at a register-to-register end. In ``hold-4``
and ``route-9`` a second round was needed: the new wires of the first round left the worst end at
0.4 ps, and the second added one or two cells.

Two variants of ``route-9``'s stage are not in the table. Without the repair's own ``-hold_missed_only``
(``hold-5``, 3 ps), the repair also padded ends that met the margin and added 2,647 cells. With it
and without the second round (``hold-6``, 3 ps), 495 cells left the worst end at 0.4 ps.

Power recovery
--------------

A last step on the routed design swapped cells with spare setup slack to slower flavours (SLVT to
LVT, then LVT to RVT, thresholds falling from 300 ps, at least 25 ps of setup kept). On
``route-9``'s database it moved 13,245 and 12,585 cells and brought the SLVT share from 13.4% to
1.6%, at a flow setup slack of +28.9 ps. It checked setup alone, and sign-off's electrical check
then failed at SS: 40 pins over the 320 ps slew limit, buffers and page-buffer gates that had gone
to RVT (second attempt of ``signoff-4``, ``release.rst``). The step was taken out of the release.
A version that leaves cells whose output slew is over 160 ps and takes a batch back when the count
of slew or capacitance violations grows moved 13,103 and 12,395 cells with no violation in the
flow's own count, where the first version had 61. It was not run through sign-off.

Open
----

- The SLVT share rose from 5.1% to 13.4% over these runs, within the limit of 28%. The setup
  repairs of the later runs swap more cells to SLVT, and we did not trace which stage adds them.
  Leakage at SS went from 2.54 to 3.23 mW (``signoff-3`` to ``signoff-4``).
- Sign-off reads hold 4 ps worse than the flow at ``route-9``'s worst end, which keeps 2.1 ps. The
  flow's extraction gives the nets about 14% more capacitance than sign-off's with the same rules.
