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

Detailed route
--------------

The detailed route ended without violations in 38 minutes at 12 threads, with a peak
of 27.3 GB, and the antenna check found none. It laid 1,964,562 um of wire (M2
233,165, M3 513,369, M4 478,640, M5 300,601, M6 358,118 and M7 80,666 um, none on M8
and M9). Row drt-12 gives the stage's figures.

Clock on the detailed route
---------------------------

The ECO route stage's clock balance read the core clock on the extraction of the
detailed route at SS (no derates)::

  clock balance before: 27029 sinks, mean 294.5 ps, earliest 253.8 ps, latest 338.7 ps, skew 84.8 ps
  clock balance trunk and taps sized (22 changed): 27029 sinks, mean 307.5 ps, earliest 278.6 ps, latest 335.2 ps, skew 56.7 ps
  clock balance leaves sized (0 early and 0 late changed): 27029 sinks, mean 307.5 ps, earliest 278.6 ps, latest 335.2 ps, skew 56.7 ps

against 105.2 ps of skew and 354.1 ps of latest arrival before the balance on the
thirteenth run's detailed route, and 102.9 and 361.8 ps after it. The figures after
the balance are the timer's on the old wires of the 22 resized cells' nets, which the
stage then routes again; on the tenth run's database the new routes came out 2 to 12
ps slower.

ECO route stage
---------------

On the extraction of the detailed route, with the balance's sizes applied, the
stage's first pass read::

  eco route extracted: setup wns -41.4 ps, tns -170.5 ps at ss; hold wns -5.4 ps, tns -50.3 ps at ff; hold wns -1.4 ps at ss
  eco route extracted: shift mode hold wns -5.4 ps, tns -50.3 ps at ff; hold wns -1.4 ps at ss

It kept all 369 nets on paths under 20 ps of setup slack out of its electrical
repair.
Its hold repair then read::

  eco route changed nets estimated: setup wns -41.4 ps, tns -170.5 ps at ss; hold wns -29.0 ps, tns -107.7 ps at ff; hold wns -10.6 ps at ss
  eco route hold repair: setup wns -41.4 ps, tns -170.5 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 13.5 ps at ss
  eco route hold repair: shift mode hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 13.5 ps at ss

and it legalized 166 new or resized cells and gave 289 nets to the detailed router.

A one-off session timed the same extraction with the balance's sizes at SS. Four
endpoints miss by more than 10 ps: ``u_target.u_atomic.capture_opcode[2]`` (-41.4
ps), ``u_tags.hold_valid`` (-36.2 ps), ``u_store_buffer.g_entry[14].queued_q``
(-21.6 ps) and ``u_tags.event_valid`` (-19.5 ps). The worst path starts at
``u_target.u_response.lookup_entry[1]``, 326.3 ps after the clock edge, and ends
with a ``BUFx3`` on 41.8 fF at 118.9 ps of slew, an ``OR3x1`` of 164.3 ps behind it
and four wire buffers in series (``BUFx4f``, LVT) over 168 ps; 12 of its 24 cells
are LVT or RVT, which the ECO stage's threshold swaps can take to SLVT.

The first pass's detailed route stopped once with DRT-1231, at the scan enables of
``u_target.g_entry[36].entry_q[3]`` and ``u_rqi.g_entry[2].data_q[126]``, and its
second try ended without violations in 14 minutes. A one-off session read the core
clock on the second pass's extraction of that route at SS (no derates), with the
resized clock cells' nets routed again::

  clock balance first pass route: 27029 sinks, mean 302.9 ps, earliest 266.9 ps, latest 339.9 ps, skew 73.0 ps

The new routes cost 16.3 ps of the skew that the balance predicted (56.7 ps); the
four third-level trunk buffers' registers arrive at a mean of 295.5 to 308.0 ps.

The second pass read, on the extraction of the first pass's route::

  eco route extracted: setup wns -36.8 ps, tns -174.1 ps at ss; hold wns -4.8 ps, tns -20.3 ps at ff; hold wns 14.2 ps at ss
  eco route extracted: shift mode hold wns -4.8 ps, tns -20.3 ps at ff; hold wns 14.2 ps at ss
  eco route hold repair: setup wns -36.8 ps, tns -174.1 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 14.2 ps at ss
  eco route hold repair: shift mode hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 14.2 ps at ss

It kept all 361 nets under 20 ps of setup slack out of its electrical repair,
legalized 69 new or resized cells and gave 137 nets to the detailed router.
Its detailed route ended without violations or antenna violations at its first try,
in 14 minutes, and the stage wrote ``5_3_route.odb``.

ECO stage
---------

The ECO stage's threshold swaps, on the extraction of the ECO route stage's database,
read::

  eco extracted: setup wns -36.5 ps, tns -171.2 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 14.2 ps at ss
  eco repaired: setup wns 1.6 ps, tns 0.0 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 14.2 ps at ss
  eco slew: 4 swaps to a faster flavour, 0 tried and undone, 0 nets left over 300 ps; 0 pins over 300 ps and 0 over 320 ps at ss
  eco: 48 cells swapped to another threshold flavour

These are the timer's figures on its incremental update after the swaps, not yet on a
fresh extraction of the swapped database.
The functional and shift mode hold sessions found nothing to swap (hold +3.0 ps at
FF in both modes), and the 48 swaps were made on the routed database with every
routed net keeping its wires.

Final database
--------------

The final stage's extraction read::

  final: setup wns 1.6 ps, tns 0.0 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 14.2 ps at ss

with 35,834 um2 of cells (row final-14), and the GDS was written. The whole run,
from the clock tree at ``a9514b8`` to the GDS, took about three and a half hours at
12 threads: clock tree 11 minutes, global route 59, detailed route 41, the ECO route
stage 73 (both passes), the ECO stage 18, the final database and the GDS 10.

The project's own scripts run so far on the final database (``make scan-chains
clock-tree wires slvt-share utilization``)::

  check_floorplan: PASS utilization 95.8 %, 27420 scan flops in 31 chains
  wires: PASS (every net of two or more pins has wires in 6_final.odb)
  slvt share: PASS 10.3 % (14520 of 140964 standard cells), limit 28 %
  utilization: PASS 59.6 % (cells 21843 um2, macros 13991 um2, core 60093 um2), limit 70 %
  clk_core SS: 27046 sinks, insertion 340.0 ps (u_request_station.g_entry[5].entry_data[65]$_DFF_P_/CLK), earliest 266.9 ps (u_store_buffer.send_pointer[1]$_SDFFE_PN0P_/CLK), skew 73.1 ps
  clk_core TT: 27046 sinks, insertion 279.1 ps (u_request_station.g_entry[5].entry_data[65]$_DFF_P_/CLK), earliest 211.9 ps (u_store_buffer.send_pointer[1]$_SDFFE_PN0P_/CLK), skew 67.2 ps
  clk_core FF: 27046 sinks, insertion 247.8 ps (u_request_station.g_entry[5].entry_data[65]$_DFF_P_/CLK), earliest 183.1 ps (u_store_buffer.send_pointer[1]$_SDFFE_PN0P_/CLK), skew 64.7 ps
  clock tree: PASS at SS, TT and FF (insertion 340.0 ps, skew 73.1 ps, limits 350 and 80 ps, no clock-path slew limit in the SDC)

Not run on it: ``make signoff-run`` (sign-off in both modes), the scan shift, the
four-state runs, the bus plan check, the supply feed check, the views, the view check
and the netlist bench on the final netlist. The session's time ran out after the GDS.
