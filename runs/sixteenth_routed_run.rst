Sixteenth routed run
====================

``make signoff THREADS=12`` in a clean clone of ``d42552a`` with an empty build
folder: the flow from synthesis to the GDS, the sign-off command in both modes with
``--record``, and the own scripts, in one command. ``make views``, ``make
views-check`` and ``make netlist-bench`` then ran on its final database from a second
clone of the same commit. The layout is the one that is handed over (release 1.3).

Flow
----

Every stage repeats the fifteenth run's figures, whose flow was the same but for
the commit at which its ECO route stage started (run record Fifteenth routed run):

=================================== ======= =================================================
stage                               ends at figures
=================================== ======= =================================================
synthesis to placement repair       13      setup +0.1 ps at SS (row place-21)
clock tree and hold repair          29      setup -5.9 ps, hold +4.0 ps at FF (row cts-13)
global route with repair            85      +20.1 ps setup, +5.0 ps hold, no overflow
detailed route                      118     0 violations, 0 antenna violations
clock balance and clock slew sizing 123     skew 84.8 to 56.7 ps predicted; 60.7 to 56.3 ps
                                            of clock slew at TT (ICGx4 to ICGx5)
ECO route, two passes               188     -41.4 and -36.8 ps setup after extraction
ECO stage                           206     48 threshold swaps
final database and GDS              214     +1.6 ps setup, +3.0 ps hold at FF
sign-off command                    270     SIGNOFF OPEN, 26 passed
=================================== ======= =================================================

Minutes are counted from the start of the command, from the times at which each
stage's log was last written. Setup is at SS and hold at FF in both modes, on the
flow's own estimates before routing and its extraction after. The first pass of
the ECO route stage routed again once, after DRT-1231 at a scan-enable pin, and both
passes ended without violations. The gate
``u_store_buffer.g_slot[12].u_header_gate`` took the largest size, as in the
fifteenth run.

Sign-off
--------

``make signoff-run`` (``signoff run --record``, 12 jobs, 56 minutes) ended::

  SIGNOFF OPEN gab (not signed off): 26 passed; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure equals the fifteenth run's sign-off (row sign-15), so
``runs/signoff.csv`` did not change. Setup +1.6 ps at SS, +168.7 ps at TT and
+238.6 ps at FF in the functional mode; hold +3.0 ps at FF, +11.1 ps at TT and
+15.2 ps at SS in both modes. Clock slew 53.9 ps at TT, port skew 43.3 ps, worst
slew 298 ps at SS, IR drop 2.72 % on VDD and 2.92 % on VSS, power 95.0 mW at TT,
DRC and LVS clean, mutants 27 of 30 and 20 of 20, coverage 100 % of lines and
branches. The size check reads 103,563 logic cells against 75,000 and stays open on
its pending row. The lock check had nothing to compare in the clone, which lies
outside the project's folder; the landing checks compare the lock.

Own scripts
-----------

``make signoff-scripts`` ran after the command, in the same ``make signoff``, and
failed on the bus plan alone::

  scan shift: PASS 31 chains, 27420 registers, every bit out after its chain's length
  check_floorplan: PASS utilization 95.8 %, 27420 scan flops in 31 chains
  slvt share: PASS 10.3 % (14520 of 140964 standard cells), limit 28 %
  utilization: PASS 59.6 % (cells 21843 um2, macros 13991 um2, core 60093 um2), limit 70 %
  clock tree: PASS at SS, TT and FF (insertion 340.0 ps, skew 73.1 ps, limits 350 and 80 ps, no clock-path slew limit in the SDC)
  four-state rtl: PASS
  four-state netlist: PASS
  bus_plan: 3 failures, 0 not run
  wires: PASS (every net of two or more pins has wires in 6_final.odb)

The supply feed points written from the power grid equal signoff/gab.sources.toml.
The clock tree check reads 279.1 ps and 67.2 ps at TT and 247.8 ps and 64.7 ps at
FF, the fourteenth run's figures, so the larger header gate moved neither figure.
Chain 30, stitched anew since ``02a1685``, shifted on the final netlist with the
other 30.

The bus plan's three misses (runs/final/bus_plan.txt, plan, Bus plan):

=================================== ======= ====== ==============================
item                                figure  budget path
=================================== ======= ====== ==============================
request in, station to target       922 ps  900 ps 13 cells, 7 of them buffers,
                                                   to a request queue slot gate's
                                                   enable; setup +23.6 ps
segment write, macro write          797 ps  600 ps ``seg_write_valid`` through the
                                                   AR and AW pick to the segment
                                                   macros' address; setup +214.3 ps
reorder read, share on M4 to M6     65 %    70 %   M3 and M7 in the slot pin
                                                   channel
=================================== ======= ====== ==============================

The response-in stages, the store and payload macro reads and the other items pass.
The first two misses are new against the tenth routed run's database, whose RTL had
none of the five fault mends. Both stage paths were read with ``report_checks`` in
a session of two threads on the fifteenth run's final database, whose figures equal
this one's.

Views and netlist bench
-----------------------

``make views views-check THREADS=4`` wrote every view from the final database and
failed the model check at SS on one port (runs/final/views_check_ss.txt)::

  ring_out_valid     hold       318.6      619.0    300.4  FAIL
  views check: FAIL (1 slacks through gab_ss.lib differ from flat timing at ss by more than 50.0 ps, ...)

Since the failure stopped the target before the FF check, that check was run alone
with the same command and passed (runs/final/views_check_ff.txt), with 186.7 ps at
``ring_out_valid``. Every other port lies within 38 ps at both corners. At SS the
model's arc at ``ring_out_valid`` is the long path from the ring reset synchronizer
(read on the fifteenth run's final database, as the stage paths were):
``u_ring_reset.sync_stage_1`` is clocked at 327 ps through the wound branch
``clkbuf_4_6__f_clk_ring_part3`` (214 ps of slew at its input), and its reset reaches
the port's NOR2 through two BUFx2, the first driving 35.6 fF at 197 ps of slew, at
759 ps. Hold is set by the path from ``u_ring_node.out_valid``, at 377 ps. The sixth
run's views read 138.5 ps there. The mean clock arrivals are 286.3 ps (``clk_core``)
and 220.3 ps (``clk_ring``) at SS and 200.2 and 167.3 ps at FF.

``make netlist-bench`` on the final netlist (4 threads) passed::

  latency: 16 request legs, worst 5 cycles; 16 response legs, worst 6 cycles
  netlist bench: PASS read request 5 cycles (bound 6), read response 6 cycles (bound 7)

with 8,055 bytes per 1,000 cycles of sustained load and 1,000 requests, single-beat
writes and single-beat reads per 1,000 cycles, as on the RTL.

Not done
--------

The two new stage misses and the model's hold at ``ring_out_valid`` need changes of
the RTL or the flow and a new layout. None was made, so that the layout handed over
is the head's.
