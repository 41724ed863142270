Sixth routed run
================

The sixth routed run takes the fifth run's tree database (commit ``b066fbc``: every
stage up to the clock tree has the same inputs) through a global route without
overflow and an ECO stage that routes its changes. It ran at ``14eb37b`` in a
worktree holding a copy of the fifth run's build folder (8 threads): the content
stamps sent the command to global routing. Before it, the ECO stage was written and
tried on the fifth run's routed database. All figures rest on the macros' single
timing view and are estimates.

Global route overflow
---------------------

The fifth run's first global route overflowed 123 times (83 on M7, 28 on M6, 9 on
M5; no edge over by more than one track) after 10 iterations, with M5 to M7 keeping
15 % of their tracks in reserve while they were 30, 45 and 10 % used. The
congestion report file named one two-dimensional edge only, so the overflow was in
the layer assignment. Variants of the first global route on the same tree database
(``5_cts.odb`` of the fifth run, 4 threads each, side by side):

================================== ======== ========= ========= ======= ======================
variant                            overflow M7 / M6   setup at  hold at iterations
                                                      SS, ps    FF, ps
================================== ======== ========= ========= ======= ======================
as the fifth run (15 % on M5-M7)   123      83 / 28   -211.6    -12.7   10
clock nets on M5 to M7             39       0 / 27    not read  .       10
clock nets on M5 to M7, 5 % on M6  28       0 / 28    -162.9    -34.9   10
clock nets on M5 to M7, 5 % on     0        0 / 0     -158.7    -32.7   up to 20
M5 to M7
5 % on M5 to M7 (taken)            0        0 / 0     -67.3     -16.3   11 of 20
================================== ======== ========= ========= ======= ======================

Allowing the clock nets onto M5 took the M7 share away, so the M7 overflow was the
clock nets' vertical runs; but their vertical runs on M5 cost hold at FF (-34.9 ps,
TNS -970 ps against -65 ps). With 5 % in reserve on M5 to M7 and the clock nets on
M6 and M7 as before, the route ended without overflow after 11 iterations and
setup at SS read 144 ps better, since signal nets detoured less. The worst clock
arrival at SS read 309.8 ps against 292.7 ps (``report_clock_skew`` on
global-route parasitics), so the clock nets' routes changed as well. Two further
variants (40 iterations with the fifth run's reserve, and the clock nets on M5 to
M7 with 40 iterations) were stopped before they ended and were not read.

Port budgets in the flow's sessions
-----------------------------------

On the release database the flow read +4.6 ps of hold at FF on ``cpu_wdata[82]`` to
``u_cpu_port.w_slot_1[99]`` where sign-off read -0.3 ps. The input delay is set
against the mean clock arrival of the registers (``at_mean_arrival``), which the SDC
asks the timer for. The flow's ECO sessions read the SDC before the SPEF, so the
mean came from arrivals without wires and named ``u_translate.check_allowed``
(170.7 ps at FF); sign-off reads the SPEF first and named a register arriving at
165.8 ps. The ECO and final sessions now read the parasitics before and after the
SDC, as sign-off does (``9ca811e``).

ECO stage with routing, tried on the fifth run's routed database
----------------------------------------------------------------

The stage (flow/eco_extract.tcl, flow/eco_route.tcl, flow/eco_route_drt.tcl) repairs
slew and capacitance and functional hold with new and resized cells, legalizes only
those, takes the wires off every net whose pins changed or whose cells moved, gives
those nets guides by an incremental global route, and runs the detailed router on
the whole database with the other wires in place. The threshold swaps of the
earlier ECO stage follow on its extraction. Tries, in order:

1. On the release database (after its swaps), in one session: 156 buffers on 122
   nets and 17 resized cells for slew (124 pins over the 288 ps repair target), 31
   hold buffers, 356 nets routed again. The detailed router's first iteration read
   1,170 violations at 30 % of the die (7,844 at that point of the fifth run's full
   route), then stopped with DRT-1231 at ``u_rsi.g_entry[5].data_q[45]/SE``, a pin of
   a net the repair had not touched, which had its access point in the database.
2. The stage as first written, on the fifth run's routed database: the repaired
   database was written from the session that had extracted it and connected the
   new cells' supply pins. Read back, it gave the router zero-length wire segments
   ("Error2: bp.y() >= ep.y()", 667 lines), 7.5 million violations in its first
   iteration and a crash. Read back from try 1's session, which had done neither,
   the same router read 1,170 violations at 30 %. Extraction now runs in a session of
   its own and no supply pin is connected before routing; which of the two did it
   was not isolated.
3. With that change: 473 nets routed again; the router stopped with DRT-1231 at the
   same pin, and the stage's restart with that net's wires taken off routed clean
   (3,373, 150, 72, 1, 1, 0 violations; 24.5 minutes, 27.0 GB peak), with no
   antenna violation. Extracted, setup at SS read -117.6 ps (-62.3 ps before the
   stage): two buffers that repair had put into the tags' tick broadcast
   (``wire26712``, ``wire26713``, between ``_164966_`` and ``_164967_``) for the 10 %
   margin alone, timed without wires in the repair session (-76.6 ps there), added
   about 55 ps once routed. 145 setup swaps reached -18.9 ps; hold after the swaps
   was +3.1 ps at FF in both modes (6 hold swaps).
4. Nets on paths with less than 20 ps of setup slack at SS are now kept out of
   electrical repair unless a pin of theirs is within 3 % of the limit, and hold
   buffers keep 20 ps of setup margin. On the same database: 1,301 of 1,302 such
   nets kept out, 147 buffers on 117 nets and 17 resized cells for slew, 92 hold
   buffers; setup stayed at -62.3 ps (TNS -4,557 ps against -4,606 ps), hold +3.0 ps
   at FF. This try stopped after the repair, before routing.

The stage's whole run on the fifth run's database took about 75 minutes (8 minutes
extraction, 9 repair and incremental global route, 7 for the stopped router, 26 for
the router, 25 for the swap sessions).

Sixth run: global and detailed route
------------------------------------

::

  global route: setup wns -67.3 ps, tns -5428.4 ps at ss; hold wns -16.3 ps, tns -197.5 ps at ff; hold wns 1.8 ps at ss
  global route electrical repair: setup wns -52.0 ps, tns -3209.4 ps at ss; hold wns -16.3 ps, tns -312.3 ps at ff; hold wns 1.8 ps at ss
  global route hold repair: setup wns -52.0 ps, tns -3209.4 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 18.6 ps at ss
  global route setup repair: setup wns 0.4 ps, tns 0.0 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 18.6 ps at ss
  global route repaired: setup wns 0.4 ps, tns 0.0 ps at ss; hold wns -0.3 ps, tns -0.3 ps at ff; hold wns 19.1 ps at ss
  global route second hold repair: setup wns 0.4 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 20.7 ps at ss
  global route second setup repair: setup wns 20.5 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 20.7 ps at ss
  global route repaired twice: setup wns 17.6 ps, tns 0.0 ps at ss; hold wns 0.7 ps, tns 0.0 ps at ff; hold wns 20.7 ps at ss

The first global route ended without overflow after 11 iterations, and none of the
stage's incremental routes reported congestion (the fifth run's reported it four
times). Electrical repair added 1,383 buffers on 648 nets and resized 210 cells, and
29 buffers on 18 nets in the second window; hold repair added 121 and 186 buffers.
The stage took 54 minutes and handed the detailed router +17.6 ps of setup at SS
(the fifth run: -8.6 ps and an overflow of 123). Cell area 34,795 um2.

The detailed route ended with no violation after seven iterations (25,265, 4,316,
3,120, 53, 6, 6, 0) at a peak of 25.5 GB, with no antenna violation. It took 65
minutes, of which about 20 it was stopped while the ECO tries above held the memory,
and ran beside them for the rest.

Sixth run: ECO stage
--------------------

::

  eco route extracted: setup wns -55.2 ps, tns -3700.8 ps at ss; hold wns -10.1 ps, tns -136.2 ps at ff; hold wns 9.0 ps at ss
  eco route: 1455 of 1455 nets on paths under 20 ps of setup slack kept out of electrical repair
  eco route electrical repair: setup wns -55.2 ps, tns -3693.0 ps at ss; hold wns -10.1 ps, tns -136.2 ps at ff; hold wns 9.0 ps at ss
  eco route hold repair: setup wns -55.2 ps, tns -3693.0 ps at ss; hold wns 3.2 ps, tns 0.0 ps at ff; hold wns 17.5 ps at ss
  eco route: 420 new or resized cells legalized
  eco route: 740 nets to route again

Electrical repair added 251 buffers on 178 nets and resized 31 cells (177 pins over
the 288 ps repair target, 4 capacitance misses); hold repair added 138 buffers for 131
endpoints. The router's first run stopped in its third iteration, after 23 minutes,
with DRT-1231 at the scan-enable pins of ``u_target.u_write_data.out_data[10]`` and
``u_target.beat_strobe[9]`` (a scan-enable pin as on the fifth run's database); the
restart took those two nets' wires off as well and routed clean (4,870, 197, 108, 1,
0 violations; 24.2 minutes, 26.0 GB peak), with no antenna violation. The swap
sessions and the final database::

  eco extracted: setup wns -57.5 ps, tns -3341.0 ps at ss; hold wns -2.5 ps, tns -2.5 ps at ff; hold wns 16.8 ps at ss
  eco: 96 cells swapped to another threshold flavour
  eco repaired: setup wns 0.0 ps, tns 0.0 ps at ss; hold wns -2.5 ps, tns -2.5 ps at ff; hold wns 16.8 ps at ss
  eco hold func: 6 swaps to a slower flavour for hold, 1 tried and undone, 0 endpoints without a swap in the last round, 0 endpoints below 0 ps at ff
  eco hold shift: 0 swaps to a slower flavour for hold, 0 tried and undone, 0 endpoints without a swap in the last round, 0 endpoints below 0 ps at ff
  eco apply: 102 cells swapped, every routed net keeps its wires
  final: setup wns 0.0 ps, tns 0.0 ps at ss; hold wns 3.1 ps, tns 0.0 ps at ff; hold wns 17.3 ps at ss

The routing of the ECO took setup from -55.2 ps to -57.5 ps, against 55 ps lost on
the fifth run's database before the critical-net rule. The setup swaps stop at zero
slack, so setup at SS is met with no margin. The ECO stage took 84 minutes, 49 of
them in the two router runs; cell area 34,826 um2.

A session of the same kind as the ECO stage's (the final database and its SPEF, the
SPEF read before and after the SDC, scan_en and scan_mode free for the slew report)
read before sign-off, in each mode: setup 0.0 ps at SS, hold +3.1 ps at FF, and six
pins over 320 ps of slew at SS: ``wire26452/A`` 369.1 ps (the input of a buffer that
the ECO stage's repair added, timed there without wires), ``_104308_/Y`` 353.0 ps,
``_134423_/A`` 327.3 ps and three under 323 ps; the fifth run's final database read
49, worst 410.9 ps. The worst register clock pin read 71.3 ps of slew at SS (75.1 ps
on the fifth run's final database). signoff/pending was set from these figures
before sign-off started: the slack row was removed and the electrical row gives the
six pins.

Sign-off run
------------

``make signoff THREADS=8`` went on from the final database: GDS, then ``signoff run
--record`` (8 jobs, 68 minutes, beside ``make views views-check netlist-bench``),
which ended SIGNOFF OPEN: 26 checks passed and electrical is open.

- electrical: 6 pins over 320 ps of slew at SS in each mode, the flow's six
  (worst 369.1 ps at ``wire26452/A``, 353.0 ps at ``_104308_/Y``); 277.7 ps at TT and
  277.2 ps at FF; no capacitance miss (worst 18.7 fF at SS against 23.0).
- slack passed: setup +0.02 ps at SS (``u_tags.link_id[2]`` to
  ``u_tags.order_linked``), output setup +35.8 ps; hold +2.9 ps at FF
  (``cpu_wdata[60]`` to ``u_cpu_port.w_slot_1[77]``) and +11.2 ps at TT in each mode.
  Sign-off's figures equal the flow's own extracted timing of the final database.
- clocks passed: clock slew 51.4 ps at TT (56.0 on the fifth run's database), port
  skew 29.0 ps at SS against 55.6.
- IR drop 2.27 % on VDD and 2.65 % on VSS, power 92.63 mW at TT, DRC on 133 of 663
  windows, mutants 27 of 30 and 19 of 20, 98,880 logic cells, wire length 1.816 m
  (1.872 m on the fifth run's database).

``make views-check`` passed at SS and FF (runs/final) and ``make netlist-bench``
read the read request and response latencies as 5 and 5 cycles on the final
netlist. The lock check had nothing to compare in the worktree; ``signoff run
--only lock`` in the project's own checkout passed.

The own scripts (``make signoff-scripts``, run by ``make signoff`` after the OPEN
verdict) passed but for the bus plan, so the command exited 2: clock insertion
296.3 ps and skew 68.7 ps at SS (247.1 / 62.4 ps at TT, 223.3 / 60.1 ps at FF;
283.6 / 59.7 ps at SS on the fifth run's database from the same tree), SLVT 10.7 %,
utilization 58.0 %, scan shift of 31 chains and four-state simulation of RTL and
netlist, wires and power sources. The bus plan check failed the same five items as
on release 1.0: the response-in stage to the slot enables 959 ps (budget 900), the
store macro read 626 ps (600), the memory outputs 459 ps (420), and the layer shares
of the reorder read (64 %) and the target payload (just under 70 %).

Hold buffers by stage on this database: 6,561 after the tree in the functional
mode and 7,774 in the shift mode (the fifth run's tree, by class in run record Fifth
routed run), 121 and 186 in the two hold repairs at global route, 138 in the ECO
stage, with 6 hold swaps after it.

Not checked here: whether the ECO stage's detailed route moved wires of nets it
did not take the wires off; why the router stops with DRT-1231 at scan-enable
pins that had access points; a second ECO round for the six slew pins.
