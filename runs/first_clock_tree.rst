First clock tree
================

The clock tree stage (``flow/cts.tcl``) was run on the placed database of commit
``2282cac`` at 4 threads, and the insertion and skew of ``clk_core`` were measured
by ``scripts/clock_tree_report.tcl`` at each corner, one corner a session, with
placement-estimated parasitics and the SDC's derates removed.

The stage swaps the clock gates to SLVT, copies each gate once for every 60 um
tile that holds its registers, disconnects the 17 SRAM clock pins, builds the tree
with SLVT buffers and the M6/M7 wire RC, and then hangs each SRAM clock pin on a
copy of the nearest leaf buffer of the register tree. It then reads the SDC again
with the tree built and repairs setup and hold.

The first run without gate copies read 432 ps of insertion and 124 ps of skew at
SS. The paths showed that 69 of the 203 clock gates drove registers spread over
more than 100 um (up to 216 um), so their subtrees were long and deep. Copying the
gates by tile brought the skew within its limit.

====== ============= ========= ========
corner insertion     skew      result
====== ============= ========= ========
SS     424.1 ps      74.2 ps   fails insertion (350 ps)
TT     324.7 ps      57.3 ps   passes
FF     271.7 ps      49.5 ps   passes
====== ============= ========= ========

After the stage, setup at SS was -50.2 ps (from the ``mem_wready`` input into the
target's write-order count) and hold at FF +1.2 ps, after 7,997 hold buffers. The
SS insertion misses by 74 ps: the tool builds a 9-level tree with a buffer at
every branch and balances the branches with delay buffers near the root. The next
step is an own M6 trunk across the strip with taps about every 60 um, with only
the tap nets built by the tree builder. The report script was seen to fail on a
register moved 480 um away, on a clock cut off from the tree, on a missing corner
library and on a missing database. The ``clk_core`` pin is centred on the die
edge and must move 0.2 um inward in the floorplan.
