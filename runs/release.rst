Release run
===========

``signoff-4`` is the release run of release 1.0: ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit a22f97e with an empty build folder, from synthesis to GDS (layout
``route-9``) and the full sign-off run at 8 threads, then the project's own checks and their bad
cases, then ``make handoff``, ``make clock-insertion`` and ``make picture`` in the same checkout.
``make signoff`` took 83 minutes (synthesis and layout 6, sign-off 53, the own checks and their
bad cases the rest), with 15.7 GB at its peak, and exited 0. Verdict::

  PASS  slack        36 of 36 items passed, 804 s
  PASS  electrical   13 of 13 items passed, 799 s
  PASS  gatesim      24 of 24 items passed, 2252 s
  PASS  drc          3 of 3 items passed, 3034 s
  PASS  mutants      2 of 2 items passed, 3204 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS frs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole list is in ``runs/excerpts/signoff-4.txt``.

Own checks::

  PASS gated_flops: 98.83% (target >= 92%) 256 not gated, 0 untraced
  PASS slvt_cells: 13.40% (target <= 28%) 15060 of 112349 cells
  PASS outline: ratio 2.500, utilization 52.7% at floorplan, 55.6% final
  PASS scan_shift: 8 of 8 chains pass, lengths 2733/2733/2733/2732/2732/2732/2732/2732
  PASS reset_x: all control outputs known, 400 cycles after 80 ns resets
  PASS idle_power: 10.7% (target <= 15%) 3.030 of 28.241 mW with parasitics; 12.0% without
  PASS partial_power: 39.7% (target <= 45%) 11.209 of 28.241 mW with parasitics; 39.9% without
  PASS idle_sram_enables: 0 enabled cycles (target 0) 10 macros counted

Each check then failed on its bad input, as it must (``runs/excerpts/own-checks-signoff-4.txt``).
``make handoff`` in the same checkout wrote every view, and its manifest ends with "The power and
drop reports were signed off on this frs.def."

Attempts
--------

Two earlier attempts at this run, both on commit aea3d4c, gave no release.

- The first ran out of disk space during sign-off (``No space left on device``): gatesim, power,
  ir, parasitics, slack and eight more checks could not run and reported ERROR. We removed old
  build folders and started again.
- The second had a power recovery step on the routed design, which swapped
  13,245 cells from SLVT to LVT and 12,585 from LVT to RVT while keeping 25 ps of setup slack. It
  failed the electrical check at SS in both modes::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 40 pins over; worst load_slew21013/Y 0.366 ns (at most 0.32),
                 load_slew21063/Y 0.3561 ns (at most 0.32)

  The step had checked setup slack alone, and buffers that had gone to RVT could no longer drive
  their loads within 320 ps. It was taken out, and the third attempt is ``signoff-4``.

Before the release run, the same layout, built by the same scripts in the working folder, went
through every check of sign-off but bench, coverage, mutants and gatesim, in a run with ``--only``.
All passed except goals, which lacked the bench's figures.

Figures against signoff-3
-------------------------

==========================================  ==================  ==================
figure                                      signoff-3           signoff-4
==========================================  ==================  ==================
commit, layout                              f3f1e06, route-8    a22f97e, route-9
setup slack, func, SS / TT / FF (ps)        +59 / +202 / +278   +47 / +192 / +267
hold slack, func, SS / TT / FF (ps)         +20 / +18 / +10     +11 / +9 / +2
setup slack, shift, SS (ps)                 +414                +445
hold slack, shift, FF (ps)                  +10                 +2
SRAM clock leads, FF (ps)                   38 to 78            34 to 71
clock skew (ps)                             35                  33
port register skew, FF (ps)                 22                  18
clock slew, TT (ps)                         28.3                26.4
mean clock arrival, core_clk, SS / FF (ps)  413 / 253           412 / 250
synthesized cells                           95,188              95,188
placed cells                                120,795             112,349
cell area (um2)                             19,297              18,633
utilization after layout                    56.7%               55.9%
hold buffers: scan, SRAM inputs, other      6,783, 26, 2,343    207, 0, 498
wire length (um)                            1,300,167           1,302,308
full-load power, SS (mW)                    67.4                67.9
of it macros, estimate (mW)                 47.0                47.0
of it leakage (mW)                          2.54                3.23
static drop VSS / VDD                       1.70% / 1.29%       1.70% / 1.44%
SLVT share of cells                         5.09%               13.40%
flops behind clock gates                    98.83%              98.83%
idle / full load, with parasitics           8.9% (a)            10.7%
idle / full load, without parasitics        9.8%                12.0%
partial / full load, with parasitics        40.2% (a)           39.7%
partial / full load, without parasitics     40.4%               39.9%
full-load cell power with parasitics (mW)   27.48 (a)           28.24
full-load cell power without (mW)           22.76               23.63
coverage, lines / branches                  99.54% / 98.53%     99.69% / 98.71%
mutants, all / control                      93.3% / 90%         96.7% / 95%
bench runs                                  15 items            16 items (run victims added)
router violations, DRC violations           0, 0                0, 0
die area (um2)                              78,908              78,908
==========================================  ==================  ==================

(a) Measured after ``signoff-3`` by the new power check, on the netlist and SPEF of ``signoff-3``.

Sign-off paths
--------------

``runs/excerpts/paths-signoff-4.txt`` holds sign-off's five worst setup paths at SS and five worst
hold paths at FF, in func and in shift, with their largest stage delays.

Setup, func, SS (+46.8 ps). The worst path runs from the input flash_cmd_credit[1] into
block_enable, the register of the block clock gate's enable. The input arrives 640 ps after the
clock at the reference register (its port budget), then passes two hold buffers (74 ps), the input
buffer and eight gates of the wake condition, which ORs every port valid and credit of the block.
block_enable sits on the ungated root of the tree and is clocked 66 ps earlier than the mean. The
next paths (+77 to +92 ps) are the in-flight table's expected-sector count and the expired-hint
sum, chains of full adders. To run faster we would first feed the credit inputs to the wake condition
from their port registers, which delays the wake on a returned credit by one cycle, and then
make the adders carry-save.

Setup, shift, SS (+445 ps). The five worst paths are the bounded crossing from the ring node's
held address into the counter snapshot register, whose bound is one core period in both modes.
The path is a register, an OR2 and a string of repair buffers across the west end. Shift paths of
core_clk itself have more than 4 ns. The bound would move with the core period. A faster core
clock would call for the snapshot select to be decoded in the ring domain and registered there.

Hold, func and shift, FF (+2.1 ps). Both modes report the same five ends. The worst is retire_die[3] of the in-flight table into
retire_seen_die[3] of the pending table: a clock-to-output of 30 ps and one inverter, between
registers under different clock gates. The repair after routing left it at +6.1 ps on the flow's
extraction, which sign-off reads 4 ps lower. Hold does not depend on the clock period. To gain
margin we would raise the repair's margin for ends between different gates, or bring the flow's
extraction closer to sign-off's capacitance.

Power with parasitics
---------------------

The own power check now times each workload's gate-level activity twice, without and with
sign-off's SS extraction of the final layout, and judges the ratios with parasitics. Both pass:
idle 10.7% (12.0% without) and partial 39.7% (39.9% without) of full load. The SRAM enable counts
come from the same runs: none in idle, 1,042 to 1,064 per bank in full load.

::

  workload   part               cells  without     with   wires internal   switch  leakage  share
  full_load  clock network       7998   11.665   13.011  +1.346    7.223    5.457    0.331  46.1%
  full_load  registers          21860    5.059    5.233  +0.174    4.734    0.342    0.158  18.5%
  full_load  combinational      82491    6.906   10.002  +3.096    3.075    5.467    1.460  35.4%
  full_load  SRAMs (estimate)      10   13.275   13.275  +0.000   11.986    0.000    1.289      -
  partial    clock network       7998    4.979    5.736  +0.757    2.925    2.433    0.377  51.2%
  partial    registers          21860    1.824    1.881  +0.057    1.616    0.104    0.161  16.8%
  partial    combinational      82491    2.629    3.594  +0.965    0.502    1.540    1.552  32.1%
  idle       clock network       7998    0.940    1.129  +0.190    0.349    0.370    0.411  37.3%
  idle       registers          21860    0.294    0.295  +0.000    0.129    0.001    0.164   9.7%
  idle       combinational      82491    1.606    1.608  +0.001    0.002    0.002    1.604  53.0%

Idle power is leakage and the clock that still runs. Of its 3.03 mW, 1.60 mW is the leakage of the
combinational cells and 1.13 mW the clock network, mostly the root and the gates, which keep
toggling. Against ``signoff-3`` idle rose from 2.43 to 3.03 mW (with parasitics), nearly all of it
leakage from the larger SLVT share. Parasitics add 1.3 mW of wire switching to the clock network
at full load and 0.19 mW in idle, so both ratios fall a little with them.

Not run or not checked
----------------------

- Sign-off had nothing to judge for frozen, antenna (the kit has no antenna rules), rebuilt,
  levels, faults and record (the run wrote ``runs/signoff.csv``).
- Its notes: the DRC deck ran on 162 of the die's 810 windows, and 152,241 markers in 14 rules
  that stock blocks also break were not judged. ASAP7 has no LVS deck, so LVS traced the GDS's
  metal and vias to the cells' pins without device extraction. The RTL check rests on 20,000
  random cycles for 93 of 68,233 compare points (the expired-hint sum). Power leaves out glitches,
  and SRAM power, and with it the IR drop, are estimates.
- Mutants 26 and 106 survive; no port can show either (README, Open items).
- The power recovery with a slew guard ran in the flow only.
- The hand-off's Liberty views are checked by the make step alone (pins against the netlist, every
  fast arc faster than its slow twin); nothing timed a chip against them.
