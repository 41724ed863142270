Bus plan misses
===============

The bus plan check (plan, Bus plan) failed five items on the routed database of
release 1.1: the response-in stage from the response station to the slot enables
(959 ps against 900), the store macro read (626 against 600), the memory outputs (459
against 420), and the layer shares of the reorder read bus (64 %) and the target
payload bus (just under 70 %). The flow was repeated at ``3019543`` up to global
route, and each cause was traced on that run's databases, which equal release 1.1
stage by stage. Fixes were judged on the timing-repaired placement (placement
estimates, ideal clock) and on global route, where the global router's parasitics
stand in for extraction and the guides for the wires. No detailed route was run.
Every variant ran at 4 threads from a copy of the build folder, so that the content
stamps started it at the changed stage. All figures rest on the macros' single
timing view and are estimates.

Two global route figures are given. "Flow" is the stage itself
(``flow/global_route.tcl``, with its two rounds of repair). "First route" is the
stage's first global route of the clock tree database with the same layers and
reserves and no repair, which takes 5 minutes instead of 55 and was run on every
variant.

Memory outputs
--------------

The worst outputs were ``mem_wdata`` bits. Their registers stand in the write
buffer fence, and the floorplan had packed the pins of each channel in name order
along the payload pair, so a pin lay up to 50 um east of its register. Global
placement drew the output inverter toward the pin, and the port buffer, which can't
stand over the macro, was legalized into the payload pair's pin channel at the foot
of the macros (clock tree database, placement estimates)::

  u_target.u_write_data.out_data[93]$_DFF_P_/QN  (213.2,71.5)
  _104246_/Y   INVx1    (243.7,70.7)   net 19.9 x 68.3 um   135 ps
  output1741/Y BUFx2    (223.9,2.4)    net 23.9 x 2.5 um    105 ps
  mem_wdata[60]         (248.1,0.0)

The place stage (``528b42e``) now moves each ``mem_`` pin onto the next free M5
track pair at or east of its placed register, over a target macro and outside the
pin channels, sets each ``mem_`` port buffer on the top edge of the macro above its
pin, and puts the inverters between an output buffer and its register back beside
the register. The ``mem_`` pins then span x 174.5 to 344.7 on M5. The stage delay
fell from 344 to 242 ps on the placement, from 530 to 279 ps at the first route and
from 394 to 282 ps at the flow's global route; the memory inputs read 336 ps there
(362 before, budget 420).

Store macro read
----------------

The read data of the store macros passed seven gates (lane pair, lane, flit kind and
the flit register's shift multiplexer, 375 ps) after the macro's 240 ps at SS. The
wires were short: the multiplexers stood in the pin channel beside the read data
pins, and the longest net ran 39 um to the flit register fence. In
``gab_store_buffer`` (``2f49dcc``) the flit stage now registers one-hot selects for
each half of the flit with the stage, so that each read data bit passes one AND-OR
level before the flit register's multiplexer. The bench passes (16 of 16, read
latencies 5 and 5). The stage read 499 ps instead of 615 on the placement, 585
instead of 614 at the first route and 590 instead of 637 at the flow's global route.
At global route the flit register's multiplexers stand north of their exclusive
fence, and a buffer east of the store pair takes 145 ps.

Fencing that logic with the flit registers (feeding logic, fence 417 to 449 um by
49.5 to 77 um) read 430 ps on the placement but 678 ps at the first route, because
the low macro's data then crossed the pin channel to the fence, and the W beats
stage failed at 974 ps. It was not kept.

Response station to the slot enables
------------------------------------

At the flow's global route the stage read 918 ps (959 routed). The enable of the
slot macros waits for ``response_drop`` of ``gab_tags``, which looks the flit's tag
up in the 128 tag states. Those registers stand in the lookup band with the tag
allocator and the per-ID links, so the tag bits travel 140 um west and the result
comes back 65 um::

  u_response_station.out_data[261]$_DFF_P_/QN  (169.8,58.0)   369 ps
  wire4247/Y    BUFx16f   (66.3,63.7)                         570 ps
  _102350_/Y .. _102939_/Y  nine levels at x 30 to 84         933 ps
  _102948_/Y    OA211x2   (84.2,44.8)  net 65.5 um            994 ps
  _171270_/Y    OAI21x1   (147.3,42.4)                       1115 ps
  u_reorder.u_sram_slot_6.g_macro_128.u_macro/ce_in          1196 ps

Three placement changes did not help. A fence for the tag states and the event
register beside the reorder field (141.5 to 166 um) cut them off from the ages and
the tag allocator: placement stopped at -451 ps (``u_tags.age``), and the stage read
1,324 ps before repair. A fence for the tag states, ages and heads in the east of
the lookup band (50 to 84 um) pushed the rest of ``gab_tags`` out of the band, and
the tick's buffer tree then spread over 100 um (-390 ps). Moving the station's head
bits to the west end of the station zone (155 to 165 um) read 1,022 ps against
1,024 on the placement. With the two changes above the stage read 981 ps at the
flow's global route, from a different placement of ``gab_tags``. The stage needs a
change of the RTL: the slot write taken one cycle after the flit, from the hold
register, with the bypass pick one cycle later to match. That adds a cycle to the read response (5 of 7 on the netlist), and
it changes the protocol between ``gab_tags`` and ``gab_reorder``, so it needs the
pipeline model and the bench first.

Layer shares
------------

The reorder read bus is 71 % vertical wiring, and most of it runs in the one 14 um
channel between the slot macro columns, shared with the slot write data, where M5
can't take both buses. At the first route of release 1.1's tree the bus read::

  FAIL layers reorder read 66 % on M4, M5, M6, 371 nets, 15216 um:
       M2 3, M3 21, M4 13, M5 39, M6 13, M7 11 %
  channel rows: M3 2,020 um, M5 2,774 um, M7 749 um; band: M3 940, M5 1,336

Three variants stayed below 70 %: 20 % of M3 kept in reserve over the slot and
payload channels (63 to 68 % on a tree database taken before the shift-mode hold
repair, the wiring moved to M7 and M6), the slot channel widened to 22 um (68 %), and the serializer's fence split into a north half for
slots 0 to 3 and a south half for slots 4 to 7 (68 %; the band's vertical wiring
fell from 2,468 to 1,113 um, but M3 in the channel stayed). The share moves by
several percent between placements of the same floorplan: the store buffer change
alone read 72 %. The global router takes one layer range for all signal nets, so a
range for the bus alone is not available.

The target payload bus read 70 % at the flow's global route and 74 to 75 % at the
first route of every variant; its M3 and M7 wiring is in the 24 um channel of the
payload pair, as above. The M3 reserve left it at 72 % (M3 from 16 to 4 %, M7 from 9
to 21 %). With the two
changes above the flow's global route read 72 % for both buses (64 and 70 % before).
Since the shares move that much between placements, neither counts as fixed, and
neither share was measured on a routed database.

Results
-------

Stage delays in ps, shares in %, budgets and plan shares in parentheses. Release
1.1 is its routed database; "flow" and "first" are the flow's global route and the
first route of the repeated run and "place" its timing-repaired placement, before
(old) and after (new) the changes. The new flow column has both changes (``2f49dcc``,
setup +20.1 ps at SS and hold +4.3 ps at FF after the stage's repair, against +17.6
and +0.7 before, no overflow); the new first-route and placement figures are those of
each change alone.

============================ ======= ===== ===== ===== ===== ===== ===== =========
item                         release flow  first place flow  first place commit
                             1.1     old   old   old   new   new   new
============================ ======= ===== ===== ===== ===== ===== ===== =========
memory outputs (420)         459     394   530   344   282   279   242   528b42e
store macro read (600)       626     637   614   615   590   585   499   2f49dcc
response station to slot     959     918   1,077 1,024 981   .     1,025 .
enables (900)
reorder read share (70)      64      64    66    .     72    .     .     .
target payload share (70)    < 70    70    74    .     72    75    .     528b42e
============================ ======= ===== ===== ===== ===== ===== ===== =========

Not checked: any detailed route or extraction of the changes; the netlist-to-RTL
comparison, mutants and coverage of the store buffer change; the hand-off abstract
with the moved ``mem_`` pins.
