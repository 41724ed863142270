Clean checkout run
==================

``make signoff THREADS=8`` at ``07716b0`` in a fresh worktree with an empty build
folder: the fourth routed run's flow, built for the first time by one command from
committed files, from synthesis through the GDS, ``signoff run --record`` in both modes
and the own scripts. It shows that the routed database rebuilds from the repository
and that the flow repeats at a fixed thread count: every stage figure below equals
the fourth run's (run record Fourth routed run), whose stages up to the tree had been
carried from an earlier build folder.

Stage times
-----------

Minutes from the start of the command at which each stage's log was last written
(8 threads; the detailed route ran beside the fifth run's early stages):

=================================== =======
stage                               ends at
=================================== =======
synthesis                           2
floorplan, power grid, scan swap    5
global placement, scan stitching    9
placement repair                    14
clock tree, functional hold repair  30
shift-mode hold repair              34
global route with repair            73
detailed route (0 violations)       114
ECO stage                           120
final database                      125
GDS                                 126
=================================== =======

Stage figures
-------------

::

  global route: setup wns -307.1 ps, tns -36718.6 ps at ss; hold wns -17.9 ps, tns -357.6 ps at ff; hold wns 0.5 ps at ss
  global route repaired: setup wns -47.2 ps, tns -122.4 ps at ss; hold wns -2.5 ps, tns -2.7 ps at ff; hold wns 13.3 ps at ss
  eco extracted: setup wns -71.3 ps, tns -9535.5 ps at ss; hold wns -8.2 ps, tns -187.5 ps at ff; hold wns 11.6 ps at ss
  eco repaired: setup wns -44.9 ps, tns -419.9 ps at ss; hold wns -8.2 ps, tns -187.5 ps at ff; hold wns 11.6 ps at ss

The detailed route ended with no violation after the same seven iterations (38,248,
5,202, 3,188, 61, 10, 10, 0).

Sign-off run
------------

``signoff run --record`` (8 jobs, 58 minutes, beside the fifth run's detailed route)
ended SIGNOFF OPEN with 25 checks passing and three open, each with the fourth run's
figure: slack (setup -44.9 ps at SS at 25 endpoints, two memory address outputs
-7.0 ps, functional hold -8.2 ps at FF at 122 endpoints, shift-mode hold -66.8 ps at
FF at 283 endpoints), clocks (86.7 ps of ring clock slew at TT at 10 pins) and
electrical (198 pins over 320 ps of slew at SS, worst 939 ps; one capacitance miss in
each mode). Power 92.7 mW. Its record in ``runs/signoff.csv`` was replaced by the
fifth run's.

Own scripts
-----------

``make signoff-scripts`` ran every script and failed only on the bus plan check, with
the fourth run's five misses (response-in stage to the slot enables 989 ps against
900, store macro read 658 against 600, memory outputs 499 against 420, layer shares
66 % and 68 % against 70 %). Scan shift (31 chains, 26,452 registers), scan chains,
SLVT share (11.5 %), utilization (57.1 %), the clock tree (301.1 ps insertion and
64.5 ps skew at SS, 246.6 / 53.1 TT, 222.1 / 50.5 FF), four-state on RTL and netlist,
power sources and the wire check passed. Since ``make signoff`` stops on a failing
script, the command's exit status was 2.
