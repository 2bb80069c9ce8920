ECO of release 1.2: from the first patch to the release layout
================================================================

The ECO of release 1.2 was built on ``route-10`` in the working build folder, each step on the
database of the step before, and judged at each step before the next. The runs below are the ones
that decided something (``eco-1`` to ``eco-5`` in the run table). The layout of ``eco-5`` is the one
that the release run built again.

Patch size and the shared signals (eco-1)
-----------------------------------------

A cone copied down to registers is large: the accepted flag of the demand sequencer, which
release 1.1 did not read and whose register synthesis had dropped, reaches 13,723 gates of die
queue logic. Nets of the placed netlist are therefore taken for new ones where both carry the same
values when the two netlists are simulated on the same register outputs, ports and macro outputs.
With 4,096 random patterns the patch copied 2,310 gates, and it missed the ring node's change: at
one address in 256, with a node, valid and request bit to match, the ring node registers looked
unchanged, and so did the counters' gate enable, whose new term shows only when the other 20 event
bits are zero. Directed rounds hold those values (a ring read at 0x1D, the event bits at zero), and
the patch then found the 58 ring node registers and the gate enable that the RTL change implies
(1,171 gates). Taking the complement of a placed net through one inverter brought it to 697.

Repair that touched the whole block (eco-1)
-------------------------------------------

The first setup repair ran block-wide and changed 30,755 cells in 27 minutes, because the timer on
global routes reads 6,510 ends under the 25 ps margin that the extracted design meets. Every cell
and net of the start database is now dont_touch in repair, except the new ones and the drivers of
the nets that the patch loads.

The worst path of the patch then missed by 581 ps::

  u_regs.counter[13][3]/QN -> OR chain of the increment -> u_regs.counter[13][29]/D
     93.3 ps  eco_cell_30/Y OR3x4   30.1 fF
    186.7 ps  eco_cell_33/Y OR3x4   31.2 fF, placed at x = 155 um, 140 um from its loads
    173.3 ps  eco_cell_41/Y OR3x1

The copied cone read the core reset at its root, the synchronizer's output at the far end of its
buffer tree, which pulled the gate to it. New cells now start at the centre of their neighbours
without nets whose buffer tree holds more than 24 pins, and each input then moves to the nearest
tap of its buffer tree: 142 inputs moved, and the increment met setup.

Old paths slowed by the new loads (eco-2)
-----------------------------------------

Routed and extracted, setup read -43.75 ps (TNS -1.14 ns) at the die queues whose accept logic the
patch had copied (dies 3, 11, 12, 19, 27 and 28): the copies load the dies' decode nets, and
``_6587_`` (AND2x2) drove 20 fF at 163 ps of slew. A second repair round on the routed design with
sign-off's extraction now sizes and buffers the new cells, then swaps the threshold of the start
cells on the paths still short of the margin, which keeps their size and place. SLVT comes in only
where LVT leaves an end under the 20 ps goal. Setup went to +25.2 ps.

Equivalence (eco-3, eco-4)
--------------------------

The first sign-off equivalence run on an ECO netlist failed 858 of 21,904 registers, most of dies
16 and 17. The chain balance had moved the scan output port of a chain from its port buffer onto a
flop's QN, and the netlist then named that functional net after the port, which the check leaves
out, so every register behind it read an open input. The chain's end is now the input of the port
buffer.

The next run failed two registers, ``u_ring_node.ring_out_data[45]`` and
``u_sched.u_demand_enq.demand_enq_accepted``: two placed nets had been taken for new ones that
differ only on inputs that no round drew. The ring one differs at a ring address that no round
held. The accepted flag read a die's "accepted or refused", where the new logic needs "accepted":
they differ only when every entry of the die is in use and no victim exists, which random values
never gave. A taken net must now also read the same cut values, the address field of a ring
request takes every value in turn in two rounds, and one round holds the sequencer in its apply
state with no victim in any die queue. The patch's own comparison of the ECO netlist with the new
netlist then found both registers changed, and the patch became 597 gates. The block wake register
is taken as changed in every run: its new term shows only in states where the sequencer is busy,
which the equivalence check, comparing next states from free register values, does not exclude.

Frozen cells (eco-5)
--------------------

The frozen check failed on 437 changes of placement and 37 of the clock tree. The clock tree ones
are the 34 new registers and three leaf buffers, and 409 of the placement ones are the removed
gates: these are the exceptions of ``signoff/frs_eco_frozen.toml``, which ``make eco-frozen``
writes from the ECO's step file and final netlist. The other 28 were start cells that repair had
moved: resized beyond their footprint, removed as buffers, or pushed a site aside when repair
legalized the buffers it added (two taps among them). Start cells now stay LOCKED while buffers
are added and new cells legalized, the repair of start cells is threshold swaps only
(``-sequence vt_swap``), and the hold repair keeps them dont_touch. The check then passed with no
start cell moved and 52 start cells swapped.

=====================  ================  ====================  ==============  =================
                       eco-1             eco-2                 eco-5           eco-6
=====================  ================  ====================  ==============  =================
gates copied           2,310, then 697   733                   597             597
placed nets proved     none              none                  none            368 of 368 taken
worst setup, routed    not routed        -43.75, then +25.2    +25.15 ps       +24.9 ps
worst hold, routed                       +6.09 ps              +6.09 ps        +6.08 ps
start cells moved                        28                    0               0
equivalence            not run           858, then 2 differ    1 differs       none differs,
                                                                               8 undecided
=====================  ================  ====================  ==============  =================

Slack in the table is the flow's own, on sign-off's extraction, before fill. The ``eco-5`` column
is the layout after the fixes of the first release attempt (``release_1_2.rst``): 597 gates
copied, 407 removed, setup +25.3 ps, hold +6.2 ps.

Proof of taken nets (eco-6)
---------------------------

Sign-off's equivalence check on ``eco-5`` (``--only frozen,parasitics,electrical,equiv``, 30
minutes) and the release run ``signoff-6`` still found ``u_sched.u_demand_enq.demand_enq_accepted``
different from the resynthesized netlist, while the patch's own comparison of the two netlists,
with the rounds above and a trial round (not kept) that held the sequencer in its apply state with
mostly busy entries, found none. A net taken by simulation alone can differ from its new net on
values that no round draws, so every pair that the signatures offer is now proved before it is
taken: one miter of the two cones over the cut values they share (registers by name, ports and
macro outputs, scan enable low), one output a pair, and ABC's ``iprove`` on each output alone. Only
an output proved unsatisfiable counts; a pair that is satisfiable or undecided is refused, and the
next pass offers the next candidate or copies the new net's driver.

On the start database of ``route-10`` the first pass offered 368 pairs and the proof refused three,
all in the cone of the accepted flag: ``u_sched.g_die[10].u_die_queue._1410_`` (offered
``net12470``), ``u_sched.g_die[14].u_die_queue._1406_`` (``net22680``) and
``u_sched.g_die[26].u_die_queue._1410_`` (``u_sched.g_die[26].u_die_queue._1087_``). The second
pass took other placed nets of the same signature for them, and all three were proved. The patch
keeps its size: 597 gates copied, 407 removed, 368 placed nets taken and proved, in 2 passes and
about 3 minutes (``build/eco/flow/patch.log``, ``patch.json``). ``make eco-proof-cases`` runs the
proof on a small case of equal, complementary and differing pairs in CI, and fails when every
answer is read as proved.

Sign-off's equivalence and rtl checks on the ECO layout of this patch (``eco-6``, ``--only
equiv,rtl,frozen``, 21 minutes at ``-j 4``) found no register different. The equivalence check
against the resynthesized netlist left eight registers undecided, ``u_sched.u_inflight.expected[0]``
to ``[7]``, as it had in ``signoff-6`` behind the one difference: the resynthesis builds the
in-flight table's 32-way sum of expected sectors in another adder structure than release 1.1's
netlist, which the ECO keeps, and the check's SAT limits decide neither way. The rtl check leaves
the same eight to random cycles, as it did in release 1.1 (``signoff-5``), so neither check proves
them. Three stand-ins were tried:

- ABC's ``iprove`` on the eight next states, resynthesized netlist against ECO netlist: not ended
  after 30 minutes, stopped.
- The equivalence checker on the ECO netlist against the patched RTL, with the resynthesis' hints:
  no answer at its 30-minute budget (it found no relation between the registers).
- ``make eco-prove-undecided``: the eight next states proved equal between the start netlist and
  the ECO netlist in 36 s, where the two adder trees are the same; pairing ``expected[0]`` with
  ``expected[1]`` fails, as it must. ``signoff-5`` proved the start netlist's logic equal to
  release 1.1's synthesis, and the patches leave the in-flight table's RTL unchanged.

``make eco-equivalence-synth`` proves the resynthesized netlist equal to the patched RTL (about a
minute). These stand in for the undecided registers, and the row is a tool row of
``signoff/pending``.

A proof of the registers that the signatures find unchanged was tried and not kept: ABC did not
finish a miter of every register's next state in 20 minutes (978,000 AND nodes), and those
registers are the subject of sign-off's own equivalence check.
