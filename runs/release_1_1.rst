Release run of 1.1
==================

``signoff-5`` is the release run of release 1.1: ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 55089b0 with an empty build folder, from synthesis to GDS and the full
sign-off run at 8 threads, then the project's own checks and their bad cases, then ``make
handoff``, ``make clock-insertion`` and ``make picture`` in the same checkout. The clock insertion
report stopped at first on seven full-adder outputs that the final netlist leaves without a net.
The script was mended to count such outputs as unloaded, in a commit of its own after the
release commit, and the report ran again in the same checkout with the mended script. The layout is
``route-10`` built again: every stage's flavour counts, the recovery's batches and the final
slacks equal those of the working build (``runs/excerpts/vt-census-signoff-5.txt``). ``make
signoff`` took 90 minutes and exited 0. Verdict::

  PASS  slack        36 of 36 items passed, 772 s
  PASS  electrical   13 of 13 items passed, 768 s
  PASS  gatesim      24 of 24 items passed, 2454 s
  PASS  drc          3 of 3 items passed, 3049 s
  PASS  mutants      2 of 2 items passed, 3283 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS frs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals now include release 1.1's setup and hold margins (setup at least 20 ps at SS in func,
hold at least 5 ps at FF in func and shift). The whole list is in
``runs/excerpts/signoff-5.txt``.

Own checks::

  PASS gated_flops: 98.83% (target >= 92%) 256 not gated, 0 untraced
  PASS hold_buffers: 892 (target <= 1000) cells named hold*
  PASS slvt_cells: 0.02% (target <= 28%) 23 of 115087 cells
  PASS slvt_cells_release: 0.02% (target <= 3%) 23 of 115087 cells
  PASS outline: ratio 2.500, utilization 52.7% at floorplan, 56.0% final (target 5:2 within 0.5%, 53 +- 2% at floorplan) die 444.15 x 177.66 um
  PASS scan_shift: 8 of 8 chains pass (target every chain shifts its pattern through) lengths 2733/2733/2733/2732/2732/2732/2732/2732
  PASS reset_x: all control outputs known (target no control output unknown) 400 cycles after 80 ns resets
  PASS idle_power: 7.1% (target <= 15%) 1.836 of 25.980 mW with parasitics; 7.7% without
  PASS idle_power_release: 7.1% (target < 10.7%) 1.836 of 25.980 mW with parasitics; 7.7% without
  PASS partial_power: 39.4% (target <= 45%) 10.242 of 25.980 mW with parasitics; 39.5% without
  PASS cell_leakage: 0.662 mW (target <= 0.974 mW) full load at SS, with parasitics; clock network, registers and combinational cells
  PASS idle_sram_enables: 0 enabled cycles (target 0) 10 macros counted

Each check then failed on its bad input, as it must (``runs/excerpts/own-checks-signoff-5.txt``).
The power check's bad run takes the partial workload as idle and every cell as its SLVT twin, and
failed idle, the idle ratio against release 1.0 and the leakage target.

Figures against release 1.0
---------------------------

==============================================  ========================  ========================
figure                                          signoff-4 (1.0)           signoff-5 (1.1)
==============================================  ========================  ========================
commit, layout                                  a22f97e, route-9          55089b0, route-10
cells RVT / LVT / SLVT                          78,161 / 19,128 / 15,060  100,222 / 14,842 / 23
SLVT share of cells                             13.40%                    0.02%
cell leakage, SS, full load / partial / idle    1.949 / 2.090 / 2.179     0.662 / 0.725 / 0.774
(mW, own check)
full-load cell power with parasitics (mW)       28.24                     25.98
full-load cell power without (mW)               23.63                     21.40
idle / full load, with / without parasitics     10.7% / 12.0%             7.1% / 7.7%
partial / full load, with / without parasitics  39.7% / 39.9%             39.4% / 39.5%
setup slack, SS, func / shift (ps)              +46.8 / +445              +33.1 / +430
setup slack, func, TT / FF (ps)                 +191.7 / +266.5           +190.2 / +275.2
hold slack, FF, func / shift (ps)               +2.1 / +2.1               +6.0 / +6.0
hold slack, func, SS / TT (ps)                  +11.4 / +9.4              +8.7 / +7.9
SRAM clock leads, FF, flow (ps)                 34 to 71                  36 to 70
hold buffers: SRAM inputs, scan, other          0, 207, 498 (705)         0, 193, 699 (892)
placed cells                                    112,349                   115,087
cell area (um2)                                 18,633                    18,974
utilization after layout                        55.9%                     56.3%
worst slew, SS (limit 320 ps)                   268.7 ps                  279.1 ps
worst load, SS (limit 23.04 fF)                 7.30 fF                   8.38 fF
clock skew / port register skew (ps)            33 / 18                   33 / 16
clock slew, TT (ps)                             26.4                      30.3
mean clock arrival, core_clk, SS / FF (ps)      412 / 250                 424 / 257
full-load power, SS, sign-off (mW)              67.9                      66.1
of it leakage, SRAMs' 1.29 mW included (mW)     3.23                      1.95
static drop VSS / VDD                           1.70% / 1.44%             1.70% / 1.29%
wire length (um)                                1,302,308                 1,290,091
router violations, DRC violations               0, 0                      0, 0
==============================================  ========================  ========================

Release 1.1's targets: SLVT at most 3% (0.02%), standard-cell leakage at full load at most
0.974 mW (0.662), setup at least 20 ps (+33.1), hold at least 5 ps in both modes (+6.0), at most
1,000 hold buffers (892), electrical checks clean at every corner and mode, and the idle ratio
below 10.7% (7.1%). All are met.

Clock insertion at the port registers (integration notes) is 408.3 to 426.7 ps for core_clk at
SS (mean 417.5) and 258.7 to 271.6 ps at FF, and 122.5 to 125.0 and 66.5 to 73.2 ps for ring_clk.
The core clock arrives about 10 ps later at SS than in release 1.0, and the ring clock about 23 ps.

The worst slew is a repair buffer of the placement stage (``load_slew37664``) that the recovery
did not touch. The cell count rose by 2,738, most of it at global placement, where timing-driven
placement added LVT buffers in place of SLVT upsizing, and 187 more hold buffers.

Sign-off paths
--------------

``runs/excerpts/paths-signoff-5.txt`` holds sign-off's five worst setup paths at SS and hold paths
at FF, in func and shift.

Setup, func, SS (+33.1 ps). The worst path runs from the slot allocator's candidate index through
the victim choice into head_side[11] of the fill receiver, 22 stages, and ends in a fanout of 24
behind three repair buffers. The next four paths lie within 2 ps of it (pressure_die of the
command link, a slot deadline, the expired-hint sum, a pick_stale flag). They sit together
because the recovery swapped cells to RVT until the worst slack reached its margin of 25 ps plus
the 10 ps by which it takes back cells on short paths. What limits setup is thus that chosen
margin: more speed is there for the price of leakage, as the 60.7 ps before recovery show.

Setup, shift, SS (+430 ps). As in release 1.0, the bounded crossing from the ring node's held
address into the counter snapshot register, whose bound is one core period in both modes.

Hold, func and shift, FF (+6.0 ps). Both modes report the same ends. The worst is the scan hop
from the fill receiver's port_tid[3] into page[0][7] of the in-flight table: a clock-to-output of
37 ps straight into a scan input. The next ends (+6.1 to +6.2 ps) are scan hops, a response data
register and a fill data input with its hold buffer. The repair after routing aimed at 6 ps on the
same extraction as sign-off, and sign-off reads what the flow read (+6.09 against +6.0 ps), so
hold is limited by the repair margin itself.

Power with parasitics
---------------------

::

  workload   part               cells  without     with   wires internal   switch  leakage  share
  full_load  clock network       7851   11.400   12.690  +1.290    7.007    5.362    0.321  48.8%
  full_load  registers          21860    4.935    5.061  +0.126    4.684    0.292    0.086  19.5%
  full_load  combinational      85376    5.063    8.233  +3.170    2.312    5.666    0.255  31.7%
  full_load  SRAMs (estimate)      10   13.275   13.275  +0.000   11.986    0.000    1.289      -
  partial    clock network       7851    5.412    6.170  +0.758    3.301    2.509    0.359  60.2%
  partial    registers          21860    1.740    1.778  +0.038    1.605    0.083    0.089  17.4%
  partial    combinational      85376    1.296    2.296  +1.000    0.421    1.598    0.277  22.4%
  partial    SRAMs (estimate)      10    8.693    8.693  +0.000    7.404    0.000    1.289      -
  idle       clock network       7851    1.148    1.325  +0.177    0.536    0.394    0.395  72.1%
  idle       registers          21860    0.220    0.221  +0.000    0.129    0.001    0.091  12.0%
  idle       combinational      85376    0.290    0.291  +0.001    0.001    0.002    0.288  15.9%
  idle       SRAMs (estimate)      10    1.289    1.289  +0.000    0.000    0.000    1.289      -

Leakage at full load fell from 1.949 to 0.662 mW. The clock network now holds about half of it
(0.321 mW), its LVT tree buffers and gates, which keep the flavours the tree was balanced with.
Idle power fell from 3.03 to 1.84 mW with parasitics, so the idle ratio fell from 10.7% to 7.1%.
The partial ratio hardly moved, because partial load is mostly switching.

Not run or not checked
----------------------

- Sign-off had nothing to judge for frozen, antenna, rebuilt, levels, faults and record (the run
  wrote ``runs/signoff.csv``). Its notes are those of release 1.0: part of the die in the DRC
  deck's windows, no device extraction in LVS, random cycles for the expired-hint sum in the RTL
  check, power without glitches, and SRAM power as an estimate.
- Mutants 26 and 106 survive, as in release 1.0.
- The tree buffers stay LVT. Building the tree in RVT was not tried.
- The hand-off's Liberty views are checked by the make step alone.
