First global route
==================

The first pass toward a routed database ran the whole flow from synthesis with the
scan chains stitched (commits ``da6764d`` to ``2ded376``, ``make
build/gab/6_final.gds THREADS=8``). It reached global routing. Detailed routing,
fill, GDS and the full sign-off run were not reached in this session, because
global routing at this size took far longer than planned (below). The slack
figures rest on the SRAM macros' one timing view and are estimates.

Store macros over the target field
----------------------------------

A global route of the previous placement (store pair at 347 to 413 um in the north
row, above the target pairs at 256 to 403 um in the south row) overflowed 17,514
times after five iterations, 11,394 of them on M6 and 4,325 on M4, nearly all at x
325 to 425 um. There the two macro fields left a 27 um channel for every east-west
wire of the strip, and over the macros only M6 runs east-west. The congestion
report listed store buffer read data, target response data and the channel ends'
flits in the hot cells.

Moving the pair west of the target field (plan x 150) cut the overflow to 857 after
five iterations, but the store buffer's send loop then spread between its macros and
the request output and missed setup by 276 ps after placement. East of the target
field (plan x 392, 406.6 to 473.1 um) the placement met its target, and no macro
stands above another outside the reorder field.

========================== ============== ============== ==============
figure                     store above    store west     store east
                           target         (plan x 150)   (plan x 392)
========================== ============== ============== ==============
overflow, 5 iterations     17,514         857            .
placed WNS at SS           +0.1 ps        -275.6 ps      -49.7 ps
placed TNS at SS           0.0 ns         -11.7 ns       -0.08 ns
========================== ============== ============== ==============

The worst placed path is now the store buffer's ``send_pointer`` loop (-49.7 ps,
target -56). With M5 to M7 at 15 % reserve instead of 25 %, the store-east
placement overflowed 119 times after five iterations, all in the reorder field's
35 um channel.

Scan chains
-----------

``flow/stitch.tcl`` stitched 25,852 scan registers into 30 ``clk_core`` chains of
848 or 849 and one ``clk_ring`` chain of 410, by placement. Each synchronizer's
first stage sits directly ahead of its own second stage, and no chain begins or
ends on one. The floorplan check traced all 31 chains on the stitched database.

Clock tree
----------

The clock tree stage (unchanged from the First clock tree record) gave a worse tree
on this floorplan. ``report_clock_latency`` read 326 to 528 ps of insertion at SS
and 211 to 356 ps at FF, the latest sink at both corners being the clock pin of
``u_store_buffer.u_sram_store_1``, whose clock buffer copy is fed from a trunk net
across the macro pair. The stage's hold repair inserted 3,560 buffers and stopped
with RSZ-0064, at -104 ps of hold at FF and -89 ps at SS (store flops into the
store macro, whose clock arrives about 175 ps after theirs). Setup was -86.6 ps at
SS with placement parasitics.

Global route
------------

Each overflow iteration took about 50 s. With 100 iterations allowed, the router
also dropped the clock trunk's double-width rule one net at a time, and started all
iterations again after each, so the run was stopped after 40 minutes. The stage now
takes the rule off before routing and allows 10 iterations:

========================== ===========
layer                      overflow
========================== ===========
M2                         32
M3                         65
M4                         78
M5                         62
M6                         251
M7                         47
total                      535
========================== ===========

With global-route parasitics, setup was -561 ps at SS (TNS -1,062 ns) and hold -252
ps at FF. Setup repair then made no progress in 15 minutes from -470 ps, so the
stage was changed to repair only slew, capacitance and fanout and leave timing to
the routed database. The incremental route after that repair ran for more than an
hour, and the session ended before detailed routing.

The timing at global route follows from the clock tree: 200 ps of insertion spread
at SS on this floorplan, with the SRAM clock pins last. The next pass builds the
own M6/M7 trunk with taps about every 60 um, puts the SRAM clock pins on taps of
their own, and takes global routing from a tree within its skew limit.
