Eleventh routed run
===================

The eleventh routed run takes the tenth run's two open items, setup at the
``tick_late`` fan-out and clock skew at SS, to their causes. It runs at 8 threads in
one worktree whose stages up to scan insertion were built at ``e2a1ef0`` and whose
later stages run at ``24772f7``, which changes only the global placement stage. The
ECO route stage's clock balance and its second pass were tried on the tenth run's
routed database. All figures rest on the macros' single timing view and are
estimates.

The tick_late fan-out
---------------------

On the tenth run, sign-off's worst setup path ran from ``u_tags.tick_late`` through
seven buffers in series to ``u_tags.age[39][1]`` (-19.3 ps at SS). In the tenth run's
synthesis netlist the register drove 763 loads through 85 buffers and inverters, up
to 11 deep: every one of the 128 tags takes the tick in its age counter, its timeout,
its overdue term and its hold release. Since ``e2a1ef0`` the register has one copy
for each 8 tags (16 registers, kept apart in synthesis by a ``keep`` attribute), and
each copy drives only its own tags' logic; the tag take and the response's expiry
take copy 0. Synthesis kept the 16 registers. The bench passed its 12 runs, and the
mutant and coverage checks passed on the changed RTL (``signoff run --only
lock,design,bench,mutants,coverage``), with the same three survivors as before.

The store buffer's entry table
------------------------------

The first attempt of this run (worktree at ``e2a1ef0``, stopped in the clock tree
stage) placed at -223.6 ps (TNS -51.3 ns) where the tenth run had placed at
-84.7 ps (TNS -26.2 ns), and the clock tree stage's repair left -202.4 ps::

  placed: wns -223.6 ps, tns -51285.2 ps

The worst paths were no longer the tags' but the store buffer's send loop, from
``u_store_buffer.send_pointer`` through the flit merge's ready, at the east channel
ends, back to the entries' ``queued_q`` flags and ``entry_available``. The placer
is wirelength driven and the entry table had no place in the floorplan. On the
tenth run it stood in the north band west of the request queue (1,088 cells, x 116
to 206 um, the ``queued_q`` flags at y 95 to 122 um); after the RTL change it spread
over the middle of the band (y 22 to 94 um), and the loop ran there and back across
about 250 um twice, through cells placed beside the store macros (x 398 um). Since
``24772f7`` a fence ``store_entries`` holds the table in that north band (x 141.5 to
206 um, y 94 um to the core edge; 1,795 cells with their own logic, density 0.26).
From the same netlist the placement read::

  placed: wns -95.1 ps, tns -4092.5 ps

with the loop's ``entry_available`` worst, as close to the tenth run's worst
(-84.7 ps, at the tags) as a freely placed table came, and with a total negative
slack a sixth of that run's. ``make flow-check early`` passed on this placement.

Clock tree and global route
---------------------------

From that placement the clock tree stage read::

  clk_core leaves: 1825 drivers sized to 276.8 ps at ss, registers from 249.4 to 311.9 ps
  tree: setup wns -194.1 ps, tns -24838.7 ps at ss; hold wns -50.0 ps, tns -110913.2 ps at ff; hold wns -50.7 ps at ss
  cts: setup wns -92.1 ps, tns -4262.0 ps at ss; hold wns 4.0 ps, tns 0.0 ps at ff; hold wns 14.5 ps at ss
  shift mode repaired: setup wns 4313.0 ps, tns 0.0 ps at ss; hold wns 8.4 ps, tns 0.0 ps at ff; hold wns 21.5 ps at ss

where the tenth run's tree had ended at +0.1 ps. The worst path was the store
buffer's send loop into ``entry_available``, whose register the placer put at x 87 um,
toward the CPU port, about 310 um from the loop's cells beside the store macros, with
the launching clock 29 ps after the capturing one. The global route stage then took
it to its limits in three rounds, without overflow::

  global route: setup wns -209.2 ps, tns -34034.6 ps at ss; hold wns -42.8 ps, tns -27929.6 ps at ff; hold wns -15.5 ps at ss
  global route repaired: setup wns -38.6 ps, tns -1465.1 ps at ss; hold wns -3.1 ps, tns -12.9 ps at ff; hold wns 22.4 ps at ss
  global route repaired in the second round: setup wns -16.4 ps, tns -33.8 ps at ss; hold wns -10.2 ps, tns -17.1 ps at ff; hold wns 11.6 ps at ss
  global route repaired in the third round: setup wns 7.3 ps, tns 0.0 ps at ss; hold wns -2.2 ps, tns -2.2 ps at ff; hold wns 22.4 ps at ss
  global route final: shift mode hold wns -2.2 ps, tns -2.2 ps at ff; hold wns 22.4 ps at ss

The one hold miss left (-2.2 ps at FF in both modes) is a scan connection inside the
store entry fence, ``u_store_buffer.g_entry[28].ticks[0]`` to
``g_entry[30].delivered_q``, which the repair could not mend within its setup margin;
the ECO route stage repairs hold again in both of its passes. The cells took
35,094 um2 (58 % utilization), 169 um2 more than the tenth run's. The first hold
repair met 1,759 endpoints at FF (-28.7 ns in all, against -1.25 ns on the tenth
run) and left -3.0 ps after inserting 15 buffers, against 521 on the tenth run;
why so few buffers took so much of the total was not looked into. The stage took about 130 minutes at 8
threads.

Not yet run
-----------

The detailed route of this global route was stopped in its third iteration, after
40,108 and 6,599 violations in the first two (the tenth run's: 39,520 and 5,908),
so the run continues from ``5_1_grt.odb``: detailed route, the
ECO stage with the clock balance and both ECO route passes, the final database,
sign-off and the own scripts. None of this run's figures is therefore routed,
extracted or signed off.

Clock skew
----------

The tenth run's clock tree check read 87.9 ps of skew at SS against 80. A timing of its
final database at SS (flow extraction, no derates) found the cause in the trunk. Its
two first runs from the centre have the same length, but the west one, along the
middle of the band where the long buses fill M6, carried 17.9 fF of coupling against
7.7 fF for the east one along the north edge, and 30 um more of M7; the west level-1
nets carried 11.5 and 9.2 fF against 3.4 and 0.4. Every west tap input arrived about
28 ps after the east ones (150 against 122 ps), so the west registers were the latest
(``u_target.u_atomic_table.g_slot[1]``, 312.2 ps) and the east head registers the
earliest (224.3 ps).

The clock tree stage balances on placement estimates, which carry each layer's
average capacitance, so the imbalance appears only once routed. The ECO route stage
now balances the routed tree on its extraction (``flow/clock_balance.tcl``, run by
``flow/eco_clock.tcl`` in a session of its own at SS without derates): level by level
from the pin, the trunk and tap buffers take the size that brings the mean arrival of
their registers nearest to that of the latest buffer of their level, which may take
a BUFx24; leaf drivers at either end of the spread may then be resized. A size counts
only if it gains at least 2 ps and keeps the slew at its loads within 10 ps of
before (or 65 ps). The eco route session applies the sizes to the routed database and
legalizes and routes those cells' nets again, as for its own resized cells.

On the tenth run's routed database and extraction the balance resized 19 of the 22
trunk and tap buffers and no leaf driver, and predicted::

  clock balance before: 26066 sinks, mean 271.1 ps, earliest 224.3 ps, latest 312.2 ps, skew 88.0 ps
  clock balance trunk and taps sized (19 changed): 26066 sinks, mean 279.8 ps, earliest 236.4 ps, latest 310.2 ps, skew 73.8 ps

The worst clock slew at a register pin stayed 75.9 ps at SS. Routed again and
extracted, the ECO database read (own clock tree check)::

  clk_core SS: 26083 sinks, insertion 319.3 ps (u_tags.successor_valid[58]$_SDFFE_PP0P_/CLK), earliest 242.7 ps (u_target.head[66]$_DFF_P_/CLK), skew 76.6 ps
  clk_core TT: 26083 sinks, insertion 267.2 ps (u_target.u_atomic_table.g_slot[15].block[41]$_DFF_P_/CLK), earliest 196.4 ps (u_target.head[66]$_DFF_P_/CLK), skew 70.8 ps
  clk_core FF: 26083 sinks, insertion 242.5 ps (u_target.u_atomic_table.g_slot[15].block[41]$_DFF_P_/CLK), earliest 172.5 ps (u_target.head[65]$_DFF_P_/CLK), skew 70.0 ps
  clock tree: PASS at SS, TT and FF (insertion 319.3 ps, skew 76.6 ps, limits 350 and 80 ps, no clock-path slew limit in the SDC)

The new routes of the resized cells' nets were slower than the old ones by 2 to
12 ps (12 ps at the inputs of west taps 3 to 6, whose trunk net was routed anew), so
the skew came out 2.8 ps above the prediction. The same shift came after the stage's
hold repair, which had timed the clock on the old wires: on the extraction of the
route, hold read -1.5 ps at FF in the functional mode, -6.8 ps in the shift mode
(``u_core_ctrl.node_id[11]``) and -1.7 ps of removal at ``u_core_reset.sync_stage_0``
after the ECO stage's threshold swaps, where the tenth run had closed hold. Setup
after the swaps read -20.5 ps (TNS -0.429 ns) on the tenth run's ``tick_late`` path,
against -19.3 ps.

Since the shift came after the hold repair, the ECO route stage now runs twice. The
second pass extracts the first pass's route, repairs slew, capacitance and hold in
both modes again with the clock as routed, resizes no clock cell, and routes its
changes. On the same database the second pass found hold at -11.0 ps at FF in both
modes on the first pass's route, inserted 90 cells, routed 178 nets again (clean,
24 minutes at 6 threads), and the ECO stage then read::

  eco extracted: setup wns -51.7 ps, tns -3049.8 ps at ss; hold wns 2.7 ps, tns 0.0 ps at ff; hold wns 13.5 ps at ss
  eco hold func after: setup wns -21.0 ps, tns -437.7 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 13.5 ps at ss
  eco hold shift after: setup wns 4391.8 ps, tns 0.0 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 13.5 ps at ss

and the clock tree check read the same insertion and skew as after the first pass
(76.6, 70.8 and 70.0 ps of skew at SS, TT and FF, insertion 319.3 ps at SS). Hold
closes in both modes, skew passes at every corner, and setup stays at the tenth
run's -21.0 ps on the ``tick_late`` path, whose RTL this database does not have. The
second pass costs about 50 minutes at 8 threads.

=============================== ============ ============ ============
figure, ECO stage of the tenth  tenth run    balance,     balance,
run's routed database           (bbdd933)    one pass     two passes
=============================== ============ ============ ============
clock skew at SS, TT, FF (ps)   87.9, 75.2,  76.6, 70.8,  76.6, 70.8,
                                68.7         70.0         70.0
clock insertion at SS (ps)      312.2        319.3        319.3
setup at SS after swaps         -19.3 ps     -20.5 ps     -21.0 ps
setup TNS at SS                 -0.350 ns    -0.429 ns    -0.438 ns
hold at FF, functional          +3.1 ps      -1.5 ps      +3.0 ps
hold at FF, shift               +3.1 ps      -6.8 ps      +3.0 ps
=============================== ============ ============ ============

The trials ran at 4 threads (first pass) and 6 threads (second pass) outside the
flow, with the scripts of the commit that adds them, on copies of the tenth run's
``5_2_route.odb`` and extraction; the flow runs them at 8 threads. Not checked on
them: sign-off, and the electrical limits beyond the ECO stage's own slew report.
