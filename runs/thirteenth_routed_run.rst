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

Latencies on the synthesized netlist
------------------------------------

``scripts/netlist_bench.sh`` ran the bench's workload run on this run's synthesized
netlist (``1_synth.v``, one thread, 46 minutes with 5.5 of them in Verilator)::

  netlist bench: PASS read request 5 cycles (bound 6), read response 6 cycles (bound 7)

This is the netlist before placement, not the final one.

Not yet run
-----------

The detailed route, the ECO stage, the final database, sign-off, the own scripts
and the netlist bench on the final netlist.
