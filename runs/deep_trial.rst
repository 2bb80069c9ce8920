Trial netlist of the 12-entry derivative
=========================================

The derivative ``frs_deep`` is release 1.2's patched RTL with ENTRIES_PER_DIE = 12. We synthesized it
with the frozen synthesis script at 1.176 ns (``make deep-synth``) and placed it on its own outline
(``make deep-place``), with release 1.1's tree latencies on the clock gates. Slack is the flow's, at SS
in mode func with ideal clocks, 5% derates and 35 ps of uncertainty. ``make deep-layout-run`` with
``scripts/place_classes.tcl`` lists every end under 0 ps, and ``scripts/place_classes.py`` groups them
by the start's unit and the end register.

Size
----

``deep-syn-1`` gave 153,705 cells against the plan's 160,000, so the plan's size holds:

=====================  ===================  ===================  =====================
unit                   release 1.2 (6)      ``deep-syn-1`` (12)  ``deep-syn-3`` (12)
=====================  ===================  ===================  =====================
queue (32 die queues)  60,046               117,747              118,680
tracking               8,024                8,096                7,996
scheduler, other       2,796                2,797                6,790
lookup                 8,168                8,145                8,224
buffer                 7,557                7,494                7,395
data, other            4,259                4,391                3,904
ring                   2,868                2,840                2,900
top                    2,189                2,195                2,118
total                  95,907               153,705              158,007
flops                  21,893               35,813               37,697
clock gates            3,516                5,718                5,607
macros                 10                   11                   11
=====================  ===================  ===================  =====================

The queue unit doubles with the entries. The plan's 28,000 um2 of cells at trial synthesis was high:
``deep-syn-1`` holds 23,791 um2 of standard cells (48,241 um2 less 24,451 um2 of macros). After the
scan swap the floorplan reads 51,538 um2, so the scan netlist holds 27,087 um2. With release 1.1's
rule (1.35n x 0.54n um, 2.16 um core margin, 53%) and 27,100 um2 the die is 500.85 x 200.34 um
(n = 371), and the floorplan fills 53.4% of the 97,330 um2 core. ``make deep-check-floorplan``
passes on it, with chains of 4,713 and 4,712 flops.

Hint path, both legs
--------------------

In ``deep-pl-1`` every class below 0 ps but two belongs to the hint path (worst -462 ps, 5,805 ends):

::

  -462.1      4  u_sched.u_hint_intake -> u_sched.u_hint_intake.alloc_entry[]
  -391.1      2  u_sched.u_hint_intake -> u_sched.u_demand_enq.state[]
  -356.7      1  u_sched.u_hint_intake -> u_sched.u_hint_intake.ev_hint_dropped_full
  -333.7      1  u_sched.u_hint_intake -> u_sched.u_hint_intake.record_valid
  -311.0     65  u_data.u_page_buffer.g_bank[].u_bank -> u_data.u_host_rsp.host_rsp_data[]
  -300.9   2444  u_sched.u_hint_intake -> u_sched.g_die[].u_die_queue.clockgate
  -291.0    768  u_sched.u_hint_intake -> u_sched.g_die[].u_die_queue.entry_state[][]

The worst path shows both legs. The outbound leg takes 556 ps from ``h2_page[2]`` through 12 buffers
to a comparator of die 5, because one register drives 384 page comparators spread over the west
two thirds of the block. The return leg takes 380 ps from the die's index logic through the OR over 32
dies to ``alloc_entry[0]``, after 645 ps inside the die. Either leg alone is longer than the
0.059 ns that the trial allows.

We fixed both in ``deep/rtl.patch``:

* Outbound (``deep-syn-2``): each die registers its own copy of the update bus (page, sector,
  priority, deadline) from the values that the shared H2 register loads, in the same cycle and on the
  same queue clock. No cycle changes. The copies add 1,664 flops.
* Return (``deep-syn-3``): each die's answer (refreshed, merged, allocated, entry) is registered next
  to the die, and the hint intake takes the ORed answer in H3. The record, the counter events and the
  allocation write take it from there. The allocation still writes its payload word in H4, so the
  replacement read of the next hint (its H3, two cycles behind) never meets it in a store, and the two
  stores keep one address. The H5 veto of a replacement clear moves to the die side, where the same
  answer register says that the die allocated that entry in the cycle before. The hint table's bypass
  also covers a hint that reads the table while the one ahead is in H3. These add 224 flops.

======================================  ================  ================  ================
                                        ``deep-pl-1``     ``deep-pl-2``     ``deep-pl-3``
======================================  ================  ================  ================
worst slack                             -462 ps           -300 ps           -180 ps
total negative slack                    -629.6 ns         -118.4 ns         -62.0 ns
ends under 0 ps                         5,805             1,365             954
hint intake into the dies (outbound)    -301 ps           met               met
dies into the hint intake (return)      -462 ps           -175 ps           met
======================================  ================  ================  ================

Remaining classes
-----------------

``deep-pl-3`` has no end of the hint path under 0 ps. These classes are more than 59 ps short:

::

  -179.8     86  u_sched.g_die[].u_die_queue -> u_sched.g_die[].u_die_queue.pick_onehot[]
  -171.6     83  u_sched.g_die[].u_die_queue -> u_sched.g_die[].u_die_queue.entry_closed[]
  -124.3    163  u_data.u_pending -> u_sched.g_die[].u_die_queue.pick_onehot[]
  -109.3     35  u_sched.u_demand_enq -> u_sched.g_die[].u_die_queue.pick_onehot[]
  -107.0      5  u_sched.g_die[].u_die_queue -> u_sched.g_die[].u_die_queue.pick_stale
   -84.2      5  u_sched.g_die[].u_die_queue -> u_sched.g_die[].u_die_queue.pick_valid
   -76.1     10  u_data.u_page_buffer.g_bank[].u_bank -> u_data.u_host_rsp.host_rsp_data[]
   -68.5      5  u_sched.u_inflight -> u_sched.u_inflight.expected[]
   -61.4      1  flash_cmd_credit[] -> block_enable

* The picker of each die: 37 cells from an entry's mask through eligibility, the five key bits
  narrowed one after another and the age matrix to ``pick_onehot``, all RVT and LVT, because the
  flow keeps SLVT out of the stages before the tree.
* The demand's die number and the demand sequencer's state reach every die's picker through the
  die decode (``demand_enq_die`` of the pending table, -124 ps; ``state`` of the sequencer, -109 ps).
* The page buffer's read data into the host response register moves from placement to placement
  (-76 ps here, -300 ps in ``deep-pl-2``): the die queues fill the band under the bank row, where the
  response logic sat at 6 entries.

``deep-pl-4`` placed ``deep-syn-3`` again with SLVT allowed from the floorplan on, as an experiment of
its own settings (not kept). The picker classes then met (worst -4 ps) with 16,711 SLVT cells (about 9%
of the cells), the demand classes came to -63 ps, and the host response read data to -262 ps, with a
total of -9.4 ns.

Open
----

* The picker (-180 ps at RVT and LVT) and the demand's die decode (-124 ps) are still more than 59 ps
  short at placement. Registering the decode per die in the pending table is the next RTL step; for
  the picker either SLVT in the stages before the tree or a registered key order.
* The page buffer to host response path needs the response logic held under the bank row (a region
  or guide for the buffer datapath), as the plan's floorplan places it.
* Not run: the clock tree, routing, hold and power of the derivative.
