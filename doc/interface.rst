Cremaster-FRS interface specification
=====================================

The block ``frs`` has six wide interfaces on its south edge and its clocks,
resets, register ring and scan ports on its west edge. Every south-edge port
is on core_clk and is sampled or launched at its rising edge. Every port is
registered inside the block, and no ready or credit output depends on an
input in the same cycle.

This document gives what a testbench sees: ports, encodings, transfer rules,
the register ring and its registers, the outcome wherever requests meet on
one address or resource, and the behaviour of each port across resets. How
the block does it is in the specification.

Conventions
-----------

* A valid/ready transfer happens at a rising edge at which both are high. The
  block keeps every output of host_rsp stable while host_rsp_valid is high and
  host_rsp_ready is low. At its inputs the block captures only at a transfer,
  so it needs nothing more of hint_valid, host_req_valid or fill_tvalid.
* flash_cmd_valid, flash_cpl_valid, flash_cpl_credit and flash_cmd_credit are
  pulses. Each cycle in which one is high is one event. They have no ready.
* Data and field outputs are undefined, and may be unknown, in cycles where
  their valid is low.
* On the 256-bit buses, byte k of a beat is on bits [8k+7:8k].
* A sector is 4 KiB, sent as 128 beats of 32 B. Beat b holds bytes 32b to
  32b+31. A host line is 64 B, line L of a sector is beats 2L and 2L+1.

Addresses
~~~~~~~~~

.. list-table:: Sector address (36 bits)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [1:0]
     - sector in page
   * - [6:2]
     - die (channel = die[2:0], die in channel = die[4:3])
   * - [35:7]
     - page in die (29 bits)

.. list-table:: hint_data (64 bits)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [35:0]
     - sector address
   * - [43:36]
     - hint ID
   * - [47:44]
     - priority, 15 highest
   * - [63:48]
     - lifetime in units of 64 core cycles

.. list-table:: host_req_addr (42 bits)
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - [5:0]
     - line in sector (64 lines of 64 B)
   * - [41:6]
     - sector address

Ports
-----

The south-edge interfaces are listed in pin order from west to east, and the
west-edge ports follow. The budget is the external input or output delay
within the clock period.

Flash completions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - flash_cpl_valid
     - in
     - 1
     - core_clk
     - one completion in this cycle
     - 640 ps
   * - flash_cpl_die
     - in
     - 5
     - core_clk
     - die of the read (the read's tag)
     - 640 ps
   * - flash_cpl_status
     - in
     - 2
     - core_clk
     - DONE, CANCELLED, ERROR or SUSPENDED
     - 640 ps
   * - flash_cpl_mask
     - in
     - 4
     - core_clk
     - sectors of the page that were or will be sent on the fill stream
       (0 for SUSPENDED)
     - 640 ps
   * - flash_cpl_credit
     - out
     - 1
     - core_clk
     - one completion credit returned to the sequencers
     - 640 ps

Flash commands
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - flash_cmd_valid
     - out
     - 1
     - core_clk
     - one command in this cycle
     - 640 ps
   * - flash_cmd_op
     - out
     - 2
     - core_clk
     - READ, SUSPEND, RESUME or CANCEL
     - 640 ps
   * - flash_cmd_die
     - out
     - 5
     - core_clk
     - die of the read
     - 640 ps
   * - flash_cmd_page
     - out
     - 29
     - core_clk
     - page in die
     - 640 ps
   * - flash_cmd_mask
     - out
     - 4
     - core_clk
     - sectors of the page to read
     - 640 ps
   * - flash_cmd_credit
     - in
     - 8
     - core_clk
     - bit c: channel c returns one command credit
     - 640 ps

Prefetch hints
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - hint_valid
     - in
     - 1
     - core_clk
     - a hint is offered
     - 470 ps
   * - hint_data
     - in
     - 64
     - core_clk
     - sector address, hint ID, priority, lifetime
     - 470 ps
   * - hint_ready
     - out
     - 1
     - core_clk
     - the block takes a hint in this cycle
     - 470 ps

Host requests
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - host_req_valid
     - in
     - 1
     - core_clk
     - a line read is offered
     - 470 ps
   * - host_req_addr
     - in
     - 42
     - core_clk
     - sector address and line
     - 470 ps
   * - host_req_tag
     - in
     - 5
     - core_clk
     - request tag (32 tags)
     - 470 ps
   * - host_req_ready
     - out
     - 1
     - core_clk
     - the block takes a request in this cycle
     - 470 ps

Host responses
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - host_rsp_valid
     - out
     - 1
     - core_clk
     - a response beat is offered
     - 470 ps
   * - host_rsp_tag
     - out
     - 5
     - core_clk
     - tag of the request
     - 470 ps
   * - host_rsp_data
     - out
     - 256
     - core_clk
     - 32 B of the line, lower half first
     - 470 ps
   * - host_rsp_last
     - out
     - 1
     - core_clk
     - second and last beat of the response
     - 470 ps
   * - host_rsp_status
     - out
     - 2
     - core_clk
     - OK, DATA_ERROR or READ_FAILED
     - 470 ps
   * - host_rsp_ready
     - in
     - 1
     - core_clk
     - the host takes a beat in this cycle
     - 470 ps

Decoder fill
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - fill_tvalid
     - in
     - 1
     - core_clk
     - a beat is offered
     - 530 ps
   * - fill_tdata
     - in
     - 256
     - core_clk
     - 32 B of the sector
     - 530 ps
   * - fill_tlast
     - in
     - 1
     - core_clk
     - beat 127, the last of the sector
     - 530 ps
   * - fill_tid
     - in
     - 5
     - core_clk
     - die of the read
     - 530 ps
   * - fill_tuser
     - in
     - 3
     - core_clk
     - [1:0] sector in page, [2] uncorrectable
     - 530 ps
   * - fill_tready
     - out
     - 1
     - core_clk
     - the block takes a beat in this cycle
     - 530 ps

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - core_clk
     - in
     - 1
     -
     - core clock, 850 MHz (100 MHz in shift)
     -
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
     - synchronized
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to core_clk in functional mode
     -
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
     - synchronized

Register ring
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - a packet arrives in this ring cycle
     - 4 ns
   * - ring_in_data
     - in
     - 48
     - ring_clk
     - packet
     - 4 ns
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - a packet leaves in this ring cycle
     - 4 ns
   * - ring_out_data
     - out
     - 48
     - ring_clk
     - packet
     - 4 ns

Scan
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 44 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - scan_en
     - in
     - 1
     - both
     - 1 selects shift, 0 in functional mode
     - 4 ns (shift)
   * - scan_in
     - in
     - 8
     - both
     - chain inputs
     - 4 ns (shift)
   * - scan_out
     - out
     - 8
     - both
     - chain outputs, tied low in the RTL
     - 4 ns (shift)

The south edge carries 710 signals and the west edge 119.

Encodings
---------

.. list-table:: flash_cmd_op
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Op
     - Meaning
   * - 0
     - READ
     - read the sectors of mask from page of die
   * - 1
     - SUSPEND
     - suspend the die's read before its data transfer starts
   * - 2
     - RESUME
     - restart the die's suspended read
   * - 3
     - CANCEL
     - end the die's read early

.. list-table:: flash_cpl_status
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Status
     - Meaning
   * - 0
     - DONE
     - final, the read ended normally
   * - 1
     - CANCELLED
     - final, the read ended on a CANCEL
   * - 2
     - ERROR
     - final, the read failed
   * - 3
     - SUSPENDED
     - the read was suspended and awaits RESUME (not final)

.. list-table:: host_rsp_status
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - line data
   * - 1
     - DATA_ERROR
     - the sector arrived with its uncorrectable flag, the data is as stored
   * - 2
     - READ_FAILED
     - the read ended in ERROR without the sector, the data is zero
   * - 3
     -
     - never sent

Flash command link
------------------

Commands leave at most one per cycle. Every command (any op) takes one credit
of its channel, die[2:0]. The block holds 4 credits per channel after a core
reset and sends nothing to a channel without a credit, so a channel never has
more than 4 commands that it has not returned a credit for. A sequencer
returns a credit with a pulse on its bit of flash_cmd_credit when it pops a
command from its FIFO. Several bits may pulse in one cycle.

Every command carries the read's die, page and mask. SUSPEND, RESUME and
CANCEL repeat those of the read they name. The block keeps these rules, which
a testbench can check:

* A die has at most one read in flight. A READ or RESUME for a die is sent
  only after the die's previous read has ended in a final completion and all
  of its listed sectors have filled, or in SUSPENDED.
* A READ has a non-empty mask.
* A die has at most one SUSPEND or CANCEL outstanding. A SUSPEND or CANCEL is
  outstanding from its sending until the read's next completion.
* CANCEL is never sent while a SUSPEND is outstanding on the die.
* SUSPEND is sent only for a prefetch read on which no host request waits,
  and only when a demand read of the die is waiting. A demand read is never
  suspended, and a die has at most one suspended read.
* CANCEL is sent only for a prefetch read on which no host request waits.
  A read is a demand read once a demand enqueue has marked it, also when the
  mark reaches it while its READ is on the way to the port.
* After SUSPENDED, the die's next READ is a demand read. When that read ends,
  the die's next command is RESUME of the suspended read if a host request
  waits on that read, also one that attached while the SUSPEND was
  outstanding. Otherwise every queued demand read of the die goes first, and
  the RESUME follows once none is queued. A suspended read is always resumed
  before it can be cancelled.

Flash completions
-----------------

Completions arrive at most one per cycle, with no ready. The block has an
8-entry completion FIFO and the sequencers share a credit count that starts at
8 after a core reset. A sequencer sends a completion only with a credit, and
the block pulses flash_cpl_credit once for every completion it pops from the
FIFO. A completion sent without a credit is an integration error. If it finds
the FIFO full it is lost.

Every READ or RESUME ends in exactly one of these: SUSPENDED, or one final
completion (DONE, CANCELLED or ERROR). A final completion's mask lists the
sectors of the read that were or will be sent on the fill stream, a subset of
the command's mask. An uncorrectable sector is still sent, with fill_tuser[2]
set. The final completion and the fill of its sectors may come in either
order. The sequencer ignores a SUSPEND, RESUME or CANCEL that names a die with
no matching read, sends no completion for it and returns its credit. It keeps
the order of one channel's commands.

.. list-table:: Effect of a completion
   :header-rows: 1
   :widths: 18 82

   * - Status
     - Effect
   * - SUSPENDED
     - Expected only with a SUSPEND outstanding. The read stops and its die
       sends the demand read. Any other SUSPENDED is a protocol error and is
       ignored.
   * - DONE, CANCELLED
     - The read ends when its listed sectors have filled. Requests waiting on
       the read are looked up again. A request for a requested sector that is
       not listed misses and becomes a demand read.
   * - ERROR
     - As DONE, except that requests for requested sectors that are not
       listed are answered READ_FAILED.

Prefetch hints
--------------

hint_ready is low in the cycle after every transfer, so hints are taken at
most one every two cycles. It is also low during a core reset and until both
the configuration has arrived and the 256-cycle clear of the hint table has
finished after it. It never depends on the state of the die queues. The block
accepts every hint offered while hint_ready is high and applies it by the
first of these rules that matches:

1. The sector is buffered or filling. Its deadline is extended, no read.
2. The die's in-flight read asks for the sector and no CANCEL is outstanding.
   The read's deadline is extended, no read.
3. The sector is in a queued entry whose read has been picked but not sent, or
   in the die's suspended read. That entry's deadline is extended, no read.
4. A queued, unpicked entry of the die with at least one sector has the same
   page. The sector joins it. The entry keeps the later deadline and the
   higher priority.
5. The die queue has a free entry. The hint becomes a new one-sector read.
6. The die queue is full (6 entries, all in use). The hint is dropped.

A hint's deadline is its arrival time plus its lifetime. A queued prefetch
whose deadline has passed is freed at most 6 + P cycles after ``now``
advances past it, where P counts the die's cycles in that time with a hint
or demand applied to it, a read of it retiring or a SUSPENDED for it. Until
then it can still be picked and sent. An in-flight prefetch read on which no
host request waits is cancelled when its deadline passes (if cancel_enable is
set), once the same scan reaches it, which takes up to another 6 + P cycles.
A suspended read is never expired.

With hint_enable = 0 every hint is still taken at the port, counted as
accepted and as dropped full, and has no other effect.

Host requests and responses
---------------------------

host_req_ready is high, and the block takes one request per cycle, except
during a core reset and until the configuration has arrived after it, while
10 or more buffer slots are locked by hits that have not been read out, and
while requests waiting on a finished read are being looked up again. Both
conditions act one cycle late, because ready comes from a flop. Misses never
hold the port. The host must not reuse a tag before the last beat of its
response.

Every request taken gets exactly one response of two beats with its tag: beat
2L of the sector first, then beat 2L+1 with host_rsp_last set. The two beats
of one response are consecutive on the port, and both carry the same status.
The second beat is valid in the cycle after the first is taken.
Responses to different tags may leave in any order.

* OK and DATA_ERROR responses carry the data of one complete fill of the
  sector that ended before the first beat. DATA_ERROR means that fill had its
  uncorrectable flag.
* READ_FAILED, with zero data, is sent only when a read of the sector that the
  request waited on ended in ERROR without the sector.

A request for a sector that is not buffered waits for a read of it to finish.
When none is in flight it becomes a demand read, which goes ahead of every
prefetch on its die and is never cancelled or refused for buffer space. The
block answers every request as long as host_rsp_ready is high often enough and
the sequencers and decoder keep their rules.

Decoder fill
------------

The fill stream follows AXI4-Stream. fill_tid is the die, fill_tuser[1:0] the
sector in page and fill_tuser[2] the uncorrectable flag, the same on every
beat of a sector (the block ORs it). The 128 beats of one sector are
contiguous, with fill_tlast on beat 127, and no beat of another sector comes
between them. fill_tvalid may drop between beats.

With no host reads the block takes one beat per cycle. fill_tready is low:

* during a core reset and until the configuration has arrived after it,
* in the cycle after the skid register has filled behind a waiting beat while
  the port register may still hold one, for example when host reads take the
  banks of waiting beats,
* while the first beat of a sector waits for a slot, which lasts while every
  slot is locked or filling, until a locked slot is read out, and can add a
  cycle when the chosen slot has just been taken.

The block counts beats from the last fill_tlast or core reset, so the beat
after a fill_tlast starts a sector and a sector ends at its fill_tlast. A
sector that no in-flight read of its die asks for, or whose slot was already
given, is taken in full and discarded.

A sector that its read asks for takes one of the 16 buffer slots with its
first beat. A slot can be taken while it is free, or while it holds a
complete sector that no hit has locked. A hit locks its slot from its lookup
until the second bank read of its line, which is made in the cycle before the
line's first beat can be on host_rsp, and during a response stall only while
the block holds fewer than three beats that the host has not taken. Of the
slots that can be taken, the first beat takes:

1. a free slot,
2. else a complete sector that is not fresh, the one with the earliest
   deadline,
3. else a complete fresh sector, the one with the earliest deadline,

with ties to the lower slot. A sector is fresh if, when its first beat took
the slot, its read was a demand read or had a waiting request, until a retire
of its die has been applied and no request waits to be looked up again. Its
deadline is its read's, extended by later hints for the sector. The ranking
is two cycles old: in cycle n the first beat takes the slot that ranked first
among those that could be taken in cycle n-2, if that slot can still be taken
in cycle n, and otherwise it waits and tries again in cycle n+1. A slot can
be taken from the cycle after the write of its last beat, or after the second
bank read that ends its last lock. So a first beat that finds every slot
locked or filling takes a slot two cycles after one can be taken at the
earliest, and then the best of those that could be taken two cycles before.
For example, when every slot was locked or filling and slot k is unlocked one
cycle before the previous sector's slot becomes complete, the waiting first
beat takes slot k whatever the ranks, and when both happen in the same cycle
it takes the better of the two.

Register ring
-------------

.. list-table:: Ring packet (48 bits)
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47]
     - 0 request, 1 response
   * - [46]
     - 1 write, 0 read
   * - [45:44]
     - status in a response: 0 OK, 1 CORE_IN_RESET, 2 NO_REGISTER, 3 never
       sent. Ignored in a request.
   * - [43:40]
     - node ID
   * - [39:32]
     - register address
   * - [31:0]
     - data: write data, or read data in a read response

The node takes a packet in every ring cycle with ring_in_valid high. A request
for another node ID, and every response, leaves unchanged on ring_out one ring
cycle later. A request for its own ID (RING_NODE_ID, 4'h1 by default) is
replaced by its response, with bit 47 set and the other fields kept:

* A configuration register, the ID register, or an unlisted or read-only
  target answers one ring cycle later, in the slot a forwarded packet would
  take.
* A counter read answers 5 ring cycles after the request while the core runs,
  and with CORE_IN_RESET one ring cycle after it while the ring side sees the
  core in reset. ring_out_valid stays low in between.
* A write response echoes the full written data, whatever its status. A read
  response carries the register, with unused bits 0. NO_REGISTER and
  CORE_IN_RESET read responses carry data 0.

The ring master keeps one transaction on the ring at a time and sends the
next request only after it has received the response. If it breaks this
rule, a request for the node that arrives while a counter read waits there is
forwarded unanswered, still a request, and the counter answer leaves in the
first ring cycle with no incoming packet.

A configuration write reaches the core as one whole copy of every
configuration register, within 8 ring cycles after its response leaves the
node. The core never uses a mix of old and new fields.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 26 8 10 14 34

   * - Addr
     - Name
     - Domain
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - ring
     - RO
     - 0x46525301
     - block and version
   * - 0x01
     - CTRL
     - ring
     - RW
     - 0x0000000F
     - [0] hint_enable, [1] suspend_enable, [2] cancel_enable (expiry),
       [3] pressure_cancel_enable
   * - 0x02
     - PREFETCH_LIMIT
     - ring
     - RW
     - 16
     - [4:0] slots that locked, filling and expected sectors may reach with a
       prefetch. 0 and values above 16 read as written and act as 16.
   * - 0x03
     - SCRATCH
     - ring
     - RW
     - 0
     - no effect
   * - 0x10
     - HINTS_ACCEPTED
     - core
     - RO
     - 0
     - hints taken at the port
   * - 0x11
     - HINTS_MERGED
     - core
     - RO
     - 0
     - hints applied by rules 1 to 4 of the hint section
   * - 0x12
     - HINTS_DROPPED_FULL
     - core
     - RO
     - 0
     - hints dropped by rule 6, or while hint_enable = 0
   * - 0x13
     - HINTS_DROPPED_PRESSURE
     - core
     - RO
     - 0
     - see below
   * - 0x14
     - HINTS_EXPIRED
     - core
     - RO
     - 0
     - see below
   * - 0x15
     - HINTS_REPLACED
     - core
     - RO
     - 0
     - hints whose live ID was reused
   * - 0x16
     - READS_ISSUED
     - core
     - RO
     - 0
     - READ commands sent (RESUME not counted)
   * - 0x17
     - SUSPENDS
     - core
     - RO
     - 0
     - SUSPEND commands sent
   * - 0x18
     - CANCELS
     - core
     - RO
     - 0
     - CANCEL commands sent
   * - 0x19
     - HOST_REQUESTS
     - core
     - RO
     - 0
     - requests taken at the port
   * - 0x1A
     - HOST_HITS
     - core
     - RO
     - 0
     - lookups that hit a buffered sector, including the second lookup of a
       waiting request
   * - 0x1B
     - HOST_ERRORS
     - core
     - RO
     - 0
     - responses with DATA_ERROR or READ_FAILED
   * - 0x1C
     - SECTORS_FILLED
     - core
     - RO
     - 0
     - sectors stored in the page buffer (discarded sectors not counted)
   * - 0x1D
     - DEMANDS
     - core
     - RO
     - 0
     - demand enqueues accepted by a die queue (release 1.2 on, see below)

Counters are 32 bits, wrap and clear on a core reset. CTRL keeps bits [3:0]
and PREFETCH_LIMIT bits [4:0], and their higher bits read as 0. A write to ID
or a counter (in or out of core reset), and any access to an unlisted
address, answers NO_REGISTER and changes nothing. A counter read returns the
counter's value at one cycle between the request's arrival and its response.

Counters lag their events by a few core cycles, because every event passes a
register on the ungated clock. HINTS_EXPIRED and HINTS_DROPPED_PRESSURE are
counted one or more cycles after the event, and expired counts from many
dies wait in a backlog that drains at up to 15 per cycle. A burst of expiries
holds at most 32 x 6 x 7 = 1,344 counts, so every counter is exact 100 core
cycles after the last event.

HINTS_DROPPED_PRESSURE adds the hint count of a queued prefetch entry replaced
by a demand, the hint count of a read cancelled for buffer pressure (when its
CANCEL is sent), and one for each prefetched sector evicted from the buffer
before its deadline. HINTS_EXPIRED adds the hint count of a queued entry freed
at expiry and of a read cancelled at expiry (when its CANCEL is sent). The
hint count of an entry is the number of hints applied to it by rules 4 and 5,
saturating at 7, and is 0 for an entry that a demand allocated.

A hint ID is live while its last hint has an entry (it was applied by rule 4
or 5) and its deadline has not passed. When a live ID is reused, HINTS_REPLACED
counts one, and the older hint's entry is freed if that hint created it, no
other hint joined it, it is still queued and unpicked and no host request
waits on it. Otherwise the entry stays. The freed entry counts no hints.

DEMANDS counts one for every demand enqueue that a die queue accepts: a new
entry, a merge into a queued entry, a suspended, picked or issued read of the
page marked as demand, or a queued prefetch entry replaced by the demand. A
request makes an enqueue at every lookup that misses, so a request that waits
and misses again when it is looked up after its die's read ends enqueues and
counts again, as HOST_HITS counts the second lookup. A request that hits, or
that waits on a read that holds its sector, counts nothing. An enqueue that
the die refuses, because every entry is a demand, issued, suspended or picked,
counts nothing, and the request counts when a later enqueue of it is
accepted.

For example, with suspend_enable = 0, a request for a sector of page A of an
idle die and then one for page B of the same die count 2 at their lookups,
and A's read goes out. When A's read ends, the waiting requests are looked up
again in tag order, one per cycle, while the die's next read (B) is picked
and sent. If B's request has the lower tag it is looked up before B's read is
in flight, misses again and counts 1 more, so the example counts 3. If A's
request has the lower tag, B's lookup can find B's read already in flight
and count nothing, so the example counts 2 or 3. Each request hits when the
read of its sector ends.

Release 1.1 has no DEMANDS register and answers NO_REGISTER at 0x1D. Reads
and writes of 0x1D otherwise follow the rules for counters above, and 0x1E to
0xFF stay unlisted.

Configuration effects
~~~~~~~~~~~~~~~~~~~~~

* hint_enable = 0 drops every hint at the port (see Prefetch hints).
* suspend_enable = 0 stops new SUSPEND commands. A demand then waits for the
  die's read to end.
* cancel_enable = 0 stops CANCEL at expiry. pressure_cancel_enable = 0 stops
  CANCEL under buffer pressure.
* A prefetch READ or RESUME is sent only while the slots locked, the slot
  filling, the sectors expected from reads in flight and the new read's
  sectors together stay within PREFETCH_LIMIT. Lowering the limit cancels
  nothing by itself. A prefetch held back by the limit never holds a demand
  read of its die, which takes the refused READ's place in the pick register
  and goes ahead of a refused RESUME.

Requests on one address or resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Hint for a sector in an open queued entry of its page
     - Refresh of that entry, no second read. Counted as merged.
   * - Hint for another sector of a page with an open entry
     - The sector joins that entry's read. Counted as merged.
   * - Hint for a sector of a picked entry not yet sent
     - Refresh of that entry's deadline. Another sector of the same page takes
       a new entry. Counted as merged in the first case.
   * - Hint that arrives while its page's entry is being picked
     - The die registers no pick in the cycle it applies a hint. A hint
       applied before the pick joins the entry. One applied after it never
       joins the picked read. A sector in the picked mask refreshes the
       entry, and any other sector takes a new entry.
   * - Hint for a sector in flight
     - Refresh of the read's deadline, no read. With a CANCEL outstanding the
       hint is applied as if the sector were not in flight.
   * - Hint for a sector of a suspended read
     - Refresh of the suspended read's deadline, no read.
   * - Hint for a buffered or filling sector
     - Refresh of the slot's deadline, no read.
   * - Hint whose ID is still live
     - The new hint is applied normally and the old one is replaced (see
       Register map).
   * - Hint for a full die queue
     - Dropped and counted. hint_ready is not affected.
   * - Hint and demand in one cycle
     - The hint goes first. A demand is applied only in a cycle in which no
       hint, for any die, is being applied or refreshing a slot.
   * - Host request for a buffered sector
     - Hit. First beat 4 cycles after the request when the response path is
       free.
   * - Host request for a filling sector, or one requested by the read in
       flight
     - Waits until the read ends, then hits.
   * - Host request for a sector whose read has a CANCEL outstanding
     - Waits until the read ends. Hit if the sector was sent, else a demand
       read of it.
   * - Host request for a sector of a suspended read
     - Waits. The suspended read becomes a demand read, so its RESUME is never
       refused and it is not suspended again. Hit after the resumed read
       ends. The same holds for a request that attaches to the read while its
       SUSPEND is outstanding.
   * - Host request that misses while the die queue is full
     - Replaces the lowest-priority (then oldest) queued, unpicked prefetch
       entry. If every entry is a demand, issued, suspended or picked, the
       request waits for the die's next read to end and tries again. The port
       is not held.
   * - Several requests for one line or sector
     - Each is answered on its own. Their order is free.
   * - Slots that become usable while a first beat waits for one (every slot
       was locked or filling)
     - The beat takes a slot two cycles after the first one can be taken at
       the earliest: the best, in the order given under Decoder fill, of
       those that could be taken two cycles before. A slot that became usable
       later is not considered, even if it ranks higher.
   * - Request that hits a slot in the cycle the fill chooses that slot
     - The fill takes the slot. The request is looked up as if the old sector
       were not buffered, so it waits or misses.
   * - A sector held in two slots (after a hint re-reads a sector of a read
       being cancelled)
     - A lookup uses the lower slot. Both hold the same sector.
   * - Fill write and host read on one bank in one cycle
     - The read goes first. The beat waits, and fill_tready drops if the skid
       buffer is full. Nothing is lost.
   * - Lock threshold (10 slots locked)
     - host_req_ready falls within one cycle. The two requests already taken
       may lock two more. Requests looked up again are not held and can lock
       all 16 slots, and a new sector then waits at its first beat until a
       slot is read out.
   * - SUSPEND crosses the read's final completion
     - The read ends on the final completion. The demand read goes out, no
       RESUME follows, and the sequencer ignores the SUSPEND.
   * - CANCEL crosses the read's final completion
     - The read ends on the final completion and the sequencer ignores the
       CANCEL.
   * - CANCEL wanted while a SUSPEND is unanswered
     - Not sent. After SUSPENDED the read is resumed first and may be
       cancelled after the RESUME. After a final completion no CANCEL is sent.
   * - CANCEL and SUSPEND wanted for one read at once
     - The CANCEL is sent.
   * - Read that ends, gains a waiting request or becomes a demand read while
       its SUSPEND or CANCEL is on the way to the port
     - The command is not sent if this happens before the command register is
       loaded. A SUSPEND already sent is answered as usual, and a SUSPENDED
       is accepted even for a read that became a demand read meanwhile.
   * - ERROR with an empty mask
     - The read ends at once. Every request waiting for one of its sectors is
       answered READ_FAILED. Other requests waiting on the die are looked up
       again.
   * - ERROR without some requested sectors
     - Requests for the missing sectors are answered READ_FAILED. Requests
       for the listed sectors hit after they fill.
   * - DONE or CANCELLED without some requested sectors
     - Requests for the missing sectors become demand reads.
   * - Host request in the cycle its die's read ends
     - A request that waits on the read up to the cycle in which the read's
       end reaches the lookup is looked up again with it, or answered
       READ_FAILED. A request that misses in that cycle makes a demand read
       as any miss. None is left waiting.

Resets
------

Each reset is active low and may start at any time. The minimum length of
either reset is 80 ns (8 ring cycles, or 68 core cycles). The specification
derives it.

.. list-table:: Ports while a reset is in force
   :header-rows: 1
   :widths: 28 36 36

   * - Port
     - core_rst_n low
     - ring_rst_n low
   * - hint_ready, host_req_ready, fill_tready
     - 0 within 4 core cycles, and until the configuration has arrived after
       the reset (hint_ready also until the hint table is cleared)
     - unchanged
   * - flash_cmd_valid, flash_cpl_credit
     - 0 within 4 core cycles
     - unchanged
   * - host_rsp_valid
     - 0 within 4 core cycles. A response cut off by the reset is not
       finished.
     - unchanged
   * - flash_cpl_valid, flash_cmd_credit
     - ignored
     - unchanged
   * - ring_out_valid
     - unchanged. Counter reads answer CORE_IN_RESET while the ring side
       sees the core in reset.
     - 0, and ring_in is ignored
   * - configuration
     - kept in the ring registers
     - returns to reset values
   * - counters
     - cleared
     - kept

A core reset abandons every request, hint and read that the core holds.
Requests taken before it are never answered. The sequencers and the decoder
are reset with core_rst_n and send nothing of a read accepted before it (see
the integration notes).

.. list-table:: First access after a reset
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Outcome
   * - core alone
     - host_req_ready and fill_tready rise within 8 ring cycles (80 ns) of
       core_rst_n rising, once the configuration copy has landed. If a ring
       reset starts before the copy has landed, they rise within 8 ring
       cycles of ring_rst_n rising. hint_ready
       rises when the hint table has also been cleared, within 260 core
       cycles (306 ns) of core_rst_n rising. An access offered in the first
       cycle after the reset waits for ready.
       The block is then empty: every request misses, the command credits
       are 4 per channel and the completion credits 8. Counters read 0 plus
       the new traffic.
   * - ring alone
     - The core ports never stop. The configuration returns to reset values
       in the core within 8 ring cycles of ring_rst_n rising. A packet in
       the first 3 ring cycles after the release may be lost or handled. From
       the fourth ring cycle on, every packet is taken.
   * - both together
     - As a core reset alone, with the 8 ring cycles counted from the later
       of the two releases. The configuration is the reset values.

A counter read that reaches the node within 3 ring cycles of a core_rst_n
edge may be answered either way, CORE_IN_RESET or OK with a count. A counter
read still waiting when the ring side sees a core reset is answered
CORE_IN_RESET at once, unless its count already crossed, in which case it
answers OK with the value from before the reset. A counter read cut by a ring
reset gets no answer.

Rates and latency
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Figure (rates run)
     - Measured over
     - Bound
   * - hint_interval_cycles
     - back-to-back hints
     - at most 2.0
   * - host_req_interval_cycles
     - 16 back-to-back requests, hits on four buffered sectors mixed with
       misses, host_rsp_ready high
     - at most 1.0
   * - fill_bytes_per_cycle
     - 8 back-to-back sectors, no host reads
     - at least 32
   * - hit_bytes_per_cycle
     - 64 back-to-back hits, no fill
     - at least 32
   * - hit_first_beat_cycles
     - worst uncontended hit, from the request's transfer to the first beat,
       idle start included
     - at most 5 (4 by design)

Only the rates run prints these figures. Sustained hits are bounded by the
response port at one 64 B line every two cycles. Requests are taken at one
per cycle, and the pending table absorbs bursts.

The 12-entry derivative
-----------------------

Release 1.4 builds the same function with 12 entries per die queue, for
controllers whose array reads keep more prefetches waiting per die. Its pins,
pin order, encodings, register map and reset rules are those of release 1.2.
Everything above holds with the figures of this table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 6 entries (releases 1.1 to 1.3)
     - 12 entries (release 1.4)
   * - entries per die queue, full queue in rule 6
     - 6
     - 12
   * - entries in the block
     - 192
     - 384
   * - expiry scan length: an expired queued prefetch is freed, and an
       expired in-flight read is cancelled, at most this + P cycles after the
       deadline passes
     - 6
     - 12
   * - counts that one burst of expiries can hold in the backlog
       (32 x entries x 7)
     - 1,344
     - 2,688
   * - every counter is exact this many core cycles after the last event
     - 100
     - 200
   * - entry index on the internal update and clear paths
     - 3 bits used of 4
     - 4 bits
   * - payload stores (256x64 each)
     - 1
     - 2

The backlog drains at 15 counts a cycle, so a full burst of 2,688 counts,
which arrives over the 12 cycles of one scan, is counted within about 180
cycles of the last expiry. The bound of 200 cycles leaves the register
stages of the event path and the snapshot in hand.

Entry e of die d keeps its payload word in store e / 8 at word
d x 8 + (e mod 8). Store 0 holds entries 0 to 7 of every die and uses all
256 words, and store 1 holds entries 8 to 11 and uses 128 of its 256 words.
A store is enabled only in a cycle that writes or reads it, so neither is
enabled in idle, and store 1 only while some die holds more than 8 entries.
After a core reset both stores are cleared with the hint table, and
hint_ready stays low until the 256-cycle clear has ended, as at 6 entries.

A replacement (a live hint ID reused) reads the old entry's payload word in
one store, while the allocation of the hint two cycles ahead writes its word
in the same or the other store. Both outcomes are as at 6 entries: the old
entry is freed exactly when the rules of HINTS_REPLACED say so, whichever
stores the two words are in.
