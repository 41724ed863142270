Eighth routed run
=================

The eighth routed run was started as one ``make signoff THREADS=8`` from a clean
checkout of ``fbeefa4``, whose RTL takes every read response flit through the
write-hold register of ``gab_reorder``. It was stopped when the global route stage
ended at -144.1 ps of setup at SS, before the detailed route. The global route
stage was then run again from the same clock tree database with further repair
rounds (``e243c84``), and its database was routed in detail, which left violations
at the ``mem_`` pins. The ECO stage, the final database and sign-off were not run.
All figures rest on the macros' single timing view and are estimates.

Response-in stage
-----------------

The bus plan check of release 1.2 read 959 ps from the response station to the
enables of the slot macros, against 900 ps (run record Bus plan misses). The enable
waited for the tag lookup of ``gab_tags`` 140 um west of the station and came back
65 um to the macros. The slot write now comes one edge later from the write-hold
register, which takes every data flit, and ``gab_tags`` registers the lookup's keep
decision beside the tag states (``hold_valid``). A flit that completes the head read
of its ID is picked one edge later, from the event register, so the read response
takes 6 cycles against the bound of 7. The bench passes 16 of 16 (8,055 bytes per
1,000 cycles of sustained load), and the pipeline model, which now checks that no
slot is read while its flit waits in the register, passes with that pick and fails
with the pick at the old edge.

The stage ends at the register's clock gate now::

  NOT RUN stage response in edge 1 to 2: 553 ps, budget 900 ps, 266 endpoints,
          worst u_response_station.out_data[270]$_DFF_P_/QN to
          u_reorder.u_hold_clock_gate.u_cell/ENA (placement estimate)
  PASS    stage response in edge 1 to 2: 667 ps, budget 900 ps, 281 endpoints,
          worst u_response_station.out_data[270]$_DFF_P_/QN to
          u_reorder.u_hold_clock_gate.u_cell/ENA (global route)

On this run's global route every stage and crossing of the plan passed, and one
item failed: the layer share of the reorder read bus (66 %, below).

Setup at global route
---------------------

::

  global route: setup wns -252.4 ps, tns -78983.3 ps at ss; hold wns -13.5 ps, tns -376.2 ps at ff; hold wns 7.4 ps at ss
  global route electrical repair: setup wns -227.6 ps, tns -43276.5 ps at ss; hold wns -13.5 ps, tns -494.3 ps at ff; hold wns 7.4 ps at ss
  global route setup repair: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 13.3 ps at ss
  global route repaired: setup wns -71.8 ps, tns -9718.4 ps at ss; hold wns 1.8 ps, tns 0.0 ps at ff; hold wns 13.3 ps at ss
  global route second setup repair: setup wns 8.9 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 20.4 ps at ss
  global route repaired twice: setup wns -144.1 ps, tns -16098.5 ps at ss; hold wns 4.5 ps, tns 0.0 ps at ff; hold wns 20.4 ps at ss

The same stage on release 1.2's flow with the two earlier bus plan changes began at
-151.7 ps and ended at +20.1 ps. Here the second round's setup repair reached
+8.9 ps, and the window that legalizes its changes and routes their nets again took
the worst path to -144.1 ps::

  u_tags.pick_tag[0]$_SDFFE_PN0P_/QN                         352 ps
  _129701_/Y   BUFx6f   (112.9,18.6)                            483 ps
  _143619_/Y   BUFx12f  (155.7,14.8)                            665 ps
  _143621_/Y   XNOR2x2  (55.5,21.3)                             876 ps
  _144001_/Y   AND5x2   (57.3,20.2)                            1023 ps
  wire24933/Y  BUFx16f  (112.8,49.1)                           1116 ps
  _144039_/Y   NAND2x1  (166.2,19.4)  8 loads, 33.4 fF, 379 ps  1336 ps
  _144062_/Y   AOI21x1  (120.7,14.6)                           1447 ps
  u_tags.successor_tag[763]$_DFFE_PP_/D                  slack -144.1 ps

The path is the compare of the pick with the old tail of its ID, which enables the
successor registers. Those registers do not fit in the lookup band: of the 896
``successor_tag`` flops the placement put the median at x = 145 um, in the reorder
field's south pin channel and under the stations, on this run as on release 1.2's
(x 81 to 171 um there). The enable's NAND2x1 was legalized 45 um from its eight
loads, and its net read 379 ps of slew once routed.

The stage now repeats its second round, hold, setup and electrical repair with the
routes of the changed nets, up to a fourth round while setup stays below zero
(``e243c84``).

::

  global route repaired in the second round: setup wns -144.1 ps, tns -16098.5 ps at ss; hold wns 4.5 ps, tns 0.0 ps at ff; hold wns 20.4 ps at ss
  global route third hold repair: setup wns -144.1 ps, tns -16098.5 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 20.4 ps at ss
  global route third setup repair: setup wns 20.3 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 20.4 ps at ss
  global route repaired in the third round: setup wns 18.0 ps, tns 0.0 ps at ss; hold wns 4.9 ps, tns 0.0 ps at ff; hold wns 20.4 ps at ss

The first two rounds repeated the stopped run exactly. The third round's routes
kept its repair (+18.0 ps, no overflow), so no fourth round ran and the stage took
60 minutes. The bus plan figures on this database equal those of the stopped run's
global route, since the third round touched none of the plan's stage paths.

Detailed route
--------------

The detailed route of the third round's database (``e243c84``) fell from 40,906
violations to 1,205 by its fourth iteration and kept 1,205 through its twentieth::

  [INFO DRT-0199]   Number of violations = 1205.
  violation type: Metal Spacing
        srcs: net:mem_wdata[225] net:mem_wdata[245]
        bbox = (239.0640, 0.0000) - (239.1320, 0.0690) on Layer M5

All of them (729 of the shape rule and 476 of spacing) lie at the ``mem_`` pins on
the south edge. The place stage's pin move (``528b42e``) put every ``mem_`` pin on
M5 but kept each pin's old box, so the 243 pins that the floorplan had put on M7
came out 32 x 69 nm on M5. That width is off M5's width table and needs 72 nm to
the 24 nm neighbours two tracks away, which stood 68 nm off. Release 1.2, built
before the move, kept the floorplan's pins and routed clean. The move now gives
each pin M5's width and the length of its minimum area, 24 x 84 nm like the
floorplan's own M5 pins (``604605e``). On the placement of that commit all 706
``mem_`` pins are 24 x 84 nm and no two on M5 stand closer than 72 nm; the other
cells moved by a few sites at six instances. It has not been routed.

The route left no antenna violation. The ECO stage's first extraction of it read::

  eco route extracted: setup wns -70.9 ps, tns -5075.6 ps at ss; hold wns -2.9 ps, tns -9.2 ps at ff; hold wns 4.5 ps at ss

against -55.2 ps, -3,700.8 ps and -10.1 ps on the seventh run's route, whose ECO
stage ended at 0.0 ps (run record Seventh routed run). The stage was stopped there,
before its repairs, for lack of time in the session.

The place stage with the mended pins (``604605e``) was run from the stopped run's
stitched database, and its clock tree stage repeated the stopped run's figures
(+0.1 ps of setup at SS, +1.9 ps of hold at FF). Its global route began at -323.4 ps
of setup at SS, against -252.4 ps from the earlier placement: the pin shapes and
six cells moved by a few sites were enough to change the first route. The stage needed all four rounds::

  global route repaired: setup wns -72.5 ps, tns -6851.1 ps at ss; hold wns 1.0 ps, tns 0.0 ps at ff; hold wns 15.0 ps at ss
  global route repaired in the second round: setup wns -56.9 ps, tns -5308.8 ps at ss; hold wns -0.1 ps, tns -0.1 ps at ff; hold wns 15.0 ps at ss
  global route repaired in the third round: setup wns -12.6 ps, tns -404.4 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 15.0 ps at ss
  global route repaired in the fourth round: setup wns 18.3 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 15.0 ps at ss

with no overflow and 34,749 um2 of cells. That database was not routed in detail,
and its bus plan figures were not taken.

Layer share of the reorder read bus
-----------------------------------

A fourth variant took 90 % of M3 away in the slot pin channels and 90 % of M7 over
the whole reorder field, on the clock tree database of the bus plan rerun (run
record Bus plan misses), so that the bus's north-south runs had only M5 left. The
first route did not converge::

  Total          8310095       3449795           41.51%            23 / 19 / 7698
  FAIL layers reorder read 70 % on M4, M5, M6 (plan at least 70 %), 415 nets,
       35096 um: M2 6, M3 21, M4 16, M5 33, M6 21, M7 4 %

The bus's wire length more than doubled (15,216 um before) through detours, its
M3 share stayed at 21 %, and the route left 7,698 overflows, so the variant was not
kept. With the three variants of the earlier record, four well-founded attempts
have left the share at 64 to 68 % on routable databases. The slot pin channel is
14 um wide and carries the read bus and the slot write data north and south to the
band, and the global router takes one layer range for all signal nets, so M3 in the
channel stays the shortest path for about a fifth of the bus.

Results
-------

=========================== =========== ============ ============ ============
item                        release 1.2 placement    global route global route
                            (routed)    (fbeefa4)    (fbeefa4)    (e243c84)
=========================== =========== ============ ============ ============
response in, edge 1 to 2    959 ps      553 ps       667 ps       667 ps
store macro read            626 ps      500 ps       582 ps       582 ps
memory outputs              459 ps      281 ps       287 ps       287 ps
reorder read share          64 %        .            66 %         66 %
target payload share        < 70 %      .            73 %         73 %
setup at SS                 +0.02 ps    -0.39 ps     -144.1 ps    +18.0 ps
hold at FF                  +2.9 ps     .            +4.5 ps      +4.9 ps
overflow                    0           .            0            0
=========================== =========== ============ ============ ============

Stage times of the run at 8 threads from an empty build folder: synthesis 5
minutes, placement 17, clock tree 36 and global route 92.

Not run: a detailed route of ``604605e``, the ECO stage, the final database and
sign-off of the write-hold RTL; the netlist-to-RTL check and the bench on its
netlist.
