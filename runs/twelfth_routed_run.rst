Twelfth routed run
==================

``make gds THREADS=8`` at ``5e9705a`` in a fresh worktree with an empty build
folder: the RTL with the four fault mends (run record Directed fault runs), the
copies of ``tick_late``, the store entries fence and the ECO route stage's clock
balance, all for the first time in one run. The eleventh run's databases were not
kept, so this run starts from synthesis.

Synthesis
---------

The synthesized netlist holds 112,104 cells, 103,621 of them logic cells (buffers
and ties aside) and 27,360 registers, against 105,530 and 97,583 at ``221d7c5``
(sign-off size, ``--only size``). The mends add the tag unit's 128 departure bits,
the store buffer's queue of 64 entry numbers, its lowest-free search and a 256-bit
write-hold register for the store data macros. The 6,038 new logic cells were not
counted by unit.

Placement
---------

The placement ended at -33.5 ps (TNS -0.30 ns, 20 endpoints), against -95.1 ps
(TNS -4.09 ns) for the eleventh run's netlist with the same fence::

    placed: wns -33.5 ps, tns -295.9 ps
    Design area 33949 um^2 56% utilization.

The store buffer's send loop is no longer among the worst paths, since
``entry_available`` no longer waits for the send (``ee04374``). The worst paths now
run from the tag unit's pick register to the head bits of the order links, through
a decode of ``pick_tag`` buffered to 128 tags::

    u_tags.head[18]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1052.79 1086.24  -33.45 (VIOLATED)

A trial placement of an intermediate merge, without the turn and the B handshake
mends and with the send loop still ending at ``entry_available``, read -73.0 ps
there (run record Directed fault runs).

Clock tree
----------

The clock tree stage ended at -2.8 ps of setup at SS (one endpoint) and +3.7 ps of
hold at FF in the functional mode, against -92.1 ps on the store buffer's send loop
in the eleventh run::

    cts: setup wns -2.8 ps, tns -2.8 ps at ss; hold wns 3.7 ps, tns 0.0 ps at ff; hold wns 13.4 ps at ss
    Design area 35108 um^2 58% utilization.

Among the nearest paths is the new B buffer of the CPU port, from ``cpu_bready``
(400 ps of input delay) through the B pop to ``u_cpu_port.b_slot_1``, met by 0.05 ps.

Global route on M6 and M7
-------------------------

The first global route of this tree, with the clock nets on M6 and M7 alone as in the
earlier runs, ended its 20 overflow iterations at an overflow of 125, 102 of it on M7
at 12 % use, after 43 minutes at 8 threads. Before any repair it read::

  global route: setup wns -351.4 ps, tns -381081.4 ps at ss; hold wns -119.2 ps, tns -21708.9 ps at ff; hold wns -103.2 ps at ss

against +3.7 ps of hold at FF after the tree. A session of the same route at 4 threads
outside the flow gave the same figures and kept its database. The worst hold paths ran
between registers of the target's write order on the east and west taps, and the clock
read 270.7 ps of setup skew in ``clk_core`` and 181.8 ps in ``clk_ring``. The delay of
``clk_core_trunk_1_1`` alone was 159.4 ps at SS, against 59.0 ps for its east twin
``clk_core_trunk_1_2``. Its net and the west net from the centre had wound around the
full middle rows of M6 (guides in um against the pins' half perimeter)::

  clknet_3_3_0_clk_ring: span 163.0 um, guides 416.1 um
  clk_core_trunk_0_0: span 152.9 um, guides 378.5 um
  clk_core_tap_10: span 114.3 um, guides 230.3 um
  clk_core_tap_6: span 77.8 um, guides 175.6 um
  clk_core_trunk_1_1: span 62.9 um, guides 154.5 um

The same route stopped after its first overflow iteration left an overflow of 4,201
and no such detour on the trunk, and read::

  global route: setup wns -75.2 ps, tns -6875.0 ps at ss; hold wns -7.0 ps, tns -61.3 ps at ff; hold wns 14.6 ps at ss

so the detours came from the overflow iterations, which rip up the nets over full
edges, the clock nets among them, and route them again around the congestion. With
two layers, the clock nets had no other way round. The stage was stopped in its
electrical repair. Stopped after 4 and 8 iterations (sessions at 7 threads outside the
flow), the same route read:

=============================== ======== ======== ======== ========
overflow iterations             1        4        8        20
=============================== ======== ======== ======== ========
overflow left                   4,201    817      588      125
``clk_core_trunk_0_0`` guides   straight 244.5 um 263.9 um 378.5 um
setup at SS (ps)                -75.2    -85.2    -236.1   -351.4
hold at FF (ps)                 -7.0     -38.6    -77.2    -119.2
=============================== ======== ======== ======== ========

The trunk winds further with each round, while the overflow falls slowly, so no
iteration count gives both a routable result and a straight trunk. A route of the clock
nets alone first, with the signal nets marked for routing in an incremental pass behind
it, was tried in two ways and did not work: a net kept out of the first route stopped
the router when its pin was reconnected (signal 11 in ``addDirtyNet``), and the
incremental pass over nets reconnected to themselves routed nothing anew (overflow
4,201 before and after).

Clock layers
------------

Two more first routes from the same tree, each to the end of its overflow iterations
(the stage lists the clock nets of up to six pins whose guides run over 1.5 times their
pins' half perimeter):

=============================== ============ ============ ============
first global route, clock on    M6, M7       M5 to M7     M5 to M8
=============================== ============ ============ ============
overflow iterations, minutes    20, 43       20, 43       4, 5
overflow left                   125          38           0
``clk_core_trunk_0_0`` guides   378.5 um     396.1 um     straight
setup at SS                     -351.4 ps    -430.4 ps    -35.0 ps
setup TNS at SS                 -381.1 ns    -466.9 ns    -0.53 ns
hold at FF                      -119.2 ps    -206.6 ps    -43.6 ps
hold at SS                      -103.2 ps    -185.6 ps    -24.8 ps
=============================== ============ ============ ============

M5 took the clock's share of the M7 overflow, as on the fifth run, but the trunk wound
the same way, since its east-west runs had only M6. With M8 as well, the trunk's long
runs took M8 (19 clock guides, 520 um) and the overflow was gone after 4 iterations.
The M8 route ran at 3 threads outside the flow, and the flow's stage with the same
layers (``1247bcd``, at 8 threads) read the same figures. The global router counts no
blockage on M8, where the supply straps cover 59 % of the layer, and 13 of the 19 clock
guides on M8 lie on a strap. Obstructions drawn over the straps did not change its
count of M8 resources.

Global route with the clock on M5 to M8
---------------------------------------

The global route stage of ``1247bcd`` (8 threads) took about 65 minutes, against 100
to 130 on the tenth and eleventh runs::

  global route: setup wns -35.0 ps, tns -534.9 ps at ss; hold wns -43.6 ps, tns -40360.6 ps at ff; hold wns -24.8 ps at ss
  global route electrical repair: setup wns -35.3 ps, tns -540.2 ps at ss; hold wns -43.6 ps, tns -40387.6 ps at ff; hold wns -24.8 ps at ss
  global route hold repair: setup wns -35.3 ps, tns -540.2 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 24.7 ps at ss
  global route repaired: setup wns -0.2 ps, tns -0.2 ps at ss; hold wns -9.6 ps, tns -71.2 ps at ff; hold wns 24.7 ps at ss
  global route second hold repair: setup wns -0.2 ps, tns -0.2 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 24.7 ps at ss
  global route repaired in the second round: setup wns 20.4 ps, tns 0.0 ps at ss; hold wns -11.3 ps, tns -13.6 ps at ff; hold wns 24.7 ps at ss

The electrical repair inserted 635 buffers, and the hold repairs 1,511 and 209. The
cells took 35,833 um2 (60 % utilization). Its detailed route then stopped at once::

  [ERROR DRT-0155] Guide in net _000356_ uses layer M8 (16) that is outside the allowed routing range [M2 (4), M7 (14)] with via access on [M1 (2)].

``_000356_`` is a signal net, from ``u_store_buffer.g_entry[26].delivered_q`` to two
gates and a scan input. The database held M8 guides on 2,522 nets, 2,504 of them signal
nets and 18 clock nets, and the first route of the M8 trial already on 2,259, although
the signal range ended at M7. The router's layer assignment took M8 for signal nets once the clock
range reached it. The specification keeps M8 and M9 for power, so the signal nets'
M8 wiring would break it, and so would the clock's. That route was not kept: the
detailed route, started once more with M8 in its range, was stopped in its track
assignment, and since ``22507e0`` the clock nets route on M6 and M7 again. Row grt-24
gives the stage's figures.

Not yet run
-----------

A global route of this tree on M2 to M7 without the trunk's detours, the detailed
route, the ECO stage with the clock balance and both ECO route passes, the final
database, sign-off and the own scripts. None of this run's figures is therefore
routed, extracted or signed off.
