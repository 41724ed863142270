Fifteenth routed run
====================

A clean-checkout ``make signoff`` of ``b23cd97`` (the fourteenth run's flow) read
60.704 ps of clock slew at TT at 3 of 27,424 register clock pins, the worst at
``u_store_buffer.g_slot[12].header_q[78]``, against the specification's 60 ps, in
both modes. The head's RTL was therefore laid out again from an empty build folder
at 12 threads: ``make build/gab/5_2_route.odb THREADS=12`` in a clean clone of
``b23cd97``, then ``make build/gab/6_final.gds THREADS=12`` in the same clone at
``29e58e7``, which changes only the ECO route stage. The figures through the
detailed route repeat the fourteenth run's (rows place-21, cts-13, grt-27 and
drt-12): placement +0.1 ps, global route +20.1 ps of setup at SS and +5.0 ps of hold
at FF in both modes without overflow, and a detailed route without violations or
antenna violations.

Clock slew at TT
----------------

The new session of the ECO route stage (``flow/eco_clock_slew.tcl``) read the
detailed route's extraction at TT with the clock balance's 22 sizes::

  eco clock slew before: worst 60.7 ps at TT (u_store_buffer.g_slot[12].header_q[78]$_DFF_P_/CLK), 6 pins over 55 ps, 3 over 60 ps
  eco clock slew: round 1 u_store_buffer.g_slot\[12\].u_header_gate.u_cell ICGx4_ASAP7_75t_SL to ICGx5_ASAP7_75t_SL, 19 pins, 60.7 to 56.3 ps
  eco clock slew after: worst 56.3 ps at TT (u_store_buffer.g_slot[12].header_q[78]$_DFF_P_/CLK), 3 pins over 55 ps, 0 over 60 ps

The same three pins and the same figure as the clean-checkout sign-off. The gate's
19 registers span 8.5 by 25.6 um; at TT its gated clock output reads 36.4 ps and the
farthest register, 16 um south of it, 56.3 ps, so most of the slew is the wire's,
and the largest gate leaves the pin 1.3 ps over the session's 55 ps target.

A one-off session (2 threads) read the first pass's route on the second pass's
extraction at TT, with the gate's net routed again::

  eco clock slew before: worst 53.9 ps at TT (u_store_buffer.g_slot[12].header_q[78]$_DFF_P_/CLK), 0 pins over 55 ps, 0 over 60 ps

ECO route and ECO stages
------------------------

With 23 clock cells resized, the ECO route stage read what the fourteenth run's had::

  eco route extracted: setup wns -41.4 ps, tns -170.5 ps at ss; hold wns -5.4 ps, tns -50.3 ps at ff; hold wns -1.4 ps at ss
  eco route extracted: setup wns -36.8 ps, tns -174.2 ps at ss; hold wns -4.8 ps, tns -20.3 ps at ff; hold wns 14.2 ps at ss

(first and second pass), with 167 and 69 cells legalized and 293 and 137 nets routed
again; the first pass's route stopped once with DRT-1231 at
``u_target.g_entry[36].entry_q[3]``'s scan enable and ended without violations at
its second try, and the second pass's at its first. The ECO stage made 48
threshold swaps, and the final stage's extraction reads::

  final: setup wns 1.6 ps, tns 0.0 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 14.2 ps at ss

with 35,834 um2 of cells (row final-15).

Sign-off
--------

``make signoff-run THREADS=12`` on the final database took 61 minutes and ended::

  SIGNOFF FAIL gab (not signed off): 25 passed; failed: slack; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The slack check failed on one item, the pending row for setup at SS, under which
nothing fails any more ("nothing fails under the pending row
gab:slack:setup/func/SS: remove the row"); the row was removed at ``00d05e6``. Run
again alone on the same database with the list of ``00d05e6`` (``signoff run
signoff/gab.toml --only slack``, 8 minutes), the slack check passed, 45 of 45 items. Its
figures: setup +1.6 ps at SS, +168.7 ps at TT and +238.6 ps at FF in the functional
mode, hold +3.0 ps at FF, +11.1 ps at TT and +15.2 ps at SS in both modes. The
clocks check passed, with 53.9 ps of clock slew at TT at the registers (limit 60
ps), 116.5 ps of clock skew and 296.0 ps of latency as sign-off reads them, and
43.3 ps of port skew. IR drop read 2.92 % (limit 3 %), power 95.0 mW, and DRC,
LVS, routing, electrical, the bench, gate-level simulation, equivalence and the
netlist-to-RTL check passed. The size check stays open on its pending row (103,563
logic cells). The lock check had nothing to compare in the clone in which the run
was made, and the record check wrote the run's figures to ``runs/signoff.csv``.

Not run on this database: the own scripts (``make signoff-scripts``), the views,
the view check and the netlist bench. The project's clock tree check last ran on the
fourteenth run's final database, which differs from this one in the size of one
clock gate.
