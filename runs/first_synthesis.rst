First synthesis and the choice of TAGS
======================================

The full RTL (commit ``f0bf640`` for the units as synthesized, with the design's
files as design.json lists them) was synthesized twice with the same settings:
ORFS synthesis at the WC corner, LVT, RVT and SLVT cells, an empty adder map,
``-noabc``, DFFHQx4 excluded, ``make -f flow/flow.mk synth TAGS=N``. Only the
``TAGS`` parameter differed.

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
than half of that estimate, and the mapping without ABC leaves many small cells
(about 31,000 NAND2 and inverters at TAGS = 256). The tag unit is the largest
single contributor at TAGS = 256 (about 8,000 flops and 41,000 cells in a unit
synthesis), so halving the tags removes 23,000 cells.

TAGS is set to 128, the count nearer 50,000. This halves the sustained load
bandwidth to 128 x 64 bytes per tag loop of about 1,016 cycles, 8.1 bytes per
cycle, against the specification's goal of 16. That goal and the macro power list (which has no
entry for the 128x64 macro) stand as open items until the limits follow the
choice.

The scan plan followed the count: 26,977 flops need at least 27 core chains of at
most 1,000, so the design has 30 core chains and one ring chain (``scan_in`` and
``scan_out`` are 31 bits wide).
