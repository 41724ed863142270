Clock trunk
===========

The clock tree stage (``flow/cts.tcl``) builds its own ``clk_core`` trunk and leaves
only the tap nets to the tree builder. Both trees below were built on one placed
database of the floorplan with the single south macro row and the register fences,
so their figures compare directly. Insertion and skew come from
``scripts/clock_tree_report.tcl`` (one corner a session, no derates), on the
placement estimate after the stage and on the global-route estimate after a global
route with the settings of ``flow/global_route.tcl``. All figures rest on the
macros' single timing view and are estimates.

Structure
---------

Every register hangs on a leaf driver of at most 24 registers within 40 um (half
perimeter). Each clock gate is copied once for every such group of its own
registers (206 gates, 1,377 copies), the ungated registers get 308 BUFx4f leaf
buffers, and each SRAM clock pin gets a buffer of its own beside the pin. Leaf
drivers go to the tap of their 62 um column, and a column of more than 160 leaf
drivers is split by height, which gives 16 tap nets. The tree builder
(``-clk_nets`` with the tap nets and ``clk_ring``) gave the tap nets two or three
buffer levels, and the 12 nets with three lose their root buffer, so every leaf
driver is the seventh clock cell from the pin. The leaf drivers are then sized to
one arrival, and each SRAM buffer to the mean arrival of the registers at the
macro's address, enables and read data (within -2.4 to +6.3 ps at SS).

The trunk is a binary tree of BUFx16f nodes with 124 um runs from the centre, then
62 um runs, to taps at a 62.1 um pitch. The west half runs along the middle of the
band between the macro rows (y 62.6 um). The east half runs 5 um below the north
core edge (y 118.1 um), and the centre node sits halfway between the two lines (y
90.4 um), fed from the pin by an M7 drop.

Cause of the detour
-------------------

On the earlier floorplan the trunk ran along the middle line in both halves and read
397 ps of insertion and 154 ps of skew at SS after global route. On the current
floorplan, with the trunk on the middle line, the two first runs and one of the
eastern 62 um runs left M6 for M5 and came back. The guides of the committed tree's
global route on the same placement show why. The rows in the middle of the band
carry the long buses on M6, and the router meets full rows there on both sides of
the centre:

================== ================== ==================
M6 rows            x 50 to 250 um     x 250 to 450 um
================== ================== ==================
y 52 to 68 um      73 %               76 %
y 114 to 120 um    34 %               10 %
================== ================== ==================

The percentages are the guide demand against the capacity the router is given
(after the 15 % reserve), averaged over the rows, and single rows in the middle
reach 90 %. The north part of the east band carries little east-west wiring. West of
x 141 um the north row holds macros, so the trunk buffers there can only stand in
the band.

The trunk alone was added to the committed tree's database and routed globally in
both layouts (guide length in um on M4 to M7, M1 to M3 pin access left out):

======================== =========== ================ ================
trunk net                direct      middle line      east line north
======================== =========== ================ ================
centre to west node      125 (153)   214              185
centre to east node      124 (152)   239              158
west node, westwards     62          99               87
west node, eastwards     62          94               91
east node, westwards     62          145              73
east node, eastwards     62          87               64
======================== =========== ================ ================

The direct length in parentheses includes the vertical step from the centre node to
either line. On the middle line the two first runs took 97 and 74 um of M5, that is
a step of about 40 um out of the row and back. On the split lines the east half
routed straight (its 62 um runs on M4, whose resistance is 20 ohm/um against 12 on
M6), and the west first run kept about 20 um of extra M7.

Insertion and skew
------------------

=================================== ============= ============= =============
tree and parasitics                 SS ins / skew TT ins / skew FF ins / skew
=================================== ============= ============= =============
committed tree, placement estimate  424.5 / 78.2  327.6 / 62.4  276.7 / 55.6
committed tree, global route        541.2 / 146.9 438.2 / 131.5 385.2 / 123.9
own trunk, placement estimate       281.1 / 57.9  228.8 / 48.1  202.0 / 42.9
own trunk, global route             323.8 / 61.4  272.4 / 56.1  246.9 / 54.0
=================================== ============= ============= =============

All figures are in ps, and the limits are 350 ps of insertion and 80 ps of skew at
every corner. The committed tree's global route is the one of the stage, with its
repair at global route. The own trunk's global route ran without repair. It overflowed
once, as the committed tree's did. The latest register at SS is
``u_store_buffer.g_lane[3].lane_q[103]``:

==================================== ============ ========= ===============
stage                                cell         out (ps)  at (um)
==================================== ============ ========= ===============
pin, ``clk_core_root``               BUFx16f      26.4      250.6, 121.0
centre, ``clk_core_trunk_0_1``       BUFx16f      52.9      250.6, 90.2
east node, ``clk_core_trunk_1_3``    BUFx16f      118.2     374.8, 117.7
tap, ``clk_core_tap_12``             BUFx16f      161.4     436.9, 118.0
tree level                           BUFx12       249.3     399.4, 42.1
tree level                           BUFx16f      285.4     407.9, 54.3
clock gate copy                      ICGx5        322.4     402.2, 57.8
==================================== ============ ========= ===============

The trunk reaches the tap buffers between 135.0 and 150.5 ps at SS. The three tap
buffers at x 64 um are the last, because the west first run keeps its detour and the
run from the west node to them lies on M4. Most of the skew lies below the taps. The
east tap nets start at the north line and run down to the registers at the south
edge of the band, and those are the slowest (44 ps of wire from ``clk_core_tap_12``
to its first tree buffer). The worst clock slew at a register clock pin on the
global-route estimate is 56.0 ps at TT (``u_tags.age[35][1]``), 76.4 ps at SS and
46.2 ps at FF. The report script measures slew only against a clock-path limit in
the SDC, and the SDC sets none, so these figures were read in separate sessions in
the same way.

Holding every non-leaf clock net to M6 and M7 in global routing (``-clock M6-M7``)
was tried on the same database. It gave 287.4 / 47.8, 234.9 / 39.2 and 208.6 / 36.0
ps at SS, TT and FF and 51.6 ps of clock slew at TT, but the route overflowed 139
times (50 on M6 and 89 on M7) and setup at SS read -161.9 ps against -143.9. The
flow keeps the clock on M4 to M7, since the trunk meets its limits there with 18 ps
of skew to spare.

Hold by class
-------------

``scripts/hold_classes.tcl`` sorts the failing hold endpoints at FF by class. Before
repair is the database that each stage writes ahead of its hold repair
(``5_cts_tree.odb``), which for the committed tree came from a copy of its stage
stopped at that point. After repair is the stage's ``5_cts.odb``. Both are read on
the placement estimate.

================ ================== ================== ================== ==================
class            committed, before  own, before        committed, after   own, after
================ ================== ================== ================== ==================
port             5,086, -49.7       5,300, -59.6       100, -18.6         0
macro            2,250, -78.8       387, -18.3         655, -53.9         0
scan             2,853, -80.1       847, -36.0         795, -45.9         0
gate enable      0                  0                  0                  0
one leaf         0                  0                  0                  0
across branches  157, -30.2         13, -3.0           0                  0
all              10,346             6,547              1,550              0
================ ================== ================== ================== ==================

Each entry gives the failing endpoints and the worst slack in ps.

The same script on the global-route estimate finds the endpoints below. The committed
database is the one after the repair at global route, the own trunk's the global route
without repair, so neither has had a hold repair against global-route parasitics.

================ ================== ==================
class            committed          own trunk
================ ================== ==================
port             650, -38.1         415, -35.4
macro            1,108, -75.2       574, -14.3
scan             1,295, -118.7      244, -15.8
gate enable      0                  0
one leaf         0                  0
across branches  184, -49.0         8, -9.5
all              3,237              1,241
================ ================== ==================

The macro and scan classes fall with the skew. The port class stays, because the
inputs carry a minimum delay of 0 ps from the mean clock arrival, and an input that
reaches its register directly fails by about the derated latency whatever the tree
does.

Stage figures
-------------

====================================== ====================== ======================
figure                                 committed tree         own trunk
====================================== ====================== ======================
clock buffers from the tree builder    3,855                  275
gate copies                            340                    1,377
leaf, SRAM and trunk buffers           .                      348
hold buffers                           14,091                 6,998
hold WNS at FF after the stage         -53.9 ps               +3.6 ps
hold WNS at SS after the stage         -37.6 ps               +11.6 ps
setup WNS, TNS at SS after the stage   -27.8 ps, -0.27 ns     -37.4 ps, -0.51 ns
design area after the stage            34,970 um2             33,871 um2
global route setup WNS, TNS at SS      -158.8 ps, -73.2 ns    -143.9 ps, -50.0 ns
global route hold WNS at FF            -129.9 ps              -45.5 ps
stage run time                         34.5 min, 8 threads    40.1 min, 2 threads
====================================== ====================== ======================

The committed stage stopped its hold repair at -53.9 ps (RSZ-0064). Of the own
stage's 40 minutes, more than 20 are the setup repair, which prints no progress line
until it ends, and 5 the hold repair. The global route without
repair took 9.7 minutes at 2 threads (7.5 in the router). The global-route figures
of both trees are before the repair at global route.

Not checked
-----------

The tree was judged on estimated parasitics only. It has not been routed in detail
or extracted, so whether the detailed router keeps the trunk straight is open. Trunk
wiring drawn before global routing was not tried, because the global router then
skips those nets and no global-route estimate of their delay remains to judge it by.
The figures above come from a development copy of ``flow/cts.tcl`` that differs
from the committed file only in the path of ``flow/common.tcl``, in unused lines for
moving the trunk lines, in one progress line and in comments. The committed file was
then run in full on the same placed database at 6 threads (33.3 minutes), followed
by ``flow/global_route.tcl`` with its repair (19.4 minutes, 8.5 in the router). It
gave the same stage figures (6,998 hold buffers, hold +3.6 ps at FF, setup -37.4 ps
at SS), the same insertion and skew on both estimates, one overflow, and after the
repair at global route -130.7 ps of setup at SS (TNS -26.7 ns) and -45.5 ps of hold
at FF. The shift mode was not timed, and the distance of the port registers from
the mean clock arrival was not measured.
