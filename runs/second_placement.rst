Second placement
================

The floorplan was redrawn for TAGS = 128 and the placement was split into two
stages: global placement with legalization (``4_1_global.odb``), which CI runs
and checks, and timing repair (``4_place.odb``). Both runs below used the same
flow scripts. The first is on commit ``5688387``, the second on ``cfe1637``,
which adds the two-cycle successor link in the tag unit. Every stage ran at 5 to
8 threads.

Floorplan
---------

At ``cfe1637`` the synthesized netlist holds 14,298 um2 of standard cells and
13,991 um2 of macros. At 48 % the core is 496.80 x 120.96 um and the die
501.12 x 125.28 um (4:1). The core height is rounded up to a multiple of 8 rows
(2.16 um), because that puts both core edges on the 0.048 um M4 track grid of the
macro pins. The floorplan therefore starts at 47.1 % (46.8 % at ``5688387``,
whose core was 505.44 x 123.12 um).

============================== ================ =============== ==================
macros (``cfe1637``)           x (um)           row             orientation
============================== ================ =============== ==================
segment_0, segment_1           49.7, 66.5       north           R0, MY
ort                            69.7             south           R180
slot_0 to slot_3               100.4, 117.2     north, 2 high   R0, MY
slot_4 to slot_7               100.4, 117.2     south, 2 high   MX, R180
payload_0/1, response_0/1      255.6 to 369.4   south           MX, R180
store_0, store_1               346.8, 380.1     north           R0, MY
============================== ================ =============== ==================

The 128x64 slot macros are half as tall as the 256x64 ones, so they stand two
high. The reorder field is then 47.4 um wide instead of about 95 um for one row
each side, and the 512-bit read bus and the write data reach the serializer
over half the width. Only the upper macro of each column has its pins 21.6 um
from the band, along its own channel. The ORT stands south of the lookup band
with its pins east, so that its channel faces the first channel of the field.

In the first placement, ``place_macro`` rounded each macro to the M4 track and
lifted the north row 0.03 um above the core. Positions are now computed in
database units, x on the site grid and y on the track grid, placed with
``-exact`` and read back. The stage stops if a macro lands anywhere else. The
floorplan check was changed in the same way: it accepts a macro that rests on a
macro of its own column, and it checks both grids and the supply pins of every
instance. It was seen to fail on three derived databases (a north macro lifted
by 0.03 um, a slot macro turned to MX, three cells with VDD disconnected) and on
a missing database.

Reset paths
-----------

The one-period bound on ``rst_core_n`` ran through the clear arc of the reset
synchronizer into every synchronously reset register. The clear arc (RESETN to
QN) of the synchronizer flops is now disabled in both modes. The flops are found
as the registers of each clock that have an asynchronous pin, which gave exactly
``u_core_reset.sync_stage_0/1`` and ``u_ring_reset.sync_stage_0/1``. The bound
still applies to their RESETN pins and to the gated readies and credits
(``noc_rsi_credit`` has 190.9 ps of slack after placement). The early sign-off
run accepted the four disabled arcs and the constraints in both modes.

The scan port lists in ``func.sdc`` are now built by a loop over the 30 core
chains.

Global placement
----------------

Timing-driven global placement was tried first. Each of its two timing updates
rebuffers all 104,000 drivers on one thread. With ``scan_en`` in play the first
update showed no progress after six minutes. With ``scan_en`` left untouched it
took about ten minutes an update, so the run was stopped after the first one.
Global placement is wirelength driven and took 200 s at 6 threads, with an
overflow of 0.099 at the end.

At ``cfe1637`` legalization failed on one register::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  u_target.u_write_data.out_data\[238\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

The ``mem_`` pins lie under the 46.8 um target macros, and the register was drawn
over a macro, which is further than the default vertical search of 100 rows
(27 um). The search now reaches 60 um, and the same register moved 48.9 um.

Scan enable
-----------

The functional mode holds ``scan_en`` at 0, and ``repair_design`` left the constant
net alone. At ``5688387`` its 27,114 loads hung on the port without a buffer, and
the SE pins read a slew of 254 ns. The placement stage now lifts the case
analysis while ``repair_design`` runs.

Timing repair
-------------

The placement stage runs ``repair_design``, legalization, ``repair_timing -setup``
and legalization again. At ``5688387`` it closed to -50.1 ps, inside the
placement target of -56 ps. At ``cfe1637`` the same stage stopped at -200.1 ps:
``repair_timing`` made 429 sizing moves and 25 buffers there, against 3,155 and
268 in the first run, and left the worst start point as an x1 flop with a
268 ps output slew. That run misses the target.

==================================== ================== ==================
figure (SS, 5 % OCV, ideal clocks)   ``5688387``        ``cfe1637``
==================================== ================== ==================
scan flops                           27,114             25,457
overflow at end of global placement  0.099              0.098
buffers from ``repair_design``       4,073              6,246
WNS before ``repair_timing``         -481.9 ps          -665.2 ps
WNS after placement                  -50.1 ps           -200.1 ps
TNS after placement                  -14.8 ns           -98.2 ns
violating endpoints after repair     913                1,687
worst hold (clocks ideal)            -7.6 ps            -7.3 ps
design area, utilization             32,280 um2, 52 %   31,710 um2, 53 %
global placement stage               200 s, 6 thr.      190 s, 8 thr.
placement stage                      748 s, 5 thr.      1,010 s, 8 thr.
==================================== ================== ==================

The ``cfe1637`` figures include the buffer tree on ``scan_en``, which the first run
lacked. Hold is shown only for reference, because the clock tree is not built.

Remaining long paths
--------------------

These are the worst register groups at ``cfe1637``, each with the start point of
its worst path and the logic between. They are RTL work, because sizing alone did
not close them. The reset release now binds in five groups, and it can be given a
cycle by a reset register in each unit, fed from the synchronizer, because the
16-cycle minimum reset covers one more stage.

=================================== ======== ============================== ==========================================
endpoints (count)                   slack ps start point                    logic between
=================================== ======== ============================== ==========================================
``u_completion.g_slot`` (232)       -200.1   ``u_write_order.read_pointer`` 64:1 select of the write-order slot by the
                                                                            read pointer, 170 ps of repeated wire,
                                                                            decode into the 64 completion slots
``u_tags.state`` (77)               -163.2   ``u_core_reset.sync_stage_1``  release of the synchronized reset: one net
                                                                            buffered across the strip (about 1,000 ps
                                                                            from the synchronizer at the north middle),
                                                                            then the reset term of each register
``u_rso.credit_count``              -153.2   ``u_core_reset.sync_stage_1``  the same reset release
``u_tags.successor_valid``          -144.2   ``u_cpu_port.ar_count[1]``     AR accept into the tag allocation and the
                                                                            per-tag ID, tail and link writes
``u_write_order.g_slot`` (266)      -124.2   ``mem_wready`` (580 ps budget) write-order pop and push, then the slot
                                                                            write enables of 64 entries
``u_tags.age`` (94)                 -116.6   ``u_core_ctrl.tick``           age tick into every tag's counter
``u_tags.successor_tag``            -8.7     ``u_tags.pick_tag[2]``         pick of the next tag into the link write
=================================== ======== ============================== ==========================================

``u_completion`` and ``u_write_order`` lie in ``u_target`` (``u_target.u_response``
for the first). The reset release also binds in ``u_target.u_atomic.u_returned``
(-152.3 ps), ``u_target.u_request_queue.count`` (-123.9 ps) and
``u_core_ctrl.unit_count`` (-121.0 ps).

At ``5688387`` the worst group was ``u_store_buffer.entry_available`` (-50.1 ps,
from ``u_store_buffer.send_pointer[1]``: the send pointer drives the queue count,
which is compared with the queue depth and ANDed with a 64:1 select of
``in_use``). That path has 67.9 ps of slack at ``cfe1637``.

Landing checks
--------------

``make check`` runs the bench, then ``flow-check`` and ``early`` on
``4_1_global.odb``. The global placement stage stops on a warning while the SDC is
read or on a finding of ``check_setup``. Each was seen to stop it: a false path to
a port that does not exist, and removed output delays on ``mem_*`` (388 outputs
without a delay). ``check_power_grid`` passed a database with three cells cut from
VDD, so supply pins are held by the floorplan check instead.

From a clean build at 8 threads on the ``5688387`` RTL, ``flow-check`` and
``early`` took 790 s together:

===================== ========
step                  time
===================== ========
synthesis             3:13
floorplan             0:20
power grid            2:08
scan swap             0:13
global placement      4:11
floorplan check       0:23
early sign-off        2:41
===================== ========

The bench at ``cfe1637`` stopped after 58 s with failing tests, so its full length
was not measured. The early run passed (SIGNOFF PARTIAL, lock not compared in the
build copy) on both placements.

Not done
--------

The placement at ``cfe1637`` misses the -56 ps target. Timing-driven global
placement was not completed. Hold was not repaired, and the clock tree is not
built. Four pins still read a slew above the 320 ps limit (up to 5.6 ns) after
repair. Global routing was run on the ``cfe1637`` placement for its congestion
figures only. ``clk_core`` was reported by the global router as outside the die
area, because its pin is centred on the die edge.
