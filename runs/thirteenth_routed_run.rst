Thirteenth routed run
=====================

``make cts THREADS=8`` at ``beba0d9`` in a fresh worktree with an empty build
folder: the RTL with the five fault mends (run record Directed fault runs), the
first whose timed-out STORE64 gives its B while its flits wait for ``noc_rqo``
credits. A second worktree at the same commit ran the same stages at 6 threads with
one change, ``global_placement -routability_driven``, to judge at the first global
route whether a routability-driven placement leaves the middle of the band room
enough for the clock trunk (run record Twelfth routed run, Global route on M6 and
M7). That change is not committed.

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
setup about 340 ps better, but neither tree is yet a route without overflow, and the
twenty rounds of the stage were not seen on either. Its routes were judged only by
these figures; the congestion map and the worst paths of the four-round routes were
not read.

Not yet run
-----------

The rest of the global route stage on either tree, the detailed route, the ECO
stage, the final database, sign-off, the own scripts and the netlist bench on the
final netlist. The databases up to the clock tree of both worktrees are kept for the
next steps.
