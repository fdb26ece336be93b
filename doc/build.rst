Building and testing
====================

You need the machine's ``signoff`` command, which is the project's
sign-off, and the installed synthesis, place-and-route, simulation and
equivalence tools. ``tools/README.rst`` names them, their versions and
which step each runs, and ``.ci/run`` stops before the build if a program
that ``tools/programs`` lists is missing. OpenROAD-flow-scripts is expected
in ``$FLOW_HOME`` and the IHP SG13G2 kit in ``$PDK_ROOT``. Make ``build/``
a link to a folder outside the checkout before you start.

The RTL was frozen at commit ``aaf1da0``. A later RTL change needs a reason
from a report, a review finding or a failing test, and the commit that
makes it names that reason. The one such change so far is commit
``cec8b4d`` (the APB bridge's reset handshake and the geometry macros'
address register). The top was laid out again for it, and the partition,
whose RTL it leaves alone, kept its layout. The outlines are frozen with
the RTL: the partition's core is 1,370.40 um and the spine 596.16 um wide.

Continuous integration
----------------------

The test command, which continuous integration runs through ``.ci/run``,
is::

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks at both
levels and builds both levels at full size through routing, the timing ECO,
metal fill and GDS. It proves both routed netlists equal to the RTL, holds
both routed layouts to sign-off's placement, macro, grid, routing, antenna
and slack checks, and runs sign-off's early checks on both placed layouts.
It judges power and drop in both functional modes at both levels with
sign-off's checks, and runs the project's current density, port budget,
scan enable, floorplan, global route overflow, SRAM address reset, scan
shift and reset X checks, each with its failing cases. It also proves the
partition's surviving mutant harmless and runs the top's bench with the
register window rules. A miss that ``signoff/pending`` does not list fails
it. The partition's floorplan check is run with its row of
``signoff/pending``: its placed utilization may rise to the figure that the
row gives, and any other miss, a higher utilization or a layout or row that
the check cannot read still fails.

The steps below run three at a time on four threads each, so that CI
never takes more than 12 of the machine's cores. A step starts once the
steps that it needs have ended, and writes its output to its own log in
``build/ci/logs``, which is printed when the step ends. A failed step stops
the steps that need it, the others run to the end, and CI fails.

The times below are those of CI through ``.ci/run`` on a clean clone of
commit ``0c50518`` with an empty ``HOME``, which passed in 1,377 s while a
whole sign-off run of the top shared the machine. CI makes no whole
sign-off run of the partition, so its top power steps count the partitions
only at the power that their Liberty view states, which is none, and
sign-off marks the top's power and drop there as estimates (72.0 mW in
filter mode, against 198.7 mW with the partitions). ``make signoff`` counts
each partition at its own whole run's power.

============================  =======================================================================================================  =============================================  ======
step                          what it runs                                                                                             needs                                          time
============================  =======================================================================================================  =============================================  ======
``ci-partition-flow``         the partition to GDS, and its views                                                                                                                     168 s
``ci-top-flow``               the top to GDS on the partition's budget views                                                           ``ci-partition-flow``                          146 s
``ci-top-layout``             sign-off's layout checks of the top                                                                      ``ci-top-flow``                                294 s
``ci-partition-layout``       sign-off's layout checks of the partition                                                                ``ci-partition-flow``                          217 s
``ci-function-top``           sign-off's function checks of the top                                                                                                                   446 s
``ci-function-partition``     sign-off's function checks of the partition                                                                                                             176 s
``ci-partition-equivalence``  the partition's routed reports, and the equivalence checker on its routed netlist                        ``ci-partition-flow``                          31 s
``ci-top-equivalence``        the equivalence checker on the routed top                                                                ``ci-top-flow``                                13 s
``ci-partition-early``        the placed partition's DEF and sign-off's early checks                                                   ``ci-partition-flow``                          39 s
``ci-top-early``              the placed top's DEF and sign-off's early checks                                                         ``ci-top-flow``                                47 s
``ci-checks``                 the project's own checks                                                                                 both early steps                               27 s
``ci-mutant-proofs``          the equivalence proof of the partition's surviving mutant, and its bad case                                                                             86 s
``ci-window-rules``           the top's bench with the window rules on the RTL, and on the top's survivors 20 and 97, which must fail                                                 140 s
``ci-port-budget``            the top's routed reports and both levels' port budget shares, as a gate                                  ``ci-top-flow``, ``ci-partition-equivalence``  44 s
``ci-port-budget-cases``      the port budget gate's bad cases                                                                                                                        1 s
``ci-partition-power``        sign-off's power and drop of the partition in both functional modes                                      ``ci-partition-flow``                          396 s
``ci-top-power``              sign-off's power and drop of the top in both functional modes, then the current density of all four      ``ci-top-flow``, ``ci-partition-power``        593 s
``ci-scan-enable``            the scan enable report of both routed levels, with its cases                                             ``ci-port-budget``                             12 s
``ci-power-cases``            the power window and current density cases                                                                                                              5 s
``ci-address-reset``          the SRAM address reset check of the top's synthesized and routed netlists, with its cases                ``ci-top-flow``                                13 s
============================  =======================================================================================================  =============================================  ======

``make signoff`` rebuilds both levels from the checkout to GDS, then runs
each step of ``SIGNOFF_STEPS`` in turn, even when an earlier one fails:
both whole sign-off runs, the routed scan and reset checks, flat timing,
the figures, both floorplan checks, the other functional mode's power and
drop at both levels, the power window cases, the scan enable report, the
current density check, the port budget gate and the SRAM address reset
check. Here the partition's floorplan check holds the placed utilization
to 70% without reading ``signoff/pending``, so that step fails while the
partition's row stands. Its last line gives the count of failed steps.

Other targets
-------------

=============================================================================  ===================================================================================================================================================
target                                                                         what it does
=============================================================================  ===================================================================================================================================================
``make partition``                                                             the partition from RTL through routing, its views, equivalence and early checks
``make top-routed``                                                            the top through routing, GDS and its extracted reports
``make partition-equivalence``, ``make top-equivalence``                       the equivalence checker's proof that a level's routed netlist equals the RTL
``make top-equivalence-fault``                                                 the top's proof on a netlist with one gate changed, which must end in a difference
``make ci-function``, ``make ci-flow``, ``make ci-layout``, ``make ci-early``  a part of CI, its steps one after another
``make partition-signoff``                                                     a whole sign-off run of the partition
``make top-signoff``                                                           a whole sign-off run of the top
``make signoff``                                                               both levels from the checkout, both whole sign-off runs and every project script
``make port-budget``                                                           the top's and the partition's shares of every partition pin, and the margins at the current budgets
``make figures``, ``make flat-timing``                                         the project's clock, hold, pixel-bus and footprint figures, and flat timing
``make checks``                                                                scan shift and reset X simulations on both levels, with their bad cases
``make mutant-proofs``                                                         the proof of the partition's surviving mutant on its control and window, with a mutant that must fail it
``make window-rules``, ``make window-rules-cases``                             the top's bench with the register window rules bound inside the design, on the RTL and on the top's survivors 20 and 97, which must fail
``make floorplan-check``                                                       utilization and channel widths of both levels, with its bad cases
``make FLOORPLAN_PENDING=signoff/pending partition-floorplan-check``           the partition's floorplan check as CI runs it, with the utilization figure of its pending row
``make address-reset-check``, ``make address-reset-cases``                     every address pin of the geometry SRAMs traced to its launching registers in the top's synthesized and routed netlists, none of which may have an asynchronous reset, and its bad cases
``tests/run_lanes.sh 4``                                                       the testbench on the partition built with ``LANES`` = 4
``make handoff``                                                               each level's hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from its routed layout, read back once, with a manifest, in ``build/handoff/``
``make handoff-cases``                                                         the hand-off readback on nine bad inputs, each of which must fail
``make integration-tables``                                                    the pin, placement and supply tables of the integration notes, from both routed layouts
``make partition-other-mode``, ``make top-other-mode``                         sign-off's power and drop of each level in its other functional mode, in ``build/<level>/other_mode``
``make current-density``, ``make current-density-cases``                       the supply grids' current density against the kit's DC rules, over every drop run, and its bad cases
``make scan-enable-report``, ``make scan-enable-report-cases``                 the scan enable and ``test_mode`` trees of both routed levels in shift, with the case analysis lifted, and its bad cases
``make port-budget-cases``                                                     the port budget gate on good and bad tables
``make filter-window-cases``                                                   the filter run, and a power window across a row end that the bench must refuse
``make ir-stress``, ``make region-currents``, ``make drop-map``                the uniform-activity stress probe, the top's current by floorplan region, and a picture of a drop run; diagnostics that judge nothing
=============================================================================  ===================================================================================================================================================
