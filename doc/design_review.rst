Design review
=============

The architecture was reviewed twice before its RTL. The first review worked
from the requirements and the plan alone. It took concrete cases through the
plan step by step, recomputed the area, pin and timing budgets, and reported
only faults that it could show with a failing case. The plan was changed for
each of them. The second review covered the architecture as changed, in the
same way, and found four more cases. The DEMANDS counter of release 1.2 and
the 950 MHz grade of release 1.3 each had a review of its own.

Severity is high where the fault breaks a requirement, loses data or hangs,
medium where it misses a target or would cost a redesign later, and low
otherwise. The last column names the testbench run, model or flow run that
covers the case. The testbench runs are listed in the specification, section
Verification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four merged page reads fill all 16 slots. Admission counted buffered
       sectors, so no prefetch was issued again. A demand fill found no
       victim, because only prefetched sectors could be evicted. A queued hit
       held no lock, so a fill could overwrite the slot it was about to read.
     - high
     - A slot is locked from the lookup hit to its second bank read, for
       queued hits and replays too. The victim is a free slot, else the
       unlocked complete sector with the earliest deadline. Admission counts
       locked, filling and expected sectors. The bound of 12 locked slots
       given with this fix did not hold (S1).
     - +test=pressure (16 slots filled by prefetch, then more hints, slot
       reuse with host_rsp_ready stalled), +test=full_load, the lookup
       pipeline model
   * - R2
     - A prefetch read ends and its DONE is on the way when a miss sends
       SUSPEND. No SUSPENDED comes, the demand read never goes out and the die
       hangs. A CANCELLED for a stray CANCEL could retire the die's next read.
     - high
     - A final completion ends any SUSPEND or CANCEL wait, and no RESUME
       follows. The sequencer ignores SUSPEND, RESUME and CANCEL with no
       matching read and keeps the order of a channel's commands. The die
       number is the read's tag.
     - the read life cycle model (SUSPEND and CANCEL each crossing DONE),
       +test=suspend_cancel
   * - R3
     - Clock gate enables were chained through flops behind their parent
       gates. From idle each level opened one cycle after its parent, so the
       first hit beat came in cycle 6 or 7 against 5, a hint taken while idle
       reached stages with no clock, and the gated core half of the ring
       crossing never acknowledged.
     - high
     - Every hierarchical enable is a flop on the ungated clock, fed from the
       port handshakes and the units' pending work. Bank enables come from
       the line bits of the request. The core half of the ring crossings runs
       on the ungated clock.
     - +test=rates (hit_first_beat_cycles and a hint from idle), +test=idle
       (ring read while idle)
   * - R4
     - Under full load every die queue holds 8 prefetch entries, so a miss
       had no entry. Dropping it left its tag unanswered, and holding the
       port blocked every hit for the length of a page read.
     - high
     - A demand replaces the die's lowest-priority queued prefetch entry. If
       every entry is a demand, the waiter retries at its next replay and the
       port is not held.
     - +test=pressure (12 misses to one die under full load)
   * - R5
     - A pick is registered and a hint for another sector of the page merges
       one cycle later. The READ leaves without that sector and the hint is
       lost.
     - high
     - An entry is closed to merges from the cycle its pick is registered.
       Later hints refresh sectors already in its mask or take a new entry.
     - +test=pressure (a hint for the picked page in each cycle around the
       pick), mutants
   * - R6
     - A core reset alone broke the credit link. Completions in the FIFO
       lost their credits, the channel counters restarted full while
       commands were still queued, and fill beats of a read from before the
       reset were taken as a new read's data.
     - high
     - The sequencers' link logic and the decoder's output stage are reset
       with core_rst_n (integration notes). The testbench's partner models
       obey this and assert that nothing from before the reset arrives.
     - +test=resets (core reset alone in mid-traffic at minimum length, and
       the first access after it)
   * - R7
     - A core reset alone returned the shadows to their defaults while the
       ring kept the written values. A core reset of 16 cycles (18.8 ns) ended
       before the ring side saw it, so a counter read was served from cleared
       counters with status OK.
     - high
     - Each reset is synchronized into the other domain and clears both
       halves of every crossing. The minimum length is 8 ring cycles (80 ns).
       A full configuration copy follows every core reset, and the ports stay
       not ready until it lands.
     - +test=resets (each reset alone and both together at minimum length,
       in each cycle of a crossing transfer, from a random start state)
   * - R8
     - A suspended read kept its in-flight entry. With all 32 in use a demand
       read had no entry, and a 33rd live read overflowed the 5-bit tag and
       the 32 comparators.
     - high
     - A suspended read returns to its queue entry. The in-flight entry is
       per die and is reused by the demand read, then by RESUME.
     - the read life cycle model, +test=suspend_cancel (suspend under full
       load)
   * - R9
     - A host request attaches to a read whose CANCEL is on the way. The
       CANCELLED mask leaves out the request's sector, which never fills, and
       the request waits forever.
     - high
     - A read with a CANCEL outstanding counts as a miss. Waiters replay when
       the read retires and become demand reads if the sector is still
       missing.
     - the lookup pipeline model, +test=suspend_cancel (cancel against hit)
   * - R10
     - With vertical M9 straps under a checkerboard of bumps, a column of
       bumps alternates VDD and VSS, so half the bumps have no strap of their
       own net at their centre. Scaled to the bank row's 1.2 W/mm2, centre
       feeds give about 4% drop against 2.4%.
     - medium
     - VDD and VSS straps interleave on M8 and M9 at a pitch below the 20 um
       pad. Each bump is fed where its own net's M9 straps cross its pad. An
       early drop estimate is made at placement.
     - early IR estimate after placement, sign-off IR on +test=full_load
   * - R11
     - Entry flops alone were 14,600 (256 entries of 57 bits). The 9,000 um2
       then planned for cells left 1,800 um2 for 30,000 other cells, and the
       west region could not hold the die queues at a workable density.
     - medium
     - Unit budgets are checked against flop bits. The outline comes from the
       measured area (estimate 11,500 um2, core about 408 x 163 um). The die
       queues take the west band and the north-west corner. ENTRIES_PER_DIE
       is set from the measured count. The trial synthesis gave 94,354 cells
       and about 16,500 um2 of scan cells, so ENTRIES_PER_DIE is 6 and the
       die is 444.15 x 177.66 um (see the specification, section Sizing).
     - first synthesis (cells and flops per unit), placement density map
   * - R12
     - Hold at the SRAM inputs and on scan had no budget. The 2,276 fakeram
       inputs need 50 ps of hold at the fast corner against about 35 ps of
       clock-to-output, and scan adds its own. 10,000 to 17,000 hold buffers
       would pass the repair limit and crowd the channels.
     - medium
     - SRAM clock pins are fed ahead of their input registers by at least
       30 ps at the fast corner. Hold buffers are counted by class and kept
       within the channel budget. Delay cells are allowed where needed.
     - first clock tree run (hold buffers by class), hold at the fast corner
       at sign-off
   * - R13
     - ready comes from a flop and a miss is known one cycle after the
       request, so a request taken behind a miss that held the port had
       nowhere to go.
     - medium
     - The port is held only on the lock count, with a margin of two
       requests. Misses never hold the port, because every tag has its own
       pending entry.
     - +test=pressure (back-to-back requests at the lock threshold)
   * - R14
     - The kit's fakeram Verilog models OR each write into the old word, so
       slot reuse in simulation reads back mixed data.
     - medium
     - The project has its own behavioural models of both macros, named in
       the sign-off configuration.
     - +test=pressure and +test=full_load on those models
   * - R15
     - Sign-off adds the SRAM power figures to the macros' own Liberty power,
       so the SRAM power in the IR analysis is above the 4.0 and 1.5 mW
       estimates.
     - low
     - None. The figure errs on the safe side by at most the Liberty clock
       power of a gated bank, and the IR report says so.
     - note in the IR report

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - One read with 32 waiters retires while host_rsp_ready is low. Replays
       do not pass the port, so they lock all 16 slots, and the next fill
       finds no victim. The bound of 12 locked slots does not hold.
     - high
     - A fill waits at a sector's first beat, with fill_tready low, until a
       victim exists. Locked slots drain through the response port without
       needing a fill. The 12-slot bound is removed from the specification.
     - the lookup pipeline model, +test=pressure (32 waiters with
       host_rsp_ready low and a fill behind them)
   * - S2
     - SUSPEND and then CANCEL are outstanding for one die. The sequencer
       answers SUSPENDED and the demand read goes out. The CANCELLED that
       follows names only the die, so it ends the demand read, whose data is
       then stored under the wrong read.
     - high
     - A die has at most one SUSPEND or CANCEL outstanding. A CANCEL is held
       until the SUSPEND is answered, and a suspended read is resumed before
       it can be cancelled.
     - the read life cycle model, +test=suspend_cancel
   * - S3
     - A read ends in ERROR without a requested sector. Its waiter replays,
       misses and makes a demand read, which fails the same way. The read is
       retried forever and the host gets no response.
     - high
     - Waiters on requested sectors missing from an ERROR mask are answered
       READ_FAILED. The die's other waiters replay.
     - +test=errors, the read life cycle model
   * - S4
     - A core reset alone arrives while a read is accepted, suspended or
       being decoded. After the reset its completion or fill beats arrive
       and are stored as a sector of a new read.
     - high
     - Integration requirement: core_rst_n makes the sequencers and the
       decoder abandon every accepted, suspended or decoding read and send
       nothing of it after the reset. The testbench's partner models keep
       their die operations running across a link reset and assert that
       nothing stale is sent.
     - +test=resets

Release 1.2 review
------------------

The DEMANDS counter of release 1.2 was reviewed on the requirements, its
plan and the released design, by reading only, in the same way. Each case
was checked against the RTL or a run of the sign-off lock before the plan
was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A waiting request whose lookup misses again when its die's read ends
       enqueues a second demand, because the pending table asks for an
       enqueue on every miss and leaves a refused one to the next lookup. A
       count of one per request is then wrong: two misses for two pages of
       one die with suspend_enable = 0 give 2, and each replay that misses
       adds one.
     - high
     - DEMANDS counts accepted demand enqueues, second lookups included, as
       HOST_HITS counts second lookups. A refused enqueue counts nothing.
       The interface specification and the reference model say so, with
       the tag order that decides the two-page example.
     - ``+test=victims +then=demands`` against the model: the two-page case
       both ways, the full-queue refusal, a core reset
   * - E2
     - With no locked limits of its name, the ECO configuration passes the
       lock with any limits that it includes.
     - medium
     - A locked ``signoff/frs_eco.limits.toml``, equal to the block's, which
       the ECO configuration includes.
     - the sign-off lock of frs_eco
   * - E3
     - An ECO configuration with only limits, design, files and crossings
       drops the scan entry, the lockup latch allowance and mode shift. The
       equivalence checks then compare scan_out, which the RTL ties low, the
       structure check fails on the lockup latches, and hold in shift is
       never timed.
     - high
     - ``signoff/frs_eco.toml`` carries every table of ``signoff/frs.toml``
       but design and files, and adds its frozen table and goals.
     - the ECO's sign-off run
   * - E4
     - Each new flop joins the nearest chain, and chains are stitched by
       horizontal bands, so all new flops land in one or two chains, which
       end up 16 to 33 flops longer than the others.
     - high
     - The new flops join the chains of their bands, then the surplus moves
       band by band: at each boundary a few flops move from the tail of one
       chain to the head of the next, or back. The 34 new flops give 4 x
       2,746 and 4 x 2,745.
     - the scan chain length check and scan shift through every chain on
       the ECO layout
   * - E5
     - Repairing hold on the touched paths alone misses the ends that the
       reroute moves: the clock leaves that gain sinks and the wires beside
       the patch, where release 1.1 left ends at 6.0 to 6.2 ps of hold.
     - medium
     - After the incremental route, hold is repaired over every end to the
       6 ps margin on sign-off's extraction, and its buffers count in the
       ECO's added cells and against the 1,000 hold buffers.
     - the ECO's hold goals in both modes at FF

Release 1.3 review
------------------

The 950 MHz grade of release 1.3 was reviewed on the requirements, its plan
and release 1.2's figures, in the same way. It found that the leakage budget
and the bench's clock of the plan did not hold at the new period, and three
smaller cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - SLVT was priced from single gates. At the limit of 28% SLVT cells it
       may add 1.4 to 2.8 mW, which takes idle to 15.1%, and LVT swaps were
       not priced at all.
     - high
     - Swaps are priced from release 1.2's per-instance leakage, capped by
       the idle headroom and the 28% limit. Release 1.2's layout is timed at
       1.052 ns first. The partial ratio measured at 1.052 ns then made
       partial the binding limit, with 0.36 mW of added leakage.
     - the grade's own idle and partial power checks, the grade start record
       (``runs/grade_start.rst``)
   * - G2
     - Sign-off's power check runs the core clock at the SDC's period,
       within 1%, but the bench defaults to 1.176 ns. With release 1.2's
       workload the grade's power and IR checks fail, or measure the
       activity of 850 MHz.
     - high
     - ``+period_ns=1.052`` on every run of the grade's design description,
       and the locked workload ``test=full_load,period_ns=1.052``.
     - sign-off's bench and power checks of frs_950
   * - G3
     - Gating checks at placement with ideal clocks give each enable the
       whole period. After the tree the enable flop, a leaf of the ungated
       clock, launches later than the gate's clock pin by the tree below
       the gate.
     - medium
     - The gates take the latencies of release 1.1's tree at placement
       (``constraints/frs_950/tree_latency.sdc``), and lose them when the
       constraints are read again after the clock tree.
     - gating slack in the grade's sign-off run, the layout record
       (``runs/grade_layout.rst``)
   * - G4
     - A minimum reset of 68 core cycles is 71.5 ns at 950 MHz, under 8
       ring cycles.
     - low
     - 80 ns, 8 ring cycles or 77 core cycles, in the grade's documents.
       The bench's resets are 80 ns at either grade.
     - the reset runs of the bench at 1.052 ns (+test=resets, seeds 4 and
       14)
   * - G5
     - The grade's chains do not have release 1.1's lengths, and a lifetime
       unit is 10.5% shorter in ns.
     - low
     - The integration notes say so (section Release 1.3). The chains are
       balanced over the grade's own flops.
     - the own chain length check and scan shift on the grade's layout

Release 1.4 review
------------------

The plan of the 12-entry derivative was reviewed on the requirements, its
plan and the earlier releases' figures. The review recomputed the outline,
the SRAM power for IR, the bump count, the comparator count, the age
matrix and the pin pitch on the longer edge, and found them right. It noted
without a figure that the bench's 12 runs and 40 seconds are already taken
at 6 entries.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Copying the hint intake's H2 registers shortens only the outbound
       leg of the hint path. The return leg, from a die's compare through
       the OR over 32 dies into the entry index, record_valid and the
       dropped-full event, already read -54 ps at 6 entries. Registering
       the answers moves the allocation write into the next hint's
       replacement read, and with one address for both stores hint A
       allocating entry 9 while hint B reads entry 2 would write A's word
       into store 0.
     - high
     - Both legs are cut in the derivative's RTL patch (plan, Release
       1.4, Timing): a bus copy per die, and each die's answer registered
       and taken in H3. The allocation write stays in H4, so it never
       shares a cycle with the next hint's replacement read, and the stores
       keep one address.
     - trial placement by class (``runs/deep_trial.rst``); the bench's
       back-to-back hints with allocation and replacement in the same and
       in different stores, against the model
   * - D2
     - CI left the derivative, the only level with a new outline, eleven
       macros, new pin positions and new chains, out of placement, so a
       pin script change that broke its sides would land unseen. CI was
       planned at about 40 minutes.
     - medium
     - CI places the derivative with equivalence of the placed netlist,
       the early sign-off run and the floorplan check, whose bad case moves
       a pin out of order on the derivative's own layout. Levels run side
       by side.
     - CI's measured time on landing; ``make deep-check-floorplan``
   * - D3
     - The counters are specified exact 100 cycles after the last event,
       from a backlog bound of 1,344 counts. At 12 entries the bound is
       2,688, which drains in about 180 cycles.
     - low
     - The derivative's figures say 200 core cycles (interface
       specification, The 12-entry derivative).
     - the bench case with every entry holding 7 hints and one deadline,
       HINTS_EXPIRED read at 100 and at 200 cycles
   * - D4
     - Release 1.2's full load never holds more than about 8 entries in a
       die, so store 1 would never be enabled and full-load power and IR
       would measure the 6-entry operating point.
     - medium
     - The derivative's full load scales its pages with the entry count
       and lengthens the array time until every die holds 12 entries, and
       prints the peak occupancy per die. The own checks require 12 in every
       die and store 1 enabled.
     - the full-load run, the own power check, sign-off's power and IR
       checks of frs_deep
