Power grid
==========

The first full sign-off run on a routed database (``198bf3f``) failed static IR
drop on both rails, against the specification's limit of 3 % per rail:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 6.22e-02 V
   Percentage drop  : 8.88 %
   Net              : VSS
   Worstcase IR drop: 7.55e-02 V
   Percentage drop  : 10.79 %

The worst VDD point was ``u_reorder.u_sram_slot_2`` (north row, at 132.5, 112.3 um)
and the worst VSS point ``u_reorder.u_sram_slot_4`` (south row, at 101.8, 13.4 um).
This record finds the cause and changes the grid in ``flow/pdn.tcl``.

Setup
-----

The drop was recomputed with ``analyze_power_grid`` in an OpenROAD session of its
own on that routed database, with sign-off's layer resistances (M8 and M9 at
0.401 ohm a square), the instance power of sign-off's power check with 1.5 mW
added to every macro (96.4 mW in all), and the bump feed points of
``signoff/gab.sources.toml`` as the only sources. It gave exactly the sign-off
figures above, 62.2 and 75.5 mV. Each change was then judged on a copy of the same
database whose supply wiring had been removed and rebuilt by the new grid commands,
with the feed points written from the new M9 straps by the rule of
``scripts/bump_sources.tcl``. One analysis took 1.5 to 2.7 minutes a rail.

Cause
-----

Current reaches a macro from a bump pad on M9, down through M8 and M7 to M6, and
through ``via5_6`` (two cuts) into the macro grid's M5 straps, which feed the M4
supply bars. The core M6 straps stand 21.6 um apart and the M7 straps 32.4 um, so
there were only 96 M6 to M7 crossings per rail on the whole die, and a 16.7 x 21.6 um
slot macro met M6 once. On ``u_sram_slot_2`` the only VDD M6 strap is at 115.9 um,
the M5 straps run from 102.7 to 122.7 um, and the nearest VDD M7 strap is at
140.5 um on the macro's east edge. Every macro current (about 5.8 mA with the added
1.5 mW) therefore ran up to 13 um along 0.12 um M5 straps and up to 15 um along a
0.288 um M6 strap. The reorder field is worst because it holds eight macros in
60 um, two high on each side of the band, and its outer slots lie along the die
edges, up to 50 um from the nearest bump row of their rail (VDD bumps at y = 25 and
75 um, VSS at 50 and 100 um).

Making one group of layers nearly ideal (resistance divided by 400 or more) at a
time showed where the drop sits (VDD, worst point):

==================== ============
ideal layers         drop (mV)
==================== ============
none                 62.2
M9                   49.7
M8                   50.6
M7, V7, V8           48.5
M6, V5, V6           20.0
M5, M4, V4           44.0
==================== ============

The M6 level and its vias carry two thirds of the drop. M8 and M9 are thin enough
at 0.4 ohm a square to add about 12 mV each.

Fix
---

Every macro now has its own stack up to the core M8: the macro grid keeps its M5
straps at 5.4 um and adds M6 straps at 10.8 um (two per rail on a 21.6 um macro)
and M7 straps of 0.288 um at 10.8 um, joined M6 to M7 with the deck's cut pitch
(0.078 um) and M7 to M8. M8 and M9, which carry only power, go from 10.8 and
21.6 um to 5.4 um, so that every bump pad lands on three or four straps of its rail. The
extra M9 straps over the reorder field are no longer needed. The core M5, M6 and M7
straps are unchanged.

A first step, with the denser M6 and M7 over the slot macros only and M9 at 10.8 um,
moved the worst points off the reorder field to the segment table and ORT macros,
so the macro stack was applied to every macro.

================== ====================================== ====================================
grid               VDD                                    VSS
================== ====================================== ====================================
first routed run   62.2 mV (8.88 %), ``u_sram_slot_2``    75.5 mV (10.79 %), ``u_sram_slot_4``
slot macros only   37.1 mV (5.30 %), ``u_sram_segment_0`` 42.2 mV (6.04 %), ``u_sram_ort``
every macro, M8/M9 16.6 mV (2.37 %), ``clkbuf_sram_3``    18.4 mV (2.63 %), ``u_sram_slot_4``
================== ====================================== ====================================

With the final grid the worst VDD point is a clock buffer in the channel between
the north slot columns (121.6, 101.3 um), with the worst slot macro at 15.9 mV. The
worst VSS point is still ``u_sram_slot_4``, and the worst cell is 18.3 mV at the
bottom edge beside it. The average drop fell from 8.5 to 4.8 mV (VDD) and from 12.5
to 5.4 mV (VSS).

Tracks
------

The share of a layer's tracks that the straps take counts each strap's width in
tracks plus one track of clearance:

===== ============ ============ =================== ==============
layer core before  core after   field before/after  over a macro
===== ============ ============ =================== ==============
M5    4.3 %        4.3 %        4.2 % / 4.2 %       7.1 %
M6    3.8 %        4.2 %        3.8 % / 3.9 %       7.1 % (was 3.6)
M7    3.8 %        4.9 %        3.8 % / 5.5 %       7.1 % (was 4.0)
M8    30.2 %       60.3 %       power only
M9    17.8 %       61.9 %       power only
===== ============ ============ =================== ==============

The field is the reorder column (x from 93 to 155 um). The new M6 and M7 tracks lie
over macros only, where the core M6 and M7 straps are cut, and the central band and
the pin channels keep the grid they had.

Global route
------------

The grid's cost in routing was judged by a global route of the same run's clock
tree database with its grid rebuilt, once with each grid, with the flow's layers,
adjustments and 10 congestion iterations (4.7 minutes each). The new straps take
0.5 % of the M6 resources and 0.9 % of M7.

.. code-block:: text

   old grid   M6   1292234   621958   48.13%   1 / 0 / 9
              Total                             3 / 2 / 17
   new grid   M6   1285943   622955   48.44%   1 / 0 / 2
              Total                             2 / 2 / 9

The flow's own global route of the old grid read one overflow, against 17 in this
session, which reads no timing data, so only the pair is compared. The new grid's
nine overflows lie at the pin edges of the slot macros facing the 14 um channel
between the slot columns (x 109 to 125 um, y about 80 um).

Stage
-----

The power grid stage on that run's floorplan database took 2.4 minutes, with
``check_power_grid`` clean on both rails. ``make power-sources`` then wrote 320 VDD
and 290 VSS feed points for 20 and 18 bumps (110 and 100 before), and
``make power-sources-check`` passes.

Not checked
-----------

- The figures come from the first routed database with its grid rebuilt, not from
  a routed run of this grid. The instance power is that run's, and the new straps
  overlap its signal wires, which the analysis does not see. Only sign-off's ir
  check on the next routed database gives the real figure, and the margin is
  small (0.6 points on VSS).
- The global route above is the only routing with the new grid. M6 and M7 over
  the macros lose twice the tracks they did, and neither detailed routing nor
  timing has been run with it.
- The new vias (``via6_7`` of 4 x 1 cuts at 0.078 um on the macro straps,
  ``via7_8`` on the 0.288 um straps) and the M8 and M9 density of about 60 % have
  not been through the DRC deck.
- Current density was not judged.
