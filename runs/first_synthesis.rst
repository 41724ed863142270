First synthesis and the choice of TAGS
======================================

The full RTL (commit ``f0bf640`` for the units as synthesized, with the design's
files as design.json lists them) was synthesized twice with the same settings:
ORFS synthesis at the WC corner, LVT, RVT and SLVT cells, an empty adder map,
``SYNTH_ARGS = -noabc`` (see Mapping), DFFHQx4 excluded, ``make -f flow/flow.mk
synth TAGS=N``. Only the ``TAGS`` parameter differed.

===== ======== ====== =========== ============= =================== ==============
TAGS  cells    flops  clock gates total area    standard-cell area  macros
===== ======== ====== =========== ============= =================== ==============
256   131,354  30,199 202         34,437 um2    17,767 um2          11 x 256x64,
                                                                    6 x 64x256
128   108,490  26,977 202         28,654 um2    15,074 um2          2 x 256x64,
                                                                    9 x 128x64,
                                                                    6 x 64x256
===== ======== ====== =========== ============= =================== ==============

Both counts are far above the estimate of about 50,000 cells. The flops alone
(27,000 to 30,000, against the plan's inventory of about 22,000) account for more
than half of that estimate. They are compared with the inventory in Plan, Size.
The tag unit is the largest single contributor at TAGS = 256 (about 8,000 flops
and 41,000 cells in a unit synthesis), so halving the tags removes 23,000 cells.

TAGS is set to 128, the count nearer 50,000. This halves the sustained load
bandwidth to 128 x 64 bytes per tag loop of about 1,016 cycles, 8.1 bytes per
cycle, against the specification's goal of 16. That goal and the macro power list (which has no
entry for the 128x64 macro) stand as open items until the limits follow the
choice.

The scan plan followed the count: 26,977 flops need at least 27 core chains of at
most 1,000, so the design has 30 core chains and one ring chain (``scan_in`` and
``scan_out`` are 31 bits wide).

Mapping
-------

``SYNTH_ARGS = -noabc`` removes only the ``abc`` step at the end of Yosys's own
``synth`` script, which would map the generic logic onto Yosys's internal gates.
The ORFS script then maps the flops with ``dfflibmap`` and, since the adder map is
empty, skips the full-adder extraction. Every combinational cone is still mapped
onto ASAP7 cells by ABC in one run, with the speed script, the SS libraries of the
three VTs, the excluded cells and the 1,111 ps clock period as its delay target::

  abc -script abc_speed.script -liberty asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz ... (18 libraries) \
      -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7* \
      -constr abc.constr -D 1111

The many NAND2 cells and inverters of the netlist come from that mapping, not from
a missing ABC run. The empty adder map, ``-noabc`` and LVT as the first of LVT,
RVT and SLVT are a known trade-off of this flow on ASAP7. For designs of 20,000
cells and more they close an 800 ps clock after the clock tree, where the stock
adder map with RVT first ends about 160 ps short, and they cost some cells. The
share of ``-noabc`` alone was measured on this design at synthesis, flat, with the
RTL of commit ``443e003`` at ``TAGS`` = 128:

========================================= ============== ==============
figure                                    ``-noabc``     without
========================================= ============== ==============
cells                                     104,451        103,060
NAND2x1 and INVx1                         24,678         23,156
total area                                28,106 um2     28,075 um2
worst setup slack, unplaced (estimate)    285 ps         279 ps
endpoints at 14 or more logic levels      668            1,692
========================================= ============== ==============

The step costs 1.3 % of the cells and 0.1 % of the area, and the netlist without
it has more of the deepest paths, so the setting is kept. The slack was taken at
SS with ideal clocks, without wire parasitics and with the macros' one timing
view, so it only ranks the two netlists. Neither netlist was placed, and the
effect after placement and the clock tree was not measured here. The lines are in
runs/synthesis/mapping.txt.

Size by unit
------------

The RTL of commit ``443e003`` was synthesized again at ``TAGS`` = 128 with
``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, which keeps every
module instance, and once flat with the flow's settings. Cells and flops of each
instance were counted from the hierarchical netlist, and the flat netlist's flops
by the instance path in their names (runs/synthesis/units.txt). The table by unit
and its comparison with the flop inventory are in the plan (Plan, Size).

=================== ================ ================ ================
figure              first synthesis  ``443e003``      ``443e003``
                    (flat)           (flat)           (by unit)
=================== ================ ================ ================
cells               108,490          104,451          109,132
flops               26,977           25,847           26,361
clock gates         202              204              204
standard-cell area  15,074 um2       14,530 um2       15,159 um2
=================== ================ ================ ================

Kept apart, the units can neither share logic nor drop what no other unit reads,
which costs 4,681 cells and 514 flops. Most of those flops hold node fields of
flit heads, which the flat netlist drops from the two receive buffers and the
stations. At 128 tags the target is the largest unit (34,366 cells), ahead of the
tag unit (23,500) and the store buffer (20,198).

The flat netlist has lost the nine per-unit reset registers (``gab_reset_stage``).
They have the same input and clock as ``u_core_ctrl.reset_seen_n``, and once the
hierarchy is flattened Yosys merges them into that one flop, which then drives
the reset of every inner unit. The hierarchical netlist keeps all nine. A
``keep`` attribute on the stage register (commit ``da6764d``) keeps all nine in
the flat netlist too.
