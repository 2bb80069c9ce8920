Integration notes
=================

Cremaster-FRS is a flat hard block that abuts the controller's datapath
spine along its south edge. Every wide interface enters there, in the order
of the spine's data flow, and the clocks, resets, register ring and scan
enter on the west edge. The block uses M2 to M7 for signals, M1 for cell
pins and M8 and M9 for power, so the chip routes no signals over it. The
outline is a 5:2 rectangle fixed at RTL freeze, 444.15 x 177.66 um.

Every figure below names the run it comes from, as the project's run table
names them. ``mend-2`` is the layout of release 1.1's level that ``signoff-11`` signed off after the
mend of the scheduler RTL (Open items); ``route-10`` was release 1.1's own (``signoff-5``).

Open items
----------

- The scheduler RTL of every level was mended after releases 1.1 to 1.4 were laid out: a demand read is no
  longer held or cancelled behind a prefetch read (interface specification, Flash command link and
  Configuration effects), and mode shift now times scan_en. Release 1.1's level and the grade were laid out
  again and signed off (``mend-2`` with ``signoff-11``, ``mend-950-1`` with ``signoff-12``), and their figures
  below are of those layouts. The figures of release 1.4 below are of its mended layout ``mend-deep-1``
  (``runs/demand_mend.rst``).
- The ECO of release 1.2 was run again on the new release 1.1 layout (``mend-eco-3``). Its whole sign-off
  run (``signoff-14``) passes 28 checks, setup +28.2 ps at SS among them, and the 13 own checks pass; it ends
  SIGNOFF OPEN on the tool row below. The derivative was laid out again from the mended RTL (``mend-deep-1``)
  and signed off (``signoff-15``).
- Release 1.2 is not signed off: ``signoff-7`` and, on the mended layout, ``signoff-14`` end SIGNOFF OPEN on
  one tool row of ``signoff/pending``, eight registers of the in-flight table that the equivalence check leaves
  undecided. It gave the same answer when tried again (``so-equiv-1`` to ``so-equiv-4``), and own proofs stand
  in (``runs/release_1_2.rst``, ``runs/demand_mend.rst``).
- Release 1.4's whole sign-off run takes about five hours at 4 jobs and 35 GB, most of it in the constraint
  audits of its two modes, so its tools get 480 minutes (``signoff-15``). A clean checkout rebuilt its layout
  to the DEF that ``signoff-15`` signed off, but its whole run has not been repeated there. The other three
  levels were signed off again in that checkout with the same figures (``signoff-16`` to ``signoff-18``,
  ``runs/release_mend.rst``).
- At 1.052 ns synthesis leaves 933 flops ungated (95.75% gated against 98.7% at 850 MHz), which holds the
  grade's partial load at 42.9% of full load, 2.1 points under its limit (``signoff-12``,
  ``runs/demand_mend.rst``).
- The cell count of every level is about 1.9 (6 entries) and 3.3 (12 entries) times the mission's
  estimate of 49,500 (``runs/synth_entries.rst``, ``runs/deep_trial.rst``).
- Hold keeps 5.9 to 6.2 ps at FF, the repair's own margin.
- Release 1.1's clock tree of LVT buffers holds about 40% of its standard-cell leakage. The derivative's RVT
  tree leaks a fifth of an LVT one (``runs/deep_layout.rst``); the released levels keep theirs.
- Mutants survive: two in release 1.2's run, which no port can show, and three in the grade's. The locked
  bench takes no new test (``runs/release_1_2.rst``, ``runs/release_1_3.rst``). Of the derivative's three
  survivors in ``signoff-15``, two cannot be seen at the ports, and its bench now catches the third, a bit of
  the age matrix (``so-deep-mut``: 29 of 30 and 19 of 20, ``runs/demand_mend.rst``).

Release 1.2
-----------

Release 1.2 adds one register, DEMANDS at ring address 0x1D, a read-only
counter of the demand enqueues that the die queues accept (interface
specification, Register ring). Release 1.1 answers NO_REGISTER at 0x1D, so
software can tell the releases apart by a read of 0x1D. Nothing else changes
at the boundary: the ports, pin shapes and pin order, the outline, the
clocks, modes, budgets, resets and macros are those of release 1.1, and the
ECO's frozen check holds the ports, pins, pin order and outline to them.

The layout of release 1.2 is release 1.1's routed layout with a functional
ECO, so its views change: ``make eco-handoff`` writes them into
``build/handoff_eco`` from the ECO's final database and sign-off run, with
the same files as below. The netlist gains 34 registers and three clock leaf
buffers, the scan chains change length (Scan), and the timing views follow
the ECO's extraction.

Release 1.3
-----------

Release 1.3 is a 950 MHz grade of release 1.2, with the same function and
registers, synthesized and laid out again. Its pins, pin shapes and pin
order, the outline, the macros and the power grid are release 1.1's. An own
check of the grade (``make grade-own-checks``, its pins check) compares the
pins and the pin order with release 1.1's. For an integrator the following
changes:

* core_clk runs at 1.052 ns in mode func. ring_clk and the shift clocks stay
  at 10 ns, and the port budgets are the same absolute delays as below.
* ``make grade-handoff`` writes the views into ``build/handoff_950`` from the
  grade's final database and sign-off run, with the grade's func
  constraints.
* The clock insertion delay at the port registers follows the grade's own
  tree (``make grade-clock-insertion``, ``signoff-12``'s extraction), in the
  table below, and no longer the figures under Clock insertion delay.
* A lifetime unit of 64 core cycles is 67.4 ns instead of 75.3 ns, so the
  same predictor settings expire more prefetches.
* The minimum reset is still 80 ns, which is 8 ring cycles or 77 core cycles
  at 950 MHz. The 68 core cycles of release 1.1 would be only 71.5 ns, under
  8 ring cycles.
* The 8 scan chains use the same scan ports and are balanced within one flop
  over the grade's own flops: four of 2,746 flops and four of 2,745, as in
  release 1.2, where release 1.1 has 2,742 and 2,741.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 10 11 11 11 11

   * - Clock
     - Corner
     - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - core_clk
     - SS
     - port registers
     - 706
     - 379.9
     - 387.0
     - 393.2
     - 13.3
   * - core_clk
     - SS
     - all flops
     - 21,808
     - 369.5
     - 388.3
     - 408.4
     - 39.0
   * - core_clk
     - FF
     - port registers
     - 706
     - 241.7
     - 248.9
     - 254.2
     - 12.5
   * - ring_clk
     - SS
     - port registers
     - 94
     - 86.6
     - 87.6
     - 94.6
     - 7.9
   * - ring_clk
     - FF
     - port registers
     - 94
     - 50.0
     - 51.1
     - 52.3
     - 2.3

Release 1.4
-----------

Release 1.4 is a derivative of release 1.2 with 12 entries per die queue,
synthesized and laid out on an outline of its own. Its function, registers,
pin names, pin order and sides, clocks, modes, budgets and resets are release
1.2's, and the interface specification lists what changes at the ports (The
12-entry derivative). For an integrator the following changes:

.. image:: images/frs_deep_final.png
   :width: 800
   :alt: frs_deep after routing (mend-deep-1): the eight banks along the north edge from the east end, the hint
         table and both payload stores at the west end of the north edge, and the pin groups of the south and
         west edges

* The outline is 500.85 x 200.34 um (100,340 um2), 5:2, from the derivative's
  own trial scan netlist at 53%.
* The south edge carries the same 710 pins in the same order from
  flash_cpl_valid at x = 12.204 um to fill_tready at x = 488.652 um, at a
  pitch of 0.672 um on M5. The west edge carries the same 119 pins from
  scan_en at y = 7.788 um to ring_out_data[47] at y = 64.428 um, at 0.480 um
  on M4, below the column of three 256x64 macros.
* Eleven macros: the eight banks, the hint table and two payload stores. The
  SRAM figures of the power and drop reports are estimates (4.0 mW per
  256x256 and 1.5 mW per 256x64 enabled every cycle, 36.5 mW in all).
* The bumps at 50 um pitch give 10 x 4 over the die, VDD and VSS in a
  checkerboard, fed as for release 1.1.
* The clock tree is built of RVT buffers, so the insertion delay is longer
  than release 1.1's (table below, from the derivative's final netlist and
  sign-off's extraction of run ``signoff-13``). Port registers stay within
  25.3 ps of each other at SS.
* The 8 scan chains use the same scan ports and hold 4,725 flops each
  (``mend-deep-1``).
* ``make deep-handoff`` writes the views into ``build/handoff_deep`` from the
  derivative's final database and the folder of ``signoff-15``, with release
  1.1's func constraints. Its check finds the LEF's 829 pins equal to the
  netlist's ports on the 500.85 x 200.34 um outline, and no clock-to-output
  arc of the fast view slower than the slow one.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 10 11 11 11 11

   * - Clock
     - Corner
     - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - core_clk
     - SS
     - port registers
     - 706
     - 615.5
     - 626.4
     - 640.8
     - 25.3
   * - core_clk
     - SS
     - all flops
     - 37,644
     - 612.3
     - 632.8
     - 651.0
     - 38.7
   * - core_clk
     - FF
     - port registers
     - 706
     - 346.6
     - 357.2
     - 364.7
     - 18.1
   * - ring_clk
     - SS
     - port registers
     - 99
     - 159.1
     - 163.8
     - 166.3
     - 7.2
   * - ring_clk
     - FF
     - port registers
     - 99
     - 84.1
     - 88.0
     - 90.7
     - 6.5

Pins
----

Pin order
~~~~~~~~~

The south edge runs from west to east in the order of the spine: flash
completions, flash commands, prefetch hints, host requests, host responses
and decoder fill. The flash interfaces sit at the west end next to the die
queues, and the fill and response buses at the east end next to the page
buffer. The west edge runs from south to north with scan, then the clocks
and resets, then the register ring.

Within an interface the ports follow the order of their table in the
interface specification, and the bits of a bus go from bit 0 upwards (west
to east, or south to north). The west edge holds scan_en, scan_in[7:0] and
scan_out[7:0], then core_clk, core_rst_n, ring_clk and ring_rst_n, then
ring_in_valid, ring_in_data[47:0], ring_out_valid and ring_out_data[47:0].
The neighbours present their signals in the same order.

The table below is generated from the final DEF by ``scripts/pin_table.py``
(``mend-2``, the same as in ``route-10``, ``route-9`` and ``route-8``). Positions are pin centres along
the edge, measured from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 14 14 14 14

   * - Edge
     - Interface
     - Pins
     - From (um)
     - To (um)
     - Pitch (um)
     - Layer
   * - south
     - flash completions
     - 13
     - 17.868
     - 24.780
     - 0.576
     - M5
   * - south
     - flash commands
     - 49
     - 25.356
     - 53.004
     - 0.576
     - M5
   * - south
     - prefetch hints
     - 66
     - 53.580
     - 91.020
     - 0.576
     - M5
   * - south
     - host requests
     - 49
     - 91.596
     - 119.244
     - 0.576
     - M5
   * - south
     - host responses
     - 266
     - 119.820
     - 272.460
     - 0.576
     - M5
   * - south
     - decoder fill
     - 267
     - 273.036
     - 426.252
     - 0.576
     - M5
   * - west
     - scan
     - 17
     - 8.940
     - 18.924
     - 0.624
     - M4
   * - west
     - clocks and resets
     - 4
     - 19.548
     - 21.420
     - 0.624
     - M4
   * - west
     - register ring
     - 98
     - 22.044
     - 82.572
     - 0.624
     - M4

The south edge carries 710 pins and the west edge 119. The west pins stay
below the column of the hint table and payload store in the north-west
corner. ``pin_order.csv`` in the hand-off lists every pin.

Port budgets
~~~~~~~~~~~~

Each budget is the external delay allowed outside the block within the
clock period, for an input before it and for an output after it. The
minimum external delay is taken as zero in both directions. Hold at the
neighbour's registers beyond that is left to the chip's timing.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Interface
     - Ports
     - Clock
     - Budget
   * - flash completions
     - flash_cpl_valid, flash_cpl_die[4:0], flash_cpl_status[1:0],
       flash_cpl_mask[3:0], flash_cpl_credit
     - core_clk
     - 640 ps
   * - flash commands
     - flash_cmd_valid, flash_cmd_op[1:0], flash_cmd_die[4:0],
       flash_cmd_page[28:0], flash_cmd_mask[3:0], flash_cmd_credit[7:0]
     - core_clk
     - 640 ps
   * - prefetch hints
     - hint_valid, hint_data[63:0], hint_ready
     - core_clk
     - 470 ps
   * - host requests
     - host_req_valid, host_req_addr[41:0], host_req_tag[4:0],
       host_req_ready
     - core_clk
     - 470 ps
   * - host responses
     - host_rsp_valid, host_rsp_tag[4:0], host_rsp_data[255:0],
       host_rsp_last, host_rsp_status[1:0], host_rsp_ready
     - core_clk
     - 470 ps
   * - decoder fill
     - fill_tvalid, fill_tdata[255:0], fill_tlast, fill_tid[4:0],
       fill_tuser[2:0], fill_tready
     - core_clk
     - 530 ps
   * - register ring
     - ring_in_valid, ring_in_data[47:0], ring_out_valid,
       ring_out_data[47:0]
     - ring_clk
     - 4 ns
   * - scan (shift)
     - scan_en, scan_in[7:0], scan_out[7:0]
     - ring_clk for scan_in[0], core_clk for the rest
     - 4 ns
   * - resets
     - core_rst_n, ring_rst_n
     - asynchronous
     - synchronized

The budgets are counted from the block's own clock arrival. The constraints
take the register whose clock arrival is nearest the mean of its tree as
the reference, so the neighbour's registers must be clocked at the block's
mean insertion delay (see Clock insertion delay). Any difference between
the two comes out of the budget.

The block is timed with a BUFx4_ASAP7_75t_R driving each clock pin and a
BUFx2_ASAP7_75t_R driving every other input, with 10 fF on each flash output
and 5 fF on every other output. A neighbour with a weaker driver or a longer
wire must stay within the port's budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Functional
     - Shift
     - Relation
   * - core_clk
     - 850 MHz (1.176 ns)
     - 100 MHz
     - shared with the datapath spine
   * - ring_clk
     - 100 MHz (10 ns)
     - 100 MHz
     - asynchronous to core_clk in functional mode, in phase with it in
       shift

In functional mode the block makes no assumption about the phase or
frequency ratio of the two clocks. Both are timed with 35 ps of setup and 8
ps of hold uncertainty, and the chip's clock sources must keep their jitter
within that. The shift clocking is described under Scan.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The insertion delay is the arrival of the rising clock at a register's
clock pin after the edge at the block's clock pin. It is taken midway
between the early and late arrival, which leaves out the 5% derates and is
the same reference that the port budgets use. The figures come from
``scripts/clock_insertion.tcl``, which reads the final layout with the
functional constraints, propagated clocks and sign-off's extraction, at the
slow corner (SS) and the fast corner (FF), one corner per session
(``mend-2``, parasitics of ``signoff-11``).

Port registers are the flops whose D input comes from an interface input
through at most one gate, and the flops that drive an interface output
through at most one gate (the valid and ready AND). Buffers, inverters and
hold delay cells do not count as gates. Clocks, resets and scan ports are
left out.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 10 11 11 11 11

   * - Clock
     - Corner
     - Registers
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - core_clk
     - SS
     - port registers
     - 706
     - 454.8
     - 466.4
     - 478.4
     - 23.6
   * - core_clk
     - SS
     - all flops
     - 21,774
     - 448.1
     - 465.8
     - 482.9
     - 34.8
   * - core_clk
     - FF
     - port registers
     - 706
     - 285.5
     - 290.7
     - 299.5
     - 14.1
   * - core_clk
     - FF
     - all flops
     - 21,774
     - 269.1
     - 283.2
     - 300.0
     - 30.9
   * - ring_clk
     - SS
     - port registers
     - 99
     - 110.9
     - 113.4
     - 114.3
     - 3.4
   * - ring_clk
     - SS
     - all flops
     - 156
     - 110.9
     - 113.4
     - 114.3
     - 3.4
   * - ring_clk
     - FF
     - port registers
     - 99
     - 61.2
     - 65.8
     - 68.8
     - 7.7
   * - ring_clk
     - FF
     - all flops
     - 156
     - 61.2
     - 66.4
     - 68.9
     - 7.7

On release 1.2's ECO layout (``make eco-clock-insertion`` in the checkout
of ``signoff-7``, on its parasitics) the core port registers lie at 408.8
to 426.7 ps at SS (mean 417.6) and 258.7 to 272.3 ps at FF (mean 264.4),
and all 21,737 core flops at 406.1 to 439.1 ps at SS (mean 424.4) and
245.1 to 277.8 ps at FF (mean 256.8). The ring port registers lie at 123.2
to 125.7 ps at SS and 66.7 to 73.6 ps at FF. The port registers move by at
most 0.8 ps from release 1.1's figures, so budgets set for release 1.1
hold. The latest core flop at FF is now the new event bit
``u_regs.events[20]``, at 277.8 ps (5.9 ps after release 1.1's latest), on
a leaf of the ungated tree; it drives no port.

Of the 706 core port registers, 396 take inputs and 310 drive outputs. Of
the 99 ring port registers, 56 are loaded from ring_in and 49 drive
ring_out, six of them both. Four core inputs have no port register,
because they reach their first flop only through two gates or more:
hint_valid, host_req_valid, fill_tvalid and host_rsp_ready. The same holds
for ring_in_data[44], [45] and [47], which pass the node's decode logic.

At SS the core port registers lie between 16.2 ps before and 2.2 ps after
the mean of the whole tree, and at FF between 1.8 ps and 14.7 ps after it. The SRAM clock pins are fed ahead of the tree and are not in
these figures.

Resets
------

core_rst_n and ring_rst_n are active low and may be asserted at any time,
asynchronously. Each passes a two-flop synchronizer into its own domain and
another into the other domain, where it clears that side of the crossings.
Each reset must stay low for at least 80 ns (8 ring cycles, or 68 core
cycles), and both clocks must run while it is low. Either reset may be
applied alone, or both together.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Behaviour
   * - core alone
     - The core ports stop within 4 core cycles: hint_ready,
       host_req_ready, fill_tready, flash_cmd_valid, flash_cpl_credit and
       host_rsp_valid go low, and flash_cpl_valid and flash_cmd_credit are
       ignored. A response cut off by the reset is not finished. The ring
       keeps forwarding packets and answers counter reads with
       CORE_IN_RESET. The configuration stays in the ring registers and the
       counters are cleared. After core_rst_n rises, host_req_ready and
       fill_tready rise within 8 ring cycles (80 ns), once the configuration
       copy has landed, and hint_ready within 260 core cycles (306 ns),
       once the hint table has also been cleared. The block is then empty,
       with 4 command credits per channel and 8 completion credits.
   * - ring alone
     - ring_out_valid is low and ring_in is ignored. The configuration
       returns to its reset values, and the core keeps running on its old
       copy until the ring leaves reset. The new copy reaches the core
       within 8 ring cycles of ring_rst_n rising. The counters are kept.
   * - both together
     - As a core reset alone, with the 8 ring cycles counted from the later
       of the two releases. The configuration is the reset values.

After ring_rst_n rises the ring master must send its first packet in the
fourth ring cycle or later. A packet in the first three may be lost.

The credit link and the fill stream must be reset with core_rst_n at both
ends. core_rst_n must also reset the channel sequencers' link logic and the
decoder's output stage, and make them abandon every read that was accepted,
suspended or being decoded at the reset. After the reset ends, none of them
may send a completion, a command credit or a fill beat of such a read. The
block holds no state of these reads after its own reset and would otherwise
store their data as a sector of a new read. The testbench's partner models
keep to this rule and assert it.

Host requests and hints taken before a core reset are never answered. The
host side must be reset with core_rst_n or abandon its outstanding tags.

Credit link
-----------

Commands and completions are pulses with no ready. The block sends at most
one command per cycle, and the sequencers together send at most one
completion per cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Credit
     - After reset
     - Rule
   * - command, per channel
     - 4
     - The block's counter for channel c (die[2:0]) starts at 4. Every
       command to the channel, of any op, takes one, and a pulse on
       flash_cmd_credit[c] returns one when the sequencer pops the command
       from its FIFO. Several bits may pulse in one cycle.
   * - completion, shared
     - 8
     - The sequencers' shared count starts at 8. Every completion takes one,
       and the block pulses flash_cpl_credit once for every completion it
       pops from its 8-entry FIFO.

Both counts restart with core_rst_n at both ends, so the ends never disagree
after a reset. Each channel sequencer must keep to the following:

* Its command FIFO holds at least 4 commands, and it executes one channel's
  commands in the order received. A late SUSPEND, RESUME or CANCEL
  therefore reaches it before any later read of the same die.
* It honours SUSPEND only before the read's data transfer starts, and
  answers it with SUSPENDED (mask 0). A read whose transfer has started
  runs on to its final completion, and the SUSPEND gets no answer of its
  own.
* It restarts a suspended read on RESUME, and that read ends like any other.
* It ends a read on CANCEL as early as it can, with CANCELLED, or with DONE
  or ERROR if the read finishes first.
* It ignores a SUSPEND, RESUME or CANCEL that names a die with no matching
  read, sends no completion for it and returns its credit.
* It ends every READ or RESUME in exactly one SUSPENDED or one final
  completion (DONE, CANCELLED or ERROR). The final completion's mask lists
  the sectors of the read that were or will be sent to the decoder, a subset
  of the command's mask. A sector left out of a DONE or CANCELLED is read
  again only if a host request wants it.
* It sends a completion only with a credit. A completion sent without one
  finds the block's FIFO full and is lost.

Other neighbours
----------------

Decoder:

* Send every sector listed in a final completion, including an uncorrectable
  one with fill_tuser[2] set on every beat. The final completion and the
  fill of its sectors may come in either order.
* Send the 128 beats of a sector contiguously, with fill_tid the die,
  fill_tuser[1:0] the sector in page and fill_tlast on beat 127.
* Keep to AXI4-Stream. fill_tready may stay low for long periods when the
  host holds back responses, and the decoder must hold its beat meanwhile.

Host and hint source:

* Keep a host tag until the last beat of its response.
* Expect responses out of order across tags, with the two beats of one
  response consecutive.
* Expect hint_ready low in every second cycle at most, and host_req_ready low
  while the buffer is locked or waiting requests are looked up again.

Ring master:

* Keep one transaction on the ring at a time, and send the next request only
  after the response to the last one has come back. A counter read takes 5
  ring cycles at the node.
* Address the node by its ID (RING_NODE_ID, 1 unless the chip sets the
  parameter). The node adds one ring cycle to every packet that passes it.

Supply and bumps
----------------

The block takes its supply from bumps at 50 um pitch over it, VDD and VSS
alternating in a checkerboard. With the bump grid centred on the die, 8 x 3
bumps fall over the block, the first column at x = 47.1 um and the first
row at y = 38.8 um, with VDD on the south-west bump. The bumps land on M9.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Layer
     - Width
     - Same-net pitch
     - Use
   * - M9
     - 1.6 um
     - 6.4 um
     - vertical straps, VDD and VSS alternating 3.2 um apart, the block's
       supply pins
   * - M8
     - 1.6 um
     - 6.4 um
     - horizontal straps, as M9
   * - M7
     - 0.544 um
     - 10.8 um
     - sparse straps
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um
     - straps, with M5 also over each SRAM's M4 supply pins
   * - M1, M2
     - 0.018 um
     - cell rows
     - cell rails

Because the same-net pitch is well under the 20 um pad, every pad covers
several straps of its own net on both layers wherever the chip's bump grid
falls, as long as the pitch is 50 um and the nets alternate. Each bump is fed where its own net's M9 straps cross its own
net's M8 straps within 10 um of the bump centre, which gives 9 or 12 feed
points a bump, 117 for VDD and 108 for VSS (``signoff-11``). A feed at the pad centre would
find a strap of the wrong net under half the bumps.

The chip's static drop limit is 3% per rail at 1.25 times full-load power,
which is 2.4% at full-load power (15.1 mV at 0.63 V). It covers the drop
from the bumps to the cells. Drop in the package and above the bumps is the
chip's own. Sign-off computes the drop at SS for the
full-load workload, with ideal supplies at the feed points (``signoff-11``).

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 22 24

   * - Rail
     - Drop
     - Share of 2.4%
     - At 1.25 x full load
     - Worst point
   * - VSS
     - 1.70% (10.7 mV)
     - 71%
     - 2.12% of 3%
     - payload store SRAM, north-west corner
   * - VDD
     - 1.29% (8.11 mV)
     - 54%
     - 1.61% of 3%
     - payload store SRAM, north-west corner

The full-load power is 66.5 mW at SS, of which 46.9 mW is the SRAMs
(``signoff-11``). The SRAM power rests on 4.0 mW per 256x256 and 1.5 mW per
256x64, every SRAM enabled in every cycle, added to the fakerams' own
typical-only Liberty power. Both the power and the drop are therefore
estimates.

Scan
----

Full scan runs in 8 chains, scan_in[c] to scan_out[c], stitched in layout
by clusters of the flops under one clock gate, walked by location. The
lengths below are traced from the final netlist of release 1.2 (``mend-eco-3``),
where the 34 new flops joined the chains of their bands and the chains were
balanced again at the band boundaries. Release 1.1's level has 2 x 2,742 and
6 x 2,741 flops (``mend-2``). Every scan flop has only a QN output, so a chain
of odd length delivers its data inverted at scan_out.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 14 24

   * - Chain
     - Input
     - Output
     - Flops
     - Inverts
     - Head
   * - 0
     - scan_in[0]
     - scan_out[0]
     - 2,746
     - no
     - 156 ring_clk flops, then the lockup latch
   * - 1 to 3
     - scan_in[1] to [3]
     - scan_out[1] to [3]
     - 2,746
     - no
     - core_clk flops
   * - 4 to 7
     - scan_in[4] to [7]
     - scan_out[4] to [7]
     - 2,745
     - yes
     - core_clk flops

The chains hold 21,964 flops, each in exactly one chain. The order of each
chain can be traced in the hand-off netlist from scan_out back to scan_in.

In shift, scan_en is high and both clock pins are driven in phase from one
100 MHz source. scan_en also opens every clock gate (all 3,511 take their
test enable from it, ``mend-2``) and holds every SRAM enable low. Chain 0
starts with the ring-domain flops, so scan_in[0] is timed on ring_clk and
the other scan ports on core_clk, each with a 4 ns budget. scan_en has the
same budget, and its paths to the scan flops, clock gates and SRAM enables
are timed for setup and hold in shift. Shift setup has
+463 ps of slack at SS (``signoff-11``). The worst path from scan_en has
+5,391 ps of setup at SS and +31.0 ps of hold at FF (``make scan-enable-paths``).

Where chain 0 passes from the ring domain to the core domain, a lockup
latch (scan_lockup_0, a DLLx1 on ring_clk) follows the last ring flop. It is
transparent while ring_clk is low, so the ring flop's new value reaches the
first core flop half a cycle after the ring edge, and the old value is held
through the core edge that follows the ring edge. With the clocks in
phase the core flops are clocked about 352 ps after the ring flops at SS
and 217 ps at FF (the mean insertion delays of ``mend-2``), well within
the 5 ns half cycle. scan_en must be low in functional mode, and no chain
ends on the first stage of a synchronizer.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff`` from the layout
that the final layout stage left and from the last full sign-off run. It
does not rebuild the layout.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - frs.gds, frs.def, frs.v
     - layout merged with the cells' and SRAMs' GDS, final DEF and final
       netlist with the scan chains
   * - frs.lef
     - abstract with signal pins on M4 and M5, VDD and VSS on M9, and
       obstructions up to M9
   * - frs_SS.spef, frs_FF.spef, frs_TT.spef
     - sign-off's extraction of the final layout, one file per corner
   * - frs_router.spef
     - the router's own extraction of the same layout, for comparison
   * - frs_func.sdc, frs_shift.sdc
     - the mode constraints, flattened, with scan enable held low in func
   * - frs_slow.lib, frs_fast.lib
     - timing views of mode func at SS and FF (SRAM arcs are estimates)
   * - pin_order.csv
     - every signal pin with its edge, position along the edge and layer
   * - power_ir.json, power_instances.tsv, ir_VDD.log, ir_VSS.log,
       ir_VDD_voltage.csv, ir_VSS_voltage.csv
     - sign-off's power and static drop results, per instance and per rail
       (estimates)
   * - MANIFEST.txt
     - the files with their sizes, and whether the power and drop reports
       belong to this DEF

The layout, DEF, netlist and sign-off reports are copied as they are. The
router's timer writes the views from the final database in sessions of
their own: the abstract with the func constraints, the shift constraints,
and each timing view with only its own corner's Liberty loaded, so that no
delay of the other corner can enter it. Each view is timed with sign-off's
extraction, and it is written without the ports' driving cells, so that the
clock driver is not counted into every arc. The pin list is read from the
DEF.

Sign-off extracts the final layout once with the kit's rules and writes it
under each corner's name, so the three SPEF files hold the same extraction.
The router's extraction is given beside it for comparison. With the same
rules it gives the nets 8.4% more capacitance in all, most of it grounded
capacitance on M2 (``route-9``). The layout flow therefore repairs hold and
recovers power on an extraction made as sign-off makes it, and on that
extraction its timer read the final setup and hold slack within 1.8 ps of
sign-off's (``mend-2``).

The make step checks that the abstract's signal pins equal the netlist's
ports and lie on M1 to M7, that it has both supply pins and that its size
equals the die, and that both timing views have the same clock-to-output
arcs with every fast arc faster than its slow twin. A failed check stops
the step. The manifest compares the DEF's checksum with the one in the
sign-off report and says whether the power and drop reports were signed off
on this DEF.
