Trial placement
===============

The trial netlist was placed three times at the slow corner. The first run (``place-1``) used
the plan's outline, sized for 11,500 um2 of cells, on the netlist of ``synth-2``:

::

  Design area 41344 um^2 62% utilization.
  u_sched.expired_backlog[8]$_SDFF_PP0_/D                      -76.45 (VIOLATED)
  u_sched.u_hint_intake.u_hint_table.u_macro/wd_in[58]         -74.97 (VIOLATED)
  u_sched.u_hint_intake.clear_request_die[0]$_SDFF_PP0_/D      -67.94 (VIOLATED)
  u_sched.ev_hint_dropped_pressure[2]$_SDFF_PP0_/D             -62.49 (VIOLATED)

The scan netlist holds about 16,500 um2 of cells, so the core was too small for 53%. We sized
the outline from that figure (``place-2``, die 444.15 x 177.66 um, 5:2), which brought the
utilization to 54% and the worst functional path to -26 ps, with a total of -0.16 ns.

The remaining long paths were in the scheduler: a 32-die sum of expired hint counts, the hint
table's write data built from the die queue's compare, and one decoded command event that drove
128 loads. We decoded the command event per die into registers, registered the expiry sums and
victim counts, and wrote the hint table from registers in the cycle after H2 (``synth-3``,
``place-3``):

====================================  =========  =========
                                      place-1    place-3
====================================  =========  =========
worst functional setup slack          -76 ps     -54 ps
total negative slack                  -98.7 ns   -0.25 ns
cells                                 94,354     93,350
utilization                           62%        54%
====================================  =========  =========

``place-3`` is within the trial's bound of -59 ps (5% of the period). Its worst paths are the
hint intake's entry index (-54 and -43 ps), which runs from a die's page compare through the OR
over 32 dies, and the command link's pressure-cancel choice (-11 ps). Both are left for the
tree and repair stages, or an RTL change if these miss.

Not checked: hold, the shift mode, congestion beyond the placer's estimate (no global route yet).
