Cremaster-FRS specification
===========================

Cremaster-FRS is the speculative flash read scheduler of a CXL flash memory
expander's controller. The host's prefetch predictor sends hints, each naming
a 4 KiB sector of NAND flash. The block turns them into sector reads queued per
die, sends the reads to the channel sequencers over a credit link, stores the
decoded sectors in a 64 KiB page buffer and answers the host's 64 B line reads
from that buffer. A host read that misses becomes a demand read, which goes
ahead of every prefetch and may suspend a prefetch read that holds its die.

The block is one flat level, top module ``frs``, in ASAP7 at 850 MHz. The
trial synthesis gives about 94,000 cell instances (see Sizing) and ten SRAM
macros: eight 256x256 banks of page buffer and two 256x64 memories for the
hint table and the queue entry payloads. Ports, encodings, registers and the outcome of every collision are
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
* Each of the 32 die queues holds 6 entries (ENTRIES_PER_DIE). Its picker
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
The shift constraints leave scan_en free, so its paths to every scan flop,
clock gate and SRAM enable are timed for setup and hold against its 4 ns
budget, and the functional paths are timed at 100 MHz with them.
Capture uses the functional clocks and is timed in functional mode. There are
no clock muxes.

Every core_clk port is registered at the boundary. An input goes straight
into a flop, and an output comes straight from a flop, with at most a valid
and ready AND in front. The ring inputs are the exception. ring_in passes
through the node's decode logic straight into the ring_out register, which the
6 ns left inside the block easily allows. The external budgets leave the
following time inside the block.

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
6 in the RTL and legal from 6 to 12. The payload store is addressed die x 8 +
entry, so at 6 entries it uses 192 of its 256 words. Above 8 a second 256x64
payload store is added.

Time base
~~~~~~~~~

Lifetimes and deadlines count in units of 64 core cycles (75.3 ns). A 6-bit
prescaler and the 17-bit counter ``now`` run on the ungated clock, so that
lifetimes are kept in real time while the block is idle. A hint's deadline is
``now`` plus its 16-bit lifetime. Because a lifetime is below 2^16 units, a
deadline has passed when the 17-bit difference ``now - deadline`` lies between
1 and 2^16 - 1. A lifetime of 0 expires when ``now`` next advances. A core
reset clears the prescaler and ``now``, so ``now`` first advances 64 core
cycles after the core leaves reset. "Later" and
"earliest" between deadlines use the same wrapped comparison.

Hint path
~~~~~~~~~

The hint path accepts one hint every second cycle. hint_ready comes from a
flop and is low in the cycle after every acceptance. Both 256x64 macros power
up with random contents, so after a core reset the hint table and the payload
store are written to zero over 256 core cycles. hint_ready stays low until
this clear has finished and the configuration copy has landed (cfg_valid).
With hint_enable = 0 a hint touches no SRAM. It is counted as accepted and as
dropped full, and has no other effect.

=====  =======================================================================
Cycle  Work
=====  =======================================================================
H0     The hint is captured in the port register on the ungated clock.
H1     The hint table is read at the hint ID. The sector is compared with the
       16 slot tags (FILLING or VALID). These comparators belong to the hint
       path, because the lookup uses its own in every cycle. The fields and
       the new deadline are registered.
H2     The old record comes out of the hint table. A slot hit sends that slot
       a deadline refresh. Otherwise the die queue compares the page with its
       entries and applies the hint in the same cycle (see below).
H3     If the old record is live, the payload store is read at its entry.
H4     A new allocation writes its payload word. The old entry's payload word
       is checked for replacement.
H5     A replacement clear reaches the die queue.
=====  =======================================================================

The hint table has a single port, and the read of the next hint goes first.
The record is therefore written in the first cycle after H2 that has no
table read (H3, or H4 behind a hint in H1), from registers. A hint that reads
the same ID in that gap takes the record from those registers.

The hint is applied by the first of these rules that matches:

1. The sector is in a FILLING or VALID slot. The slot deadline becomes the
   later of the two, and no read is made.
2. The die's ISSUED entry has the page and the sector, and its read has no
   CANCEL outstanding. The entry's deadline, which is the read's deadline,
   becomes the later of the two.
3. The sector is in the mask of a closed entry of the die (QUEUED after its
   pick, or SUSPENDED). That entry's deadline becomes the later of the two.
   A hint for a sector of a suspended read therefore starts no read.
4. An open QUEUED entry of the die with a non-empty mask has the page. The
   sector joins its mask, the entry takes the later deadline and the higher
   priority, and its hint count goes up by one (saturating at 7).
5. A free entry exists. It is allocated as QUEUED with the sector, the
   priority, the deadline, the youngest age and a hint count of 1.
6. Otherwise the hint is dropped and counted as dropped full.

The die registers no pick in a cycle in which it applies a hint, so an entry
is either open or closed for the whole of H2.

The hint table record is {valid, has_entry, die, entry, sector, page,
deadline}, 59 bits. A dropped hint writes its record with valid = 0, and
has_entry is set only by rules 4 and 5. The payload word of each entry holds
{valid, creator hint ID, page, sector, priority, deadline}. A hint whose ID
is still live replaces the older hint. The old record is live when it is
valid, has an entry and its deadline has not passed. In H4 the older hint's
entry is marked for clearing if its payload word shows the same creator ID
and page and it is not the entry that the new hint has just allocated. In H5
the die clears it only if the entry is still open, is not a demand and has a
hint count of 1, which means that no other hint wants it, and if no merge,
demand or allocation reaches the entry in that cycle. A clear is cancelled
when the next hint allocated the same entry in its H2. The clear empties the
entry's mask, and the expiry scan frees the entry when it next visits it.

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
deadline    17    latest deadline of its hints (see demands below)
hint count  3     hints merged into it, saturating at 7 (0 for a demand
                  entry)
==========  ====  ============================================================

Age is kept per die in an age matrix, one bit per pair of entries (15 bits at
6 entries). A new entry becomes younger than every other.

The picker considers QUEUED entries with a non-empty mask. It narrows them by
{demand, priority}, one bit at a time from the top, and takes the oldest of
the rest. Its choice is registered when the pick register is empty, or when it
holds a prefetch that the channel arbiter has not taken and a demand is now
queued. The die registers no pick while the arbiter holds its command, nor in
a cycle with a hint apply, a demand apply, a victim search, an expiry free or
a replacement clear for that die, so a pick can slip a cycle. The pick
register is offered to the channel arbiter only while the die has no ISSUED
entry and no RESUME is to go first. A prefetch pick is not offered while a
demand entry of the die is QUEUED. Its READ may be refused by admission in
every cycle that the arbiter offers it, so only then does the arbiter let go
and the demand is registered in its place.

An expiry scan visits one entry per die per cycle. It pauses in every cycle
with a hint apply, a demand apply, a retire or a SUSPENDED for that die. A
QUEUED non-demand entry whose deadline has passed is freed and its hints are
counted as expired. This includes the entry in the pick register, unless the
channel arbiter has taken or is taking its command. A QUEUED entry with an
empty mask is freed, with no count. An ISSUED entry whose deadline has passed
asks for a CANCEL, if cancel_enable is set and the read can be cancelled (see
Read life cycle). SUSPENDED entries are never expired, because they are always
resumed.

A deadline passes when ``now`` advances, and the scan reaches the entry at most
6 + P cycles later, where P is the number of paused cycles of its die in that
time. Until then a queued prefetch entry can still be picked and sent. Such a
read is cancelled by the expiry rule when the scan reaches its ISSUED entry,
within another 6 + P cycles.

A demand enqueue comes from the lookup, one at a time. Its sequencer runs on
the ungated clock. It searches the die for a victim one cycle before the apply
and applies the enqueue in a cycle with no hint in H2, because demands and
hints share one update bus to the die queues. A hint for any die holds the
demand back, including one that hit a slot. The acknowledge therefore comes at
least 3 cycles after the request. The enqueue is applied by the first rule
that matches:

1. The die's ISSUED entry or a closed QUEUED entry has the sector. Every such
   entry is marked demand and no sector is added. An ISSUED entry is matched even
   with a CANCEL outstanding, and its read's demand flag in the in-flight
   table is set as well.
2. A SUSPENDED entry has the page and the sector in its mask. It is marked
   demand, so its RESUME goes out as a demand read.
3. An open QUEUED entry with a non-empty mask has the page. The sector joins
   its mask and the entry is marked demand.
4. A free entry exists. It is allocated with demand set, priority 0 and a
   deadline of ``now`` of the cycle before the apply.
5. The victim from the search is still an open QUEUED non-demand entry, and no
   retire of the die is applied in that cycle. The victim is replaced and its
   hints are counted as dropped under pressure. The search takes the open
   QUEUED non-demand entries, narrows them to the lowest priority and takes
   the oldest.
6. The search found a victim that is no longer usable. The search is repeated
   and the enqueue applied later.
7. The search found no victim (every entry is a demand, issued, suspended or
   picked). The enqueue is refused and dropped. The waiter asks again when it
   next replays, so the host port is never held for it.

A demand mark stays on its entry until the read retires, also when the request
that set it has been answered.

Channel arbiter and command link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each die has one command source, with CANCEL ahead of SUSPEND ahead of RESUME
ahead of READ from its pick register. When a CANCEL and a SUSPEND are both
wanted, the CANCEL is offered. After a SUSPENDED the die sends only a demand
READ until its next read retires, and then the RESUME. A RESUME of a
suspended read without a demand mark waits while a demand entry of the die is
QUEUED, and a prefetch pick is not offered while one is, so the picker
replaces it with the demand (see Read life cycle). The channel arbiter
chooses round robin among its four dies' sources, when its channel register is
empty and the channel has a credit, and registers the command, which takes
the credit. The command link chooses round robin among the eight channel
registers and loads the output registers.

=====  ======================================================================
Cycle  Work
=====  ======================================================================
P0     The picker registers its pick. The entry is closed to merges.
P1     The channel arbiter registers one command of its four dies and takes a
       credit of the channel.
P2     The command link takes one channel register, checks prefetch admission
       and loads the output registers. A SUSPEND or CANCEL whose read has
       ended, gained a waiter or been marked demand since it was offered is
       dropped here.
P3     The command is on flash_cmd for one cycle. The die queue and the
       in-flight table take it in this cycle, so the queue entry is ISSUED
       and the in-flight entry valid from the next.
=====  ======================================================================

A refused or dropped command is cleared from its channel register and its
credit goes back to the channel counter. A refused READ stays in its die's
pick register for a later try, unless a demand of the die takes its place.

Prefetch admission keeps the buffer from being promised more sectors than it
holds. A prefetch READ or RESUME is sent only if
locked + filling + expected + popcount(mask) <= PREFETCH_LIMIT (16 after reset),
where expected counts the sectors of in-flight reads that have not yet been
given a slot and are not ruled out by a final completion. The command in the
output register is not yet in the in-flight table, so its mask is counted as
well. Demand reads, and a RESUME of a read marked demand, are never refused.

A refusal also starts a pressure cancel, if pressure_cancel_enable is set and
no other is running. Among the in-flight reads that can be cancelled and have
a priority below the refused read's, the one of lowest priority (then lowest
die) is chosen, and its die asks for a CANCEL unless it already wants one.
Only one pressure cancel runs at a time, from its choice until that read has
a final completion or can no longer be cancelled. The hints of a read
cancelled for pressure are counted as dropped under pressure, and those of a
read cancelled at expiry as expired, when the CANCEL is sent.

In-flight table and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight table has one entry per die, so the die number is the read's
tag on commands, completions and the fill stream.

===============  ====  ======================================================
Field            Bits  Meaning
===============  ====  ======================================================
valid            1     a READ or RESUME was sent and the read has not retired
page             29    page in die
requested        4     sectors the read asked for
allocated        4     sectors that have been given a slot
filled           4     sectors whose last beat has arrived
final, status    1, 2  a final completion has arrived, and its status
final mask       4     sectors the final completion lists
demand, waiter   1, 1  demand read, or a host request waits on it
suspend, cancel  1, 1  a SUSPEND or a CANCEL is outstanding
priority         4     priority of the read when it was sent
===============  ====  ======================================================

The read's deadline is that of its ISSUED queue entry, and the die queue
keeps the RESUME that it owes. A read can be cancelled (or suspended) while it
is valid, is not a demand read, has no waiter, has no SUSPEND or CANCEL
outstanding and has no final completion. The demand flag is set from the sent
command and from a demand enqueue on the ISSUED entry. A demand can also
mark the die's picked entry after the channel arbiter took its READ as a
prefetch. The die therefore checks its ISSUED entry's own mark before every
CANCEL and SUSPEND, and the table takes each die's mark through a register on
the ungated clock, a cycle late.

Completions are registered at the port and written into an 8-entry completion
FIFO, which is popped one completion per cycle. Each pop returns one credit
on flash_cpl_credit. A completion that finds the FIFO full was sent without a
credit and is lost, which is an integration error. The effect of each
completion is given under Read life cycle.

The buffer's events (sector given a slot, sector filled, waiter attached) are
registered on the ungated clock and applied to the table one cycle later,
because the tracking clock is enabled only by the event itself. A read
retires at most one per cycle, round robin over the dies.

Lookup and response path
~~~~~~~~~~~~~~~~~~~~~~~~

A host request is taken whenever host_req_ready is high. That flop is low in
reset and until the configuration has arrived, and it is computed from the
current lock counts, so it is low in the cycle after 10 or more slots are
locked. It is also low after any cycle in which a replay is waiting, the
replay register is full, or a retire that creates replays is applied.

=====  =====================================================================
Cycle  Work
=====  =====================================================================
0      Handshake. The request is captured in the port register.
1      Lookup. The sector address is compared with the 16 slot tags and with
       the 32 in-flight entries (only its own die's entry can match). The
       address reaches the 48 comparators through a buffer tree. A hit on a
       VALID slot locks the slot and loads the issue register.
2      The bank of beat 2L (bank 2L mod 8) is read at word 16s + L div 4 of
       slot s.
3      The bank of beat 2L+1 is read, which releases the slot's lock. Beat
       2L lands in a register.
4      The first beat is on host_rsp. The second beat follows in cycle 5.
=====  =====================================================================

The first beat leaves 4 cycles after the request, against the limit of 5.
The outcome of the lookup is one of three:

* Hit on a VALID slot. The slot's lock count goes up by one. If the issue
  register is free, the line is read from cycle 2. Otherwise the hit waits in
  the hit queue (32 entries, in order), and queued hits go ahead of new ones.
  If two slots hold the sector, the lower slot is used.
* The die's in-flight read requests the sector and has no CANCEL outstanding.
  The request's pending entry waits on the die and the read's waiter flag is
  set.
* Anything else is a miss. The pending entry waits on the die and asks for a
  demand enqueue. A read with a CANCEL outstanding counts as a miss.

The pending table has one entry per host tag (32), so a request always finds
its entry. Retires are registered on the ungated clock and applied in the
pending table one cycle later. Every pending entry that waits on the die
then becomes a replay, or a READ_FAILED answer if its sector is in the failed
set of an ERROR (see Read life cycle). A request that starts to wait in the
cycle before the retire is applied is caught by it. A request found waiting
on the die's read in the cycle the retire is applied is replayed as well (or
answered READ_FAILED), and a miss in that cycle is not replayed but enqueues
its demand read as usual.

Replays and demand enqueues read the pending table through one port. Replays
go first, lowest tag first, so a demand enqueue waits while replays drain.
One replay at a time is held in the replay register and enters the lookup in
a cycle in which the port register is empty. A replay hits, waits again or
misses again. A READ_FAILED answer passes the lookup without a compare and
goes to the response path with zero data and no bank read. A refused demand
enqueue is dropped, and its waiter asks again when it next replays.

The response path reads one line (two bank reads) every second cycle at most.
A beat is read only when the landing register, the output register and the
two-entry output buffer can hold it with every beat already read, because
host_rsp_ready is not known before the data lands. It moves 32 B per cycle.
The two beats of a response are consecutive on the port, and responses to
different tags may leave in any order.

Fill and slots
~~~~~~~~~~~~~~

The page buffer holds 16 sectors in eight banks. Beat b (0 to 127) of the
sector in slot s is stored in bank b mod 8 at word 16s + b div 8. The fill
path is the port register, one skid register and a head register that writes
the bank. With no host reads it takes one beat per cycle. A host read and a
fill write never use one bank in one cycle. The read wins and the beat waits
in the head register. fill_tready goes low for the next cycle when the skid
register will be full and the port register may then hold a beat.

Line reads start on an even bank and take two banks in consecutive cycles,
and a running fill takes the next bank in every cycle. When a fill beat meets
a line read it waits one cycle. From then on the two streams are on opposite
bank parity and do not meet again while both run without a gap.

Beats are numbered by counting from the last fill_tlast, so a sector ends at
fill_tlast. A first beat looks up its die's in-flight entry as it enters the
head register. If the entry is valid, requests the sector and has not yet
given it a slot, the beat waits there for a victim slot (see Slot states and
locking). The slot takes the sector address as its tag, the read's deadline,
a fresh flag (set when the read is a demand or has a waiter) and a prefetch
flag (set otherwise), and becomes FILLING. The write of the last beat makes
the slot VALID and records the error flag, the OR of fill_tuser[2] over the
sector. A sector whose first beat matches no in-flight request, and a
non-first beat that arrives with no sector open, are accepted and discarded.
Discarded beats never wait for a bank.

The bank gate clocks only its SRAM. The bank's read-valid register is on the
buffer unit clock. A bank gate opens for both banks of the request in the
lookup, of the line in the issue register and of the line at the head of the
hit queue, and for the bank of each fill beat in the head, skid and port
registers.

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
prefetch    the sector was read by a prefetch read with no waiter
==========  ==================================================================

A slot moves from FREE or VALID to FILLING when it is chosen as a victim, and
from FILLING to VALID at the sector's last beat. Because the beats of one
sector are contiguous on the fill stream, at most one slot is FILLING at a
time. The fresh flag keeps a sector from being evicted before the request
that wanted it has read it. When a retire is applied, the fresh slots of that
die are marked, and the marks clear once no replay is waiting or held and no
retire is being applied.

Slot refreshes from the hint path are registered on the ungated clock and
applied one cycle later. If the slot is reallocated in that cycle, the
allocation wins and the refresh is lost.

A slot is locked while its lock count is above zero, from the lookup hit to
the line's second bank read, for first lookups, queued hits and replays alike.
The victim is chosen in this order:

1. a FREE slot,
2. an unlocked VALID slot that is not fresh, with the earliest deadline,
3. an unlocked VALID fresh slot, with the earliest deadline.

The choice is a tournament over two register stages, so the candidate may be
two cycles old. It is used only if it is still FREE or an unlocked VALID slot,
and otherwise the fill waits a cycle. Ties go to the lower slot. Deadlines
compare in wrapped time, which is exact while they lie within 2^16 units of
each other. A VALID prefetched slot evicted before its deadline counts one
hint dropped under pressure.

host_req_ready falls in the cycle after 10 or more slots are locked. This
leaves room for the two requests already in the port register and the lookup,
and keeps new requests from locking more than 12 slots. It does not bound the
locks, because replays do not pass the port. When many waiters replay as hits
(for example 32 waiters on one four-sector read while host_rsp_ready is low),
all 16 slots can be locked. A fill whose first beat then finds no victim
waits, with fill_tready low once the skid register is full, until a slot
unlocks. Locks drain through the response port and never need a fill, so the
wait ends as soon as the host takes responses.

The slot taken as a victim is hidden from the lookup in that cycle, so a hit
never locks a slot that is being refilled. The fill wins, and the request is
looked up as if the old sector were not buffered.

Two slots can hold the same sector, for example when a hint re-reads a sector
of a read that is being cancelled. A lookup that matches both uses the lower
slot. Both hold the same data.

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

* SUSPEND is sent when suspend_enable is set, the die's in-flight read can be
  cancelled (see In-flight table and completions), a demand entry of the die
  with a non-empty mask is QUEUED, the die has no SUSPENDED entry and does not
  want a CANCEL. A die holds at most one suspended read, and a demand read is
  never suspended.
* The sequencer honours SUSPEND only before the read's data transfer starts
  and then answers SUSPENDED. The read goes back to its queue entry as
  SUSPENDED, the in-flight entry is freed and the demand read goes out. The
  die's resume is armed. If the read was a demand read or had a waiter, the
  SUSPENDED entry is marked demand. A waiter that reaches the in-flight table
  after the SUSPENDED, while no read of the die has been sent since, marks it
  too.
* After the next read of the die retires, the die's next command is RESUME of
  the suspended read, which takes the in-flight entry again, if that entry is
  marked demand or no demand entry of the die is QUEUED. Otherwise the queued
  demand reads go first. A demand may merge into a SUSPENDED entry. A prefetch
  RESUME is subject to admission, and a demand-marked RESUME is not.
* CANCEL is sent for an in-flight read that can be cancelled, when its
  deadline has passed (cancel_enable) or it is chosen by a pressure cancel. A
  read that a host request waits on is never cancelled.
* A SUSPEND or CANCEL is checked again at the command link (P2). If its read
  has ended, gained a waiter or been marked demand since the die offered it,
  it is dropped there and its credit returned.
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
SUSPENDED   Accepted whenever a SUSPEND is outstanding, even if the read was
            marked demand after the SUSPEND left. The read becomes SUSPENDED
            and its in-flight entry is freed. Otherwise it is a protocol
            error and is ignored.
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
ring_in, passes it through its decode logic straight into the ring_out
register and so forwards packets for other nodes, and all responses, exactly
one ring cycle later. A request for its own node ID (RING_NODE_ID, 1 by
default) is replaced in place by its response. The ring master keeps one
transaction on the ring at a time, so a counter read that waits for the core
has nothing queued behind it. If the master breaks that rule, a request for
this node that arrives while a counter read is outstanding is forwarded
unanswered, still a request, and the counter answer waits for a ring cycle
with no incoming packet.

The configuration registers (CTRL, PREFETCH_LIMIT, SCRATCH) live in the ring
domain. The core uses shadow copies. The whole configuration crosses in one
toggle handshake: the ring side holds the configuration in a source register,
toggles a request, the core loads every shadow when the synchronized toggle
changes and returns an acknowledge toggle. A copy is sent after a write to
CTRL or PREFETCH_LIMIT (not SCRATCH) and after either reset. A write during a
transfer queues one more copy. The shadows load one core cycle after the
synchronized toggle is seen, so that the block clock gate, opened by the
pending copy, is already open. The core sets cfg_valid when a copy lands, and
its ports stay not ready until then. A core reset clears cfg_valid but not the
ring registers, so the configuration survives it.

The counters live in the core domain. A counter read toggles a request into
the core, the core copies the counter into a holding register and toggles an
acknowledge back, and the ring side answers from the holding register. While
the ring side sees the core in reset, a counter read is answered at once with
CORE_IN_RESET and data 0. A read that is waiting when the ring side sees a
core reset is answered CORE_IN_RESET at that point, and a read cut by a ring
reset gets no answer. The holding register has no reset, so a snapshot taken
just before a core reset may still answer OK with the value from before it.

Counter events are captured by flops on the ungated clock, one cycle behind
their units, because the block gate may still be closed in the cycle of an
event. Expired hint counts from many dies are summed and wait in a backlog
that drains at up to 15 per cycle.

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
  until it has landed. hint_ready also waits for the 256-cycle clear of the
  hint table and payload store.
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
= 79.97 ns, within the margin cycle). The core ports stop accepting within 4
core cycles of core_rst_n falling.

The two clears of a crossing come from different synchronizers. The core-side
one settles within three core cycles (3.5 ns) and the ring-side one takes 10
to 30 ns, so for either reset the core half of every crossing is cleared
first and released first. With an 80 ns reset the core half is held from at
most 3.5 ns to at least 81 ns after the falling edge, and the ring half from
at most 30 ns to at least 90 ns. The two clears overlap by more than 50 ns,
and during the overlap every toggle and every synchronizer stage of both
crossings is held at 0. A toggle launched just before the reset is seen is
thus cleared on both sides, and neither side finds a stale toggle after the
release.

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
     - die has a non-FREE entry or a command held by its channel arbiter, or
       a hint, replacement check or demand request for it is in progress
     - the die's entries and picker
   * - bank
     - 8
     - both banks of the request in the lookup, of the line in the issue
       register and of the line at the head of the hit queue, and the bank of
       each fill beat in the head, skid and port registers
     - the bank's SRAM only

The ungated clock drives the port registers, the reset synchronizers, the
core half of the ring crossings, the gate enable flops, the time base, the
demand sequencer and the receive registers of retires, slot refreshes, buffer
events and counter events. Every gate enable flop of the hierarchy is forced
to 1 during a core reset, so that the synchronous reset reaches the flops
behind the gates. The bank gates clock no flop and stay closed in reset.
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
time base logic, about 140 in the demand sequencer and the receive registers,
about 50 on the core side of the crossings and about 195 in the ring domain,
about 1,170 in all. Against the 21,779 flops of the trial synthesis (see
Sizing) that puts about 95% behind a gate, against the target of 92%.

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

Threshold flavours
~~~~~~~~~~~~~~~~~~

Leakage at SS and 100 C is a large share of idle power. At SS an LVT cell
leaks about seven times as much as its RVT twin, and an SLVT cell about six
times as much as LVT (BUFx2: 1.5, 11.1 and 71 nW). SLVT is therefore kept to
the paths that need it, and slack left at the end is given back by swapping
cells to slower flavours.

Each stage of the layout may use the flavours below (``flow/config.mk``,
``SLVT_CELLS`` and the hooks it names). The stages before the clock tree time
ideal clocks on estimated wires, and in release 1.0 they took 9,657 cells to
SLVT (the floorplan's repair on wire-load models 1,734, global placement
7,770), most in the die queues, that the routed design did not need. The
repair after global routing took 6,179 more from a worst slack of +14.5 ps
that already met setup.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Stage
     - Flavours
     - Reason
   * - synthesis
     - RVT, LVT, SLVT
     - SLVT priced a third above its twins, so only 594 cells take it
   * - floorplan and placement repairs
     - RVT, LVT
     - ideal clocks and estimated wires, so no repair there is final
   * - setup repair after the tree
     - RVT, LVT, then SLVT
     - SLVT in a second pass, only while an end misses 0 ps
   * - setup repair after global routing
     - RVT, LVT, then SLVT
     - as after the tree
   * - hold repair on the routed design
     - RVT, LVT
     - delay is wanted, never speed
   * - power recovery
     - to LVT and RVT only
     - gives setup slack above 25 ps back

The power recovery is the last stage on the routed database. Cells whose
outputs keep more setup slack than a threshold move to the next slower
flavour (SLVT to LVT, then LVT to RVT), in batches with thresholds falling
from 300 ps to 30 ps. The flavours of a cell share footprint and pins, so no
wire moves. A swapped cell goes back if its output slew at SS exceeds 280 ps
(the library's limit is 320 ps), and a batch goes back if the count of slew,
capacitance or fanout violations grows, or if hold at FF falls below the hold
repair's margin. When setup falls below 25 ps, the batch's cells on the short
paths go back. Clock gates, tree buffers, the SRAM clock feeds and every cell
that drives a clock net keep the flavours the tree was balanced with.

Both the hold repair and the recovery time parasitics extracted from a DEF of
the routed design with the tool, rules and cut resistances that sign-off uses.
The router's own extraction gave the same design 8% more capacitance in all
(13.6% at the median net), which read hold about 4 ps better than sign-off.

Scan
----

Full scan runs in 8 chains whose lengths differ by at most one flop. The
chains are stitched after the first global placement, in clusters of the
flops under one clock gate (at most 16, about one leaf of the tree) walked by
location, so that most hops stay below one gate and see little skew. ASAP7's
SDFH scan flops have only a QN output, so a chain inverts at every flop. A
value shifted through a chain of n flops arrives at scan_out inverted when n
is odd.

The ring-domain flops form the head of one chain (or more, if they do not fit
in one), followed by a DLLx1 lockup latch before the first core flop. The
latch holds the last ring flop's value for half a cycle, which covers the skew
between the two clock trees in shift. No chain ends on the first stage of a
synchronizer, to keep the long wire to a scan_out pin off a node that must
settle within the cycle. At the first placement the chains hold 2,722 or
2,723 flops each, and chain 0 starts with the 156 ring_clk flops. In the RTL, scan_out is tied low until the chains
are stitched in layout.

Sizing
------

ENTRIES_PER_DIE is 6. It was set after a trial synthesis of the full RTL at
the slow corner with the functional constraints and register-level clock
gates, first at 8 entries and again at 6 after a rework of the die queue.

======================  =============  ==========  ==========  ==========
Unit                    Plan estimate  Cells at 8  Cells at 6  Flops at 6
======================  =============  ==========  ==========  ==========
die queues and pickers  26,000         88,952      59,343      13,407
tracking                3,000          7,569       7,712       2,160
lookup                  12,000         8,173       8,224       3,031
buffer datapath         6,000          7,400       7,462       2,024
register ring           2,500          2,555       2,663       637
glue and top                           8,883       8,950       520
total                   49,500         123,532     94,354      21,779
======================  =============  ==========  ==========  ==========

At 8 entries a die queue cost about 2,780 cells, most of them in the rank
counters of the age order, which were rewritten on every allocation. The
rework keeps age in a matrix and applies one registered update per die per
cycle. Six entries is the least the specification accepts and the value
nearest 49,500 cells, and it needs a single payload store, so the block keeps
ten macros.

The total is still about 1.9 times the plan's 49,500. A die queue holds 406
flops, and with their output inverters (the scan flops have only QN) and its
69 clock gates that is about 710 cells per die before any logic. Reaching the
estimate would need fewer stored bits per entry, which is an architecture
change. Hold buffers (SRAM inputs and scan) and the clock tree come on top
and are counted apart.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b83c504, after the first full sign-off run called
for no further RTL change: its failures were constraints, the bench's mutant
count and the run record. The frozen RTL synthesizes to 94,346 cells (94,272
logic cells), 21,859 flops and ten macros. With the crossing bounds that
name their launching registers it gives 95,188 cells and 3,540 clock gates
(``signoff-3``), with the RTL unchanged. Later RTL changes need a reason
from a report, a review or a failing test.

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
   * - standard cells of the trial scan netlist (plan 11,500 um2)
     - 16,500 um2
   * - total
     - 40,248 um2
   * - core at 53%
     - 75,940 um2

A 5:2 core of area A is sqrt(2.5 A) wide, which gives about 436 x 174 um.
The die is kept on the site and row grid as 1.35n x 0.54n um, for the least
whole n that reaches the area, with a 2.16 um core margin. At the current
setting that is 444.15 x 177.66 um, and placement reaches 54% utilization. Every further 1,000 um2 of cells adds
about 6 um of width.

At RTL freeze the outline is fixed from the frozen scan netlist, which fills
52.7% of the core at the floorplan: the die is 444.15 x 177.66 um
(die_area_um2 78,908), the core 76,240 um2, exactly 5:2.

Placement
~~~~~~~~~

The floorplan follows the data flow from the south edge, where every wide
interface enters in the order of the controller's datapath spine.

* The eight banks stand in one row along the north edge, in mirrored pairs
  whose pin edges face a 13.5 um channel. Every bank is also flipped upside
  down, because the clock pin lies at the top of the pin edge and its feed
  comes up from the logic south of the corridor. A pair is 2 x 33.25 um plus its
  channel, 80 um, so the row takes 320 um from the east end. Each channel is
  a soft placement blockage and holds its pair's write data fanout and read
  data select.
* A bus corridor runs along the south side of the row with the write data on
  M4 and the read data on M6, 256 bits each. At full track use these take
  12.3 um (48 nm pitch) and 16.4 um (64 nm pitch). The corridor is a 15 um
  soft blockage, which keeps the placer out while buffers may still use it,
  and carries no M6 straps.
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

At 6 entries the die queue unit is about 10,700 um2 of cells in the trial
synthesis, the largest unit, and it takes the north-west corner and the west
part of the band.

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
budget. Hold is repaired once, on the extracted routed design, since the
estimates before routing read hold on thousands of paths worse than the
extraction does. The ring_clk tree is small and stays at the west edge.

Power grid and bumps
--------------------

Signals route on M2 to M7, and M1 is left to the cell pins. M8 and M9 carry
only power.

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
side. The bank row then draws about 32 mW over 320 x 84 um, about 1.2 W/mm2.
At that density a centre feed per bump would read about 4%, so the pad feed
and the strap widths are checked by an early drop estimate at placement,
before routing.

Release 1.2: the DEMANDS counter as an ECO
------------------------------------------

Release 1.2 adds DEMANDS, a read-only core counter at ring address 0x1D
(counter index 13). It counts the demand enqueues that a die queue accepts,
as the interface specification gives in its register map. The event is the
demand sequencer's registered answer with its accepted flag set, and it
enters the counters' event register on the ungated clock like the other
thirteen.

The change is built as a functional ECO on release 1.1's routed database, so
the released ``rtl/``, ``tb/``, ``model/``, constraints and layout scripts stay
as they are and ``make final`` still rebuilds the release 1.1 database. The
RTL, bench and model changes are patches in ``eco/`` that make applies to a
copy under the build folder. The patched copy is synthesized with the frozen
synthesis script and settings, and its netlist is the ECO configuration's
synthesized netlist (``signoff/frs_eco.toml``, level ``frs_eco``).

RTL patch
~~~~~~~~~

* ``frs_regs``: 14 counters, one more event bit (bit 20, so that the other
  bits keep their register names), the wider snapshot select, and the wider
  OR in the counters' gate enable and the block wake term.
* ``frs_ring_node``: the last counter address is 0x1D.
* ``frs_demand_enq``, ``frs_sched``, ``frs``: the accepted event, the AND of
  the registered answer and its accepted flag, is passed up to ``frs_regs``.

Synthesis gives 34 new registers, not 33: the accepted flag of the demand
sequencer had no load in release 1.1, so synthesis dropped its register, and
the event now reads it.

Bench patch
~~~~~~~~~~~

The patched bench keeps the 12 runs of release 1.1, and its victims run
goes on into ``test_demands`` (``+test=victims +then=demands``, the bench put
back to its start values in between), because sign-off takes at most 12
runs. ``test_demands`` checks DEMANDS against the model and against exact
counts: misses on six dies, a hit and a wait on a read in flight, a request
behind an expiry CANCEL, the full-queue refusal (refused, then accepted when
the die's read ends), the two-page example in both tag orders, reads during
a core reset (CORE_IN_RESET) and right after it (counting from 0), and a
write to 0x1D and a read of 0x1E (NO_REGISTER). Four existing checks
treated 0x1D as unlisted and now take it as a counter: the counter-latency
branch of ``ring_check`` and its capture of counter reads (0x10 to 0x1D),
and the loops over every counter in ``check_counters`` and the idle run.

Functional patch
~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it
between the netlist written from the start database and the new netlist,
with registers matched by name.

* Both netlists are simulated on the same values at every register output,
  input port and macro output: 11 rounds of 1,024 patterns, with ones drawn
  at 50, 10, 90, 3 and 97%, and directed rounds. These hold what the patch
  decodes, because a change that shows at one ring address in 256 hides
  from random values: a ring request for this node at 0x1D, every address
  in turn for a read and a write, the counter events at zero, and the
  demand sequencer in its apply state with no victim in any die queue, so
  that refused demands come up.
* A register changes when its next state (with the enables of the clock
  gates in front of it) differs, and a clock gate of the RTL when its enable
  does. The block wake register is taken as changed too, because its new
  term only shows in states where the sequencer is busy anyway, and the
  equivalence check compares next states from free register values.
* A changed register whose new data is its placed data ORed or ANDed with
  one net of the new netlist keeps its placed cone, with the sizes and
  buffers that layout gave it, and takes one gate in front of D. The
  candidates read only cut values of the new cone and fit every signature,
  the data nets of new registers first, then the nets that would copy the
  fewest gates. Each is proved as below, and the first proved one is used.
* The other new and changed registers get the fan-in cones of the new
  netlist. A placed net is offered for a new net where it has the same
  signature and reads the same cut values, or the complement through one
  inverter.
* Every offered pair is proved before it is taken: a SAT miter of the two
  cones over the cut values they share (scan enable held low), one output a
  pair, each output proved on its own by ABC. A pair that is satisfiable or
  undecided is refused, and the next pass offers the next candidate or
  copies the new net's driver; the passes end when every taken pair is
  proved. Gates that then drive nothing are removed.

The patch has 34 new registers, 91 changed ones (32 snapshot hold bits, 58
ring node registers whose logic reads the counter address range, and the
block wake register) and one changed clock gate enable (the counters' gate).
The wake register and six ring node registers take one gate each, the wake
register an OR with the data of the DEMANDS event bit. The patch copies 546
gates and removes 293, and takes 189 placed nets, each proved
(``build/eco/flow/patch.log``).

Physical steps
~~~~~~~~~~~~~~

Each step is a script in ``flow/eco/`` on the database of the step before.

* Placement: each new cell starts at the centre of the placed cells that
  share its nets, and a new register behind the counters' gate at the centre
  of that gate's registers. Inputs then move to the nearest tap of their
  buffer tree (the core reset, for one). The start cells are LOCKED while
  the new cells take free sites.
* Clock: each new register joins the nearest leaf of its tree (the
  counters' gate, or the ungated clock for the event bit and the accepted
  flag) that has room. A leaf holds at most as many sinks as the largest
  leaf of the tree builder. The counter bits that find no room get three
  leaf buffers at the depth of the nearest leaf.
* Scan: a new flop joins the chain of its band after the nearest flop of
  that chain. The chains are then balanced band by band: at each boundary a
  few flops move between the tail of one chain and the head of the next,
  beside the scan pins, and the scan output keeps its port buffer. The
  chains go from 2 x 2,742 and 6 x 2,741 flops to 4 x 2,746 and 4 x 2,745.
* Setup repair, at global route and again on the routed patch with
  sign-off's extraction: the new cells are sized and buffered, and the start
  cells on short paths only change threshold, LVT first. SLVT comes in only
  where LVT leaves an end under the 20 ps goal. Start cells never move, and
  the clock tree is left alone.
* Routing: the touched nets are routed again, globally and in detail.
* Hold: every end is repaired to the 6 ps margin on sign-off's extraction, as
  in release 1.1, with the start cells dont_touch and LOCKED. Then fill, the
  final report and the GDS, as for release 1.1.

Release 1.2 targets
~~~~~~~~~~~~~~~~~~~

Every locked limit, every target of the requirements and release 1.1's own
targets hold for the ECO layout, and these are its own:

* The frozen check passes with ports, pins, pin order, outline, placement
  and clock tree kept, and only the removed gates, the new registers and the
  new leaf buffers excepted.
* At most 1,150 cells added (1% of release 1.1's 115,087 placed cells, hold
  buffers included) and at most 2,361 nets rerouted (2% of its 118,093).
* The 8 chains within one flop of each other, every chain shifting.
* The ECO netlist equal to the resynthesized patched RTL and to the patched
  RTL.

950 MHz grade
-------------

Release 1.3 is a 950 MHz speed grade of release 1.2's function, level
``frs_950``. Its RTL and bench are release 1.2's, the copies that make builds
in ``build/eco/src`` with ``eco/rtl.patch`` and ``eco/tb.patch``, and the
grade changes no RTL. It is not an ECO. The patched RTL is synthesized again
at a core clock period of 1.052 ns and laid out from there. Releases 1.1
(``frs``, 850 MHz) and 1.2 (``frs_eco``, the DEMANDS counter as an ECO on
release 1.1's layout) stay as they are.

The grade keeps release 1.1's outline (444.15 x 177.66 um), its pins with
their order and sides, the places and orientations of the macros and the
power grid. It also keeps 8 scan chains on the same scan ports, balanced
within one flop over the grade's own flops, so the chain lengths are its own.
At this clock the minimum reset of 80 ns is 77 core cycles, and a lifetime
unit of 64 core cycles is 67.4 ns.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only core_clk in mode func changes.

========  ==================  =====
Clock     Functional          Shift
========  ==================  =====
core_clk  1.052 ns (950 MHz)  10 ns
ring_clk  10 ns (100 MHz)     10 ns
========  ==================  =====

The uncertainty stays at 35 ps for setup and 8 ps for hold, with 5% on-chip
variation. The port budgets are the same absolute delays as at 850 MHz,
because the wires and neighbours outside the block do not change with its
grade. The period is 124 ps shorter, and all of it comes out of the time
left inside the block, which is the period less the budget less 35 ps.

==================================  ======  ==========  ==========
Interface                           Budget  At 850 MHz  At 950 MHz
==================================  ======  ==========  ==========
host requests and responses, hints  470 ps  671 ps      547 ps
decoder fill                        530 ps  611 ps      487 ps
flash commands and completions      640 ps  501 ps      377 ps
register to register                        1,141 ps    1,017 ps
==================================  ======  ==========  ==========

The crossings keep their bound of 1,176 ps. Each handshake leaves two
destination cycles between a toggle and the first use of the data that it
qualifies, and these are 2,104 ps on the core side at this grade. The scan
hop from each lockup latch into the first core flop of its chain keeps the
same bound.

Flavours and leakage
~~~~~~~~~~~~~~~~~~~~

The leakage that faster flavours may add was priced from release 1.2's
per-instance leakage at SS under full load, each swap scaled by the ratio of
the twin's Liberty leakage to the cell's. An LVT swap of a cell on the worst
path of an end under 10 ps at 1.052 ns costs 14.1 nW on average, and an SLVT
swap 94.4 nW. Every cell of the block at LVT would add 1.24 mW.

Release 1.2's power scaled by 950/850 leaves room for 2.78 mW of added
leakage under the idle limit and 2.99 mW under the partial limit. That budget
does not hold. At 1.052 ns the bench moves less data per cycle, and on
release 1.2's own layout it gives these figures (SS, standard cells with
parasitics):

=========  ========  ============
Workload   Power     Of full load
=========  ========  ============
full load  27.23 mW
partial    12.06 mW  44.3%
idle       1.98 mW   7.3%
=========  ========  ============

Partial is then the binding limit, and about 0.36 mW of added leakage fits
under 45% of full load. That is about 25,000 LVT or 3,800 SLVT swaps of such
cells, well inside the limit of 28% SLVT cells. The stages take the flavours
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Stage
     - Flavours
     - Rule
   * - synthesis
     - RVT, LVT, SLVT
     - mapped as for release 1.1, with LVT and SLVT priced
   * - floorplan and placement repairs
     - RVT, LVT
     - as for release 1.1
   * - clock tree
     - as for release 1.1
     - BUFx12f tree buffers at LVT, ICGx4 hierarchy gates, skew bound 60 ps
   * - setup repair after the tree and after global routing
     - RVT, LVT, then SLVT
     - SLVT only while an end misses the 10 ps goal
   * - hold repair on the routed design
     - RVT, LVT
     - never SLVT
   * - power recovery
     - to LVT and RVT only
     - gives setup slack above 15 ps back

The power recovery runs on the routed design as in release 1.1, from SLVT to
LVT and then from LVT to RVT. Its return of spare slack is part of the 0.36
mW budget, not a saving on top of it. A batch that fails is tried again in
quarters down to 64 cells (``RECOVERY_SPLIT``), because on the grade the
first LVT to RVT batch that failed ended the recovery with 48,000 cells still
at LVT.

Synthesis
~~~~~~~~~

At 1.052 ns synthesis estimates that the clock is missed, and it leaves the
enables that it judges late as multiplexers. Most of the ungated register
bits are the data registers of the fill receiver and the host response,
whose enables come from fill_tvalid and host_rsp_ready. The own gating check
counts 933 flops without a gate, so 95.75% are behind clock gates
(``signoff-12``), against 98.7% in release 1.2 and the limit of 92%. The
ungated flops raise idle and partial power.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.1's, made by the same scripts. The grade's layout
settings (``flow/frs_950/config.mk``) and func constraints differ from
release 1.1's in four ways.

* Before the tree, the clock pins of the gates take the latencies of release
  1.1's tree less its mean register latency (424.3 ps over 21,747
  registers). The registers are held at the clock's own latency, because a
  latency on a gate's pin also reaches the registers behind it. The
  latencies are taken off again once the tree is built. Timing-driven
  placement then sees a gate high in the tree clocked early, as it will be
  after the tree, instead of giving its enable the whole period (design
  review, finding G3). ``make grade-tree-latency`` writes them into
  ``constraints/frs_950/tree_latency.sdc`` from release 1.2's routed netlist,
  which keeps release 1.1's tree, and sign-off's SS extraction.
* In the flow, the setup of scan enable to core_clk is dropped and its hold
  stays. At this period its tree to 21,900 scan flops and the test enables of
  the gates took SLVT buffers, for a path that only the 100 MHz shift uses.
  Sign-off holds scan enable at 0 in func and times its setup and hold in
  shift against the 4 ns budget.
* The setup repair after the tree and after global routing aims at 15 ps
  (``SETUP_SLACK_MARGIN``), 5 ps above sign-off's goal of 10 ps at SS. SLVT
  is let in while an end misses 10 ps (``SLVT_SETUP_MARGIN``), and the
  recovery keeps 15 ps (``RECOVERY_SETUP_MARGIN``).
* The clock tree may spread 60 ps instead of 40 (``flow/frs_950/tree.mk``).
  With 40, the tree builder balanced the shallow ungated leaves against the
  deep gated branches with chains of single-load buffers, which toggle in
  every workload, and the partial load came out at 45.3% of full load. With
  60 the tree has 232 fewer cells and its power in partial falls by 0.7 mW.
  The port registers stay within sign-off's 5% of the period.

The gates take these latencies at placement:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Gates
     - Count
     - Latency at placement (ps)
   * - block
     - 1
     - -349.3
   * - unit
     - 4
     - -221.5 (tracking) to -299.8 (queue)
   * - die queue
     - 32
     - -126.1 to -146.8
   * - bank
     - 8
     - -124.2 to -166.3
   * - counters
     - 1
     - -152.7
   * - register level
     - 3,486
     - -51.6 on each (their mean)

No placement region was added for the credit and wake logic. The flash port
paths have the least time inside the block, 377 ps, but the paths from
flash_cmd_credit to the block wake register met the goal with release 1.1's
placement settings. The worst paths of each class are in the release record
of release 1.3 (``runs/release_1_3.rst``).

Release 1.4: the 12-entry derivative
------------------------------------

Release 1.4 is a derivative of release 1.2's function with 12 entries per
die queue, the most that the requirements accept, for controllers whose
array reads keep more prefetches waiting per die. It is the level
``frs_deep``, at the mission's clocks (core_clk 1.176 ns in func, 10 ns in
shift, ring_clk 10 ns), with every mission target, on its own outline. The
levels ``frs``, ``frs_eco`` and ``frs_950`` stay as released.

Sources
~~~~~~~

The derivative's RTL is release 1.2's patched copy with ``deep/rtl.patch``
on top, applied by make to a copy in ``build/frs_deep/src``. The patch sets
ENTRIES_PER_DIE to 12 in the top (the bench cannot override a parameter)
and carries the two timing cuts and the demand decode below. The RTL was
written for any entry count from 6 to 12: the age matrix (66 bits per die),
the 4-bit entry index, the 12-bit counter backlog and the second payload
store follow the parameter. ``deep/tb.patch`` and ``deep/model.patch`` make
the bench and the reference model take the entry count, and the design
description passes it to the bench as the define ENTRIES_PER_DIE.

The differences at the ports are listed in the interface specification
(The 12-entry derivative): a queue is full at 12 entries, expiry is found up
to 12 unpaused cycles after the deadline, and the counters are exact 200 core
cycles after the last event, since a burst can hold 2,688 counts.

Payload stores
~~~~~~~~~~~~~~

Entry e of die d keeps its payload word in store e / 8 at word
d x 8 + (e mod 8). Store 0 holds entries 0 to 7 of every die (256 words) and
store 1 entries 8 to 11 (128 of its 256 words). The two stores share the
address and the write data. Each is enabled only in a cycle that writes or
reads it, so in a cycle with an allocation write and no replacement read
only the store of the allocated entry is enabled, and neither is enabled in
idle. Both are cleared after reset with the hint table.

Size and outline
~~~~~~~~~~~~~~~~

The trial synthesis (``deep-syn-1``, ``runs/deep_trial.rst``) gave 153,705
cells against the planned 160,000, with 117,747 in the die queues, so the
plan's size holds. Its 23,791 um2 of standard cells were below the planned
28,000 um2. With the patch the netlist has 161,127 cells and 37,729 flops.

The outline follows release 1.1's rule from the derivative's own trial scan
netlist, whose 27,087 um2 of cells the floorplan reads after the scan swap.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 8 x fakeram7_256x256
     - 22,344 um2
   * - 3 x fakeram_256x64
     - 2,107 um2
   * - standard cells of the trial scan netlist
     - 27,100 um2
   * - core at 53%
     - 97,270 um2

The die is 1.35n x 0.54n um with a 2.16 um core margin for the least whole n
that reaches the core area, n = 371: 500.85 x 200.34 um (100,340 um2), a
core of 97,330 um2, filled to 53.4% at the floorplan. The outline is fixed
at the derivative's RTL freeze, which is its RTL after the mend of the demand
reads. It stands as a goal of the derivative's sign-off configuration (die
area at most 100,341 um2), because the locked limits file is the
specification's and carries none, and the floorplan check holds it as well.

Floorplan
~~~~~~~~~

The data flow is release 1.1's, and so is the order of the floorplan, from
the same scripts with the derivative's settings in ``flow/frs_deep``.

* The eight banks stand in the north row from the east end (320 um) with
  their channels and the bus corridor, as in release 1.1.
* The hint table and both payload stores stack against the west edge in the
  north-west corner, pins facing east to the die queues.
* The die queues, now three quarters of the cells, fill the west and middle
  of the block and reach the flash pins at the west end of the south edge.
  The buffer datapath sits east under the bank row, the lookup, pending
  table and tracking between them, the ring node at the west edge.
* The pins keep release 1.2's order and sides and are spread by the same
  pin script over the longer south edge (710 pins at 0.672 um) and the west
  edge below the store column (119 pins at 0.480 um).
* The power grid keeps its layers, strap pitches and bump pattern. The
  bump pattern gives 10 x 4 bumps over the larger die.
* Eight scan chains on the same ports, balanced within one flop.

Timing
~~~~~~

The port budgets, uncertainties and derates are frs's, in the same
constraint files. Until the tree is built the flow puts release 1.1's tree
latencies on the clock gates (``constraints/frs_deep``), so that the gates'
enables from the pickers are timed as the tree will clock them.

The hint's page runs from the hint intake into every die and back. At 12
entries one page register fed 384 comparators over the west two thirds of
the block, and the trial placement read the outbound leg at 556 ps and the
return leg, from a die's compare through the OR over 32 dies into the
intake's entry index, at 380 ps of a path that missed by 462 ps. The patch
cuts both:

* Outbound: each die loads its own copy of the update bus (page, sector,
  priority, deadline) from the values that the intake's H2 register loads,
  in the same cycle. No cycle changes.
* Return: each die's answer to a hint is registered next to the die, and the
  intake takes the ORed answer in H3. The record, the counter events and the
  allocation write take it from there. The allocation still writes its
  payload word in H4, two cycles before the next hint's H4, so the next
  hint's replacement read (its H3) never meets it and the stores keep one
  address. The veto of a replacement clear in H5 moves to the die, which
  knows from the same register that it allocated that entry in the cycle
  before. A hint that reads the table while the one ahead is in H3 takes the
  record from its registers.
* Demand: the die decode of the demand's die is registered per die, since
  the lookup holds the die from the request's first cycle until its answer
  and the sequencer searches one cycle later at the earliest. An assertion
  in the scheduler checks that rule in every search and apply.

After the cuts the longest class at placement is each die's picker, 37
cells from an entry's mask through the five key bits and the age matrix
(-180 ps at RVT and LVT). The derivative therefore lets every stage use
SLVT. With SLVT at placement the picker met (``deep-pl-4``), with about 9%
of the cells SLVT against the 28% limit, and the power recovery after
routing returns what the routed design does not need.

Power
~~~~~

The workloads are those of release 1.1 at 12 entries: idle, partial (8 die
queues active, host reads at a quarter of peak) and full load. The
derivative's full load scales its pages with the entry count and lengthens
the array time so that every die reaches 12 entries while fill and reads
stay at peak, and the run prints the peak occupancy per die. For IR the
SRAMs count 4.0 mW per 256x256 and 1.5 mW per 256x64, 36.5 mW for the eleven
macros, estimates. The clock tree's flavour is chosen by measurement at the
derivative's first tree, RVT against LVT.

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

Two Murphi models check the protocols at the smallest size at which requests
collide. ``make model`` runs both with rumur (four threads, under five minutes
each) and fails if either finds an error. ``make model-counterexamples`` runs
each with the rule that the second review removed and passes only if the
checker finds the expected failure.

The read life cycle model covers the command, completion and fill links
between the die queues, the in-flight table and one sequencer with its decoder:
READ, SUSPEND, RESUME and CANCEL, command and completion credits, the channel's
command order, fills before and after the final completion, demands from host
misses and their waiters. A message that a state does not expect is an error.
It has 2 dies, 2 pages of 2 sectors, 2 entries per die, 2 slots, 2 host tags,
2 command credits and 1 completion credit, and passed with 6.2 M states.

The lookup pipeline model follows the port register, the lookup, the pending
table, replays, slot allocation, locks, fills and retires cycle by cycle. It
has 4 slots, 4 tags, a lock threshold of 1 (the full design's 10 + 2 + 1 of 16
slots scaled to 4), 2 dies and 3 sectors each, and passed with 8.2 M states.

The models found the following, and the specification above follows them:

- A CANCEL sent behind an unanswered SUSPEND ends the wrong read. The sequencer
  parks the read on SUSPEND, cancels it on the CANCEL and answers CANCELLED,
  which the block takes as the final completion of the demand read that went
  out after SUSPENDED. The demand read's sector then fills under the parked
  read's page (28 steps). One SUSPEND or CANCEL per die and no CANCEL before the
  SUSPEND's answer remove it.
- Replayed waiters lock every slot while responses are stalled, because the
  port hold counts only new requests, and the next fill finds no victim (39
  steps). A fill therefore waits at its first beat until a slot is free or
  unlocked.
- A demand enqueue must look for an issued, picked or suspended entry that
  holds its sector before it merges into an open entry of the page. In the
  other order a delayed enqueue merges the sector into a newer entry, the
  sector is read twice and two slots carry one tag.
- SUSPENDED can arrive for a read that became a demand after its SUSPEND left
  (a miss enqueued, or a waiter attached, behind the SUSPEND). Ignoring it hangs
  the die, so SUSPENDED is accepted whenever a SUSPEND is outstanding and the
  parked read keeps its demand mark and is resumed next. The mark comes from
  the in-flight entry's demand and waiter flags, and from a waiter that
  reaches the table after the SUSPENDED.
- A lookup hit and a fill's victim choice on one slot in one cycle must not
  both stand. The lookup hides the slot taken as a victim in that cycle.
- A waiter that enters WAIT in its die's retire cycle must replay with that
  retire; without it the checker reports a deadlock.

What the models leave out:

- The read life cycle model has no priorities, ages, pick register, deadlines
  or hint replacement (any queued prefetch may go, and a CANCEL may be sent at
  any time), no resets and no per-sector error flags. Its lookup and response
  are one step.
- The lookup pipeline model counts pending entries per sector address rather
  than per tag, has no response buffer, lines or banks (a sector is 2 beats,
  and bank conflicts appear only as fill stalls), ignores deadlines and fresh
  marks in the victim choice, and takes one environment input per cycle. Its
  deadlock check is rumur's stuttering check with a marker for a finished run,
  because full reachability did not finish within the time limit.
