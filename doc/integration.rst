Integration
===========

gab is a hard block of 501.12 x 125.28 um that stands in its strip of the node chip
with its long side east-west, the CPU cluster on the west and the network router
on the east. Its core is inset 2.16 um on all sides. Signals use M1 to M7, and M8
and M9 carry only its power grid. The chip places four copies, one per cluster,
each with its cluster on the west.

Figures in this document come from the final database of the sixteenth routed run
(``d42552a``, release 1.3, run record Sixteenth routed run), the layout that is
handed over, unless a row says otherwise. The targets named with them rebuild them.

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
Every moved ``mem_`` pin is 24 x 84 nm on M5, two M5 tracks from the next.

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

====== ============ ========= ======
corner mean arrival insertion skew
====== ============ ========= ======
SS     286.3 ps     340.0 ps  73.1 ps
TT     .            279.1 ps  67.2 ps
FF     200.2 ps     247.8 ps  64.7 ps
====== ============ ========= ======

The tree is the one of the plan (Plan, Clocking): an own east-west trunk on M6
with taps about every 60 um and north-south branches on M7, from which the tree
builder buffers the registers and SRAM clock pins of each tap. The ECO route stage
balances the trunk and taps on the extraction of the detailed route.

``clk_ring`` has no insertion target. Its ports (``ring_*``) have budgets of 1.6 ns
on each side, and its mean arrival is 220.3 ps at SS and 167.3 ps at FF.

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

==== ======= ================ ===========================
rail limit   block's own drop chip's share
==== ======= ================ ===========================
VDD  3 %     2.72 %           3 % less the block's figure
VSS  3 %     2.92 %           3 % less the block's figure
==== ======= ================ ===========================

The figures are sign-off's static analysis (``ir``) with the feed points of
signoff/gab.sources.toml, which ``make power-sources`` writes from these bumps. The
worst points lie at clock buffers (VDD at ``clkbuf_3_5__f_clk_core_tap_2``, VSS at
``clk_core_sram_6``). The chip is left 0.28 % on VDD and 0.08 % on VSS.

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

========================== ============= =============
ports                      SS (ps)       FF (ps)
========================== ============= =============
inputs, setup              19.3 to 37.3  11.7 to 21.5
inputs, hold               8.0 to 23.2   7.2 to 15.7
other outputs, setup       0.6 to 3.9    0.5 to 4.0
other outputs, hold        9.1 to 35.7   5.2 to 20.3
``ring_out_valid``, setup  0.8           0.8
``ring_out_valid``, hold   300.4 (miss)  186.7
========================== ============= =============

Inputs read better through the model by about the 5 % derate of their internal
path and of the clock insertion, which its check arcs do not carry. Every port but
``ring_out_valid`` lies within 38 ps. At ``ring_out_valid`` the model's arc is the
long path from the ring reset synchronizer (``u_ring_reset.sync_stage_1``), whose
clock arrives late through a wound branch of the ring clock and whose reset fans
out through two BUFx2 at up to 197 ps of slew. Hold there is set by the short path
from ``u_ring_node.out_valid``, so the SS model is 300.4 ps optimistic, over the
check's 250 ps (signoff/pending). The chip should keep 50 ps of margin on each
path that it times through the model and time ``ring_out_valid`` flat. Its sign-off
of the boundary paths should time the block flat, from ``gab.v`` and the SPEF of
the corner.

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

============================== ============ =============
netlist                        read request read response
============================== ============ =============
bound (Interface, Latency)     6 cycles     7 cycles
final netlist                  5 cycles     6 cycles
============================== ============ =============

On the final netlist the workload run also gave 8,055 bytes per 1,000 cycles of
sustained load and 1,000 requests per 1,000 cycles, as on the RTL.
``make netlist-bench-faults`` gives the target a missing netlist, the bench's
atomics run, which prints no latency figures, and a netlist whose READ flits leave
two cycles late. On the netlist of run cts-2 it failed on all three, the last with a
request leg of 7 cycles against 6.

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
