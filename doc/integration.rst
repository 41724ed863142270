Integration
===========

gab is a hard block of 501.12 x 125.28 um that stands in its strip of the node chip
with its long side east-west, the CPU cluster on the west and the network router
on the east. Its core is inset 2.16 um on every side. Signals use M1 to M7, and M8
and M9 carry only its power grid. The chip places four copies, one per cluster,
each with its cluster on the west.

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/views``, and ``make views-check`` compares each timing model with flat
timing of the layout. Nothing in ``build`` is committed.

===================== ===================================================================
file                  content
===================== ===================================================================
gab.gds               layout, a copy of the final stream (the SRAM cells are empty, as the
                      kit ships no layout for them)
gab.lef               abstract (``write_abstract_lef -bloat_occupied_layers``)
gab.v                 netlist without physical-only cells
gab_ss.lib            timing model at SS (0.63 V, 100 C)
gab_ff.lib            timing model at FF
gab_ss.spef           extracted parasitics for SS
gab_ff.spef           extracted parasitics for FF
gab_func.sdc          functional constraints as the tool reads them with the tree built
gab_shift.sdc         scan shift constraints, likewise
===================== ===================================================================

``make views-check`` writes ``gab_ss_model_check.txt`` and ``gab_ff_model_check.txt``
beside them.

ASAP7 has one set of extraction rules, so the two SPEF files hold the same
parasitics.

Pins
----

Each interface has an edge of its own, as the data flow through the strip
requires. The floorplan stage places the ``mem_`` pins within x 248.5 to 410.8 um
and the north group within x 255.6 to 336.7 um, and the abstract gives the exact
position of every pin. The spans below are those of the current floorplan.

====== ========================================= ======= ============================= =====
edge   ports                                     layers  span (um)                     pins
====== ========================================= ======= ============================= =====
west   ``cpu_*``                                 M4, M6  y 47.5 to 73.0                426
east   ``noc_*``                                 M4, M6  y 0.8 to 98.2                 1,196
south  ``mem_*``                                 M5, M7  x 248.6 to 287.6              706
north  ``clk_core``                              M7      x 250.56                      1
north  ``clk_ring``, ``rst_*``, ``scan_*``,      M5, M7  x 255.7 to 336.7              165
       ``ring_*``
====== ========================================= ======= ============================= =====

The ``mem_`` pins lie under the target macros, so the local-memory port is reached
from the south. ``clk_core`` enters at the root of the block's clock tree.

Clock insertion
---------------

The cluster and the router are built to the insertion delay of ``clk_core`` in
this block, so that paths from their port registers to the block's balance. The
figure is the latest arrival of ``clk_core`` at a register of the block, without
derates, from ``scripts/clock_tree_report.tcl``. The port budgets count from the
mean arrival at the registers, which lies at most the skew below it.

The figures below are from the latest clock tree (run record First clock tree),
built on the placement of commit ``2282cac``. They are **provisional**. The final
routed run replaces them, and until then the cluster and router must not be
built to them.

====== =================== ========== ======================= ==============================
corner insertion           skew       specification           source
====== =================== ========== ======================= ==============================
SS     **424.1 ps**        74.2 ps    350 ps, 80 ps           First clock tree, provisional
TT     **324.7 ps**        57.3 ps    .                       First clock tree, provisional
FF     **271.7 ps**        49.5 ps    .                       First clock tree, provisional
====== =================== ========== ======================= ==============================

``clk_ring`` has no insertion target. Its ports (``ring_*``) have budgets of 1.6 ns
on each side.

Resets and credits
------------------

What the block does in and after each reset, and the minimum length of each, is
given in the interface document (Interface, Reset and start-up). The chip keeps
the rules for its side given there (Interface, Integration rules). Above all,
``rst_core_n`` must also reset the cluster's port, the router's ends of the four
channels and the local-memory port, and the router's receivers may grant their
credits only as late as those rules say, because the bridge's senders count from
zero after every core reset.

Both resets enter at the north edge and are asserted asynchronously. The raw
``rst_core_n`` gates the readies and credit returns at the west, east and south
ports, and the block's constraints bound that path to one core period from its
pin. The chip's reset tree therefore needs no timing to the block beyond the
minimum lengths and the release window of the interface document.

Power
-----

The block's supply pins are its M9 straps, which run the full height of the core
(y 2.15 to 123.13 um), 1.6 um wide. Each net has 25. The straps lie on a 21.6 um
pitch with VDD 2.0 um east of VSS, and two more pairs stand over the reorder
field, where the eight slot macros draw their current.

==== ======================================================== ===============
net  x of the M9 strap centres (um)                           count
==== ======================================================== ===============
VSS  7.56 + 21.6 k (k = 0 to 22), and 126.36, 147.96           25
VDD  9.56 + 21.6 k (k = 0 to 22), and 128.36, 149.96           25
==== ======================================================== ===============

M8 straps inside the block run east-west below them (VSS at y = 4.86 + 10.8 k, VDD
2.0 um above, 11 each) and are not pins. The chip feeds the M9 straps from its
bumps over the strip, VDD and VSS alternating, at most 50 um apart on each rail,
each bump's pad footprint landing on the straps under it. The block's own drop is
taken with those feed points and 1.5 mW for each macro at full activity.

The drop of the chip's grid down to the M9 straps adds to the block's own, and the
two together must stay within the specification's 3 % on each rail.

==== ============ =================================== ============================
rail limit        block's own drop                    source
==== ============ =================================== ============================
VDD  3 %          **to be filled from the final run** sign-off ``ir``, final run
VSS  3 %          **to be filled from the final run** sign-off ``ir``, final run
==== ============ =================================== ============================

The chip's grid may take what the final figures leave of the 3 %.

Keep-outs
---------

The abstract obstructs M1 to M9 over the whole outline, so no wire of the chip
crosses the block, and M8 and M9 above it belong to the block's grid. The pins
are reached from outside the outline on their own layers. The macro halos and
the soft blockages over the macro pin channels are inside the block and need
nothing from the chip.

Timing model
------------

``gab_ss.lib`` serves setup at SS and ``gab_ff.lib`` hold at FF. Each is written in
a session of its own corner from the routed database, its extracted parasitics
and the functional constraints. The clock ports carry no driving cell there,
because the model would otherwise count that cell's delay into every arc. The
port delays of the constraints do not enter the model.

At the chip, the clocks must be propagated, since the model holds the block's
clock insertion in the clock-tree-path arcs of ``clk_core`` and ``clk_ring``. The
chip's derates then apply to the model's delay arcs, but not to its setup and
hold arcs, which were written without derate. The model also keeps one range of
insertion for all registers and one arc for the short and long paths of a port.
``make views-check`` therefore compares the slack through the model with flat
timing at 23 ports at each corner and fails when they differ by more than 25 ps
in setup or 80 ps in hold. Its reports give the differences.

The model is meant for the chip's own closure. The chip's sign-off of its
boundary paths should time the block flat, from ``gab.v`` and the SPEF of the
corner.

Estimates
---------

The SRAM macros have one abstract timing view, used at SS and FF alike, and the
constraints give them twice the cell derate. Figures that rest on it are
estimates at every corner.

=============================================== ==========================================
figure                                          through the macros' view
=============================================== ==========================================
stage delays of the bus plan that start or end  clock-to-output (218 ps), setup and hold
at a macro                                      (50 ps) of the one view
setup at SS and hold at FF of macro paths in    the same, at both corners
the block's own sign-off
clock insertion and skew                        the macros' clock pin load
static IR drop                                  1.5 mW per macro, the specification's figure
timing models                                   no port path passes a macro, so none
=============================================== ==========================================
