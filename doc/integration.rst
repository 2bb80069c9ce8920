Integration notes
=================

Cremaster-FRS is a flat hard block that abuts the controller's datapath
spine along its south edge. Every wide interface enters there, in the order
of the spine's data flow, and the clocks, resets, register ring and scan
enter on the west edge. The block uses M2 to M7 for signals, M1 for cell
pins and M8 and M9 for power, so the chip routes no signals over it. The
outline is a 5:2 rectangle whose size is set at RTL freeze from the
synthesized area. At the current setting the die is 444.15 x 177.66 um.

Pins
----

South edge
~~~~~~~~~~

The interfaces follow one another from west to east. Within an interface
the ports go in the order of their table in the interface specification, and
the bits of a bus go from bit 0 at the west end upwards. The neighbours
present their signals in the same order.

.. list-table::
   :header-rows: 1
   :widths: 6 20 52 10 12

   * - Order
     - Interface
     - Ports
     - Pins
     - Budget
   * - 1
     - flash completions
     - flash_cpl_valid, flash_cpl_die[4:0], flash_cpl_status[1:0],
       flash_cpl_mask[3:0], flash_cpl_credit
     - 13
     - 640 ps
   * - 2
     - flash commands
     - flash_cmd_valid, flash_cmd_op[1:0], flash_cmd_die[4:0],
       flash_cmd_page[28:0], flash_cmd_mask[3:0], flash_cmd_credit[7:0]
     - 49
     - 640 ps
   * - 3
     - prefetch hints
     - hint_valid, hint_data[63:0], hint_ready
     - 66
     - 470 ps
   * - 4
     - host requests
     - host_req_valid, host_req_addr[41:0], host_req_tag[4:0],
       host_req_ready
     - 49
     - 470 ps
   * - 5
     - host responses
     - host_rsp_valid, host_rsp_tag[4:0], host_rsp_data[255:0],
       host_rsp_last, host_rsp_status[1:0], host_rsp_ready
     - 266
     - 470 ps
   * - 6
     - decoder fill
     - fill_tvalid, fill_tdata[255:0], fill_tlast, fill_tid[4:0],
       fill_tuser[2:0], fill_tready
     - 267
     - 530 ps

The south edge carries 710 pins, about 0.63 um apart on average over 444 um.
The flash interfaces sit at the west end next to the die queues, and the fill
and response buses at the east end next to the page buffer. The exact pin
positions come with the LEF view at hand-off.

West edge
~~~~~~~~~

From south to north:

.. list-table::
   :header-rows: 1
   :widths: 10 60 14 16

   * - Order
     - Ports
     - Pins
     - Budget
   * - 1
     - core_clk, core_rst_n
     - 2
     - clock, asynchronous
   * - 2
     - ring_clk, ring_rst_n
     - 2
     - clock, asynchronous
   * - 3
     - ring_in_valid, ring_in_data[47:0]
     - 49
     - 4 ns
   * - 4
     - ring_out_valid, ring_out_data[47:0]
     - 49
     - 4 ns
   * - 5
     - scan_en, scan_in[7:0], scan_out[7:0]
     - 17
     - 4 ns (shift)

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

In shift both clock pins must be driven from one 100 MHz source, in phase.
Where a chain passes from the ring domain into the core domain a lockup latch
covers up to half a cycle of skew between the two trees. In functional mode
the block makes no assumption about the phase or frequency ratio of the two
clocks. The core clock's uncertainty is taken as 35 ps for setup and 8 ps for
hold, and the chip's clock source must keep its jitter within that.

Resets
------

core_rst_n and ring_rst_n are active low and may be asserted at any time,
asynchronously. Each must stay low for at least 80 ns (8 ring cycles). Either
may be applied alone, or both together. Both clocks must run during a reset,
because each reset is synchronized into both domains.

The credit link and the fill stream must be reset with core_rst_n at both
ends. core_rst_n must reset the channel sequencers' link logic and the
decoder's output stage, and make them abandon every read that was accepted,
suspended or being decoded at the reset. After the reset ends, none of them
may send a completion, a command credit or a fill beat of such a read. The
block holds no state of these reads after its own reset and would otherwise
store their data as a sector of a new read. The testbench's partner models
keep to this rule and assert it.

Host requests and hints taken before a core reset are never answered. The
host side must be reset with core_rst_n or abandon its outstanding tags.

After core_rst_n rises the core ports stay not ready until the configuration
has been copied from the ring side, which takes at most 8 ring cycles while
the ring is out of reset. hint_ready stays low for up to 260 core cycles
while the hint table is cleared. After ring_rst_n rises the ring master must wait 4
ring cycles before it sends a packet.

Credit link
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Credit
     - After reset
     - Rule
   * - command, per channel
     - 4
     - The block's counter for channel c starts at 4. Every command to the
       channel takes one, and a pulse on flash_cmd_credit[c] returns one when
       the sequencer pops the command. Each channel sequencer's command FIFO
       must hold at least 4 commands.
   * - completion, shared
     - 8
     - The sequencers' shared count starts at 8. Every completion takes one,
       and a pulse on flash_cpl_credit returns one. A completion must never
       be sent without a credit.

Both counts restart with core_rst_n at both ends, so the ends never disagree
after a reset.

What the neighbours must do
---------------------------

Channel sequencers:

* Honour SUSPEND only before the read's data transfer starts, and answer it
  with SUSPENDED.
* End every READ or RESUME in exactly one SUSPENDED or one final completion
  (DONE, CANCELLED or ERROR), whose mask lists the sectors that were or will
  be sent to the decoder. A sector left out of a DONE or CANCELLED is read
  again only if a host request wants it.
* Ignore a SUSPEND, RESUME or CANCEL that names a die with no matching read,
  with no completion, and return its credit.
* Keep the order of one channel's commands.
* Send completions at most one per cycle over all channels. A completion
  sent without a credit finds the block's FIFO full and is lost.

Decoder:

* Send every sector listed in a final completion, including an uncorrectable
  one with fill_tuser[2] set on every beat.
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

Tester:

* Drive scan_en high only in shift, with both clocks from one source. The 8
  chains are balanced to within one flop. Each scan flop inverts, so a chain
  of odd length inverts its data. Chain lengths and order come with the
  netlist at hand-off.

Supply and bumps
----------------

The block takes its supply from bumps at 50 um pitch over it, VDD and VSS
alternating in a checkerboard, about 8 x 3 over the estimated core. The bumps
land on M9. VDD and VSS straps interleave on M8 and M9 with a same-net pitch
of at most 10 um, half the 20 um pad, so the block does not depend on where
the chip's bump grid falls over it, as long as the pitch is 50 um and the
nets alternate.

The block's static IR drop limit is 3% per rail at 1.25 times full-load
power, which is 2.4% at full-load power (15 mV at 0.63 V). It covers the drop
from the bumps to the cells. Drop in the package and above the bumps is the
chip's own share. The SRAM power in the analysis (4.0 mW per 256x256, 1.5 mW
per 256x64, every SRAM enabled in every cycle) is an estimate, and every IR
figure that rests on it is marked as one.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff`` from the routed
layout and the last full sign-off run. It holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - frs.gds, frs.def, frs.v
     - layout, final DEF and final netlist
   * - frs.lef
     - abstract with signal pins on M4 and M5, VDD and VSS on M9, and
       obstructions up to M9
   * - frs_slow.lib, frs_fast.lib
     - timing views of mode func at SS and FF, each written with its own
       corner alone and without the ports' driving cells
   * - frs.spef
     - parasitics extracted from the final layout
   * - frs_func.sdc, frs_shift.sdc
     - the mode constraints, flattened, with scan enable held low in func
   * - pin_order.csv
     - every signal pin with its edge, position along the edge and layer
   * - power_ir.json, power_instances.tsv, ir_*.log, ir_*_voltage.csv
     - power and static drop from sign-off
   * - MANIFEST.txt
     - the files with their sizes, and whether the power and drop reports
       belong to this DEF

The make step checks that the abstract's signal pins equal the netlist's
ports, that its size equals the die and that it has both supply pins, and
that every clock-to-output arc of the fast view is faster than the slow one.
The SRAM arcs in the timing views, the power and the drop rest on the SRAMs'
typical-only models and are estimates.
