Leakage recovery and hold margin (route-10)
===========================================

Release 1.0 (``signoff-4``, layout ``route-9``) had 13.4% SLVT cells and 1.948 mW of standard-cell
leakage at SS in the full-load workload, and hold at FF kept only 2.1 ps at sign-off although the
flow had repaired it to 6 ps. Both came from the layout flow. This record traces the SLVT cells
stage by stage, compares the flow's extraction with sign-off's, and gives the first layout with
the fixes (``route-10``). The RTL, floorplan, pin order and outline are those of release 1.0.

Where the SLVT cells came from
------------------------------

``make vt-census`` dumps the database of every stage and counts the flavours
(``scripts/vt_census.py``). On ``route-9``'s databases (physical cells left out):

=================  =======  =======  ======  ======  =======
stage              cells    RVT      LVT     SLVT    SLVT %
=================  =======  =======  ======  ======  =======
synthesis          95,188   83,217   11,377  594     0.62
floorplan          95,127   77,070   16,104  1,953   2.05
global placement   108,144  78,934   19,901  9,309   8.61
placement repair   108,995  79,408   19,930  9,657   8.86
clock tree         111,661  78,837   23,400  9,424   8.44
global routing     111,703  77,515   19,128  15,060  13.48
hold repair        112,349  78,161   19,128  15,060  13.40
=================  =======  =======  ======  ======  =======

- The floorplan stage repairs setup on wire-load models, with no cell placed. It started at -1,484 ps
  on 14,248 ends and took 1,734 cells to SLVT, 1,296 of them in the die queues.
- Timing-driven global placement buffered and sized under ideal clocks and estimated wires. It added
  3,640 SLVT buffers and swapped 4,130 cells to SLVT (4,571 of the 7,770 in the die queues, 1,212 in
  the host response).
- The repair after the tree swapped 2,705 cells to SLVT and 2,427 away from it.
- The repair after global routing started at +14.5 ps, already met, and still swapped 6,177 cells to
  SLVT (4,745 in the die queues), because the router's repair keeps slack in hand beyond its margin.
  It ended at +30.7 ps.
- Hold repair added 646 RVT buffers and no SLVT.

So about 9,600 SLVT cells were chosen on estimates that the routed design did not confirm, and 6,200
more bought setup that was not needed. The flavours of each stage are now set in the flow's
settings (the plan, Threshold flavours): RVT and LVT before the tree, LVT first after the tree and
after global routing with SLVT only for ends still short, none for hold, and a recovery stage at
the end.

Extraction
----------

With the same rules, corner and cut resistances, the router's extraction of ``route-9`` read 8.4%
more capacitance than sign-off's (227.0 against 209.5 pF, median net 15.8% more).
``scripts/spef_compare.py`` compared the two SPEFs net by net against the routed DEF:

- The split of ground (1.48 times) against coupling (0.71 times) is bookkeeping. The router grounds
  every pair of nets whose coupling sums to less than 0.1 fF, where sign-off's SPEF keeps all 2.1
  million pairs (91% of them under 0.1 fF, 26.7 pF in all).
- The real excess is grounded capacitance, 17% more (151.6 against 129.4 pF), on almost every net
  (5th percentile 1.09). On the pairs that both keep, the router's coupling is 0.95 of sign-off's.
- By layer the excess is largest on M2 (1.19 per um in a fit over all nets, 1.42 for the grounded
  part alone), 1.07 to 1.08 on M3 to M5, 1.03 on M6 and 0.96 on M7. Nets with many vias per um
  read 1.23, nets near the SRAMs 1.05, the clock nets 1.13.
- A lone 74 um M2 wire agrees within 2.5% (0.111 against 0.114 fF/um). Two-pin M2 nets read 9%
  more per um. The excess therefore needs nearby metal, but the SPEFs carry no shape per capacitor,
  so via landings, wire ends and crossings could not be told apart.

None of the router's extraction options changed its result (``tools/README.rst``). On sign-off's
own SPEF, the router's timer read setup +46.93 ps and hold +2.09 ps on ``route-9``, against
sign-off's +46.8 and +2.1 ps, so the gap was the extraction alone. The hold repair and the recovery
now extract a DEF of the routed design with OpenROAD, the rules and the cut resistances that
sign-off uses (``flow/extract.tcl``), and the repair margin of 6 ps is the 5 ps wanted at sign-off
plus 1 ps for the recovery.

Electrical guard
----------------

The first recovery on ``route-9`` checked setup alone and failed sign-off's electrical check with 40
pins over the 320 ps slew limit. The same swap (SLVT to LVT and LVT to RVT wherever the output
keeps 60 ps of setup, no guard) was run again on ``route-9``'s final database with sign-off's
parasitics: the flow counted 39 slew violations at SS and none of capacitance or fanout, with the
same pins as sign-off's report of that attempt (``load_slew21013/Y`` 365.5 ps against 366.0).
Sign-off's electrical check on a DEF of that database (``so-elec-route-9``, ``--only electrical``)
found 40 pins over at SS in both modes and none at TT or FF. The two lists share 38 pins. The flow
alone counted ``rebuffer11492/Y`` (320.03 ps), and sign-off alone ``rebuffer21917/Y`` (320.33 ps)
and ``rebuffer11652/Y`` (320.04 ps). The two counts thus differ only on pins within 0.4 ps of the
limit, and the recovery's own limit of 280 ps per swapped cell keeps 40 ps from it. On ``route-10``
the unguarded swap of every LVT cell to RVT gave no violation at all (setup -305 ps), which is why
the comparison was made on the older layout. It ran beside the first sign-off timing run of
``route-10`` (``so-route-10``) and ended after that run had started, not before it.

First layout with the fixes
---------------------------

``route-10`` ran the whole flow from synthesis in 15 minutes at 8 threads.

=================  =======  =======  ======  ======  =======
stage              cells    RVT      LVT     SLVT    SLVT %
=================  =======  =======  ======  ======  =======
synthesis          95,188   83,217   11,377  594     0.62
floorplan          95,212   83,471   11,667  74      0.08
global placement   110,000  74,925   35,010  65      0.06
placement repair   110,708  75,370   35,273  65      0.06
clock tree         114,129  72,463   41,583  83      0.07
global routing     114,268  71,575   42,614  79      0.07
hold repair        115,087  72,394   42,614  79      0.07
power recovery     115,087  100,222  14,842  23      0.02
=================  =======  =======  ======  ======  =======

- The setup repair after the tree started at -324 ps and reached +4.1 ps with RVT and LVT, so the
  SLVT pass never ran. After global routing the repair ended at +23.6 ps. The 23 SLVT cells left
  are the SRAM clock feeds and the bank gates, which keep their flavour.
- Hold repair on the sign-off extraction: -57.1 ps before, 813 buffers in round 1 (-0.08 ps), 6 in
  round 2, +6.14 ps. The SRAM clock leads of banks 0 and 1 came out at 4 and 6 ps in the tree's
  estimate, so more SRAM inputs needed buffers than in ``route-9``.
- Recovery: 56 cells SLVT to LVT and 27,828 LVT to RVT. Setup 60.7 to 31.9 ps, hold 6.14 to
  6.09 ps, no slew, capacitance or fanout violation before or after. The flow's leakage estimate
  (default activity) fell from 0.90 to 0.63 mW of standard cells, of which 0.34 mW is the clock
  network.
- Sign-off's timing group on ``route-10`` (``so-route-10``, ``--only timing``) passed all eight
  checks: setup +33.1 ps at SS in func, hold +6.0 ps at FF in func and shift, electrical clean,
  clock skew 33 ps, port register skew 16 ps, clock slew 30.3 ps at TT. The flow had read +31.9
  and +6.09 ps.
- The project's own checks on ``route-10`` with the parasitics of ``so-route-10`` met all 12
  targets: standard-cell leakage at full load 0.662 mW (release 1.0: 1.948), idle ratio 7.1% (10.7%),
  partial 39.4% (39.7%), full-load cell power 25.98 mW with parasitics (28.24), SLVT 0.02%, 892 hold
  buffers. Of the leakage, the clock network holds 0.321 mW, the registers 0.086 and the
  combinational cells 0.255. The tree keeps its LVT buffers, which now leak more than all the logic.
