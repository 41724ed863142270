Seventh routed run
==================

The seventh routed run builds the sixth run's flow from an empty build folder, with
one change in the ECO stage: slew left over the limit after the ECO routing is
repaired by threshold swaps of each net's driver. The stages up to the detailed
route ran at ``b7790c0`` (8 threads), the ECO routing at ``3019543``, which splits
the ECO stage into two targets with their own content stamps and changes nothing
that the earlier stages read, and the swaps and the final database at ``bb26c65``, and sign-off at ``452481b``,
which changes only signoff/pending, in the same worktree and build folder. Variants
of placement and global route at 4 threads (run record Bus plan misses) ran beside
it until the ECO routing. All figures rest
on the macros' single timing view and are estimates.

Slew after the ECO routing
--------------------------

Release 1.1 kept six pins over the 320 ps limit at SS. Each lies on a net that the
ECO stage's electrical repair timed without wires: the repair buffers a long net
with new cells, and a new net has no parasitics in that session, so its transition
reads low until the routed database is extracted again. Sizing or buffering those
drivers would need the router again (about 45 minutes with the restarts at
scan-enable pins). A faster threshold flavour of the driver keeps its outline and
pin shapes, so the wires stay. Over the 109 swaps of this section, RVT to LVT cut the
net's worst transition by 16 to 20 % in 91 cases and LVT to SLVT by 12 to 14 % in 9
of 14, less where the wire's own delay dominated.

``flow/eco.tcl`` now swaps, after its setup swaps, the driver of every net with a
pin over 300 ps at SS one flavour faster, again while the net stays over. A swap is
undone unless the net's worst transition falls, or when the worst hold slack at
the cell's pins falls below the smaller of its old value and 3 ps at FF, its setup
slack falls, or the transition of a net that drives it rises above the larger of
its old value and 300 ps. The swaps are judged with the case on ``scan_en`` and
``scan_mode`` lifted, so that the scan inputs' hold and every net's transition in
both modes count. The hold sessions that follow keep each net they touch under
300 ps.

Tried first on this run's routed database before the ECO routing (the database
that the ECO stage starts from, whose extraction read the sixth run's -55.2 ps of
setup at SS and -10.1 ps of hold at FF), the step made 101 swaps, all kept, and
took the pins over 300 ps from 267 to 60 and those over 320 ps to 13, with setup
at SS at 0.0 ps. The pins left were on nets whose drivers were SLVT already, most
of them the scan-enable loads of clock gates, which the ECO routing's repair
reaches.

ECO stage
---------

::

  eco route extracted: setup wns -55.2 ps, tns -3700.8 ps at ss; hold wns -10.1 ps, tns -136.2 ps at ff; hold wns 9.0 ps at ss
  eco route electrical repair: setup wns -55.2 ps, tns -3693.0 ps at ss; hold wns -10.1 ps, tns -136.2 ps at ff; hold wns 9.0 ps at ss
  eco route hold repair: setup wns -55.2 ps, tns -3693.0 ps at ss; hold wns 3.2 ps, tns 0.0 ps at ff; hold wns 17.5 ps at ss
  eco route: 740 nets to route again
  eco route drt: try 1 stopped at u_target.u_write_data.out_data\[10\]$_DFF_P_/SE
  eco extracted: setup wns -57.5 ps, tns -3341.0 ps at ss; hold wns -2.5 ps, tns -2.5 ps at ff; hold wns 16.8 ps at ss
  [INFO RSZ-0051] Resized 96 instances: 0 up, 0 up match, 0 down, 96 VT
  eco repaired: setup wns 0.0 ps, tns 0.0 ps at ss; hold wns -2.5 ps, tns -2.5 ps at ff; hold wns 16.8 ps at ss
  eco slew: 19 pins over 300 ps at ss before the slew swaps
  eco slew: _104308_ INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L kept: slew 369.1 to 306.8 ps, ...
  eco slew: _104308_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL kept: slew 306.8 to 270.3 ps, ...
  eco slew: 8 swaps to a faster flavour, 0 tried and undone, 2 nets left over 300 ps; 4 pins over 300 ps and 0 over 320 ps at ss
  eco slew repaired: setup wns 0.0 ps, tns 0.0 ps at ss; hold wns -2.5 ps, tns -2.5 ps at ff; hold wns 16.8 ps at ss
  eco hold func: 6 swaps to a slower flavour for hold, 1 tried and undone, 0 endpoints without a swap in the last round, 0 endpoints below 0 ps at ff
  eco hold shift: 0 swaps to a slower flavour for hold, 0 tried and undone, 0 endpoints without a swap in the last round, 0 endpoints below 0 ps at ff
  eco apply: 109 cells swapped, every routed net keeps its wires
  final: setup wns 0.0 ps, tns 0.0 ps at ss; hold wns 3.1 ps, tns 0.0 ps at ff; hold wns 17.3 ps at ss

Every figure up to the setup swaps equals the sixth run's, and the six pins over the
limit were the sixth run's six at the same transitions. The detailed router took
different counts on the way (38,870, 5,572, 3,814, 53, 6, 6, 0 violations in the
main route, 25,265, 4,316, 3,120, 53, 6, 6, 0 on the sixth run, whose router was
stopped for 20 minutes while it ran) and ended at the same extracted timing. The
ECO router stopped with DRT-1231 at the scan-enable pins of
``u_target.u_write_data.out_data[10]`` and ``u_target.beat_strobe[9]`` as on the
sixth run; its restart routed clean (5,224, 200, 111, 1, 0 violations; 19 minutes,
25.9 GB peak).

The eight slew swaps cover the six pins of release 1.1 by three nets: the net of
``_104308_`` (``wire26452/A`` and ``_104308_/Y``) went from 369.1 to 270.3 ps in two
swaps, the net of ``u_reorder.g_entry[1].data[246]`` (its ``QN``, ``_134423_/A`` and
``u_reorder.g_entry[0].data[112]/SI``) from 327.3 to 283.8 ps by the register's
swap to SLVT, and the net of ``_133780_`` (``wire26351/A``) from 321.0 to 279.1 ps.
Two nets stayed between 300 and 310 ps, driven by SLVT buffers. Setup at SS stayed at
0.0 ps and hold at FF at -2.5 ps until the hold session, as on the sixth run.

========================================= ================ ================
figure (flow's extraction, SS unless FF)  release 1.1      this run
========================================= ================ ================
pins over 320 ps of slew                  6, worst 369.1   0
pins over 300 ps of slew                  19               4, worst 309.3
threshold swaps in the ECO stage          102              109
setup at SS, final                        0.0 ps           0.0 ps
hold at FF, final                         +3.1 ps          +3.1 ps
========================================= ================ ================

Stage times
-----------

Minutes from the start of the first command at which each stage's database was
written; each later command was started within two minutes of the one before it.

=================================== =======
stage                               ends at
=================================== =======
synthesis                           3
floorplan, power grid, scan swap    5
placement repair                    14
clock tree with both hold repairs   35
global route with repair            74
detailed route (0 violations)       120
ECO routing (two router runs)       169
ECO swaps                           190
final database and GDS              201
=================================== =======

Sign-off run
------------

The list in signoff/pending was emptied before the command began (``452481b``),
since the flow's extraction of the final database read no miss. ``make signoff-run
THREADS=8`` (``signoff run --record``, 8 jobs, 67 minutes) ended::

  SIGNOFF PASS gab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- electrical: no pin over 320 ps of slew in either mode; worst 309.3 ps at SS
  (``_137826_/B``), 277.7 ps at TT and 277.2 ps at FF; worst capacitance 18.7 fF
  at SS against 23.0.
- slack: setup +0.02 ps at SS (``u_tags.link_id[2]`` to ``u_tags.order_linked``),
  output setup +35.8 ps; hold +2.9 ps at FF (``cpu_wdata[60]`` to
  ``u_cpu_port.w_slot_1[77]``) and +11.2 ps at TT in each mode.
- clocks: clock slew 51.4 ps at TT, port skew 29.0 ps at SS against 55.6.
- IR drop 2.27 % on VDD and 2.65 % on VSS, power 92.63 mW at TT, DRC on 133 of
  663 windows, mutants 27 of 30 and 19 of 20, 98,880 logic cells, wire length
  1.816 m. The figures that ``--record`` wrote equal release 1.1's, so
  ``runs/signoff.csv`` did not change.
- The lock check had nothing to compare in the worktree, as on release 1.1.
- The size check of this run judged the cell count against the 220,000 cells that
  the limits then allowed. Against the specification's estimate of about 50,000
  standard cells, with 75,000 allowed, the 98,880 logic cells fail it, so the run
  did not pass sign-off against the specification's limits.

The own scripts (``make signoff-scripts``, run beside the command together with
``make views views-check netlist-bench``) passed but for the bus plan, which failed
release 1.1's five items at the same figures (run record Bus plan misses): clock
insertion 296.3 ps and skew 68.7 ps at SS, SLVT 10.7 %, utilization 58.0 %, scan
shift of 31 chains, four-state simulation of RTL and netlist, power sources and
wires. ``make views-check`` passed at SS and FF (runs/final) and ``make
netlist-bench`` read both latencies as 5 cycles on the final netlist.

Not checked here: whether the ECO routing moved wires of nets it did not take the
wires off; the four pins left between 300 and 310 ps against a limit of 320 ps.
