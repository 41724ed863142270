Fourteenth routed run
=====================

The thirteenth routed run's databases were not at hand any more, so the head's RTL
(``beba0d9``) was laid out again from an empty build folder: ``make
build/gab/6_final.gds THREADS=12`` in a clean clone of ``195fa66``, at 12 threads in
every stage. From the clock tree on, the run uses the trunk of ``a9514b8``, below.

Synthesis to clock tree at ``195fa66``
--------------------------------------

Synthesis to placement took 16 minutes and repeated the thirteenth run's figures:
placement +0.1 ps of setup at SS and 34,005 um2 (row place-20), the same cell
inflation of the routability-driven global placement (+4.48 %), and a clock tree at
-8.4 ps of setup, +4.5 ps of hold at FF and 35,080 um2 (row cts-12). The stitch stage
of ``02a1685`` gave chain 30 a single register at its head.

The flow's global route stage started on that tree. Its first route ended without
overflow after 15 minutes, at -183.3 ps of setup at SS and -69.1 ps of hold at FF,
and it wound the west net of the trunk's first level again::

  clk_core_trunk_0_0: span 153.1 um, guides 286.7 um

The stage was stopped in its repairs for the change below.

Why the west trunk run winds
----------------------------

A one-off session (3 threads) made the same first route on a copy of the tree and
counted the M6 guides across the columns that the west run has to cross, in bins of
2 um of height, each with about 31 M6 tracks. At x 195, 200, 205 and 210 um the
bins held 20 to 35 guides from y 48 um up to the north core edge, the east edges of
the station fences (x 194 um, y 49.5 to 93 um) and of the store entry fence (x 206
um, y 94 um to the edge), and 6 to 20 below y 48 um, over the payload macro
``u_target.u_sram_payload_0`` (x 174.5 to 207.8 um, y 2.2 to 49.0 um). A second
one-off session made the route with the flow's constraints loaded and timed the
core clock on its estimates at SS. The west run's guides took 84 um of M4 and 42 um
of M5 besides M6 and M7, though the clock nets are given M6 and M7; its second-level
buffers' outputs arrived at 173 ps against 125 ps on the east side, and the
registers' skew read 126.6 ps with the latest at 396.6 ps.

Trunk with a buffer on each first-level run (``a9514b8``)
---------------------------------------------------------

Each first-level run of the trunk now passes a second buffer. The west one stands at
x 219 um, 40 um above the south core edge, in the cells between the payload macro's
pin channels, so that the west run crosses the full columns over the macro; the east
one stands at x 330 um on the east line, east of the request queue fence, so that
both halves pass the same number of buffers. The new buffers are the trunk's second
level, ``clk_core_trunk_1_0`` (west) and ``clk_core_trunk_1_1`` (east), and the
former second level is now the third (``clk_core_trunk_2_*``). The ECO route stage's
clock balance sizes the four trunk levels and the taps level by level.

The second one-off session on the tree of each trunk, first global route and SS
estimates (the tree of the new trunk built at 3 threads; built again by the flow at
12 threads it gave the same figures):

=============================== ================ ================
first global route              trunk of         trunk of
                                ``195fa66``      ``a9514b8``
=============================== ================ ================
west first-level guides         257.6 um (M4 84, 107.7 and 133.9
                                M5 42)           um, M6 and M7
east first-level guides         167.0 um         116.8 and 55.9 um
west, east buffer outputs       173.0, 125.1 ps  146.9, 131.3 ps
above the taps
core clock skew at SS           126.6 ps         78.3 ps
latest register at SS           396.6 ps         354.0 ps
setup at SS                     -181.1 ps        -182.5 ps
=============================== ================ ================

The clock tree stage at ``a9514b8`` (row cts-13) read -5.9 ps of setup at SS (TNS
-0.050 ns), +4.0 ps of hold at FF and 35,079 um2. The first route of the flow's global
route stage on it listed no trunk net among its clock nets over 1.5 times their span;
the ring clock's branch nets are still wound (``clknet_3_3_0_clk_ring``: 342.6 um of
guides for a 147.7 um span).

Global route stage at ``a9514b8``
---------------------------------

The stage ran in 76 minutes at 12 threads, with three rounds of repair::

  global route: setup wns -211.8 ps, tns -160156.1 ps at ss; hold wns -38.0 ps, tns -1339.6 ps at ff; hold wns 7.8 ps at ss
  global route electrical repair: setup wns -212.7 ps, tns -22317.0 ps at ss; hold wns -38.0 ps, tns -1406.4 ps at ff; hold wns 7.8 ps at ss
  global route hold repair: setup wns -212.7 ps, tns -22317.0 ps at ss; hold wns 0.7 ps, tns 0.0 ps at ff; hold wns 15.1 ps at ss
  global route setup repair: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns 0.7 ps, tns 0.0 ps at ff; hold wns 15.1 ps at ss
  global route repaired: setup wns -13.3 ps, tns -19.2 ps at ss; hold wns -1.4 ps, tns -1.9 ps at ff; hold wns 15.1 ps at ss
  global route repaired in the second round: setup wns -49.6 ps, tns -249.9 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 15.2 ps at ss
  global route repaired in the third round: setup wns 20.1 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 15.2 ps at ss
  global route final: shift mode hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 15.2 ps at ss

Hold at FF on the first route read -38.0 ps with -1.34 ns in all, against -49.4 ps
and -15.8 ns on the thirteenth run's trunk, and the first hold repair found 266
endpoints. The electrical repair inserted 1,390 buffers on 662 nets. No route of the
stage left overflow, and the cells took 35,820 um2 (60 % utilization). Row grt-27
gives the stage's figures.
