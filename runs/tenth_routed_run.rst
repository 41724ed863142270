Tenth routed run
================

The tenth routed run takes the fitted wire capacitance (``c91dc5e``) and hold repair
in both modes (``77277f4``, ``bbdd933``) through the flow at 8 threads, in one
worktree whose build folder started empty. Its stages up to the clock tree ran at
``ad17e0c`` (``make cts``); the global and detailed route at ``77277f4`` (``make
route``), which changes no input of the earlier stages, so that their content stamps
held; and the ECO stage, the final database and the GDS at ``bbdd933`` (``make
gds``), which changes only the ECO route stage. It is therefore not a single
clean-checkout ``make signoff``. The ECO route stage's change was judged first on the
ninth routed run's database. All figures rest on the macros' single timing view and
are estimates.

Both modes in one session
-------------------------

The ninth run's shift-mode hold misses (-60.1 ps at FF, 132 endpoints) were crossings
from the ring to the core, whose hold the clock tree stage's shift session had
repaired and whose wires the global route stage's electrical repair then buffered,
with no later repair in the shift mode (run record Ninth routed run). This OpenROAD's
timer holds several modes in one session: ``flow/modes.tcl`` loads the shift mode's
constraints into scenes ``ss_shift`` and ``ff_shift`` beside the functional ``ss``
and ``ff``, and every ``repair_timing -hold`` of the global route and ECO route
stages then repairs both modes. Three behaviours of the timer set the order of the
commands, each found in a trial session on the global route database of ``c91dc5e``:

- ``set_mode`` switches only to a mode that it creates; naming an existing mode
  leaves the command mode where it was. The command mode follows the command scene,
  so the sessions move between modes with ``sta::set_cmd_scene``.
- Renaming the default mode after its scenes exist (the first ``set_mode``) left
  those scenes without paths, so the functional mode is named before the corners
  are defined.
- The estimator keeps its layer values per scene, and estimating after a scene was
  added behind ``set_layer_rc`` stopped the session on an assertion, so all scenes
  exist before the wire values are set.

The SDC helper keeps a record of the input delays that have a reference pin, for
one set of constraints; it starts empty for the shift mode's. With both modes loaded,
the functional mode's figures on that database equalled those of a session with the
functional mode alone (setup -35.1 ps at SS, hold +4.4 ps at FF, placement
estimates), and one ``repair_timing -hold`` took the shift mode from -9.6 ps to +5.3 ps
at FF with 15 buffers. In the repair sessions the clocks' crossings get 30 ps of hold
uncertainty in the shift mode, as in the clock tree stage's shift session, and the
constraints' 10 ps is set back for every report.

Global route
------------

From this run's clock tree (shift mode repaired to +6.5 ps at FF in the tree stage's
session), the stage read::

  global route: setup wns -321.5 ps, tns -70617.8 ps at ss; hold wns -30.4 ps, tns -965.4 ps at ff; hold wns -3.1 ps at ss
  global route: shift mode hold wns -30.4 ps, tns -970.2 ps at ff; hold wns -3.1 ps at ss
  global route electrical repair: shift mode hold wns -43.6 ps, tns -1879.3 ps at ff; hold wns -3.1 ps at ss
  global route hold repair: shift mode hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 17.6 ps at ss
  global route repaired in the third round: setup wns 19.4 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 19.9 ps at ss
  global route final: shift mode hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 19.9 ps at ss

The electrical repair again took the shift mode from -30.4 to -43.6 ps, and the
stage's own hold repair now closed it. Overflow was 0 after three rounds, and the
cells took 34,925 um2 (176 um2 more than the ninth run). The hold repairs inserted
521, 131 and 3 buffers. The stage took about 100 minutes at 8 threads, against 62 for
the ninth run, since each timing update covers four scenes.

ECO route on the ninth run's database
-------------------------------------

The ECO route stage of ``77277f4`` was run on the ninth run's routed database and
extraction, at 4 threads outside the flow, and the rest of the ECO stage after it::

  eco route extracted: shift mode hold wns -59.8 ps, tns -2107.0 ps at ff; hold wns -3.3 ps at ss
  eco route hold repair: shift mode hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 11.9 ps at ss
  eco hold func after: setup wns -16.3 ps, tns -83.7 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 11.9 ps at ss
  eco hold shift before: setup wns 4457.8 ps, tns 0.0 ps at ss; hold wns -35.3 ps, tns -85.9 ps at ff; hold wns 11.9 ps at ss

Its detailed route ended without violations. The threshold swaps took setup to
-16.3 ps at SS (-14.8 ps on the ninth run), and functional hold closed at +3.0 ps.
Once routed and extracted, five crossings still missed in the shift mode, by up to
35.3 ps, against 132 endpoints and 60.1 ps on the ninth run. On the
worst, ``u_core_ctrl.seg_write_data[57]``, the stage's electrical repair had put two
buffers into the crossing's long wire behind its ``INVx1``. The inverter's net kept
its name, and with it the extraction of the whole old wire, so that in the stage's
session the inverter drove 16.97 fF (86.4 ps at FF, +4.6 ps of hold); routed, the net
is 1.22 fF (34.0 ps, -35.3 ps), and hold repair had passed the path by. Since
``bbdd933`` the stage renames the nets whose pins its electrical repair changed, gives
all nets placement estimates and reads the extraction again, so that only the nets it
still describes take it. On the same database::

  eco route electrical repair: shift mode hold wns -59.8 ps, tns -2159.0 ps at ff; hold wns -3.3 ps at ss
  eco route: 100 nets changed by electrical repair renamed off the extraction
  eco route changed nets estimated: setup wns -80.4 ps, tns -7558.2 ps at ss; hold wns -21.6 ps, tns -100.9 ps at ff; hold wns 2.9 ps at ss
  eco route changed nets estimated: shift mode hold wns -84.6 ps, tns -2544.4 ps at ff; hold wns -49.6 ps at ss
  eco route hold repair: shift mode hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 11.9 ps at ss

Re-timed, the misses behind the electrical repair showed (-84.6 ps in the shift mode
and -21.6 ps in the functional mode at FF), and the repair closed both. That trial
was not routed: the run below is its first detailed route.

Detailed route
--------------

The detailed route of the global route database ended clean after six iterations,
in 61 minutes at 8 threads with a peak of 25.6 GB, and left no antenna violation::

  [INFO DRT-0199]   Number of violations = 39520.
  [INFO DRT-0199]   Number of violations = 5908.
  [INFO DRT-0199]   Number of violations = 4261.
  [INFO DRT-0199]   Number of violations = 133.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.

ECO stage
---------

The first extraction of the route read::

  eco route extracted: setup wns -50.9 ps, tns -2258.6 ps at ss; hold wns -14.6 ps, tns -965.1 ps at ff; hold wns -1.0 ps at ss
  eco route extracted: shift mode hold wns -14.6 ps, tns -969.2 ps at ff; hold wns -1.0 ps at ss

With the fitted capacitance the route lost 70.3 ps of setup between global route and
extraction, against 98.7 ps on the ninth run (+18.3 to -80.4 ps), and its total
negative slack was 2.26 ns against 7.76. The fit takes the estimates closer to the
extraction, and the rest of the gap is not yet traced. The shift mode entered the
ECO stage at -14.6 ps at FF, where the ninth run's had entered at -59.8 ps. The ECO
route stage's electrical repair changed 22 nets, and its hold repair closed both
modes before routing::

  eco route: 22 nets changed by electrical repair renamed off the extraction
  eco route hold repair: setup wns -50.9 ps, tns -2258.5 ps at ss; hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 17.0 ps at ss
  eco route hold repair: shift mode hold wns 3.0 ps, tns 0.0 ps at ff; hold wns 17.0 ps at ss

The detailed route of the ECO route stage ended clean (one try, 23 minutes). On its
extraction the threshold swaps took setup from -51.0 ps to -19.3 ps at SS, and the
functional and shift sessions left hold at FF at +3.1 ps in both modes::

  eco extracted: setup wns -51.0 ps, tns -2235.5 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 17.0 ps at ss
  eco repaired: setup wns -19.3 ps, tns -349.7 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 17.0 ps at ss
  eco hold func after: setup wns -19.3 ps, tns -349.7 ps at ss; hold wns 3.1 ps, tns 0.0 ps at ff; hold wns 17.0 ps at ss
  eco hold shift after: setup wns 4391.9 ps, tns 0.0 ps at ss; hold wns 3.1 ps, tns 0.0 ps at ff; hold wns 17.0 ps at ss

The shift mode's crossings, -60.1 ps at FF in the ninth run's sign-off, are within
hold on the flow's extraction. Setup still misses: the ten worst endpoints are the tag
ages ``u_tags.age[t][1]`` (-19.3 ps at ``age[39][1]``, -14.8 ps at the tenth), on the
paths from ``tick_late`` through the chain of seven buffers that synthesis built for
its fan-out (run record Ninth routed run). A timing of the ECO database's extraction
at SS outside the flow read the worst of them::

  u_tags.tick_late$_SDFF_PN0_/CLK  clock 295.3 ps
  QN, rebuffer11311 BUFx6f                        391.1
  _161808_ to _161971_, seven BUFx3/BUFx4f, 10 to 19 loads each    1062.5
  _167459_ OAI21x1, _167460_ and _167692_ BUFx2, _167736_ AO21x1  1356.2
  u_tags.age[39][1]$_DFFE_PP_/CLK  clock 258.2 ps (+25.0 ps pessimism removed)
  slack -19.3 ps

Every cell of the chain is already SLVT, so the swaps have no move left there, and the
launching register's clock arrives 37.1 ps after the capturing one's. The fix belongs
where the chain is made, in the fan-out of ``tick_late`` (or in the clock arrival of
its register), and is not yet made.

Results
-------

=============================== ============ ============ ============
figure                          ninth run    global route this run
                                (368821b)    (77277f4)    (bbdd933)
=============================== ============ ============ ============
setup at SS                     -14.8 ps     +19.4 ps     -19.3 ps
setup TNS at SS                 -0.077 ns    0.0 ns       -0.350 ns
hold at FF, functional          +3.0 ps      +5.0 ps      +3.1 ps
hold at FF, shift               -60.1 ps     +5.0 ps      +3.1 ps
detailed route violations       0            .            0
cells (um2)                     34,769       34,925       34,953
=============================== ============ ============ ============

The ninth run's figures are sign-off's, this run's the flow's own timing of its
extraction (the two agreed within 0.3 ps on the ninth run's final database).

Stage times at 8 threads, with trial sessions at 4 threads beside them: synthesis to
placement 35 minutes, clock tree 29, global route 100, detailed route 61, the ECO
stage 80 (one detailed route), the final database and the GDS 8.

Own scripts
-----------

``make signoff-scripts`` on the final database passed the scan shift of all 31
chains, the floorplan and scan check, the SLVT share (9.2 %), utilization (58.2 %)
and the four-state runs on RTL and netlist. The clock tree check failed at SS::

  clk_core SS: 26083 sinks, insertion 312.2 ps (u_target.u_atomic_table.g_slot[1].block[1]$_DFF_P_/CLK), earliest 224.3 ps (u_target.head[66]$_DFF_P_/CLK), skew 87.9 ps
  clk_core TT: 26083 sinks, insertion 257.9 ps (u_target.u_atomic_table.g_slot[1].block[1]$_DFF_P_/CLK), earliest 182.8 ps (u_target.head[66]$_DFF_P_/CLK), skew 75.2 ps
  clk_core FF: 26083 sinks, insertion 230.8 ps (u_target.u_atomic_table.g_slot[1].block[1]$_DFF_P_/CLK), earliest 162.1 ps (u_target.head[65]$_DFF_P_/CLK), skew 68.7 ps

Skew at SS read 87.9 ps against 80 (78.1 ps on the ninth run), between the atomic
table's slots and the target's head registers. The tree was built against the fitted
capacitance, which this run is the first to route; its cause is not yet traced.

The bus plan check missed one item, the layer share of the reorder read bus (65 % on
M4 to M6 against 70 %), and passed the store macro read (582 ps against 600, 600 ps
on the ninth run) and every other stage. The supply points and wires checks passed.

Sign-off
--------

``make signoff-run THREADS=8`` on the same worktree and database at ``bbdd933``
(stamps unchanged, so no stage ran again) ended in 83 minutes::

  FAIL  slack        44 of 46 items passed, 1182 s
        fail setup/func/SS: -0.019312 ns (at least 0), u_tags.tick_late$_SDFF_PN0_/QN to u_tags.age[39][1]$_DFFE_PP_/D; 36 of 56814 endpoints miss, by 0.3497 ns in all
        fail pending/hold/shift/*: nothing fails under the pending row gab:slack:hold/shift/*: remove the row
  SIGNOFF FAIL gab (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Sign-off agrees with the flow's extraction: setup -19.3 ps at SS on the ``tick_late``
path (36 endpoints, TNS -0.350 ns), and hold passes in both modes at every corner
(+3.1 ps at FF, +10.7 ps at TT, +17.0 ps at SS, the same endpoints in both modes).
The shift-mode row of signoff/pending is therefore removed. Every other check
passed, among them equivalence, gate-level simulation, LVS, DRC, routing, the
clocks (clock slew 59.2 ps at TT against 60, at ``u_tags.successor_valid[58]``;
port skew 35.3 ps at SS against 55.6), the electrical limits (slew 296 ps at SS
against 320, capacitance 19.6 fF against 23.0), static IR drop (VDD 2.28 %, VSS
2.63 %, both at ``u_reorder.u_sram_slot_4``) and the mutant bars. Power read
92.8 mW at TT.

On the same database ``make views views-check`` passed (each corner's model within
50 ps of flat timing at 23 ports, and ``ring_out_valid`` within 250 ps), and ``make
netlist-bench`` passed on the final netlist (read request 5 cycles against 6, read
response 6 against 7).

Not run or not checked: the trial of
``bbdd933`` on the ninth run's database beyond its global route; the cause of the
70.3 ps that setup still loses between global route and extraction; any fix of the
``tick_late`` fan-out.
