Fifth routed run
================

The fifth routed run is the first ``make signoff`` from a clean checkout with the
closure fixes found on the fourth run's final database. It ran at ``b066fbc`` in a
fresh worktree with an empty build folder (8 threads); every stage from synthesis
to the GDS and the sign-off run was built by that one command. Beside it, the same
command ran at ``07716b0``, the fourth run's flow, also from a clean checkout (run
record Clean checkout run). All figures rest on the macros' single timing view and
are estimates.

Causes found on the fourth run's final database
-----------------------------------------------

Each miss of the fourth run's sign-off was traced on its final database before a
fix was written.

- Shift-mode hold. The flow's own extracted timing of the final database in the
  shift mode read -10.9 ps at FF at 5 endpoints; sign-off read -66.8 ps at 283. The
  missing paths (``u_transfer.dst_data`` to ``u_core_ctrl.seg_write_data``) were not
  timed at all in the flow: the kit's clock gates give their clock-to-gated-clock
  fall arc the condition ``(ENA) + (!ENA * SE)``, under which this OpenSTA leaves the
  gated clocks of the shift mode unpropagated. Sign-off reads the sequential
  libraries without that condition. With the condition removed from the flow's copy
  of the libraries the flow read -66.8 ps and -8,283.8 ps of TNS, sign-off's figures
  to the tenth. The hold repair after the tree had therefore never seen the
  registers behind clock gates in the shift mode (``91cad99``).
- Slew. The worst of the 198 pins (939 ps at ``_171848_/A1``) sit on the reset
  distribution after the synchronizers' bypass: nets of fanout 10 and 11 over 263 um
  driven by a BUFx2. Under the functional mode's case on scan_mode they are
  constant, so electrical repair, which leaves constant nets alone, never buffered
  them; sign-off checks them in both modes (``b066fbc``).
- Ring clock slew. Two of the ring clock's 16 leaf buffers stood about 100 um from
  their registers along the ring ports (nets ``clknet_4_6`` and ``clknet_4_7``, 4 and 6
  sinks): 140 ps of clock slew at SS on placement estimates at
  ``u_ring_node.ring_out_data[26]``, 86.7 ps at TT routed. Moving each leaf buffer to
  the middle of its registers, and cutting a leaf spread over 40 um at its widest
  gap, gives 38 ps at SS on the same tree database with the ring skew unchanged
  (63.5 and 64.8 ps) (``b066fbc``).
- Setup. The worst paths run from ``u_tags.tick_late`` through a chain of nine
  synthesis buffers of fanout 10 to the tag ages. Setup repair at global route had
  met them (+0.1 ps); routing the repaired nets again took them to -47.2 ps, and
  extraction of the detailed routes another 24 ps down before the ECO stage's
  swaps. Global route now repairs hold and setup a second time on the routed nets,
  setup with 20 ps of margin (``b066fbc``).

Tried and not taken
-------------------

====================================== ================================ ======================
idea                                   result                           judged at
====================================== ================================ ======================
synthesis buffers removed before       placed setup -76.0 ps, 12,339    placement of
placement repair (``remove_buffers``)  buffers added back (-18.7 ps,    ``07716b0``
                                       7,222 without)
clock nets on M5 to M7 instead of      overflow 44 (127), but clock     first global route of
M6 and M7                              skew 129.2 ps at SS (96.7)       the fourth run's tree
                                       and hold -44.3 ps at FF
                                       (-17.9)
no reserve on M7 (layer adjustment     overflow 0 (127), setup          first global route of
0 instead of 0.15)                     -151.6 ps (-307.1), hold         the fourth run's tree
                                       -38.9 ps at FF (-17.9), skew
                                       107.7 ps at SS (96.7)
no reserve on M7, on this run's        overflow 100, 94 on M7 (123),    first global route of
tree                                   setup -197.5 ps (-211.6), hold   this run's tree
                                       -8.1 ps at FF (-12.7)
====================================== ================================ ======================

On the fourth run's tree the route without an M7 reserve ended without overflow, so
it was tried on this run's tree as the start of a second routed run. There it still
overflowed 100 times, 94 of them on M7 (at most 2 over any one edge), and gained
14 ps of setup, so on this tree the reserve alone does not remove the overflow. The
run was stopped after its first global route and the setting was not kept.

Clock tree
----------

``make clock-report`` on the tree database (placement estimates): insertion 275.7 ps
and skew 54.7 ps at SS, 225.4 / 47.9 ps at TT, 202.6 / 47.3 ps at FF, within 350 and
80 ps. The ring clock's leaves: two leaf buffers added. Functional hold repair after
the tree: 8,423 endpoints, 6,561 buffers (8,430 and 6,581 on the fourth run's flow).
Failing hold endpoints at FF by class before and after it:

================ ============ ========== ========
class            before       worst ps   after
================ ============ ========== ========
port             4,424        -45.7      0
macro            647          -22.0      0
scan             970          -29.0      0
gate enable      0            0.0        0
one leaf         0            0.0        0
across branches  44           -17.0      0
================ ============ ========== ========

Shift-mode hold repair: 7,666 endpoints at -53.5 ps at FF (TNS -4,699 ps), 7,774
buffers, ending at +6.0 ps; on the fourth run's flow the same session saw 274 ps of
TNS and added 352 buffers, since the registers behind clock gates were missing from
it.

Global route
------------

::

  global route: setup wns -211.6 ps, tns -59299.1 ps at ss; hold wns -12.7 ps, tns -65.0 ps at ff; hold wns 18.6 ps at ss
  global route electrical repair: setup wns -100.3 ps, tns -15416.2 ps at ss; hold wns -14.3 ps, tns -221.2 ps at ff; hold wns 18.5 ps at ss
  global route hold repair: setup wns -100.3 ps, tns -15416.2 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 19.3 ps at ss
  global route setup repair: setup wns 0.2 ps, tns 0.0 ps at ss; hold wns 2.0 ps, tns 0.0 ps at ff; hold wns 19.3 ps at ss
  global route repaired: setup wns -50.8 ps, tns -278.4 ps at ss; hold wns 1.8 ps, tns 0.0 ps at ff; hold wns 19.4 ps at ss
  global route second hold repair: setup wns -50.8 ps, tns -278.4 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 19.4 ps at ss
  global route second setup repair: setup wns 20.3 ps, tns 0.0 ps at ss; hold wns 5.0 ps, tns 0.0 ps at ff; hold wns 19.4 ps at ss
  global route repaired twice: setup wns -8.6 ps, tns -8.6 ps at ss; hold wns 2.3 ps, tns 0.0 ps at ff; hold wns 19.4 ps at ss

The first global route overflowed 123 times (83 on M7, 28 on M6), against 127 on
the fourth run. Electrical repair added 1,843 buffers on 879 nets and 107 more on 52
nets in the second window; the first setup repair resized 262 cells and added 30
buffers, the second resized 139 and added 8. Cell area after the stage 34,888 um2
(34,329 on the fourth run).

Detailed route, ECO and final database
--------------------------------------

The detailed route (8 threads) took 38.3 minutes at a peak of 25.6 GB and ended
with no violation after seven iterations (37,867, 5,413, 3,353, 61, 5, 5, 0), with no
antenna violation. The ECO stage and the final database::

  eco extracted: setup wns -62.3 ps, tns -4609.5 ps at ss; hold wns -11.3 ps, tns -193.4 ps at ff; hold wns 2.8 ps at ss
  eco: 93 cells swapped to another threshold flavour
  eco repaired: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -11.3 ps, tns -193.4 ps at ff; hold wns 2.8 ps at ss
  final: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -11.3 ps, tns -193.4 ps at ff; hold wns 2.8 ps at ss

Cell area 34,888 um2. The second repair round at global route left 8.6 ps of
setup (against 47.2 ps on the fourth run) and extraction took the worst path to
-62.3 ps, which 93 threshold swaps met. From the start of the command the GDS was
written after 154 minutes.

Sign-off run
------------

``signoff run --record`` (8 jobs, 58 minutes) ended SIGNOFF FAIL: 24 checks
passed, slack and electrical are open, and clocks failed only on its pending row,
since the check passed (ring clock slew 56.0 ps at TT against 60). The row is
removed (``85643b9``). Since the command failed, ``make signoff`` stopped before the
own scripts; they ran on the database after the hold swaps below.

============ ========== ===================================================================
check        ended at s result
============ ========== ===================================================================
size         30         pass
placement    81         pass
structure    82         pass
grid         121        pass
design       130        pass
equiv        159        pass (scan_en and scan_mode at 0)
coverage     189        pass
bench        416        pass
crossings    765        pass
lvs          826        pass (metal and vias traced to the cells' pins; no deck in the kit)
macros       855        pass
electrical   1,034      open: 49 pins over 320 ps of slew at SS in each mode, worst 410.9 ps
                        at ``output1764/A``; no capacitance miss
parasitics   1,036      pass
slack        1,040      open: hold -11.3 ps at FF at 36 endpoints and -4.6 ps at TT at 3, in
                        each mode; setup passes at SS (+0.1 ps)
corners      1,040      pass
power        1,169      pass, 92.76 mW at TT on the workload
ir           1,508      pass, 2.27 % on VDD and 2.66 % on VSS (at most 3 %)
drc          1,699      pass, on 133 of 663 windows (the tool's draw)
mutants      1,788      pass
rtl          1,921      pass
exceptions   3,292      pass
constrained  3,293      pass
clocks       3,293      fail on its pending row only (clock slew 56.0 ps at TT; port skew
                        29.8 ps at SS against 55.6)
sdc          3,294      pass
routing      3,458      pass
============ ========== ===================================================================

The lock check reported that it had nothing to compare in this worktree, so the
limits were not compared in this run.

The 49 slew pins sit on nets that detailed routing made longer than global routing
estimated them; the worst drive the inputs of output buffers at the ports through
an INVx1 that is already SLVT, so no threshold swap can meet them and a larger
driver needs the router. The hold misses are register-to-register paths in
``u_target`` between clock leaves 30 to 50 ps apart, with one gate or none between
the registers, which the hold repair at global route had met by 2.3 ps before
extraction.

Hold swaps in the ECO stage
---------------------------

The ECO stage now repairs the hold left after extraction as well, by threshold
swaps toward slower flavours, one session a mode (``9b898a9``, flow/eco_hold.tcl and
flow/hold_swaps.tcl). Since the misses were register-to-register paths with the
gate between them already RVT, a launching or capturing register may change
flavour too; each swap is kept only if the slack it was made for improves, the
setup slack at every pin of the cell stays at 5 ps or more, and no pin of the cell
falls below the smaller of its old hold slack and the 3 ps target. The stage ran
again on this run's routed database, with every earlier stage's inputs unchanged
(release run below)::

  eco hold func before: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -11.3 ps, tns -193.4 ps at ff; hold wns 2.8 ps at ss
  eco hold func hold swaps round 1 (60 kept, 20 tried and undone): setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -5.6 ps, tns -20.1 ps at ff; hold wns 12.0 ps at ss
  eco hold func hold swaps round 2 (68 kept, 31 tried and undone): setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -2.0 ps, tns -2.1 ps at ff; hold wns 18.0 ps at ss
  eco hold func: 69 swaps to a slower flavour for hold, 53 tried and undone, 16 endpoints without a swap in the last round, 1 endpoints below 0 ps at ff
  eco hold shift: 0 swaps to a slower flavour for hold, 0 tried and undone, 16 endpoints without a swap in the last round, 1 endpoints below 0 ps at ff
  eco apply: 162 cells swapped, every routed net keeps its wires
  final: setup wns 0.1 ps, tns 0.0 ps at ss; hold wns -2.0 ps, tns -2.0 ps at ff; hold wns 18.0 ps at ss

The one endpoint left is the scan input of ``u_target.job_address[13]``, fed
directly by ``u_target.u_atomic.address[43]`` (launch clock 168.7 ps, capture
197.7 ps at FF): the launching register is RVT already, and an RVT capturing
register reads 0.9 ps worse. Only a hold buffer, and so the router, can lengthen it.

Found while the stage was written, on this run's databases in development sessions:

- On the tree database with placement parasitics, single swaps read large hold
  losses at FF (a BUFx3 on a long wire from +10.4 to -13.2 ps), and 600 swaps took
  hold at FF from +6.0 to -15.6 ps. The cause was not settled; the stage works only
  on extracted parasitics, which a swap was seen to leave in place (the wire
  capacitance of a swapped register's clock and output nets did not change).
- After some dozens of swaps the timer's incremental update read -974.9 ps of setup
  at SS, which the same swaps made afresh on the database read as +0.1 ps. The
  swaps are therefore decided in sessions of their own, and the final stage and
  sign-off time the result afresh.
- The swap list holds instance names with their escapes (``u_tags.age\[115\]...``);
  read as a Tcl list they lost them, and the first register swap could not be
  found. Lines are now split at their space.

Release run
-----------

``make signoff THREADS=8`` in a clean checkout, started at ``9b898a9`` with the fifth
run's build folder: the content stamps of every stage up to detailed routing were
unchanged, so the command ran the ECO stage, the final database and the GDS (19
minutes), then sign-off. The checkout was moved to ``85643b9``, which changes only
signoff/pending, before the sign-off command began; ``85643b9`` is release 1.0.
``make views views-check`` and ``make netlist-bench`` ran beside the sign-off
command, which took 68 minutes (58 on the fifth run's own database).

``signoff run --record`` ended SIGNOFF OPEN: 25 checks passed and two are open.

- slack: setup +0.1 ps at SS (``u_tags.link_pending`` to ``u_tags.age[115][1]``),
  output setup +39.4 ps; hold at TT met; hold at FF -2.0 ps in each mode at 2
  endpoints, 2.3 ps in all: the scan input of ``u_target.job_address[13]`` above,
  and -0.3 ps at ``cpu_wdata[82]`` to ``u_cpu_port.w_slot_1[99]``, an input port
  path through three hold buffers that the flow's own extracted timing read above
  its 3 ps target.
- electrical: 49 pins over 320 ps of slew at SS in each mode, as before the hold
  swaps (worst 410.9 ps at ``output1764/A``); 310.5 ps at TT and 294.5 ps at FF; no
  capacitance miss (worst 21.2 fF against 23.0).

Every other check passed with the figures of the fifth run's own database: IR
drop 2.27 % on VDD and 2.66 % on VSS, power 92.76 mW at TT, clock slew 56.0 ps at
TT, port skew 29.8 ps at SS, DRC on 133 of 663 windows, mutants 27 of 30 and 19 of
20, 98,880 cells. The lock check had nothing to compare in this checkout;
``signoff run --only lock`` in the project's own checkout passed.

Not checked here: a global route without overflow (123, left to the detailed
router); the views and the netlist bench on the fifth run's own database (they ran
on the release database).

Own scripts
-----------

``make signoff-scripts`` (run by the release's ``make signoff`` after sign-off)
failed only on the bus plan check, so the command's exit status was 2. Scan shift
(31 chains, 26,452 registers, every bit out after its chain's length), the scan
chain and floorplan check, SLVT share (10.7 %), utilization (58.1 %), the clock
tree (insertion and skew 283.6 and 59.7 ps at SS, 233.0 and 51.1 ps at TT, 209.8
and 49.3 ps at FF, from extraction), four-state on RTL and netlist, the power
sources and the wire check passed. The bus plan check passed its register groups,
crossings and the other stage delays and layer shares, and failed the same five
items as on the fourth run: the response-in stage to the slot enables 965 ps
against 900 (989 on the fourth run), the store macro read 651 against 600 (658),
the memory outputs 453 against 420 (499), and the layer shares of the reorder read
(66 %) and the target payload (69 %) against 70 %.

``make views views-check`` passed at SS and FF (``runs/final/views_check_ss.txt``,
``views_check_ff.txt``), and ``make netlist-bench`` passed on the final netlist: read
request 5 cycles (bound 6), read response 5 cycles (bound 7).
