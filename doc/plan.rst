Cremaster-FRS specification
===========================

Cremaster-FRS is the speculative flash read scheduler of a CXL flash memory
expander's controller. The host's prefetch predictor sends hints, each naming
a 4 KiB sector of NAND flash. The block turns them into sector reads queued per
die, sends the reads to the channel sequencers over a credit link, stores the
decoded sectors in a 64 KiB page buffer and answers the host's 64 B line reads
from that buffer. A host read that misses becomes a demand read, which goes
ahead of every prefetch and may suspend a prefetch read that holds its die.

The block is one flat level, top module ``frs``, in ASAP7 at 850 MHz. It
contains about 50,000 cell instances and ten SRAM macros: eight 256x256 banks
of page buffer and two 256x64 memories for the hint table and the queue entry
payloads. Ports, encodings, registers and the outcome of every collision are
given in the interface specification. Pin order, resets of the neighbours and
the supply plan are in the integration notes.

Function
--------

In normal operation a sector moves through these steps:

* A hint arrives on the hint port with a sector address, a hint ID, a priority
  and a lifetime. The hint path looks it up against the buffer, the die's
  in-flight read and the die's queue. A hint for a sector that is already
  buffered or being read only extends that sector's deadline. Otherwise it
  merges into an open entry for the same page or takes a free entry.
* Each of the 32 die queues holds 8 entries (ENTRIES_PER_DIE). Its picker
  chooses the highest priority, then the oldest entry, and registers the pick.
  One entry is one page read with a mask of up to four sectors.
* The channel arbiter of each of the 8 channels takes one pick among its four
  dies when the channel has a command credit. The command link sends at most
  one command per cycle, round robin over the channels.
* The sequencer answers with completions on the completion port, and the LDPC
  decoder delivers each sector as 128 beats of 32 B on the fill stream. The
  first beat of a sector takes a page buffer slot, and the last makes it
  valid.
* A host request is looked up in one cycle against the 16 slots and the
  in-flight reads. A hit returns its line as two 32 B beats, the first one 4
  cycles after the request. A request for a sector in flight waits for the
  read to retire. A miss waits too and enqueues a demand read.

Expired hints free their entries, and in-flight prefetch reads whose hints
have all expired are cancelled. When the buffer is short of room, prefetch
reads are held back and low-priority prefetch reads in flight can be cancelled.

Clocks, modes and port budgets
------------------------------

========  ==================  =====  ====================================
Clock     Functional          Shift  Domain
========  ==================  =====  ====================================
core_clk  1.176 ns (850 MHz)  10 ns  queues, tracking, lookup, buffer,
                                     counters
ring_clk  10 ns (100 MHz)     10 ns  register ring node and configuration
                                     registers
========  ==================  =====  ====================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both
modes. In functional mode (scan_en = 0) the two clocks are asynchronous. Every
crossing between them is a qualified crossing, bounded by a maximum delay with
clock latency ignored and excluded from hold. In shift mode (scan_en = 1) both
clock pins are driven in phase from one 100 MHz source and are timed together.
Capture uses the functional clocks and is timed in functional mode. There are
no clock muxes.

Every port is registered at the boundary. An input goes straight into a flop,
and an output comes straight from a flop, with at most a valid and ready AND
in front. The external budgets leave the following time inside the block.

==================================  ========  =======  ======  ==========
Interface                           Period    Outside  Inside  Less 35 ps
==================================  ========  =======  ======  ==========
host requests and responses, hints  1,176 ps  470 ps   706 ps  671 ps
decoder fill                        1,176 ps  530 ps   646 ps  611 ps
flash commands and completions      1,176 ps  640 ps   536 ps  501 ps
register ring                       10 ns     4 ns     6 ns    5.965 ns
scan (shift)                        10 ns     4 ns     6 ns    5.965 ns
==================================  ========  =======  ======  ==========

The flash ports have the least time, so their port registers sit next to
their pins at the west end of the south edge, and no logic is placed between
them and the pins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Unit
     - Modules
     - Cells (estimate)
     - Macros
   * - die queues and pickers
     - frs_hint_intake, frs_die_queue x32, frs_channel_arb x8
     - 26,000
     - hint table 256x64, payload store 256x64
   * - command and in-flight tracking
     - frs_cmd_link, frs_inflight
     - 3,000
     -
   * - lookup
     - frs_host_req, frs_lookup, frs_pending, frs_host_rsp
     - 12,000
     -
   * - buffer datapath
     - frs_fill_rx, frs_slot_alloc, frs_page_buffer, frs_bank x8
     - 6,000
     - 8 x 256x256
   * - register ring
     - frs_ring_node, frs_regs, frs_ring_cdc
     - 2,500
     -

The queue and tracking units form the scheduler (frs_sched), and the lookup
and buffer units form the data side (frs_data). Clock gates, synchronizers and
SRAMs are used only through their wrappers (frs_clock_gate, frs_sync,
frs_sram_256x256, frs_sram_256x64). The sizing parameter is ENTRIES_PER_DIE,
8 in the RTL and legal from 6 to 12. Above 8 a second 256x64 payload store is
added.

Time base
~~~~~~~~~

Lifetimes and deadlines count in units of 64 core cycles (75.3 ns). A 6-bit
prescaler and the 17-bit counter ``now`` run on the ungated clock, so that
lifetimes are kept in real time while the block is idle. A hint's deadline is
``now`` plus its 16-bit lifetime. Because a lifetime is below 2^16 units, a
deadline has passed when the 17-bit difference ``now - deadline`` lies between
1 and 2^16 - 1. A lifetime of 0 expires when ``now`` next advances. "Later" and
"earliest" between deadlines use the same wrapped comparison.

Hint path
~~~~~~~~~

The hint path accepts one hint every second cycle. hint_ready comes from a
flop and is low in the cycle after every acceptance, so the hint table, a
single-port 256x64, can be read in H1 and written in H2 without meeting the
next hint.

=====  =======================================================================
Cycle  Work
=====  =======================================================================
H0     The hint is captured in the port register on the ungated clock.
H1     The hint table is read at the hint ID. The sector is compared with the
       16 slot tags (FILLING or VALID) and with its die's in-flight entry
       (valid, same page, sector requested, no CANCEL outstanding). These 17
       comparators belong to the hint path, because the lookup uses its own in
       every cycle. The die's queue compares the page with its entries and
       finds a free entry. The results are registered.
H2     The old record of the hint ID comes out of the hint table and the new
       record is written. The die queue applies the hint (see below). If the
       old record is live, the payload store is read at its entry.
H3     A new allocation writes its payload word. The replacement check of the
       old record is made.
=====  =======================================================================

The hint is applied by the first of these rules that matches:

1. The sector is in a FILLING or VALID slot. The slot deadline becomes the
   later of the two, and no read is made.
2. The die's in-flight read requests the sector and has no CANCEL outstanding.
   The read's deadline becomes the later of the two.
3. The sector is in the mask of a closed entry of the die (QUEUED after its
   pick, or SUSPENDED). That entry's deadline becomes the later of the two.
4. An open QUEUED entry of the die has the page and is still open in H2. The
   sector joins its mask, the entry takes the later deadline and the higher
   priority, and its hint count goes up by one (saturating at 7).
5. A free entry exists. It is allocated as QUEUED with the sector, the
   priority, the deadline, the youngest age and a hint count of 1.
6. Otherwise the hint is dropped and counted as dropped full.

A pick registered while the hint is in H1 closes the entry before H2, so the
hint is not merged into it (rule 4 fails) and falls to rule 5 or 6.

The hint table record is {valid, has_entry, die, entry, sector, page,
deadline}, 59 bits. The payload word of each entry (address die x 8 + entry)
holds {valid, creator hint ID, page, sector, priority, deadline}. A hint whose
ID is still live replaces the older hint. The old record is live when it is
valid, has an entry and its deadline has not passed. In H3 the older hint's
entry is freed only if the payload word shows the same creator ID and page,
the entry is still open, it is not a demand and its hint count is 1, which
means that no other hint wants it.

A die queue takes at most one update from the hint path per cycle. A demand
enqueue for the same die waits one cycle.

Die queues and pickers
~~~~~~~~~~~~~~~~~~~~~~

Each entry is held in flops:

==========  ====  ============================================================
Field       Bits  Meaning
==========  ====  ============================================================
state       2     FREE, QUEUED, ISSUED, SUSPENDED
closed      1     set when the entry's pick is registered, never cleared while
                  allocated
demand      1     a host request waits on the entry
page        29    page in die
mask        4     sectors of the page to read
priority    4     highest of its hints, 15 highest
order       3     age rank among the die's entries
deadline    17    latest deadline of its hints (``now`` at enqueue for a
                  demand)
hint count  3     hints merged into it, saturating at 7
==========  ====  ============================================================

The picker considers QUEUED entries with a non-empty mask and chooses the
highest {demand, priority}, then the oldest. Its choice is registered when the
pick register is empty, or when it holds a prefetch that the channel arbiter
has not taken and a demand is now queued. The pick register is offered to the
channel arbiter only while the die's in-flight entry is free and no RESUME is
due on the die.

An expiry scan visits one entry per die per cycle. A QUEUED non-demand entry
whose deadline has passed is freed and its hints are counted as expired. A
QUEUED entry with an empty mask is freed. An ISSUED non-demand entry whose
read has no waiter and whose deadline has passed asks for a CANCEL, if
cancel_enable is set. SUSPENDED entries are never expired, because they are
always resumed. The scan visits each entry every 8 cycles and a time unit is
64 cycles, so an entry is freed at most 8 cycles after its deadline passes.

A demand enqueue comes from the lookup, at most one per cycle, and is applied
by the first rule that matches:

1. The sector is already in flight, or in the mask of a closed QUEUED entry.
   That entry is marked demand and no sector is added.
2. An open entry has the page. The sector joins its mask and the entry is
   marked demand.
3. A SUSPENDED entry has the page and the sector in its mask. It is marked
   demand.
4. A free entry exists. It is allocated with demand set and deadline ``now``.
5. The lowest-priority QUEUED non-demand entry (the oldest among equals) is
   replaced. Its hints are counted as dropped under pressure.
6. Otherwise (every entry is a demand, issued or suspended) the enqueue is
   refused. The waiter retries when it next replays, so the host port is
   never held for it.

Channel arbiter and command link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each die has one command source, with SUSPEND or CANCEL ahead of RESUME ahead
of READ from its pick register. The channel arbiter chooses round robin among
its four dies' sources, when the channel has a credit, and registers the
command, which takes the credit. The command link chooses round robin among
the eight channel registers and loads the output registers.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
P0     The picker registers its pick. The entry is closed to merges.
P1     The channel arbiter registers one command of its four dies and takes a
       credit of the channel.
P2     The command link takes one channel register, checks prefetch admission
       and loads the output registers. A READ or RESUME makes the die's
       in-flight entry valid and the queue entry ISSUED.
P3     The command is on flash_cmd for one cycle.
=====  ======================================================================

Prefetch admission keeps the buffer from being promised more sectors than it
holds. A prefetch READ or RESUME is sent only if
locked + filling + expected + popcount(mask) <= PREFETCH_LIMIT (16 after reset),
where expected counts the sectors of in-flight reads that have not yet been
given a slot and are not ruled out by a final completion. Demand reads, and a
RESUME of a read marked demand, are never refused. A refused command is
cleared from its channel register, its credit goes back to the channel
counter and the pick stays registered in its die for a later try. A refusal
also starts a pressure cancel, if pressure_cancel_enable is set. Among the
in-flight prefetch reads with no waiter, no SUSPEND or CANCEL outstanding, no
final completion and a priority below the refused read's, the one of lowest
priority (then lowest die) is sent a CANCEL, and its hints are counted as
dropped under pressure.

In-flight table and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight table has one entry per die, so the die number is the read's
tag on commands, completions and the fill stream.

===============  ====  ======================================================
Field            Bits  Meaning
===============  ====  ======================================================
valid            1     a READ or RESUME was sent and the read has not retired
entry            3     queue entry of the read
page             29    page in die
requested        4     sectors the read asked for
allocated        4     sectors that have been given a slot
filled           4     sectors whose last beat has arrived
final, status    1, 2  a final completion has arrived, and its status
final mask       4     sectors the final completion lists
demand, waiter   1, 1  demand read, or a host request waits on it
suspend, cancel  1, 1  a SUSPEND or a CANCEL is outstanding
deadline         17    deadline of its queue entry
resume armed     1     the die owes a RESUME after its current read retires
===============  ====  ======================================================

Completions are registered at the port and written into an 8-entry completion
FIFO, which is popped one completion per cycle. Each pop returns one credit
on flash_cpl_credit. The effect of each completion is given under Read life
cycle.

Lookup and response path
~~~~~~~~~~~~~~~~~~~~~~~~

A host request is taken whenever host_req_ready is high. That flop is low in
reset and until the configuration has arrived, while 10 or more slots are
locked and while a replay is waiting.

=====  =====================================================================
Cycle  Work
=====  =====================================================================
0      Handshake. The request is captured in the port register.
1      Lookup. The sector address is compared with the 16 slot tags and with
       the 32 in-flight entries (only its own die's entry can match). The
       address reaches the 48 comparators through a buffer tree. A hit on a
       VALID slot locks the slot.
2      Bank reads. Beats 2L and 2L+1 of line L are read from banks 2L mod 8
       and 2L+1 mod 8 at word 16s + L div 4 of slot s.
3      The two beats leave the SRAMs and are registered.
4      The first beat is on host_rsp. The second beat follows in cycle 5.
=====  =====================================================================

The first beat leaves 4 cycles after the request, against the limit of 5.
The outcome of the lookup is one of three:

* Hit on a VALID slot. The slot's lock count goes up by one. If the response
  path is free, the bank reads are issued in cycle 2. Otherwise the hit waits
  in the hit queue (32 entries, in order), and queued hits go ahead of new
  ones.
* The die's in-flight read requests the sector and has no CANCEL outstanding.
  The request's pending entry waits on the die and the read's waiter flag is
  set.
* Anything else is a miss. The pending entry waits on the die and asks for a
  demand enqueue. A read with a CANCEL outstanding counts as a miss.

The pending table has one entry per host tag (32), so a request always finds
its entry. Demand enqueues go to the die queues one at a time. When a die's
read retires, every pending entry that waits on that die becomes a replay.
Replays pass through the lookup one per cycle, ahead of new requests, and hit,
wait again or miss again. A request that starts to wait in the cycle of its
die's retire is replayed with that retire.

The response path issues one line (two bank reads) every second cycle at most,
and only when the output buffer has room for both beats. It moves 32 B per
cycle. The lock count of a slot drops when the line's second bank read is
issued. A READ_FAILED response uses the same path with zero data and no bank
read. The two beats of a response are consecutive on the port, and responses
to different tags may leave in any order.

Fill and slots
~~~~~~~~~~~~~~

The page buffer holds 16 sectors in eight banks. Beat b (0 to 127) of the
sector in slot s is stored in bank b mod 8 at word 16s + b div 8, so a fill
and a line read each step through the banks and meet in one bank for one
cycle only. The fill path is the port register, a 2-beat skid buffer and the
bank write stage. With no host reads it takes one beat per cycle. A host read
and a fill write never use one bank in one cycle. The read wins, the beat
waits in the skid buffer, and fill_tready drops when the skid buffer cannot
take another beat.

At a sector's first beat the fill looks up its die's in-flight entry. If the
entry is valid and requests the sector and has not yet given it a slot, a
victim slot is chosen (see Slot states and locking). The slot takes the
sector address as its tag, the read's deadline and a prefetch flag (set when
the read is not a demand), and becomes FILLING. The last beat (fill_tlast)
makes the slot VALID and records the error flag (the OR of fill_tuser[2] over
the beats). A sector that matches no in-flight request is accepted and
discarded.

Slot states and locking
-----------------------

==========  ==================================================================
Field       Meaning
==========  ==================================================================
state       FREE, FILLING, VALID
tag         36-bit sector address
error       the sector arrived with its uncorrectable flag
deadline    the read's deadline, extended by later hints
lock count  lookup hits that have not issued their second bank read (0 to 32)
fresh       the sector was read for a demand or a waiter that has not replayed
            yet
prefetch    the sector was read as a prefetch
==========  ==================================================================

A slot moves from FREE or VALID to FILLING when it is chosen as a victim, and
from FILLING to VALID at the sector's last beat. Because the beats of one
sector are contiguous on the fill stream, at most one slot is FILLING at a
time. The fresh flag is set at allocation when the read is a demand or has a
waiter, and cleared when the die's waiters have replayed after the read
retires. It keeps a sector from being evicted before the request that wanted
it has read it.

A slot is locked while its lock count is above zero, from the lookup hit to
the line's second bank read, for first lookups, queued hits and replays alike.
The victim is chosen in this order:

1. a FREE slot,
2. an unlocked VALID slot that is not fresh, with the earliest deadline,
3. an unlocked VALID fresh slot, with the earliest deadline.

Among equal deadlines the choice is free. A VALID prefetched slot evicted
before its deadline counts one hint dropped under pressure.

host_req_ready is held low while 10 or more slots are locked. This leaves room
for the two requests already in the port register and the lookup, and keeps
new requests from locking more than 12 slots. It does not bound the locks,
because replays do not pass the port. When many waiters replay as hits (for
example 32 waiters on one four-sector read while host_rsp_ready is low), all
16 slots can be locked. A fill whose first beat then finds no victim waits,
with fill_tready low, until a slot unlocks. Locks drain through the response
port and never need a fill, so the wait ends as soon as the host takes
responses.

A lookup hit and a victim choice can meet on one slot in the same cycle. The
slot must never be both locked and refilled, and which of the two wins is
free. Either the hit locks the slot and the fill takes another, or the fill
takes the slot and the request misses.

Two slots can hold the same sector, for example when a hint re-reads a sector
of a read that is being cancelled. A lookup or hint that matches both uses
one of them, because both hold the same data.

Read life cycle
---------------

A read is one queue entry and, while it is in flight, the in-flight entry of
its die.

===========  =================================================================
Entry state  Meaning
===========  =================================================================
FREE         not in use
QUEUED       waiting to be picked, open to merges until its pick is registered
ISSUED       READ or RESUME sent, in-flight entry valid, until the read
             retires
SUSPENDED    stopped by SUSPEND before its data transfer, in-flight entry
             freed, closed, waiting for RESUME
===========  =================================================================

The commands are READ, SUSPEND, RESUME and CANCEL. Every command repeats the
read's die, page and mask, and every command takes one credit of its channel.

* SUSPEND is sent when suspend_enable is set, the die's in-flight read is a
  prefetch with no waiter, no SUSPEND or CANCEL is outstanding, no final
  completion has arrived, a demand entry of the die is QUEUED, and the die has
  no SUSPENDED entry. A die holds at most one suspended read, and a demand
  read is never suspended.
* The sequencer honours SUSPEND only before the read's data transfer starts
  and then answers SUSPENDED. The read goes back to its queue entry as
  SUSPENDED, the in-flight entry is freed and the demand read goes out. The
  die's resume is armed.
* After the next read of the die retires, the die's next command is RESUME of
  the suspended read, which takes the in-flight entry again. A demand may
  merge into a SUSPENDED entry. A prefetch RESUME is subject to admission.
* CANCEL is sent for an in-flight prefetch read with no waiter, no SUSPEND or
  CANCEL outstanding and no final completion, when its deadline has passed
  (cancel_enable) or it is chosen by a pressure cancel. A read that a host
  request waits on is never cancelled.
* Every read ends in exactly one final completion (DONE, CANCELLED or ERROR).
  Its mask lists the sectors that were or will be sent on the fill stream. An
  uncorrectable sector is still sent, with fill_tuser[2] set.
* The read retires when the final completion has arrived and every sector in
  its mask has filled, in either order. The in-flight entry and the queue
  entry are freed, and the retire replays the die's waiters.

A die has at most one SUSPEND or CANCEL outstanding, never both. A CANCEL is
never sent while a SUSPEND is outstanding. It waits for the answer. If the
answer is SUSPENDED, the read is resumed first and may be cancelled only
after the RESUME. If the answer is a final completion, the read retires and
no CANCEL is needed. So a suspended read is always resumed before it can be
cancelled, and a CANCEL cannot reach the sequencer after the demand read that
replaced a suspended read.

==========  =================================================================
Completion  Effect
==========  =================================================================
SUSPENDED   Accepted only while a SUSPEND is outstanding for a prefetch read.
            The read becomes SUSPENDED and its in-flight entry is freed.
            Otherwise it is a protocol error and is ignored.
DONE        Final. Any SUSPEND or CANCEL wait ends, and no RESUME follows for
            it. Waiters on requested sectors missing from the mask replay and
            miss again, which makes a demand read.
CANCELLED   Final, as DONE.
ERROR       Final, as DONE, except that waiters on requested sectors missing
            from the mask are answered READ_FAILED and do not replay. The
            die's other waiters replay as usual. With an empty mask the read
            retires at once.
==========  =================================================================

A final completion that crosses an outstanding SUSPEND ends the wait. The read
retires when its sectors have filled, the demand read goes out and no RESUME
follows. The sequencer ignores a SUSPEND, RESUME or CANCEL that names a die
with no matching read, and it keeps the order of one channel's commands, so
such a late command reaches it before any later read of the die. Fill beats of
a sector that no in-flight read requests are accepted and discarded.

Register ring and crossings
---------------------------

The ring node sits on ring_clk. It takes one packet per ring cycle from
ring_in and forwards packets for other nodes, and all responses, on ring_out
one ring cycle later. A request for its own node ID (RING_NODE_ID, 1 by
default) is replaced in place by its response. The ring master keeps one
transaction on the ring at a time, so a counter read that waits for the core
has nothing queued behind it.

The configuration registers (CTRL, PREFETCH_LIMIT, SCRATCH) live in the ring
domain. The core uses shadow copies. The whole configuration crosses in one
toggle handshake: the ring side holds the configuration in a source register,
toggles a request, the core loads every shadow when the synchronized toggle
changes and returns an acknowledge toggle. A copy is sent after every
configuration write, after the ring leaves reset and after the core leaves
reset. The core sets cfg_valid when a copy lands, and its ports stay not ready
until then. A core reset clears cfg_valid but not the ring registers, so the
configuration survives it.

The counters live in the core domain. A counter read toggles a request into
the core, the core copies the counter into a holding register and toggles an
acknowledge back, and the ring side answers from the holding register. While
the ring side sees the core in reset, a counter read is answered at once with
CORE_IN_RESET and data 0.

The core half of every crossing (synchronizers, shadows, holding register,
toggles) runs on the ungated core clock as part of the wake logic, so the
ring is answered while the core logic is idle. The data of each crossing is
held stable from before its toggle is launched until the acknowledge returns.
Every crossing path is bounded by a maximum delay of one core period with
clock latency ignored. Both halves of every crossing are cleared by either
reset, so no handshake is left half done.

Resets
------

core_rst_n and ring_rst_n are active low and may be asserted asynchronously.
Each passes through a two-flop synchronizer into its own domain and is used
there as a synchronous reset. Each is also synchronized into the other
domain, where it clears that side of the crossings. No flop has an
asynchronous reset, because no ASAP7 scan flop has one.

* A core reset alone clears the core. The ring keeps running, forwards
  packets, answers configuration accesses and answers counter reads with
  CORE_IN_RESET. After the core leaves reset it receives a full
  configuration copy, and hint_ready, host_req_ready and fill_tready stay low
  until it has landed.
* A ring reset alone returns the configuration registers to their reset
  values and stops the node. The core keeps running with its shadows until
  the ring leaves reset and sends a copy of the reset values.
* Both together behave as a core reset whose configuration copy waits for the
  later of the two releases.

The credit link and the fill stream are reset with core_rst_n at both ends.
The sequencers and the decoder must abandon every read accepted before the
reset, so no completion, credit or fill beat of such a read arrives after it.
This is an integration requirement, set out in the integration notes.

The minimum length of either reset is 8 ring cycles. We count in ring cycles,
the slower clock, and round each pair of core-domain stages (2.35 ns) up to
one ring cycle.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Step
     - Ring cycles
   * - Two synchronizer stages into the ring domain
     - 2
   * - Two synchronizer stages into the core domain (2.35 ns)
     - 1
   * - Toggle handshake in progress, request into the core (two core stages
       and the core's toggle register)
     - 1
   * - Toggle handshake in progress, acknowledge into the ring (two stages)
     - 2
   * - Ring register that compares the acknowledge
     - 1
   * - Margin for the asynchronous edge at the pin
     - 1
   * - Total
     - 8

The reset is therefore at least 80 ns, which is 68 core cycles (68 x 1.176 ns
= 79.97 ns, within the margin cycle). In that time both domains see the reset,
and a toggle launched just before it is seen has reached both sides while
they are still in reset, so neither side finds a stale toggle after the
release. The core ports stop accepting within 4 core cycles of core_rst_n
falling.

Clock gating and power
----------------------

The core clock is gated in a hierarchy with enables at every level.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 36

   * - Gate
     - Count
     - Enable
     - Clocks
   * - block
     - 1
     - port handshakes, OR of the unit enables
     - everything below
   * - unit
     - 4
     - queue_busy_next, track_busy_next, lookup_busy_next, buffer_busy_next
     - queue, tracking, lookup and buffer units
   * - die queue
     - 32
     - die has a non-FREE entry or a registered pick, or a hint, demand or
       completion for it arrives next cycle
     - the die's entries and picker
   * - bank
     - 8
     - a fill write or host read may use the bank next cycle (read banks from
       the line bits of the request entering the lookup)
     - the bank's pipeline registers and SRAM clock

The ungated clock drives the port registers, the reset synchronizers, the
core half of the ring crossings, the gate enable flops and the time base.
Synthesis adds register-level gates below the hierarchy. Each gate is an
ICGx1_ASAP7_75t_R behind frs_clock_gate, with its test enable on scan_en.

Every hierarchical enable is the output of a flop on the ungated clock,
computed one cycle ahead from the handshakes at the pins and the units'
pending work. Enables that came combinationally from the pickers and the
pressure logic would leave the gating check only the tree's insertion delay,
and enables chained through flops behind a parent gate would open one level
per cycle. With flopped enables every gate on the hint and hit paths opens at
the edge after the transfer is registered at the port. An idle block
therefore takes a hint, and returns a hit's first beat in 4 cycles, with no
extra latency.

SRAM chip enables are asserted only in cycles that read or write that macro,
and the wrappers hold them low while scan_en is high. No SRAM is enabled in
the idle workload.

The ungated flops are the 710 port flops, about 76 in the reset, enable and
time base logic, about 50 on the core side of the crossings and about 195 in
the ring domain, about 1,030 in all. Against about 25,600 flops (see Sizing)
that puts 96% behind a gate, against the target of 92%.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target (SS, 0.63 V, 100 C)
     - Limit
   * - flops behind clock gates
     - at least 92%
   * - idle standard-cell power
     - at most 15% of full load
   * - partial load (8 die queues, host reads at a quarter of peak)
     - at most 45% of full load
   * - SLVT cells
     - at most 28%
   * - SRAMs enabled in the idle workload
     - none
   * - static IR drop per rail at 1.25 times full-load power
     - at most 3%

Leakage at SS and 100 C is a large share of idle power, and an SLVT cell
leaks about six times as much as an LVT cell. SLVT is kept to the paths that
need it, and slack left at the end is given back by swapping cells to slower
flavours.

Scan
----

Full scan runs in 8 chains whose lengths differ by at most one flop. The
chains are stitched by location after the first global placement. ASAP7's
SDFH scan flops have only a QN output, so a chain inverts at every flop. A
value shifted through a chain of n flops arrives at scan_out inverted when n
is odd.

The ring-domain flops form the head of one chain (or more, if they do not fit
in one), followed by a DLLx1 lockup latch before the first core flop. The
latch holds the last ring flop's value for half a cycle, which covers the skew
between the two clock trees in shift. No chain ends on the first stage of a
synchronizer, to keep the long wire to a scan_out pin off a node that must
settle within the cycle. In the RTL, scan_out is tied low until the chains
are stitched in layout.

Sizing
------

The units' budgets were checked against their flop bits before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 44 12 12 10

   * - Unit
     - Flop bits
     - Flops
     - Cell budget
     - Flops / budget
   * - die queues and pickers
     - 64 bits x 256 entries, pick and scan 10 x 32, hint pipeline 220,
       channel registers and credits 46 x 8, hint port 66
     - 17,400
     - 26,000
     - 67%
   * - tracking
     - in-flight 74 x 32, completion FIFO 11 x 8, flash ports 62
     - 2,500
     - 3,000
     - 84%
   * - lookup
     - pending 45 x 32, hit queue 15 x 32, response buffer 522, host ports 315
     - 2,800
     - 12,000
     - 23%
   * - buffer datapath
     - slots 64 x 16, skid 265 x 2, bank inputs 336, fill ports 267
     - 2,200
     - 6,000
     - 37%
   * - register ring
     - counters 32 x 13, configuration 41, node 146, crossings 58
     - 660
     - 2,500
     - 26%
   * - top
     - synchronizers, gate enables, time base
     - 76
     -
     -

The total is about 25,600 flops. The die queue unit is the one that moves
with ENTRIES_PER_DIE. Its flops are two thirds of its budget before the page
comparators (29 bits against each of 256 entries), the pickers and the entry
write logic, so at 8 entries we expect it above 26,000 cells. The tracking
unit is also likely to exceed its 3,000, because the in-flight table alone is
2,368 flops. The other units have room. At 6 entries the entry flops fall by
4,096. ENTRIES_PER_DIE is set once, after the first synthesis, to bring the
total nearest 49,500 cells. Hold buffers (SRAM inputs and scan) and the clock
tree come on top and are counted apart.

Figures from the first synthesis are added at RTL freeze.

Floorplan and clocking
----------------------

Area and outline
~~~~~~~~~~~~~~~~

The outline is a 5:2 rectangle sized for 53% utilization, counting standard
cells after scan insertion and the macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 8 x fakeram7_256x256 (33.25 x 84 um)
     - 22,344 um2
   * - 2 x fakeram_256x64 (16.72 x 42 um)
     - 1,404 um2
   * - standard cells, hold buffers and clock tree (estimate)
     - 11,500 um2
   * - total
     - 35,248 um2
   * - core at 53%
     - 66,510 um2

A 5:2 core of area A is sqrt(2.5 A) wide, which gives about 408 x 163 um.
The flops alone take about 9,300 um2 (25,600 SDFHx1 at 0.36 um2), so the
standard-cell estimate may well grow. At 13,000 um2 the core would be about
416 x 167 um, and every further 1,000 um2 of cells adds about 6 um of width.
The final die size is set at RTL freeze from the synthesized area.

Placement
~~~~~~~~~

The floorplan follows the data flow from the south edge, where every wide
interface enters in the order of the controller's datapath spine.

* The eight banks stand unrotated in one row along the north edge, in
  mirrored pairs whose pin edges face a 12 to 15 um channel. A pair is
  2 x 33.25 um plus its channel, about 80 um, so the row takes about 330 um
  from the east end. Each pair's write data fanout and read data select sit
  in its channel.
* A bus corridor runs along the south side of the row with the write data on
  M4 and the read data on M6, 256 bits each. At full track use these take
  12.3 um (48 nm pitch) and 16.4 um (64 nm pitch), so the corridor is planned
  at 20 um and carries no M6 straps.
* The band under the corridor (about 60 um) runs the full width. Its east part
  holds the buffer datapath with the fill and response registers, next to
  their pins at the east end of the south edge.
* The die queues fill the west part of the band and the north-west corner
  (about 78 x 84 um west of the bank row), next to the flash pins at the west
  end of the south edge. The hint table and the payload store stand in that
  corner with their pins facing the queues.
* The lookup, pending table and tracking sit in the middle of the band, above
  the host request pins.
* The ring node sits at the west edge beside its pins.

At 8 entries the die queues need about 9,000 um2 of cells, which at a
placement density of about 65% takes the north-west corner and about the
western 150 um of the band.

Clock trees
~~~~~~~~~~~

The core_clk tree is built from the west edge and carries the gate hierarchy
above. Each SRAM clock pin is fed ahead of the registers that drive its
inputs, by at least 30 ps at the fast corner. The fakerams ask for 50 ps of
hold on every input, and a flop's clock-to-output at the fast corner is about
35 ps, so without this the 2,276 SRAM inputs would take thousands of hold
buffers in the channels. The early clock costs the same 30 ps of setup on the
SRAM inputs and gives it back on the read data. Hold buffers are counted by
class (SRAM inputs, scan, other) and their area is kept within the channel
budget. The ring_clk tree is small and stays at the west edge.

Power grid and bumps
--------------------

Signals route on M1 to M7. M8 and M9 carry only power.

* M1 and M2 carry the cell rails.
* M5 and M6 carry straps, with M5 straps over each macro's M4 supply pins.
* M7 carries sparse straps.
* M8 and M9 carry wide straps that alternate VDD and VSS, with a same-net
  pitch of at most 10 um, half the 20 um bump pad.

Bumps at 50 um pitch over the block feed M9, with VDD and VSS alternating in
a checkerboard. About 8 x 3 bumps fall over the core. Because the same-net
pitch is at most half the pad, every pad covers at least two straps of its
own net on M9 and on M8 wherever the chip's bump grid falls. Each bump is
fed where its own net's M9 straps cross its pad. A feed at the pad centre
would find a strap of the wrong net under half the bumps of a checkerboard.

The grid is sized for the full-load workload (all die queues busy, fill and
reads at peak). The static drop limit is 3% per rail at 1.25 times full-load
power. Drop scales with current, so the limit at full-load power is
3% / 1.25 = 2.4%, which is 15 mV at 0.63 V. Sign-off applies 2.4% to the
full-load workload at SS.

For the IR analysis the SRAMs are taken as enabled in every cycle at 4.0 mW
per 256x256 and 1.5 mW per 256x64, 35 mW in all. These are estimates, and the
analysis adds them to the macros' own Liberty power, which errs on the safe
side. The bank row then draws about 32 mW over 330 x 84 um, about 1.2 W/mm2.
At that density a centre feed per bump would read about 4%, so the pad feed
and the strap widths are checked by an early drop estimate at placement,
before routing.

Verification
------------

The specification and a reference model in Python come before the RTL. The
self-checking testbench is written from this specification and the interface
specification, by someone other than the RTL's author. Its runs are:

====================  ========================================================
Run                   Workload
====================  ========================================================
+test=full_load       all die queues busy, fill and host reads at peak, the
                      power workload
+test=partial         8 die queues active, host reads at a quarter of peak
+test=idle            no traffic after start-up, ring reads only
+test=rates           the throughput and latency figures of the interface
                      specification, section Rates and latency
+test=suspend_cancel  SUSPEND and CANCEL in every order against completions
                      and host hits
+test=pressure        full die queues, full buffer, lock threshold, slot reuse
                      with host_rsp_ready stalled
+test=resets          each reset alone and both together at minimum length, in
                      mid-traffic, in each cycle of a crossing transfer, from
                      a random start state, with an access in the first cycle
                      after each
+test=errors          ERROR completions with and without their sectors,
                      uncorrectable sectors
====================  ========================================================

The testbench uses its own behavioural models of the two fakerams, in which a
write replaces the word, because the kit's models OR a write into the old
word. Every finding of the design review names the run or model that covers
it (see the design review).

Model checking
--------------

Two Murphi models check the protocols ahead of the RTL, at the smallest size
at which requests collide. The read life cycle model covers the command, completion
and fill links between the die queues, the in-flight table and a sequencer
with its decoder, with READ, SUSPEND, RESUME and CANCEL, credits and the
channel order. A message that a state does not expect is an error. The lookup
pipeline model follows the lookup, the pending table, replays, slot
allocation, locks and fills cycle by cycle, with all of their tables and only
the stalls and bypasses stated here. Both check ownership, data, order and
deadlock. Their findings, the choices their writer had to make and what each
model leaves out are added here when the models have run.
