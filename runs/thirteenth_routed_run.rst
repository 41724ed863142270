Thirteenth routed run
=====================

``make cts THREADS=8`` at ``beba0d9`` in a fresh worktree with an empty build
folder: the RTL with the five fault mends (run record Directed fault runs), the
first whose timed-out STORE64 gives its B while its flits wait for ``noc_rqo``
credits. A second worktree at the same commit ran the same stages at 6 threads with
one change, ``global_placement -routability_driven``, to judge at the first global
route whether a routability-driven placement leaves the middle of the band room
enough for the clock trunk (run record Twelfth routed run, Global route on M6 and
M7). That change is committed at ``62b8222``, and the run went on from its tree.
From the global route on, that worktree's flow files are those of ``5bf8ee5`` but
for the comments that ``62b8222`` and ``fc27743`` added and the stitch stage of
``02a1685``; its bench files and signoff/pending were brought to the head's before
any sign-off step, which touches no stage's inputs.

Synthesis
---------

Sign-off's size check (``--only size``) counts 103,560 logic cells in the synthesis
(112,190 with buffers and ties), against 103,621 at ``5e9705a``. The 64 bits of the
new mend are within the difference that a new synthesis makes on its own.

Placement and clock tree
------------------------

=============================== ================== ===================
stage                           flow as committed  routability-driven
=============================== ================== ===================
placement, setup at SS          -3.1 ps            +0.1 ps
placement, area                 34,026 um2         34,005 um2
clock tree, setup at SS         -13.0 ps           -8.4 ps
clock tree, setup TNS at SS     -0.40 ns           -0.04 ns
clock tree, hold at FF          +3.7 ps            +4.5 ps
clock tree, area                35,143 um2         35,080 um2
=============================== ================== ===================

The routability-driven placement inflated cells by 4.5 % in five rounds and ended at
a weighted congestion of 1.049 in its own estimate::

    [INFO GPL-1012] Total routability artificial inflation: 1010.90 (+4.48%)
    [INFO GPL-1005] Routability final weighted congestion: 1.0490

The tree stage built the same trunk in both (taps at 33.2 to 467.9 um, 2 to 3 leaf
nets each, 17 macro leaf buffers).

Global route
------------

The flow's global route stage was started on both trees at 7 threads and stopped in
its overflow iterations, so that the landing checks could run. Each tree then had a
first global route of four overflow iterations outside the flow (4 threads, the
stage's layers and adjustments, the clock nets on M6 and M7), against the same route
of the twelfth run's tree:

=============================== ============ ============= ==================
first global route, 4 rounds    twelfth run  flow as        routability-driven
                                (5e9705a)    committed      placement
=============================== ============ ============= ==================
overflow left                   817          909            632
wirelength                      .            2,282,460 um   2,250,606 um
setup at SS                     -85.2 ps     -462.0 ps      -123.2 ps
setup TNS at SS                 .            -784.2 ns      -33.1 ns
hold at FF                      -38.6 ps     -14.4 ps       -1.0 ps
=============================== ============ ============= ==================

Both routes still wind the clock nets. The longest clock detours of each, in um of
guides against the pins' half perimeter::

  flow as committed:   clk_core_tap_10: span 130.0 um, guides 246.8 um
                       clk_core_trunk_1_1: span 62.9 um, guides 108.3 um
  routability-driven:  clknet_3_3_0_clk_ring: span 147.7 um, guides 253.6 um
                       clk_core_trunk_1_1: span 62.9 um, guides 110.0 um

The routability-driven placement leaves 30 % less overflow after four rounds and
setup about 340 ps better, but neither tree is yet a route without overflow.

Congestion map of the four-round routes
---------------------------------------

The congestion reports of both four-round routes list only horizontal overflow, and
nearly all of it in two narrow columns (overflow summed over 5 um squares, flow as
committed and routability-driven; the report's entries sum to 813 and 541, against
the router's count of 909 and 632):

================================== ============== ==================
place                              flow as        routability-driven
                                   committed
================================== ============== ==================
x 200 to 225 um, y 75 to 125 um    526            355
x 175 to 200 um, y 50 to 100 um    128            99
elsewhere                          159            87
================================== ============== ==================

On the routability-driven tree the first column is x 205 to 210 um, y 90 to 123 um,
where the store entries fence ends at x 206 um, and the second x 190 to 195 um, y 50
to 85 um, where the request and response station fences end at x 194 um. No other
5 um square holds more than 15. In one-micron columns of the tree's cells, the last
column inside each fence edge holds two to three times the pins of its neighbours:
914 pins at x 205 um against about 360 inside the store entries fence and 600 east of
it (98 ``INVx1``, 29 ``BUFx2``, 22 ``OR2x2`` and 16 ``AND3x1`` among them), and 957
at x 194 um against about 450 on either side (57 ``AO21x1`` and 77 ``OA21x2``). The
fenced logic that drives cells outside the fence gathers at the edge facing them, and
the overflow is where the local wiring of that column meets the nets that cross it.

The worst setup path of the routability-driven four-round route (-123.2 ps at SS)
runs from ``u_request_in_station.out_data[260]`` to the enable of the target decode's
payload clock gate, with 113 ps of clock skew against it (launch at 327.5 ps,
capture at 214.4 ps) and an ``INVx1`` of 180 ps on a long net.

Twenty rounds on the routability-driven tree
--------------------------------------------

The flow's global route stage then ran on the routability-driven tree twice side by
side, as committed at 8 threads and with M4 keeping 15 % of its tracks in reserve
instead of 25 % at 6 threads (M3 stays at 25 %), since the overflow was horizontal
and M4 kept five times the reserve of M6:

=============================== ================ ================
first global route, 20 rounds   M4 at 25 %       M4 at 15 %
=============================== ================ ================
minutes                         43               33
overflow left                   61 (45 on M7,    0
                                12 on M6)
wirelength                      2,363,764 um     2,269,999 um
M4 usage                        58.1 %           54.5 %
setup at SS                     -288.9 ps        -191.2 ps
setup TNS at SS                 -114.1 ns        -77.1 ns
hold at FF                      -69.7 ps         -49.4 ps
``clk_core_trunk_0_0`` guides   327.2 um         279.3 um
(153.1 um span)
=============================== ================ ================

The route with 25 % on M4 was stopped there; the one with 15 % went on through the
stage's repairs and is this run's (``62b8222`` and ``fc27743`` commit both changes).
Both still wind the west trunk net and the ring clock's nets
(``clknet_3_3_0_clk_ring``: 295 um of guides for a 148 um span).

Global route stage
------------------

The stage with 15 % of M4 in reserve went on through its repairs (6 threads, about
130 minutes in all)::

  global route: setup wns -191.2 ps, tns -77123.9 ps at ss; hold wns -49.4 ps, tns -15791.8 ps at ff; hold wns -17.1 ps at ss
  global route electrical repair: setup wns -105.0 ps, tns -14107.4 ps at ss; hold wns -49.4 ps, tns -15792.6 ps at ff; hold wns -17.1 ps at ss
  global route hold repair: setup wns -105.0 ps, tns -14104.2 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 16.9 ps at ss
  global route setup repair: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 16.9 ps at ss
  global route repaired: setup wns -1.3 ps, tns -1.3 ps at ss; hold wns -2.3 ps, tns -4.8 ps at ff; hold wns 16.9 ps at ss
  global route repaired in the second round: setup wns -5.3 ps, tns -7.1 ps at ss; hold wns -2.2 ps, tns -2.2 ps at ff; hold wns 18.8 ps at ss
  global route repaired in the third round: setup wns 20.1 ps, tns 0.0 ps at ss; hold wns 5.1 ps, tns 0.0 ps at ff; hold wns 18.8 ps at ss
  global route final: shift mode hold wns 5.1 ps, tns 0.0 ps at ff; hold wns 18.8 ps at ss

The electrical repair inserted 1,410 buffers on 680 nets, and the three hold repairs
1,629, 173 and 7. The cells took 35,917 um2 (60 % utilization), and the incremental
routes of the repairs wrote no congestion report, so none left overflow. Row grt-26
gives the stage's figures.

Scan chain 30
-------------

On the routability-driven placement the first two units of the ring domain's chain
(chain 30) in the stitching order were both synchronizer pairs, and the stitch stage,
which swapped only the first two units, let the chain begin on
``u_transfer.u_acknowledge_sync.sync_stage_0``. The floorplan check of a clean
checkout at ``fc27743`` failed on it::

  FAIL chain 30 begins or ends on the synchronizer stage u_transfer.u_acknowledge_sync.sync_stage_0$_DFF_P_

Since ``02a1685`` the stitch stage moves the chain's first single register to its
head; on this run's global placement the chain then begins on
``u_transfer.dst_data[136]``, the other 30 chains are unchanged, and the check
passes. This run's own stitch stage ran before that change, so its databases keep
chain 30 as first stitched, and a ``make`` at ``02a1685`` or later does not give
this run's databases.

Detailed route
--------------

``make build/gab/6_final.gds THREADS=12`` went on from the global route. The
detailed route ended without violations in 79 minutes, with a peak of 28.2 GB, and
the antenna check found none::

  [INFO DRT-0199]   Number of violations = 45625.
  [INFO DRT-0199]   Number of violations = 8684.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

It laid 1,980,327 um of wire (M2 233,899, M3 516,354, M4 482,285, M5 304,048, M6
359,160 and M7 84,578 um, none on M8 and M9) and 1,796,150 vias. Row drt-11 gives
the stage's figures.

Clock on the detailed route
---------------------------

The ECO route stage's clock balance read the core clock on the extraction of the
detailed route at SS (no derates), and left it at 102.9 ps of skew with the latest
register at 361.8 ps, against 80 and 350 ps in the specification::

  clock balance before: 27029 sinks, mean 298.9 ps, earliest 249.0 ps, latest 354.1 ps, skew 105.2 ps
  clock balance trunk and taps sized (20 changed): 27029 sinks, mean 306.3 ps, earliest 258.8 ps, latest 359.0 ps, skew 100.1 ps
  clock balance leaves sized (253 early and 267 late changed): 27029 sinks, mean 306.0 ps, earliest 258.8 ps, latest 361.8 ps, skew 102.9 ps

The same extraction, read by a one-off session on the detailed route before the
balance's sizes, puts the spread in the west half of the trunk. Output arrival of
each trunk buffer and mean arrival of its registers:

=============================== ========== ============ ================
buffers                         place      output       registers' mean
=============================== ========== ============ ================
``clk_core_trunk_0_0``, west    x 250.6    53.5 ps      345.7 ps
``clk_core_trunk_0_1``, east    x 250.6    53.2 ps      291.2 ps
``clk_core_trunk_1_0`` and      x 126.4    169.0 ps     340.5 and
``_1_1``, west                                          350.3 ps
``clk_core_trunk_1_2`` and      x 374.8    121.5 ps     289.8 and
``_1_3``, east                                          292.3 ps
taps 0 to 7, west               x 64, 188  212 to 218   339 to 360 ps
taps 8 to 16, east              x 312, 437 157 to 161   280 to 302 ps
=============================== ========== ============ ================

The west net of the first trunk level, ``clk_core_trunk_0_0`` (from x 250.6, y 90.5
to x 126.4, y 62.4 um), takes 115 ps against the east one's 68 ps. Its guides ran
279 um for a 153 um span after the global route's overflow iterations, and its
straight run would cross the columns at the east edges of the store entry and
station fences where the overflow was. The west half's registers arrive about 55 ps
after the east half's, which is most of the skew, and no buffer size mends a wire
that is 80 % too long.

ECO route stage
---------------

The stage's first pass stopped at once on the balance's list of resized clock cells::

  ERROR: eco route: u_rsi.g_entry[1].u_entry_gate.u_cell is not a ICGx5_ASAP7_75t_SL as 5_3_clock_sizes.txt says

The list keeps the escapes of instance names (``u_rsi.g_entry\[1\]...``), and the
stage read each line as a Tcl list, which drops them, so it did not find the first
gated leaf driver that the balance had resized; on the tenth run's database the
balance had resized no leaf driver. Since ``5bf8ee5`` the stage splits each line at
its blanks, and the stage was started again from its extraction with that change.
The balance chose the same 540 sizes, and the first pass then read, on the
extraction of the detailed route with those sizes applied (12 threads)::

  eco route extracted: setup wns -22.8 ps, tns -95.7 ps at ss; hold wns -6.3 ps, tns -25.3 ps at ff; hold wns 16.6 ps at ss
  eco route changed nets estimated: shift mode hold wns -17.2 ps, tns -42.4 ps at ff; hold wns 16.6 ps at ss
  eco route hold repair: setup wns -22.8 ps, tns -95.7 ps at ss; hold wns 3.1 ps, tns 0.0 ps at ff; hold wns 17.4 ps at ss
  eco route hold repair: shift mode hold wns 3.1 ps, tns 0.0 ps at ff; hold wns 17.4 ps at ss

It kept 510 of 511 nets on paths under 20 ps of setup slack out of its electrical
repair, legalized 686 new or resized cells and gave 1,111 nets to the detailed
router, which stopped with DRT-1231 at ``u_target.g_entry\[36\].entry_q\[3\]``
(scan enable) on its first try and went on with that net's wires taken off as well.
The pass's detailed route was still running when the session's runs were stopped,
so the stage has to start again from its extraction; the detailed route of
``5_2_route.odb`` is kept.

Latencies on the synthesized netlist
------------------------------------

``scripts/netlist_bench.sh`` ran the bench's workload run on this run's synthesized
netlist (``1_synth.v``, one thread, 46 minutes with 5.5 of them in Verilator)::

  netlist bench: PASS read request 5 cycles (bound 6), read response 6 cycles (bound 7)

This is the netlist before placement, not the final one.

Not yet run
-----------

The ECO route stage to its end (both passes), the ECO stage's threshold swaps, the
final database, sign-off in both modes, the own scripts and the netlist bench on the
final netlist.
