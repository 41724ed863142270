Integration
===========

gab is a hard block of 501.12 x 125.28 um that stands in its strip of the node chip
with its long side east-west, the CPU cluster on the west and the network router
on the east. Its core is inset 2.16 um on all sides. Signals use M1 to M7, and M8
and M9 carry only its power grid. The chip places four copies, one per cluster,
each with its cluster on the west.

Figures in this document come from four databases. Those marked *provisional* are
from the clock tree database of run cts-2 (run record First global route), with
parasitics estimated from the placement. Those marked *final database of fbfbf1d*
come from the routed and extracted database of the third routed run (run record
Third routed run), those marked *final database of 85643b9* from that of the fifth
routed run after the ECO stage's hold swaps (run record Fifth routed run), release
1.0, and those marked *sixth routed run (14eb37b)* from the final database of the
sixth routed run (run record Sixth routed run, ``build/gab/6_final.odb``), release
1.1. The seventh routed run (``452481b``, release 1.2) rebuilt that database with
eight more threshold swaps for slew, and every figure marked *sixth routed run*
read the same on it: the clock figures of ``make signoff-scripts`` and ``make
views``, and the model check of ``make views-check`` (run record Seventh routed
run). The sign-off command passes on release 1.2 and not on releases 1.0 and 1.1;
release 1.2 still misses five items of the bus plan check, so no release is signed
off. The figures are rebuilt by the targets named with them. The chip must not be
built to a provisional figure.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/views``. Every view is written in an OpenROAD session of its own, and each
corner of a view in a separate session, because a session that holds both
corners gives the fast model the slow corner's delays. Nothing in ``build`` is
committed.

===================== ===================================================================
file                  content
===================== ===================================================================
gab.gds               layout, a copy of the final stream (the SRAM cells are empty, as the
                      PDK ships no layout for them)
gab.lef               abstract (``write_abstract_lef -bloat_occupied_layers``)
gab.v                 netlist of the database without fill, decap and tap cells
gab_ss.lib            timing model at SS (0.63 V, 100 C)
gab_ff.lib            timing model at FF
gab_ss.spef           extracted parasitics for SS
gab_ff.spef           extracted parasitics for FF
gab_func.sdc          functional constraints as read with the tree built
gab_shift.sdc         scan shift constraints, likewise
gab_ss_clocks.txt     mean arrival of each clock at its registers, at SS
gab_ff_clocks.txt     the same at FF
===================== ===================================================================

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
parasitics. The SDC views carry no driving cell on ``clk_core`` and ``clk_ring``,
and count the port budgets from the register that the constraints chose as the
mean arrival of each clock (``-reference_pin``).

``make views-early`` writes the same files except the GDS into
``build/views_early`` from the clock tree database, with parasitics estimated from
the placement. They serve the chip's floorplan and first budgets only, since the
clock latency of the routed block will differ.

Pins
----

Each interface has an edge of its own, as the data flow through the strip
requires. The spans below are those of the floorplan of run cts-2. The first
routed run moves ``clk_core`` onto its nearest M7 track, the place stage moves
each ``mem_`` pin below its register (the ``mem_`` row is that of the placed
design of ``528b42e``), and the abstract gives the exact position of each pin.
Release 1.2 (``452481b``) predates that move and keeps the floorplan's ``mem_*``
pins: 400 on M5 at x 248.6 to 286.9 and 306 on M7 at x 248.6 to 287.6. From
``604605e`` on, every moved ``mem_`` pin is 24 x 84 nm on M5, two M5 tracks from the
next; before it the pins taken from M7 kept a 32 nm box that broke M5's rules.

====== ========================== ===== ===== ========================
edge   ports                      layer pins  span (um)
====== ========================== ===== ===== ========================
west   ``cpu_*``                  M4    226   y 47.7 to 69.3
west   ``cpu_*``                  M6    200   y 47.5 to 73.0
east   ``noc_*``                  M4    636   y 0.8 to 96.7
east   ``noc_*``                  M6    560   y 26.6 to 98.2
south  ``mem_*``                  M5    706   x 174.5 to 344.7
north  ``clk_core``               M7    1     x 250.56
north  ``clk_ring``               M5    1     x 259.88
north  ``ring_*``                 M5    64    x 255.7 to 265.2
north  ``ring_*``                 M7    34    x 255.6 to 259.9
north  ``rst_core_n``,            M5    2     x 261.8 to 261.9
       ``rst_ring_n``
north  ``scan_*``                 M5    64    x 262.0 to 336.7
====== ========================== ===== ===== ========================

The ``mem_`` pins lie under the target macros, so the local-memory port is reached
from the south. ``clk_core`` enters at the root of the block's clock tree.

Clock insertion
---------------

The cluster and the router are built to the insertion delay of ``clk_core`` in
this block, so that paths between their port registers and the block's balance.
The block's port budgets count from the mean arrival of ``clk_core`` at its
registers, so the chip must build the clock of its own port registers to that
mean. ``make views`` writes it for each corner (``gab_ss_clocks.txt``,
``gab_ff_clocks.txt``), timed from the clock pin as the chip drives it. The
insertion, the latest arrival at any register or SRAM clock pin, is the figure
that the specification caps at 350 ps with 80 ps of skew. ``make clock-tree``
measures it without derates from the committed constraints, whose BUFx4 driver on
the clock port adds its own delay to those figures.

====== ============ ============= ========= ===================================
corner mean arrival insertion     skew      source
====== ============ ============= ========= ===================================
SS     332.9 ps     469.7 ps      127.2 ps  run cts-2, stock tree, provisional
TT     .            363.3 ps      102.4 ps  run cts-2, stock tree, provisional
FF     219.6 ps     305.8 ps      89.5 ps   run cts-2, stock tree, provisional
SS     274.0 ps     347.8 ps      115.3 ps  final database of fbfbf1d, own trunk
TT     .            293.5 ps      103.6 ps  final database of fbfbf1d, own trunk
FF     207.1 ps     266.8 ps      98.4 ps   final database of fbfbf1d, own trunk
SS     240.4 ps     283.6 ps      59.7 ps   final database of 85643b9, own trunk
TT     .            233.0 ps      51.1 ps   final database of 85643b9, own trunk
FF     175.3 ps     209.8 ps      49.3 ps   final database of 85643b9, own trunk
SS     242.4 ps     296.3 ps      68.7 ps   sixth routed run (14eb37b), own trunk
TT     .            247.1 ps      62.4 ps   sixth routed run (14eb37b), own trunk
FF     177.7 ps     223.3 ps      60.1 ps   sixth routed run (14eb37b), own trunk
====== ============ ============= ========= ===================================

The stock tree missed the specification's insertion at SS and TT and its skew at
all three corners. The own trunk of the third routed run met the insertion at
every corner but missed the skew (latest sink ``u_store_buffer.g_slot[13].header_q[0]``,
earliest ``u_target.head[65]`` at SS), because the router took the trunk's
east-west runs down to M4. The fifth and sixth routed runs route the clock on M6
and M7 alone and meet both at every corner. The sixth run's global route keeps 5 %
of M5 to M7 in reserve instead of 15 %, and its clock nets were routed anew: skew
at SS rose from 59.7 to 68.7 ps and insertion from 283.6 to 296.3 ps. The chip
should be built to the sixth run's figures, which release 1.2 repeats. The mean arrivals are those of ``make views``
(``gab_ss_clocks.txt``, ``gab_ff_clocks.txt``).

``clk_ring`` has no insertion target. Its ports (``ring_*``) have budgets of 1.6 ns
on each side, and its mean arrival is 157.8 ps at SS and 113.1 ps at FF on the
sixth routed run's final database (152.0 and 108.0 ps on that of ``85643b9``, 155.0
and 111.4 ps on that of ``fbfbf1d``, 135.1 and 93.4 ps in run cts-2).

Resets and credits
------------------

What the block does in and after each reset, and the minimum length of each, is
given in the interface document (Interface, Reset and start-up). The chip keeps
the rules for its side given there (Interface, Integration rules). Above all,
``rst_core_n`` must also reset the cluster's port, the router's ends of the four
channels and the local-memory port, and the router's receivers may grant their
credits only as late as those rules say, because the bridge's senders count from
zero after each core reset.

Both resets enter at the north edge and are asserted asynchronously. The raw
``rst_core_n`` gates the readies and credit returns at the west, east and south
ports, and the block's constraints bound that path to one core period from its
pin. The chip's reset tree therefore needs no timing to the block beyond the
minimum lengths and the release window of the interface document.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the core
(y 2.15 to 123.13 um), 1.6 um wide, on a 5.4 um pitch with VDD 2.0 um east of VSS.

==== ======================================================== =====
net  x of the M9 strap centres (um)                           count
==== ======================================================== =====
VSS  7.56 + 5.4 k (k = 0 to 91)                               92
VDD  9.56 + 5.4 k (k = 0 to 90)                               91
==== ======================================================== =====

M8 straps inside the block run east-west below them (VSS at y = 4.86 + 5.4 k,
VDD 2.0 um above, 22 each) and are not pins. The grid stage of the flow writes
these straps, and the tables follow from its settings.

The chip feeds the M9 straps from its bumps over the strip. Each rail's bumps
stand on a 50 um grid, the VSS grid offset by 25 um in x and y from the VDD grid
(VDD from x, y = 25 um, VSS from 50 um, in block coordinates), and each bump
lands as a 16 um pad on the M9 straps of its rail under it. Where a pad would miss
all straps of its rail, the bump is moved in x to the nearest one, and the chip
must place that bump there. The block's own drop is taken with these feed points
and 1.5 mW for each macro at full activity.

The drop of the chip's network down to the bumps adds to the block's own, and the
two together must stay within the specification's 3 % on each rail. The chip's
share is what the block's figure leaves.

==== ======= ============================================ ==============================
rail limit   block's own drop                             chip's share
==== ======= ============================================ ==============================
VDD  3 %     2.37 % (estimate for the current grid)       3 % less the block's figure
VSS  3 %     2.63 % (estimate for the current grid)       3 % less the block's figure
==== ======= ============================================ ==============================

The figures are OpenROAD's static analysis of the routed database of the Second
routed run with the current grid built into it, at sign-off's instance power and
layer resistances (run record Power grid). Sign-off's own ``ir`` check read 8.9 %
and 10.8 % on that run's earlier grid; it has not yet run on the current one.

Keep-outs
---------

The abstract obstructs M1 to M9 over the whole outline, so no wire of the chip
crosses the block, and M8 and M9 above it belong to the block's grid. The M9 strap
pins are reached only from the bumps above them. Signal pins are reached from
outside the outline on their own layers. The macro halos and the soft blockages
over the macro pin channels are inside the block and need nothing from the chip.

Timing model
------------

``gab_ss.lib`` serves setup at SS and ``gab_ff.lib`` hold at FF. Each is written
from the routed database, its extracted parasitics and the functional constraints,
in a session that holds only the libraries of its corner. At the chip the clocks
must be propagated. The model holds the block's clock insertion in its clock tree
path arcs and in each clock-to-output arc.

The model is written without derates and without driving cells. The chip's own
derates then apply to its delay arcs but not to its setup and hold arcs. A driving
cell would have been counted into each input and clock arc, and the chip counts
its own driver again. The model also keeps only the longest path to each output,
for setup and hold alike.

``make views-check`` compares the slack through the model at each corner with flat
timing of the layout at 12 inputs and 11 outputs. Both are timed with the same
clocks, drivers, loads and derates, and with a port delay of zero on the ports
compared. A difference is the model's slack less the flat one, so a positive one
means that the model is optimistic. The check fails when a difference exceeds
50 ps, or 250 ps at ``ring_out_valid``, whose valid has a short path from the ring
node's output register and a long one from the ring reset synchronizer.

================================ =============== =============== ==================================
ports                            SS (ps)         FF (ps)         source
================================ =============== =============== ==================================
inputs, setup                    17.0 to 35.7    9.3 to 20.4     final database of fbfbf1d
inputs, hold                     5.6 to 19.8     4.7 to 14.2     final database of fbfbf1d
other outputs, setup             0.7 to 8.4      0.7 to 11.3     final database of fbfbf1d
other outputs, hold              7.9 to 35.4     4.4 to 19.1     final database of fbfbf1d
``ring_out_valid``, setup        0.8             0.8             final database of fbfbf1d
``ring_out_valid``, hold         135.4           75.6            final database of fbfbf1d
inputs, setup                    13.4 to 34.6    7.7 to 20.0     final database of 85643b9
inputs, hold                     4.5 to 17.5     4.1 to 12.1     final database of 85643b9
other outputs, setup             0.7 to 5.6      0.7 to 5.2      final database of 85643b9
other outputs, hold              7.5 to 33.4     4.2 to 19.6     final database of 85643b9
``ring_out_valid``, setup        0.7             0.7             final database of 85643b9
``ring_out_valid``, hold         135.9           79.0            final database of 85643b9
inputs, setup                    13.7 to 34.6    7.9 to 20.5     sixth routed run (14eb37b)
inputs, hold                     4.5 to 16.8     4.2 to 11.7     sixth routed run (14eb37b)
other outputs, setup             0.6 to 4.6      0.6 to 3.9      sixth routed run (14eb37b)
other outputs, hold              7.6 to 37.7     4.4 to 23.0     sixth routed run (14eb37b)
``ring_out_valid``, setup        0.5             0.5             sixth routed run (14eb37b)
``ring_out_valid``, hold         138.5           80.8            sixth routed run (14eb37b)
================================ =============== =============== ==================================

Inputs read better through the model by about the 5 % derate of their internal
path and of the clock insertion, which its check arcs do not carry. On the
early views of run cts-2 the widest output differences were at ``cpu_bvalid``,
whose port wire had a slew of about 520 ps at SS before electrical repair; on the
final databases every port but ``ring_out_valid`` lies within 36 ps. The chip should
keep 50 ps of margin on each path that it times through the model and time the
hold of ``ring_out_valid`` flat. Its sign-off of the boundary paths should time
the block flat, from ``gab.v`` and the SPEF of the corner.

``make views-check-faults`` checks the SS model as if it were the FF one, which is
what a fast model written with both corners loaded looks like. On the early views
of run cts-2 the check failed at 32 of 46 slacks, with outputs up to 258 ps
optimistic in hold.

Latencies on the netlist
------------------------

``make netlist-bench`` runs the bench's workload on a gate-level netlist, with the
PDK's cell models read at run time and the SRAM models of the project, in
zero-delay simulation. The cell models keep their gates, and their register and
latch tables are replaced by plain equivalents, because the simulator expands each
table instance into code of its own. The target fails when the bench fails, when
the latency figures are missing, or when they exceed the specification's bounds.

============================== ============ ============= ===================================
netlist                        read request read response source
============================== ============ ============= ===================================
bound (Interface, Latency)     6 cycles     7 cycles      .
clock tree database of cts-2   5 cycles     5 cycles      ``make netlist-bench`` on its netlist
final netlist of fbfbf1d       5 cycles     5 cycles      ``make netlist-bench`` on its netlist
============================== ============ ============= ===================================

The RTL from ``fbeefa4`` on takes every read response flit through the reorder
write-hold register and needs 6 cycles for the read response on the bench (5 for
the request), with 8,055 bytes per 1,000 cycles of sustained load. No final netlist
of that RTL has been simulated yet.

On the cts-2 netlist the same run gave 8,062 bytes per 1,000 cycles of sustained
load and 1,000 requests per 1,000 cycles. ``make netlist-bench-faults`` gives the
target a missing netlist, the bench's atomics run, which prints no latency
figures, and a netlist whose READ flits leave two cycles late. On the cts-2
netlist it failed on all three, the last with a request leg of 7 cycles against 6.

Estimates
---------

The SRAM macros have one abstract timing view, used at SS and FF alike, and the
constraints give them twice the cell derate. Figures that rest on it are estimates
at all corners.

=============================================== ==========================================
figure                                          through the macros' view
=============================================== ==========================================
stage delays of the bus plan that start or end  clock-to-output (218 ps), setup and hold
at a macro                                      (50 ps) of the one view
setup at SS and hold at FF of macro paths in    the same, at both corners
the block's own sign-off
clock insertion and skew                        the macros' clock pin load, and the
                                                latest sink, which is a macro clock pin
static IR drop                                  1.5 mW per macro, the specification's figure
latencies on the netlist                        the project's functional SRAM models, with
                                                read data in the cycle after the read edge
timing models                                   none, as no port path passes a macro (found
                                                on the cts-2 database)
=============================================== ==========================================
