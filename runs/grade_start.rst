Grade start: release 1.2's layout at 1.052 ns
=============================================

``grade-start`` times release 1.2's routed netlist, as it is, against the 950 MHz grade's func
constraints (``constraints/frs_950/frs_func.sdc``, period 1,052 ps, the same port budgets). It ran on
release 1.2's ``signoff-7`` build (a clean checkout of c63e69b): ``eco/flow/final.v`` with sign-off's
own extraction (``signoff_eco/parasitics/SS.spef`` and ``FF.spef``), one corner a timer session,
``SIGNOFF_MODE=func`` in the environment. The swap prices come from sign-off's per-instance power of
that build (``signoff_eco/power/instances.tsv``, SS, full load) and the SS Liberty. First, the
project's own timer session had to read port paths as sign-off does.

The port-path difference
------------------------

``make eco-paths`` read the path from ``flash_cmd_credit[4]`` to the block wake register
``block_enable`` at +21.1 ps (SS, func, 850 MHz); sign-off has +26.96 ps for that end and +25.4 ps as
its worst. Port driver (``BUFx2_ASAP7_75t_R``, no input slew), port load, input slew (19.59 ps at the
port), derates, parasitics and case analysis are the same in both sessions; the data path is the same
to the picosecond (380.26 ps from the input delay to the D pin, required time 1,506.26 ps). Only the
latency the input delay counts from differs::

  eco_paths.tcl before      464.92 ^ u_sched.g_die[10].u_die_queue.entry_count[0][0]$_DFFE_PP_/CLK
                           1104.92 v input external delay (640)
                             21.08   slack (MET)
  eco_paths.tcl now         459.04 ^ u_sched.g_die[6].u_die_queue.pick_valid$_SDFFE_PP0P_/CLK
                           1099.04 v input external delay (640)
                             26.96   slack (MET)
  sign-off (sta.tsv)         0.026961  block_enable$_SDFF_PP1_/D  from flash_cmd_credit[4]

**Cause.** The SDC's port budgets (``at_mean_arrival``) choose the reference register while the SDC
is read. The old session read the SDC before the SPEF, so the reference was the register nearest the
mean of a tree without wires (mean 269.8 ps, ``entry_count[0][0]``). Once the SPEF was in, that
register's late latency was 464.92 ps, against 459.04 ps for sign-off's reference ``pick_valid``
(424.39 ps midway between early and late, the mean being 424.35 ps). Every core-clock port path
therefore started 5.88 ps late, and 26.96 − 5.88 = 21.08 ps.

Sign-off reads the SPEF, the SDC (with ``clock_tree_built`` set), sets propagated clocks, on-chip
variation, recovery, removal and gating checks, and reads the SPEF again. With that order alone the
own session read +27.05 ps: without a layout database, ``/opt/signoff/sdc.tcl`` does not leave the
SRAM macros' clock pins out of the mean and picks ``u_regs.counter[10][17]``, whose late latency is 0.09 ps earlier. The
fixed ``scripts/eco_paths.tcl`` names the Liberty memory cells as the macros and then reads +26.96 ps,
with sign-off's reference registers for both clocks (``pick_valid`` of die 6 for core_clk,
``u_ring_node.ring_out_data[43]`` for ring_clk).

The same order in ``scripts/grade_start.tcl`` with the release's own SDC reproduces all 49,931 setup
ends of sign-off's func SS session to 0.001 ps. In mode shift one more input differs: sign-off times
with its own copy of the SEQ libraries, whose clock gates have no ``when`` on the CLK to GCLK fall arc.
With the platform's copy the shift session picks ``u_data.u_page_buffer.g_bank[5].u_bank.gate_enable``
as reference and reads ``host_req_valid`` to ``block_enable`` at +5,343.66 ps; with sign-off's copy it
picks ``pick_valid`` of die 6 and reads +5,331.62 ps, sign-off's figure. ``make eco-paths`` should pass
that copy in ``PATHS_LIBS``.

The rule for any session that reads an SDC with port budgets and parasitics: have the parasitics in
before the SDC (read the SPEF, or estimate them, once ``clock_tree_built`` is set), read the SDC,
then read or estimate the parasitics again. Reading the SDC first fixes the reference register on a
tree without wires; when the parasitics change, read the SDC again, then the parasitics again. Here
the second reading changed nothing (+27.05 ps both ways), because ``frs_common.sdc`` sets the loads
before the first budget; it matters for a load set later.

Release 1.2 at 1.052 ns
-----------------------

The worst setup slack at SS is −98.60 ps (+25.40 − 124 ps, the whole cut of the period); 6,002 ends
lie under +10 ps, 5,557 of them below zero. By class (cells: on the worst path of each end, counted
once in a class; RVT / LVT / SLVT by the suffix ``_R`` / ``_L`` / ``_SL``):

===========================  =====  ========  ==========  ======  ======  =====  ====
class                         ends  worst ps      TNS ps   cells     RVT    LVT  SLVT
===========================  =====  ========  ==========  ======  ======  =====  ====
flash ports                     13     −97.0      −341.0      79      49     27     3
other ports                    119     −82.9    −4,421.0     269     254     14     1
clock gate enables           1,805     −94.0   −86,980.6   6,102   4,470  1,632     0
reg-to-reg, queue            2,398     −98.6  −124,319.1  10,424   7,032  3,389     3
reg-to-reg, tracking           263     −89.6   −12,559.6   1,406   1,104    302     0
reg-to-reg, scheduler other     20     −97.6    −1,100.1     200     139     61     0
reg-to-reg, lookup             269     −88.2   −15,462.6   1,398   1,208    190     0
reg-to-reg, buffer           1,067     −94.7   −52,363.7   2,476   2,126    345     0
reg-to-reg, ring                48     −98.3    −2,359.5     413     249    164     0
all                          6,002     −98.6  −299,907.1  20,340  15,377  4,951     7
===========================  =====  ========  ==========  ======  ======  =====  ====

Worst ends: flash ports ``flash_cmd_credit[4]`` to ``block_enable`` (10 of the 13 are output ends at ``flash_cmd_*``, the 3 input ends start at
``flash_cpl_valid`` and ``flash_cmd_credit[4]``);
other ports ``host_rsp_ready`` to ``u_data.u_host_rsp.host_rsp_data[87]`` (101 ends from
``host_rsp_ready``, 16 from ``fill_tvalid``, one each from ``host_req_valid`` and ``hint_valid``); clock gates ``u_sched.g_die[26].u_die_queue.clockgate$_2/ENA``, fed by 58
registers (all ENA setup checks of the ICG cells); queue ``u_sched.u_hint_intake.h2_page[9]`` to
``u_sched.g_die[10].u_die_queue.entry_state[3][1]``. No end of the data top level or of the top is
under +10 ps. The buffer cones hold 5 SRAM macros besides their 2,471 standard cells.

Hold at FF with the grade's SDC: worst +6.01 ps (``u_data.u_fill_rx.port_tid[3]`` to
``u_sched.u_inflight.page[0][7]``'s scan input), none negative, 202 ends under +10 ps, with sign-off's reference registers; sign-off's
FF session at 850 MHz has +6.006 ps and 202 ends under +10 ps as well, so hold does not change.

Swap pricing
------------

Each instance's leakage is sign-off's measured one (SS, full load); as a twin, it is scaled by the
ratio of the twin's Liberty leakage to the current cell's. A cell's Liberty leakage is the sum over
its supply pins of the ``leakage_power`` group without a ``when``, which these libraries give as the
plain mean over the input states (``INVx1_ASAP7_75t_R``: 707.158 pW, the mean of 961.072 and
453.243); a cell without one would take the plain mean of its states. Macros have no twin and are
left out. Cells already at the flavour cost nothing.

===========================  =======  ======  ======  =======  =======  ========  ============
cells (standard)               count  now mW  as LVT  as SLVT  LVT +mW  SLVT +mW  SLVT nW/cell
===========================  =======  ======  ======  =======  =======  ========  ============
flash ports                       79  0.0010  0.0012   0.0076   0.0002    0.0066          87.4
other ports                      269  0.0009  0.0050   0.0316   0.0040    0.0307         114.4
clock gate enables             6,102  0.0363  0.1063   0.6776   0.0699    0.6412         105.1
reg-to-reg, queue             10,424  0.0566  0.1483   0.9450   0.0917    0.8884          85.3
reg-to-reg, tracking           1,406  0.0070  0.0203   0.1296   0.0133    0.1226          87.2
reg-to-reg, scheduler other      200  0.0013  0.0031   0.0199   0.0018    0.0186          92.9
reg-to-reg, lookup             1,398  0.0056  0.0216   0.1379   0.0161    0.1323          94.6
reg-to-reg, buffer             2,471  0.0103  0.0415   0.2649   0.0313    0.2546         103.0
reg-to-reg, ring                 413  0.0018  0.0048   0.0306   0.0030    0.0288          69.8
all cones                     20,335  0.1001  0.3168   2.0198   0.2167    1.9197          94.4
all cells                    115,442  0.6707  1.9096  12.1717   1.2389   11.5010          99.7
===========================  =======  ======  ======  =======  =======  ========  ============

An LVT swap of a cone cell costs 14.09 nW on average (all cells 12.34 nW). The standard cells leak
0.671 mW in ``instances.tsv`` (release record: 0.668 mW).

Budget. Only the dynamic part scales by 950/850; the leakage (0.668 mW) stays; an added leakage x
enters every workload:

=========================  =========  ==========================================
figure                     mW         how
=========================  =========  ==========================================
full load                  29.047     (26.06 − 0.668) × 950/850 + 0.668
idle                       1.997      6.87% of full load
partial                    11.425     39.33% of full load
room under idle 15%        2.777      idle + x ≤ 0.15 (full + x)
room under partial 45%     2.993      partial + x ≤ 0.45 (full + x)
budget                     2.777      idle binds, before the measurement below
=========================  =========  ==========================================

Within 2.777 mW: at the cones' average of 94.4 nW a swap, 29,403 cells could go SLVT, under the 28%
limit of 32,323 cells (115,442 standard cells, 47 SLVT now), so the leakage binds first. At 14.09 nW,
197,114 LVT swaps would fit, more than the block has: every cell at LVT costs 1.24 mW. All 20,335 cone
cells at SLVT cost 1.92 mW, at LVT 0.22 mW.

The plan's figures checked
--------------------------

============================================  ============================================  =============
plan                                          grade-start                                   verdict
============================================  ============================================  =============
SLVT about 40 times its RVT twin at SS        41.3 to 47.1, median 43.5 (97 types); 43.5    holds
                                              over the cones' RVT cells
LVT about 7 times                             6.53 to 7.31, median 6.83; 6.82 over the      holds
                                              cones' RVT cells
RVT 0.3 to 0.8 nW a gate                      cones' types 0.24 to 19.8 nW, median 2.41;    low
                                              cone RVT cells 2.43 nW as measured
LVT 2 to 6 nW, SLVT 15 to 35 nW               medians 16.4 and 104 nW; a swap costs 14.1    low, about 4x
                                              (LVT) and 94.4 nW (SLVT) on average
idle at most 15%: about 2.8 mW more leakage   2.777 mW                                      holds
partial at most 45%: about 3.0 mW             2.993 mW                                      holds
============================================  ============================================  =============

The ratios and the budget hold; the plan's gate leakages are those of the smallest gates
(``INVx1``: 0.71 / 4.83 / 30.7 nW) and understate the cones' cells about four times, so a swap count
from them would be about four times too high.

Power at 1.052 ns, measured
---------------------------

The budget above scales release 1.2's figures by the clock. The bench at 1.052 ns does not scale so:
the project's power check (``make own-checks`` with ``CHECK_TARGETS=mission``, ``POWER_SDC`` of the
grade and ``+period_ns=1.052`` on every run) on the same release 1.2 netlist and sign-off SS
extraction, in the same build, gives (standard cells, with parasitics, mW)::

  workload    clock network  registers  combinational  total   of full load
  full_load          13.975      5.337          7.920  27.232
  partial             7.018      2.186          2.853  12.057        44.3%
  idle                1.446      0.237          0.297   1.980         7.3%

Full load rose only 4.5% over its 26.07 mW at 1.176 ns, since the workload moves less data a cycle at
the shorter period, while partial rose 17%. The room under the partial limit is then
12.057 + x ≤ 0.45 (27.232 + x), x ≤ 0.36 mW, and under idle 7.0 mW: partial binds, at about an
eighth of the plan's 2.8 mW. Each mW of leakage added to both workloads moves the partial ratio up by
about 2 points. The grade's swaps are therefore priced against 0.36 mW, which at 14.1 nW is about
25,000 LVT swaps of cone cells, or 3,800 SLVT swaps, and the power recovery's return of spare slack
to RVT is part of the budget, not a saving on top of it.

Commands
--------

From the project's root, with ``SS`` and ``FF`` the SS and FF lists of ``tools/synth.mk``
(``SYNTH_CELL_LIBS`` and ``SYNTH_MACRO_LIBS``, ``_SS_`` replaced by ``_FF_``) and ``B`` the build
folder::

  SIGNOFF_MODE=func GRADE_LIBS="$SS" GRADE_NETLIST=$B/eco/flow/final.v \
    GRADE_SDC=constraints/frs_950/frs_func.sdc GRADE_SPEF=$B/signoff_eco/parasitics/SS.spef \
    GRADE_DELAY=max GRADE_LIMIT=10 GRADE_OUT=OUT/func_SS_max.tsv \
    sta -no_init -exit -threads 2 scripts/grade_start.tcl
  SIGNOFF_MODE=func GRADE_LIBS="$FF" ... GRADE_SPEF=$B/signoff_eco/parasitics/FF.spef \
    GRADE_DELAY=min GRADE_LIMIT=10 GRADE_OUT=OUT/func_FF_min.tsv \
    sta -no_init -exit -threads 2 scripts/grade_start.tcl
  python3 scripts/grade_start.py --setup OUT/func_SS_max.tsv --hold OUT/func_FF_min.tsv \
    --power $B/signoff_eco/power/instances.tsv --libs <SS cell libraries> \
    --full 26.06 --idle 1.857 --partial 10.293 --leakage 0.668

Each timer session took about 4 minutes.
