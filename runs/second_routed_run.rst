Second routed run
=================

The second pass takes the frozen RTL (commit ``44008bf``, with the request-in
station) through the floorplan of commit ``69fc0b3`` and the committed clock tree
to a routed database, GDS and the full sign-off run. Global routing repairs slew
and capacitance but not setup, on purpose: timing is closed on the own clock trunk,
which had not landed then. The run was made with ``make`` in a checkout of
``69fc0b3`` (eight threads, six for the detailed route), reusing the synthesized
netlist of the same RTL, and finished at ``198bf3f``, whose only change to the flow
is the fill of the final stage. Every slack figure rests on the SRAM macros' one timing
view and is an estimate.

Floorplan
---------

The payload, response data and store pairs now stand in one south row, each pair
facing itself across a 24 um pin channel, and the slot macros of each row of the
reorder field face each other across 14 um. Each flit channel has a section of the
east edge of its own, and the register groups of the bus plan are fenced during
global placement (plan, Floorplan). The outline is the fixed one (die 501.12 x
125.28 um); the netlist fills 48.1 % of the core at the floorplan and 58 % after
the clock tree and global route.

Placement and clock tree
------------------------

Timing repair on the legal placement left -12.2 ps of setup at SS (TNS -0.08 ns),
against -1.8 ps in the first routed run. The committed tree then read, with
placement-estimated parasitics (``make clock-report``):

======= ============== ========== =========
corner  insertion (ps) skew (ps)  limits
======= ============== ========== =========
SS      424.5          78.2       350, 80
TT      327.6          62.4       350, 80
FF      276.7          55.6       350, 80
======= ============== ========== =========

Skew is inside its limit at every corner, against 127.2 ps on the earlier
floorplan (cts-2), and insertion still misses at SS. The latest sink is the clock
pin of ``u_store_buffer.u_sram_store_1``. Hold repair in the stage found 13,375
failing endpoints, added 14,091 buffers and stopped at -53.9 ps at FF
(RSZ-0064), with setup at -27.8 ps at SS.

Global route
------------

Global routing overflowed once, on M6, against 518 in the first routed run. The
detailed router therefore starts this time with no congestion to clear.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              794006        417404           52.57%             0 /  0 /  0
   M4             1311863        749931           57.17%             0 /  0 /  0
   M6             1292234        630209           48.77%             1 /  0 /  1
   Total          8001736       3210358           40.12%             1 /  0 /  1

With global-route parasitics setup read -158.8 ps at SS (TNS -73.2 ns) and hold
-129.9 ps at FF. The electrical repair inside the incremental route (388 buffers on
256 nets with slew misses, 6 with capacitance misses) took about five minutes and
brought setup to -116.0 ps (TNS -11.9 ns) and hold to -118.7 ps at FF.

``scripts/path_causes.tcl`` sorted the 3,000 worst setup endpoints of the
repaired database: 458 fail.

=============== ========= ======== ========================================================================
cause           endpoints worst ps worst path
=============== ========= ======== ========================================================================
long leg        232       -116.0   ``u_core_ctrl.tick`` to a store buffer entry's tick count
detour          218       -98.9    ``u_store_buffer.b_pointer`` to ``u_store_buffer.b_id``
skew            8         -53.4    response station data to the reorder write hold's gate enable
=============== ========= ======== ========================================================================

The skew class, 2,223 endpoints in the first routed run, is nearly gone with the
skew of the tree. The long legs are the core's tick broadcast to the 64 store
buffer entries across the strip and the response-in stages below. The bus plan
check at global route passes its register groups (25 of 25), layers (11 of 11) and
crossings (8 of 8), and 22 of its 27 stage delays. The three response-in stages
(1,017, 1,057 and 913 ps against 900) need less logic between the response-in
buffer, the response station and the slot macros; the two 64x256 macro reads miss
by 11 and 12 ps (plan, Bus plan, Results).

Stage run times
---------------

============ ========
stage        minutes
============ ========
floorplan    2.5
power grid   2.5
scan swap    0.3
global place 4.5
stitch       0.3
placement    12.3
clock tree   34.3
global route 16.6
============ ========

Detailed route
--------------

The detailed router started with one overflow and no congestion to clear. It
finished its 20 iterations in 1 hour 53 minutes at 6 threads, with a peak of 47.8 GB
(the machine has 47 GB and took the rest from swap):

========= ========== ========
iteration violations minutes
========= ========== ========
0         38,320     32.7
1         5,841      42.8
2         3,901      21.9
3         62         7.7
4 to 19   8 to 4     about 1 each
========= ========== ========

The four left are metal spacing on M4 at the corner of two stacked slot macros,
where ``read_data[0]`` of the upper macro is routed beside the obstruction of the
lower one:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_reorder.u_sram_slot_7.g_macro_128.u_macro net:u_reorder.u_sram_slot_6.read_data\[0\]
     bbox = (124.1460, 23.7360) - (124.1700, 23.7840) on Layer M4

The same stands at slots 0/1, 2/3 and 4/5. The slot macros of each column abut,
so the first pin of the upper macro lies one spacing from the lower macro's
blockage. A gap of a few rows between the stacked macros removes the cause; it is a
floorplan change for the next pass. The antenna check after routing found no
violation, so no repair round ran.

The final stage first stopped with DPL-0050 (no fillers for LVTN), because it
offered only RVT fillers; each threshold flavour has its own implant, and the
stage now offers all three (``198bf3f``). It then placed 239,903 fillers and
decaps. With extracted parasitics it read -141.6 ps of setup at SS (TNS -38.7 ns)
and -117.5 ps of hold at FF, against -116.0 ps and -118.7 ps at global route.

Sign-off
--------

``signoff run signoff/gab.toml -j 8 --record`` ran on the final database and GDS
(``198bf3f``, patience 3) and took 76 minutes and ended SIGNOFF FAIL. Each check with its result and
the time at which it finished:

=========== ======== ========== ===================================================
check       result   done (min) note
=========== ======== ========== ===================================================
lock        pass     0
goals       pass     0          outline, bandwidth and latency goals
size        pass     0.6        99,258 logic cells of the 220,000 planned
antenna     pass     0.6        the kit has no antenna rules
placement   pass     1.1
structure   open     1.1        constant outputs and unread inputs not listed
design      pass     1.5
grid        pass     2.0
equiv       pass     2.9        with scan_en and scan_mode at 0
bench       pass     3.0
crossings   open     3.2        186 crossings without an entry
coverage    pass     3.8
parasitics  pass     18.5
electrical  open     18.5        slew and port buffers
corners     pass     18.6
slack       open     18.6        setup and hold
lvs         pass     19.7        wiring traced to the cells' pins
macros      pass     20.4
power       pass     23.4        96.4 mW
gatesim     pass     24.9
ir          open     28.6        drop over the reorder field
drc         pass     34.9        133 of 663 windows drawn
mutants     pass     36.4        27 of 30, 19 of 20
rtl         open     42.6        netlist against the RTL
exceptions  pass     56.8
constrained pass     56.8
clocks      open     56.9        clock slew at TT
sdc         pass     56.9
routing     open     75.8        4 spacing violations
=========== ======== ========== ===================================================

The verdict was FAIL and not OPEN because eleven checks that passed (antenna,
placement, grid, equiv, parasitics, corners, lvs, macros, power, gatesim, drc)
still had their rows in signoff/pending from before the routed database existed,
and so did the record. Those rows are removed. The run wrote its 18 figures to
runs/signoff.csv (power 96.4 mW, wire length 1,849 mm, die aspect 4.00). It was
not repeated with the corrected list.

Every check whose pending row said "no routed database" passed, so those rows are
removed. The misses, each now in signoff/pending with its figure:

- slack: setup at SS -141.6 ps in the functional mode (1,226 of 55,808 endpoints,
  -38.65 ns in all), worst ``u_core_ctrl.tick`` to a store buffer entry's tick
  count, the long leg of the global-route sort. Hold at FF -117.5 ps (2,822
  endpoints), worst from a request station register to a scan input in the store
  buffer. In the shift mode hold at SS reads -220 ps from ``u_transfer.request``
  to its synchronizer's first stage, and removal from ``rst_ring_n`` at its reset
  synchronizer -35 ps (3 endpoints). The stock tree's skew (146.9 ps at SS on the
  extracted database, ``make signoff-scripts``) is the main cause of the hold misses;
  the own trunk has landed since.
- clocks: clock slew at TT of 87.2 ps at 10 register clock pins (worst
  ``u_rqi.owed[1]``), against 60 ps.
- ir: 8.882 % (62.2 mV) on VDD at ``u_reorder.u_sram_slot_2`` and 10.786 % (75.5
  mV) on VSS at ``u_reorder.u_sram_slot_4``, against 3 %. The feed points were
  those committed for the earlier floorplan's grid (110 on VDD, 100 on VSS); the
  current grid gives 120 and 100, and ``make power-sources-check`` fails.
- electrical: 646 pins over the 0.32 ns slew limit at SS (66 at TT, 54 at FF).
  The worst 40, at 3.7 to 4.0 ns, are the port buffers of constant outputs, all
  driven by one TIELO cell (40 loads) or one TIEHI cell (14 loads) across the die.
  79 ports meet logic with no buffer between.
- structure: 46 constant outputs (such as ``cpu_bresp[0]``, ``cpu_rresp[0]`` and
  the low ``mem_araddr`` bits) and 42 unread inputs (such as ``mem_bid``) were not
  listed under ``[[allow]]``. Each is now listed with the interface rule that makes
  it constant or unread, and a run of the structure check alone on the same
  netlist passed (46 and 42 listed).
- crossings: 186 crossings had no ``[[crossing]]`` entry. The configuration now
  gives the two-stage synchronizers, the two reset synchronizers and the ring
  transfer word as qualified data, and a run of the crossings check alone on the
  same netlist passed.
- rtl: 3,094 registers' next states, one output (``noc_rso_head[16]``) and the chip
  enables of the two store macros differ from the RTL; 84 registers of the RTL and
  13 of the netlist have no partner. The equivalence check (synthesized against
  final netlist) and the bench on the final netlist pass; the cause is open.
- routing: the four M4 spacing violations that the detailed router left, at the
  stacked slot macros (above). The check reported no other rule broken.

Own scripts
-----------

``make signoff-scripts`` on the same database: scan shift (31 chains, every bit
out after its chain's length), the chain check, SLVT share (12.1 %) and
utilization (58.3 %) pass, and so does the four-state check on the RTL and the
final netlist. The clock report fails with the stock tree: 538.9 / 146.9 ps of
insertion and skew at SS, 436.2 / 131.6 at TT and 383.2 / 124.6 at FF on the
extracted database. The bus plan check fails five stage delays at SS (response
in 1,032, 1,054 and 916 ps against 900; store and payload macro reads 604 and
649 ps against 600) and the layer share of the reorder read bus (70 % against at
least 70 %, below by rounding), and passes its register groups and crossings. The
feed-point check fails as above.

Not checked
-----------

The bench's workload run on the final netlist (``make netlist-bench``) passed with
5 cycles for the read request and 5 for the read response (bounds 6 and 7). ``make views``
wrote the hand-off views of this database (GDS, LEF, Liberty at SS and FF each in
its own session, netlist, SPEF per corner, SDC per mode), and ``make views-check``
found both Liberty models within 50 ps of flat timing at 23 ports
(``ring_out_valid`` within its 250 ps allowance); the tables are in runs/final. The DRC deck ran on the tool's draw of 133 of the 663 windows of the
die. The four routing violations were not repaired, and no ECO stage exists yet.
