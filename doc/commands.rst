Building and checking
=====================

The project needs the installed ``signoff`` command (its sign-off) and the tools listed in
``tools/README.rst``, with OpenROAD-flow-scripts at ``$FLOW_HOME``. Every generated file goes under
``build/``, which is never committed. A stage is redone when the content of its inputs changes.

================================  ==================================================================
command                           what it does
================================  ==================================================================
``make test``                     the CI run, in three streams side by side: the bench sign-off
                                  (lock, design, bench, coverage, mutants) and trace check, synthesis,
                                  placement with its checks, equivalence of the placed netlist, the
                                  early sign-off run and the floorplan check of release 1.1; the ECO's
                                  bench, trace check and proof cases with the grade's synthesis and its
                                  early run on that netlist; the derivative's bench and trace check,
                                  synthesis, placement and the same layout checks
``make synth``                    synthesis into ``build/synth``, with the unit table
``make place``                    floorplan, scan, power grid and global placement into ``build/flow``
``make equivalence``              equivalence of a netlist (``EQ_NETLIST``) with the RTL
``make model``                    the two Murphi models of the read life cycle and the lookup pipeline
``make final``                    clock tree, routing, hold repair and power recovery on the routed
                                  design, fill, final DEF, netlist and GDS
``make vt-census``                the cells of each threshold flavour after every layout stage
``make own-checks``               the project's own checks of the targets that sign-off does not take
``make signoff``                  the four levels in turn: release 1.1's layout from synthesis to GDS
                                  as far as its inputs changed, its sign-off run and own checks, then
                                  the same for the ECO, the grade and the derivative (``SIGNOFF_FLAGS=--record``
                                  renews ``runs/signoff.csv``)
``make handoff``                  the hand-off views in ``build/handoff`` (see the integration notes)
``make clock-insertion``          clock arrival at the port registers at SS and FF, on sign-off's
                                  extraction
``make scan-enable-paths``        the worst setup (SS) and hold (FF) paths from scan_en in mode shift,
                                  on sign-off's extraction (``SCAN_PATHS_SIGNOFF`` names the run)
``make picture``                  the picture of release 1.1's layout, from its final DEF
``make signoff-eco``              release 1.1's layout as far as its inputs changed, the ECO of release
                                  1.2 on it (``build/eco``), its sign-off run, the own checks on it and
                                  the two stand-ins below
``make eco-equivalence-synth``    equivalence of the ECO's resynthesized netlist with the patched RTL
``make eco-prove-undecided``      the registers that sign-off's equivalence leaves undecided, proved
                                  between the start netlist and the ECO netlist, with a bad case
``make eco-handoff``              the hand-off views of the ECO layout in ``build/handoff_eco``
``make eco-picture``              the picture of the ECO layout, from its final DEF
``make eco-paths``                the worst paths through the patch, on sign-off's extraction
``make grade-signoff``            the 950 MHz grade: its synthesis and layout as far as their inputs
                                  changed (``build/frs_950``), its sign-off run and own checks with
                                  their bad cases
``make grade-start``              release 1.2's layout timed at the grade's period, by class
``make grade-handoff``            the grade's hand-off views in ``build/handoff_950``
``make grade-clock-insertion``    clock arrival at the grade's port registers
``make grade-picture``            the picture of the grade's layout, from its final DEF
``make deep-synth``               the derivative's synthesis, from its patched copy in ``build/frs_deep/src``
``make deep-bench``               the derivative's bench, coverage and design checks
``make deep-check-trace``         the derivative's bench logs against the reference model at 12 entries
``make deep-place``               the derivative's floorplan, scan, grid and placement (``build/frs_deep``)
``make deep-final``               the derivative's layout to GDS
``make deep-check-floorplan``     the floorplan and scan targets on the derivative, with a bad case
``make deep-signoff``             the derivative's sign-off run and own checks with their bad cases
``make deep-handoff``             the derivative's hand-off views in ``build/handoff_deep``
``make deep-clock-insertion``     clock arrival at the derivative's port registers
``make deep-picture``             the picture of the derivative's layout, from its final DEF
================================  ==================================================================

