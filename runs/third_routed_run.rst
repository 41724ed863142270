Third routed run
================

The third pass takes the own clock trunk, the power grid of ``e35ee6f``, the port
fixes of the place stage and the stacked slot macros with a gap between them
through the flow. It was first started from the RTL of ``df1419e`` and stopped at
global route, where the reorder field overflowed. It was then started again at
``3ee5d79`` with the earlier reorder write path, the netlist-to-RTL fixes in
synthesis and ``gab.sv``, and the new stages: hold repair in the shift mode after
the tree, setup and hold repair at global route, and the ECO stage on the routed
database. The runs were made with ``make`` in a checkout of each commit at eight
threads. Every slack figure rests on the SRAM macros' one timing view and is an
estimate.

Reorder field congestion
------------------------

Global routing of the placement built from ``df1419e`` overflowed 13,441 times,
against one in the second routed run, and setup read -520 ps at SS. Every
overflow lay between x 120 and 140 um, over the east column of slot macros and
the east side of the pin channel between the columns, at every height:

::

  [INFO GRT-0096] Final congestion report:
  M2              793076        445934           56.23%             6 /  0 / 1863
  M4             1311085        804732           61.38%             6 /  0 / 5134
  M6             1285851        615055           47.83%             6 /  1 / 6065
  Total          7980478       3508251           43.96%            21 / 14 / 13441

The nets named in the congestion report were mostly ``u_reorder.hold_data``
(5,855 mentions), ``u_reorder.slot_data`` (3,379) and the slot macros' read data.
With ``df1419e`` every data flit passes the write-hold register, which stands east
of the field, and the register drives both the slot macros' write data in the pin
channel and the serializer's 512 forwarding multiplexers. The placer drew those
multiplexers toward the register, up to the east side of the east column, so the
read data of the east macros crossed their own column on M6 and the hold data
crossed it twice.

Global routes of the stitched placement (before repair and the clock tree, ten
overflow iterations, about 8 minutes each) compared the causes:

=========================================== ================ ========
reorder write path, floorplan               stack gap (um)   overflow
=========================================== ================ ========
``df1419e``, serializer fence with feeders  2.16             3,483
``df1419e``, serializer fence with feeders  0.288            6,101
earlier path, serializer fence with feeders 0.288            205
=========================================== ================ ========

The gap between the stacked macros is not the cause, and the difference between
the first two rows is placement noise. With the earlier write path the field
routes as it did in the second run, so that part of ``df1419e`` was taken back
(``54ef6b8``) and the response-in stage to the slot enables is open again in the
bus plan check. The receive buffers keep their output register.

Placement and clock tree
------------------------

At ``3ee5d79`` the floorplan check and the bus plan's register groups pass on the
stitched placement, and timing repair on the legal placement left -18.7 ps of
setup at SS (TNS -0.06 ns). The own trunk then read, with placement-estimated
parasitics (``scripts/clock_tree_report.tcl``):

======= ============== ========== =========
corner  insertion (ps) skew (ps)  limits
======= ============== ========== =========
SS      275.7          54.7       350, 80
TT      225.4          47.9       350, 80
FF      202.6          47.3       350, 80
======= ============== ========== =========

Hold repair in the functional mode inserted 6,581 buffers and met hold at FF
(+2.8 ps), with setup at -38.0 ps at SS. The failing hold endpoints at FF before
it, by class (``scripts/hold_classes.tcl``), were 4,411 port paths (worst -45.7
ps), 970 scan paths (-29.0 ps), 647 macro inputs (-22.0 ps) and 50 paths across
branches (-17.0 ps), 6,078 in all, and none after it. The new shift-mode session
then found 317 endpoints at -89.2 ps at FF, the paths between the two clock
domains and the ring reset's removal checks, and inserted 352 buffers, after which
shift hold read +10.0 ps at FF and +28.2 ps at SS.

Global route
------------

Global routing overflowed 30 times before repair (M2 1, M3 4, M4 7, M5 9, M6 9),
none of them in the reorder field's east column, against 13,441 with the
``df1419e`` write path. Setup read -200.8 ps at SS and hold -49.6 ps at FF with
global-route parasitics; the electrical repair, now with 15 ps of slew margin,
inserted 1,757 buffers on 835 nets and brought setup to -133.8 ps.

The stage stopped twice before it finished. With setup repair inside the
incremental window, the router failed after 824 repair iterations, when setup had
reached -6.0 ps:

::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (290, 183) usage=65535 limit=3300

Timing repair now runs between windows, as in the stock flow. The next start
stopped at the end of the electrical repair's window with GRT-0116 (routing
finished with congestion), since the window was closed without
``-allow_congestion``; both windows now allow it and report their overflow.

ECO stage
---------

The first form of the ECO stage repaired the routed database of the second run as
a global route stage would, and routed the touched nets again. Its functional
repair met setup (-141.6 to 0.0 ps at SS) and hold (-117.5 to +5.0 ps at FF) on
extracted parasitics with 5,290 hold buffers and 10,225 cells added or resized,
but the routing did not follow. The incremental global route of the database read
from disk had not ended after 90 minutes with 18,940 touched nets. A whole global
route instead, followed by the detailed router, ran the router's track assignment
over every net at 43 GB and 18 GB of swap, and was stopped. A smaller round, the
electrical repair alone (406 cells, 710 nets), finished its incremental global
route in 5 minutes, but the detailed router then read 2.8 million violations at 30
% of its first iteration and was stopped:

::

    Completing 20% with 0 violations.
    Completing 30% with 2846614 violations.

The stage therefore swaps threshold flavours only. The flavours of a cell share
its outline and pin shapes, so the routing stands, and the stage fails if any
other change appears. OpenROAD's global router crashes on a master swap unless
its incremental mode is open (a segmentation fault in ``addDirtyNet``), so the
stage opens it and never routes. On the second run's routed database:

======================= ================ ================
extracted, SS and FF    before           after 705 swaps
======================= ================ ================
setup WNS at SS         -141.6 ps        -84.3 ps
setup TNS at SS         -38.65 ns        -3.81 ns
hold WNS at FF          -117.5 ps        -117.5 ps
======================= ================ ================

Global route, third start
-------------------------

With timing repair between the windows the stage went on. The electrical repair
ended at -106.8 ps of setup at SS, and setup repair then met setup with
global-route parasitics:

::

  global route electrical repair: setup wns -106.8 ps, tns -12939.5 ps at ss; hold wns -49.7 ps, tns -6220.7 ps at ff
  global route setup repair: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -49.7 ps, tns -6220.7 ps at ff
  [INFO RSZ-0046] Found 2258 endpoints with hold violations.

Hold repair then worked on 2,258 endpoints (worst -49.7 ps at FF, ``u_target.beat_strobe[14]``)
on one thread and had printed no iteration after its first within 40 minutes, when
the run was stopped for the end of the session. The stage therefore has no
database yet, and the detailed route, the ECO stage, the final database and the
sign-off run of this pass are still to come.

Not checked
-----------

- The hold repair at global route did not finish, so whether it meets hold, and in
  what time, is unknown. Moving it to the clock tree stage with a larger margin,
  where hold repair of 6,078 endpoints took minutes, is the next option.
- The shift-mode hold repair acts on placement-estimated parasitics only; shift
  hold after routing is measured only by the sign-off run.
- The netlist-to-RTL fix was checked on a synthesized netlist, not on a final one.
