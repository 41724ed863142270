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

Not yet run
-----------

The global and detailed route, the ECO stage, the final database, sign-off and the
own scripts.
