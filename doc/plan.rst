Plan
====

gab connects one CPU cluster to the node's on-chip network. On the CPU side it
takes uncached AXI4 reads and writes to the global window, translates each
address through a 256-entry segment table, sends the request as flits to a
remote node and returns the responses to the CPU in AXI order. On the network
side a target engine serves loads, stores and 64-bit atomics from other nodes
through a 256-bit AXI4 master to local memory. A register ring on its own clock
configures the bridge and loads the segment table. The block is one flat ASAP7
level with 17 SRAM macros, closed at 900 MHz at SS (0.63 V, 100 C). What is seen
at its ports and registers is given in the interface document (Interface).

Units
-----

=================== ========================================================== ==========================
unit                function                                                   macros
=================== ========================================================== ==========================
gab_cpu_port        AW, W and AR skid registers, R output register, B output   .
                    buffer, ready gating
gab_translate       segment lookup, remote address, checks, request header,    segment table 2 x 256x64
                    ORT entry; AR/AW pick and admission at edge 1
gab_tags            free-tag bitmap and next-free register, ORT with its       ORT 1 x 128x64
                    write buffer, each tag's AXI ID and tail bit, successor
                    links, head, state and age of each tag, read timeouts
gab_reorder         write-hold register, slot writes, head pick, slot read,    reorder 8 x 128x64
                    R serializer
gab_store_buffer    store entries, W assembly, header queue,                   store data 2 x 64x256
                    store flits, acknowledgements, B order, write timeouts
gab_target          request-in decode, entries and payload, in-flight atomic   payload 2 x 64x256,
                    table, memory master, atomic unit, response flits          response data 2 x 64x256
gab_noc_tx          credit counter and output register of a sending channel    .
gab_noc_rx          input buffer (8 flits) and credit return of a receiving    .
                    channel
gab_station         pipeline register or small queue on a long bus             .
gab_flit_merge      request-out arbitration, loads first, packets whole        .
gab_flit_split      response-in split: read responses, store acknowledgements  .
gab_core_ctrl       configuration copy, epoch, timeout tick, open state        .
gab_ring_node       ring packets, registers, segment staging, transfers        .
gab_cdc_handshake   four-phase transfer from the ring domain to the core       .
wrappers            gab_sram_256x64, gab_sram_tags, gab_sram_64x256,           .
                    gab_clock_gate, gab_sync, gab_reset_sync
=================== ========================================================== ==========================

Internal streams
~~~~~~~~~~~~~~~~

Streams between units use ``valid`` and ``ready``. A transfer happens at an edge
where both are 1. ``ready`` may depend on ``valid`` only where noted. Across the
long buses of the strip the ready is taken from a register.

=============================== ============================ ========================================
stream                          from, to                     notes
=============================== ============================ ========================================
req_*                           cpu_port, translate          AR and AW offered; translate picks one
                                                             (req_write) and takes it (req_take) at
                                                             edge 1
w_*                             cpu_port, store_buffer       W beats in AW order
r_*                             reorder, cpu_port            R beats; r_ready comes from a register
b_*                             store_buffer, cpu_port       B responses
load_* (no ready)               translate, request station   one flit per credit; load_credit pulses
                                                             when the station sends a flit on
flit_*                          store_buffer, flit_merge     store packets
rsp_*                           response station, reorder    READ_DATA and READ_ERROR flits
ack_*                           flit_split, store_buffer     STORE_ACK and STORE_ERROR flits
rqi_*                           noc_rx, request-in station   request-in flits
request_in_*                    request-in station, target   request-in flits, one cycle later
rso_*                           target, noc_tx               response-out flits
=============================== ============================ ========================================

Allocation at edge 1: ``gab_tags`` drives ``tag_available`` and a registered
``tag_next``. ``gab_translate`` raises ``tag_take`` (with the AXI ID on
``tag_take_id``) in the cycle in which it takes a read, and the tag belongs to
that read from the next edge. ``gab_store_buffer`` drives ``entry_available`` and
``entry_next`` (the lowest free entry) in the same way for ``entry_take``. Each
counts its reservation at the take, so the translate pipeline never stalls after
edge 1. ``gab_translate`` takes a read only with a free tag and a request-station
credit (8 after reset), and a write only with a free store entry. A segment write
from the ring holds the CPU request for its cycle.

At edge 3 ``gab_translate`` issues, for a read, the ORT write (an
``ort_entry_t``; with ``error`` set the tag is complete at once with SLVERR and no
flit is sent) and, when valid, the READ flit on ``load_*``; for a write, the
store on ``store_*`` (``store_error`` set for an invalid one).

Request-in flits pass a station (``u_request_in_station``, two entries with a
registered ready) between the request-in buffer at the east edge and the target's
decode, because the buffer's read mux, the wire to the target and the decode
together take more than one cycle at SS. The buffer returns a credit when a flit
leaves it for the station, so the eight credits on ``noc_rqi`` still count the
buffer's own entries, and the station adds room without adding credits. The
station passes one flit per cycle and adds one cycle to the target's request path,
which has no latency bound.

Request leg
-----------

Latency is counted in ``clk_core`` edges. Edge 0 is the edge at which the AR
handshake is sampled.

===== ========================================================= ==============
edge  stage                                                     place
===== ========================================================= ==============
0     AR skid register (gab_cpu_port)                           CPU port
1     segment SRAMs latch the index; next-free tag taken        lookup band
2     segment entry and tag registered                          lookup band
3     remote address, limit and permission; header flit         lookup band
      registered; ORT write issued
4     request station (8-entry queue, registered output)        middle
5     noc_rqo output register (gab_noc_tx), after the merge     east edge
===== ========================================================= ==============

Response leg
------------

===== ========================================================= ==============
edge  stage                                                     place
===== ========================================================= ==============
0     output register of the noc_rsi input buffer (gab_noc_rx),  east edge
      loaded from the port when the buffer is empty
1     response station (2-entry, registered ready)              middle
2     write-hold register takes the flit; the tag lookup's      reorder band,
      keep decision registered; half and complete bits set      lookup band
3     reorder SRAMs write from the write-hold register (it      reorder band
      waits while a slot read takes them); if the tag is head
      of its ID and the serializer is free, it is picked at
      this edge
4     reorder SRAMs (all 8) and ORT latch the read address      reorder band
5     512-bit slot and ORT fields registered in the serializer  reorder band
6     R output register, first beat (gab_cpu_port)              CPU port
===== ========================================================= ==============

So ``gab_reorder`` shows the first beat on ``r_*`` in the cycle after edge
``k + 3``, where ``k`` is the edge at which it took the read's last flit on
``rsp_*``.

The tag lookup of a response flit (128 tag states in the lookup band) and the
write enables of the slot SRAMs (in the reorder field) are 65 um apart, and with
the wire from the station the lookup and the enables did not fit in one cycle at
SS. Every flit therefore passes the write-hold register, which already existed for
the flits that meet a slot read, and the lookup ends at a register of its own
beside the tag states. This costs the response leg one cycle, within its bound of 7.

Each receiving channel buffers eight flits, seven in a queue and one in an output
register that drives them on. The queue's read multiplexer therefore ends inside
the channel ends, and both the wire to the response station and the decode of the
store acknowledgements start from a register.

SRAMs
-----

Every macro has one read-write port with no write mask. Its read data is valid
only in the cycle after the read, so the reader registers it then. Where a read
and a write want one SRAM in the same cycle, the read wins and the write waits in
a hold register.

The ORT is written once per read at edge 3 and read once at the pick. Back-to-back
ARs bring one write per cycle, so a one-entry write buffer that loses to every
read would overflow when single-beat reads are picked every second cycle. When the
buffer is full and another write arrives, the held write takes the ORT and the
pick's read (of the ORT and the slot together) waits one cycle. The buffer always
drains before the pick of its own tag, because a tag cannot be picked before the
cycle after its ORT write, so no read needs the buffered data.

The two store data macros are written once per completed write and read once per
data flit. Single-beat stores are written to the two macros in turn, or to the one
whose write is not waiting in the 256-bit hold register, so a stream of them needs
one read and one write per cycle across the pair. A store is sent only once its
data is in the macros. A multi-beat store that completes while the hold register
is full makes the sender wait one cycle.

The order links are kept per tag: each tag holds its AXI ID and a tail bit. A new
read is compared with the tails in the cycle after its take and becomes its ID's
tail at once; in the next cycle it is linked behind the old tail, or made head
when there is none or the old tail is already picked. A read that fails its
checks is complete at edge 3, after its head bit is settled.

Throughput
----------

================================ ================================== ==================================
resource                         use                                capacity
================================ ================================== ==================================
CPU port and translation         one AR or AW per cycle, in turn    1 request per cycle
                                 among those that can be taken
request station credits          one per READ flit, 8 in the loop   1 read per cycle
ORT                              one write and one read per read    one single-beat read per 2 cycles
reorder SRAMs                    two half writes and one read per   one 64-byte read per 3 cycles
                                 read
R channel                        one 16-byte beat per cycle         16 B per cycle
tags                             128 x 64 B per tag loop            8.1 B per cycle at 1,017 cycles
store entries                    64 per loop, not posted            4 B per cycle of 64-byte stores
store data macros                one write per completed write,     1 single-beat store per cycle
                                 one read per data flit
request out, response in         one flit per cycle each            32 B per cycle of response data
================================ ================================== ==================================

The tag loop is the remote round trip (1,000 cycles from the edge at which the
router takes the READ flit to the edge at which the first response flit is
presented) plus the time on chip: five edges from allocation to the flit's
launch, one for the second response flit, six to the first R beat and four beats.
That is about 1,017 cycles. With ``TAGS`` = 256, 256 x 64 / 1,017 = 16.1 bytes
per cycle, so the R channel binds at 16, and the serializer must be refilled every
fourth cycle, with the slot read of the next read made while the current one is
still sending. The first synthesis counted 131,354 cells at 256 tags and 108,490
at 128, and ``TAGS`` is 128 in this build, the size nearer the estimate of 50,000
cells. The tags then bind at 128 x 64 / 1,017 = 8.1 bytes per cycle. The
serializer is still built for 16.

The request target is an acceptance rate: a burst of 192 requests (128 reads of 64
bytes and 64 single-beat writes, interleaved) is accepted in 192 consecutive
cycles, which stays inside the tags and store entries. Sustained, the 64 store
entries allow about 64 writes per tag loop.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer (gab_reset_sync). In the core, each inner unit (translation, tags,
reorder, store buffer, stations, merge and the two receivers) takes its reset from
a register of its own (gab_reset_stage) behind the synchronizer, so that the
release does not have to cross the strip in one cycle. These units clear at the
second edge after the assertion and leave reset one edge after the core control.
The units that drive port valids (CPU port, target and the two channel senders)
take the synchronized reset directly, so that no valid is launched once the reset
is asserted. Every other register uses a synchronous reset from
the synchronized reset, so that each can become a scan flop. In ``shift`` mode
``scan_mode`` bypasses the synchronizers.

The minimum length of ``rst_core_n`` is 16 ``clk_core`` cycles. The synchronized
reset falls with the input, every core register clears at the first edge, and the
epoch advances at the first edge after the release. Two more edges release the synchronizer. The rest is
margin for the channel ends, the cluster port and the memory port, which are
reset by the same signal. The minimum length of ``rst_ring_n`` is 4 ``clk_ring``
cycles: the first edge clears the ring registers, two more release the
synchronizer, and one is margin.

Readies and credit returns are ANDed with the raw reset input, so no port takes a
transfer from the instant of assertion, before the synchronized reset has acted.

The configuration (node identifier and timeout) is copied into the core domain
and cleared by a core reset. The request to the ring node is a register that the
core reset clears, so the ring node answers only after the release, and the core
stays closed until the answer arrives, because a request must not leave with a
wrong source node. The epoch has no reset, since its only purpose is to differ from the
value before the last core reset, and a value from power-up serves.

The transfer between the domains is a four-phase handshake. The source register
holds its data until the acknowledge returns and has no reset, so a ring reset
cannot change the data under a capture. A reset of either side in any phase ends
in a clean state: the transfer is either applied, possibly twice, or not at all.
Configuration and segment writes are idempotent, so a repeat is harmless. A request
already up when the core leaves reset is marked stale, because a ring reset in the
last core cycles of the core reset can withdraw it unseen. A stale segment write is
applied, and a stale configuration is dropped.

Size
----

The specification estimates about 50,000 standard cells. The first synthesis
counted 108,490 cells and 26,977 flops at ``TAGS`` = 128 (run record First
synthesis), more than twice the estimate, and the block has stayed near that size.
The target, the tag unit and the store buffer hold 72 % of the cells (below).
Cell counts include the 17 macros and the clock gates.

The split by unit below is taken from a synthesis of commit ``443e003`` that keeps
each unit as a module of its own, with the flow's settings otherwise. Logic is
then neither merged nor removed across a unit's ports, so the units add up to
109,132 cells and 26,361 flops, while the flat netlist of the same RTL has 104,451
cells and 25,847 flops. The target, the tag unit and the store buffer hold 72 % of
the cells.

====================== =================== ======== ======= ===========================================
unit                   instances           cells    flops   flops mainly in
====================== =================== ======== ======= ===========================================
gab_target             u_target            34,366   8,472   request queue (16 x 121), response table
                                                            (64 x 28), memory write buffer (3 x 289),
                                                            atomic table (16 x 49)
gab_tags               u_tags              23,500   3,208   24 bits per tag: AXI ID, successor link,
                                                            tail, state, age, head
gab_store_buffer       u_store_buffer      20,198   4,810   header queue (16 x 144), entry table
                                                            (64 x 17), W assembly (576), flit output
                                                            (2 x 292)
gab_noc_rx             u_rqi, u_rsi        14,884   4,786   flit buffers (2 x 8 x 297)
gab_reorder            u_reorder           4,411    1,371   serializer (2 x 512), write hold (256)
gab_station            u_request_station,  3,773    1,322   request station (8 x 89), response
                       u_response_station                   station (2 x 297)
gab_cpu_port           u_cpu_port          2,375    843     AR, AW, W and R skid registers
gab_translate          u_translate         1,294    315     lookup and check stages
gab_noc_tx             u_rqo, u_rso        1,280    604     output registers (2 x 297)
gab_ring_node          u_ring_node         983      265     segment staging (128), ring registers
gab_flit_merge         u_flit_merge        747      2       .
gab_core_ctrl          u_core_ctrl         597      201     segment write (136), configuration
gab_flit_split         u_flit_split        346      0       .
gab_cdc_handshake      u_transfer          299      145     transfer data (138)
synchronizers, resets  13 instances and    79       17      .
                       the top level
total                  .                   109,132  26,361  .
====================== =================== ======== ======= ===========================================

The first flop inventory (the plan, Flip-flop inventory) came to about 22,000
flops at 256 tags. The synthesized count compares with it as follows:

=================================================== ============ ============
group of the inventory                              plan,        synthesized,
                                                    256 tags     128 tags
=================================================== ============ ============
per-ID tail table and successor links               4,600        2,176
tag state                                           770          1,032
receive buffers                                     4,740        4,786
channel, CPU and memory port registers              2,500        2,683
header FIFOs                                        4,480        4,272
store and response tables                           2,400        3,929
serializer, stations, translate, atomic table, ring 2,600        4,403
not in the inventory                                .            3,080
total                                               about 22,000 26,361
=================================================== ============ ============

The order links take half of their planned flops, because there are half as many
tags and each tag keeps its own AXI ID instead of a table per ID. The excess lies
elsewhere. About 3,100 flops sit in staging registers that the inventory did not
list (W assembly and flit output in the store buffer, request decode, atomic
operands and response output in the target), the tables grow by the target's
completion and write-order queues and the status and timeout bits of each entry,
and the last group grows by the serializer's two 512-bit slots, the write hold and
the two stations.

Floorplan
---------

The block is a 4:1 strip, with the cluster on the west and the router on the
east. Data flows west to east for requests and east to west for responses, so
the units stand in that order: CPU port, lookup band, reorder field, stations,
the target and the store buffer, and the network interface at the east edge.

The outline is fixed at RTL freeze. The die is 501.12 x 125.28 um (62,780 um2),
and the core lies 2.16 um inside it on every side. The core, 496.80 x 120.96 um,
is 9,200 sites wide and 448 rows high, which puts both of its edges on the M4 track
grid of the macro pins. The outline was sized for 48 % utilization (standard cells
and macros over the core) from the synthesized area at ``TAGS`` = 128. The current
netlist, with 14,921 um2 of cells and 13,991 um2 of macros, fills 48.1 % of the
core.

=============== ============================= ================ ==============================
zone (x, um)    north row                     central band     south row
=============== ============================= ================ ==============================
2.2 to 47.8     .                             CPU port         .
47.8 to 93.4    segment table pair            translate, tags  ORT (pins east)
93.4 to 154.2   slot 0 to 3, two high         serializer,      slot 4 to 7, two high
                                              write hold
154.2 to 199.9  .                             stations         payload pair from 174.5
199.9 to 355.6  ring node, clock root         target           payload and response data
                                                               pairs (174.5 to 355.6)
355.6 to 446.2  .                             store buffer,    store pair (355.6 to 446.2)
                                              channel ends
                                              from 427.0
446.2 to 499.0  .                             channel ends     .
=============== ============================= ================ ==============================

The payload, response data and store pairs stand in one south row with nothing
north of them, so east of the stations every east-west wire has the 74 um band
above the macros and M6 over them. With the store pair in the north row beside the
target pairs, the wires from the channel ends had to pass a 27 um window where the
two rows met, and most of the overflow of the first global route lay there, on M6
(run record First global route). The reorder field is the only place with macros
north and south of the band. The field of six macros begins at 174.5 um, under the
stations, so that the channel ends keep 53 um of full height at the east edge for
their flit buffers.

Macros stand upright (R0 with pins west, MY with pins east; MX and R180 in the
south row), flush with the north or south core edge. The two macros of a pair that
share their write data and feed one reader face each other across one pin channel:
the slot macros of each row of the reorder field (14 um), and the payload, response
data and store pairs (24 um, for the 1,042 pins of two 64x256 edges). The data then
runs north and south between the channel and the registers in the band. Back to
back, each pair had one pin edge on the far side from its registers, its data
crossed the macros on M6, and 6,000 of 7,225 global route overflows lay there and
at the reorder field's ends. The segment table pair stands back to back with 7 um
channels on its outer sides, as does the ORT, whose channel faces the reorder
field. The eight 128x64 slot macros are half as tall as the 256x64 ones, so they
stand two high, which makes the reorder field about 47 um wide and halves the reach
of the 512-bit read bus. The two macros of a stack stand 0.288 um apart (six M4
tracks) under a placement blockage, because abutted, the first read data
pin of the upper macro lay within M4 spacing of the macro below, and the detailed
router left a violation at each stack.
Positions are computed on the site and track grids and placed exactly, and the
floorplan stage stops if a macro lands elsewhere. Soft blockages over the pin
channels keep the placer's cells away from the macro pins, so that their hold
buffers find room after the clock tree.

Pins follow the edges: ``cpu_*`` west, ``noc_*`` east on M4 and M6, ``mem_*``
south, and the ring, clocks, resets and scan pins north near the middle, with
``clk_core`` at the middle of the north edge. Each flit channel has a section of the
east edge of its own, in the order of its fence at the channel ends (``noc_rqi``
from y = 0 to 40 um, ``noc_rso`` to 62, ``noc_rqo`` to 84 and ``noc_rsi`` above),
so that the 297-bit buses do not cross there. The floorplan puts the memory write
channels under the payload pair (174.5 to 265.1 um), whose buffer drives them, and
the read channels under the response data pair (265.1 to 355.6 um), which the read
data fills. The place stage then moves each ``mem_`` pin onto the M5 track pair
below its placed register, over a target macro and outside the pin channels, and
sets its port buffer on the macro's top edge above it, so that the wire climbs
straight over the macro. Placed in name order along a pair, a ``mem_wdata`` bit ran
up to 50 um sideways from its register and its buffer stood in the pin channel.

The registers at the ends and stations of the long buses are placed by fences,
one exclusive region per register group of the bus plan, inside the group's range.
The flow finds the registers by name and adds the logic that only they and the
ports drive, such as a flit buffer's read multiplexer, so that only the bus itself
leaves a fence. The rest of the logic is placed freely outside the fences. The
fences hold during global placement and legalization and are then released,
because the clock tree's gate copies and hold buffers belong to no group and must
be free to stand beside the registers.

Clocking
--------

``clk_core`` enters at the middle of the north edge and ``clk_ring`` beside it.
The ``clk_core`` tree is planned with LVT or SLVT clock buffers and gates, an
east-west trunk on M6 and north-south branches on M7 at double width and
spacing. The SRAM clock pins hang on the register tree, not on a separate macro
tree. The targets are 350 ps of insertion delay and 80 ps of skew at every
corner, measured by ``scripts/clock_tree_report.tcl``.

The clock gates are copied once for every 60 um tile that holds their registers,
because a gate whose registers spread over 200 um gave a long, deep subtree. The
first tree met the skew target at every corner and the insertion target at TT and
FF, and missed insertion at SS by 74 ps (run record First clock tree). An own M6
trunk with taps about every 60 um is the next step.

Bus plan
--------

The long buses of the strip are pipelined at planned places, pass the macro
rows in planned channels and run on planned layers, so that each stage fits one
``clk_core`` cycle at SS whatever the placer and router would do alone. The tables
below are the plan, and ``scripts/bus_plan.tcl`` reads them from this section.
``make bus-plan`` holds the routed database to all of them, with timing from the
final extraction at SS and the clock tree propagated. On a globally routed
database the layers and crossings are measured on the route guides and the stage
delays on the global router's parasitics. On a placed database only the register
groups are judged and the rest is reported as not run. ``make bus-plan-stitch``
checks the globally placed design in every landing check (flow-check), and
``make bus-plan-placed`` checks the timing-repaired placement. The check fails on a
line of these tables that it cannot read, on a table that it does not know and on
a row of the plan that gives no line of its report.

Coordinates are in um from the die origin (core from 2.16 to 498.96 in x and
from 2.16 to 123.12 in y). The zones of the floorplan begin at 2.2 (CPU port), 47.8
(lookup band), 93.4 (reorder field), 154.2 (stations, above the first payload
macro from 174.5), 199.9 (target, with its south pins from 174.5 to 355.6), 355.6
(store buffer, with its pair at 355.6 to 446.2 in the south row) and 446.2 (channel
ends, which reach west to 427.0 north of the store pair).

================ ===== ================================================ ============== ===== ========
bus              width from, to                                         layers         share measured
================ ===== ================================================ ============== ===== ========
reorder read     512   slot macros, serializer                          M4, M5, M6     70    65
R beats          139   serializer, CPU port R registers                 M4, M5, M6     70    87
request out      297   translate and store flit output, request out     M4, M5, M6     70    82
                       register
response in      297   response-in buffer, response station, reorder    M4, M5, M6     70    87
                       write hold and slot macros
request in       297   request-in buffer, request-in station, target    M4, M5, M6     70    75
                       decode and queue
response out     297   response data macros, target output, response    M4, M5, M6     70    83
                       out register
store data       145   CPU port W registers, W assembly, store macros,  M4, M5, M6     70    83
                       store flit output
target payload   256   payload register, payload macros, memory write   M4, M5, M6     70    71
                       buffer
mem              706   target port registers, south edge                M5, M6, M7     70    77
cpu              426   west edge, CPU port skid registers               M3, M4, M5, M6 70    95
segment write    137   core control, segment macros                     M4, M5, M6     70    86
================ ===== ================================================ ============== ===== ========

The nets of a bus are those on the path of least slack to each endpoint of each of
its stages. Of the wire length of those nets that are at least 25 um long, the
share in percent must lie on the bus's layers, because short nets at the cells
live on M2 and M3 whatever the plan. East-west runs are planned on M4 and M6 and
north-south steps on M5. The ``mem_`` buses leave the target logic southward over
the target macros on M5 and M7, since M1 to M4 are blocked there. The CPU port
registers stand in a column 7 um wide along the whole west edge, beside their 426
pins, so the ``cpu`` bus runs north and south between a pin and its register. At
global route 107 of its nets were longer than 25 um, with a third of their wiring
on M3, so M3 is one of its layers. The measured column gives the share on the final
database (Results).

Register groups
~~~~~~~~~~~~~~~

Every flop and macro of a group must have its origin inside the group's x range.
Clock gates are left out, because the clock tree copies a gate beside the
registers that it drives, under the gate's name. The ranges are the zones of the
floorplan. The ``mem_`` registers stand over the south pins (174.5 to 355.6 um),
and the target's other registers may stand anywhere east of the stations. The
request-in station stands in the part of the store buffer's zone west of the
channel ends. Cell names are those of the synthesized netlist, in which a register
inside a module is named after the module instance, and a register that drives a
module output takes the name of that output (``out_address`` of ``gab_translate``
appears as ``u_translate.load_addr``). The placed column gives the span of the
origins in the final database (Results).

============== ===================== ======================================== ============== ==============
bus            registers             cells                                    x (um)         placed (um)
============== ===================== ======================================== ============== ==============
reorder read   slot macros           ``u_reorder.u_sram_slot_*``              93.4 to 154.2  93.4 to 124.1
reorder read   serializer            ``u_reorder.g_entry*.data*``             93.4 to 154.2  96.0 to 136.5
R beats        R output registers    ``u_cpu_port.r_slot_*``                  2.2 to 47.8    2.4 to 7.7
request out    translate output      ``u_translate.load_*``                   47.8 to 93.4   84.0 to 89.2
request out    request station       ``u_request_station.*``                  154.2 to 199.9 157.1 to 192.6
request out    store flit output     ``u_store_buffer.flit_slot_*``           355.6 to 499.0 417.0 to 447.7
request out    request out register  ``u_rqo.noc_*``                          427.0 to 499.0 450.4 to 496.2
response in    response-in buffer    ``u_rsi.g_entry*``                       427.0 to 499.0 430.1 to 497.4
response in    response station      ``u_response_station.*``                 154.2 to 199.9 155.5 to 192.5
response in    write hold            ``u_reorder.hold_*``                     93.4 to 154.2  142.1 to 152.2
request in     request-in buffer     ``u_rqi.g_entry*``                       427.0 to 499.0 450.0 to 497.4
request in     request-in station    ``u_request_in_station.*``               355.6 to 427.0 360.3 to 396.6
request in     request queue         ``u_target.u_request_queue.g_slot*``     174.5 to 499.0 255.0 to 318.7
response out   target output         ``u_target.u_response.u_output.*``       174.5 to 499.0 294.8 to 328.6
response out   response out register ``u_rso.noc_*``                          427.0 to 499.0 450.4 to 495.6
store data     W registers           ``u_cpu_port.w_slot_*``                  2.2 to 47.8    2.4 to 7.5
store data     W assembly            ``u_store_buffer.g_lane*``               355.6 to 499.0 385.1 to 415.5
                                     ``u_store_buffer.assembly_strobe*``
store data     store macros          ``u_store_buffer.u_sram_store_*``        355.6 to 499.0 355.6 to 412.9
target payload payload register      ``u_target.u_decode.payload_data*``      174.5 to 355.6 211.9 to 233.7
target payload payload macros        ``u_target.u_sram_payload_*``            174.5 to 355.6 174.5 to 231.8
target payload memory write buffer   ``u_target.u_write_data.*``              174.5 to 355.6 195.0 to 243.6
mem            address registers     ``u_target.mem_a*``                      174.5 to 355.6 260.1 to 271.0
mem            read data register    ``u_target.read_data*``                  174.5 to 355.6 295.1 to 324.5
cpu            skid registers        ``u_cpu_port.ar_slot_*``                 2.2 to 47.8    2.4 to 7.7
                                     ``u_cpu_port.aw_slot_*``
                                     ``u_cpu_port.b_slot_*``
segment write  segment write         ``u_core_ctrl.seg_write_*``              47.8 to 93.4   52.3 to 78.6
============== ===================== ======================================== ============== ==============

Crossings
~~~~~~~~~

Where a bus passes a macro field, its wiring inside the field's x range that lies
in the channel (the central band between the rows) or above a macro must be at
least 95 % in the channel or on a layer that the plan allows over the macros.
Wiring in the pin channels between the macros counts neither way. Above the
macros only wiring in the direction of the allowed layers counts, because a bus
that passes east-west on M6 reaches that layer by north-south steps on M5 or M7
over the same macros, and the ``mem_`` buses, which leave southward on M5 and M7,
step sideways on M6 from the narrow register fences to pins spread along a whole
pair. The channel itself must be free of macros. Inside the reorder field the read
bus leaves the slot macros in their shared pin channels (110.1 to 124.1 um) and
reaches the serializer in the band, so it crosses nothing. The measured column
gives the share on the final database (Results).

============== ============= ============== ============= =============== ========
bus            field         x (um)         channel y     over the macros measured
============== ============= ============== ============= =============== ========
R beats        lookup field  49.7 to 86.4   23.8 to 81.1  M6              100.0
request out    reorder field 93.4 to 140.9  45.8 to 79.5  M6              100.0
request out    east field    174.5 to 446.2 49.0 to 123.1 M6              100.0
response in    east field    174.5 to 446.2 49.0 to 123.1 M6              100.0
store data     lookup field  49.7 to 86.4   23.8 to 81.1  M6              100.0
store data     reorder field 93.4 to 140.9  45.8 to 79.5  M6              100.0
store data     east field    174.5 to 446.2 49.0 to 123.1 M6              100.0
mem            target field  174.5 to 355.6 .             M5, M7          100.0
============== ============= ============== ============= =============== ========

Channel budget
~~~~~~~~~~~~~~

Over a macro only M5 to M7 are free, so a wire passes a macro column east-west on
M6 over the macros or on M2, M4 and M6 in the channel between its rows. The first
table lists the buses that pass each column at its busiest point. The second counts
their bits against the tracks there, after the global router's reserves (half of
M2, a quarter of M4, 15 % of M5 to M7) and the M6 power straps. That leaves 11.1
tracks per um of height on M2, 15.6 on M4 and 12.8 on M6.

============= =============================================================== =====
column        buses at the busiest point                                      bits
============= =============================================================== =====
lookup field  R beats 139, store data 145, B responses 12                     296
reorder field request out (read flits) 89, store data 145, segment write 137, 511
              B responses 12, response-in data to the west pin channel 128
east field    response in 297, request out (read flits) 89, B responses 12,   1,096
              request in 297, response data 256, store data 145 (at 385 um,
              between the response data and store pairs)
============= =============================================================== =====

============= ============== ============ ======= ========= ======== ======== =====
column        x (um)         macros (um)  channel M2 and M4 M6 in    M6 over  use
                                          (um)    in the    the      the      (%)
                                                  channel   channel  macros
============= ============== ============ ======= ========= ======== ======== =====
lookup field  49.7 to 86.4   42.0 north,  57.4    1,535     735      815      10
                             21.6 south
reorder field 100.4 to 133.9 43.5 north,  34.0    908       435      1,107    21
                             43.5 south
east field    174.5 to 446.2 46.8 south   74.2    1,983     950      599      31
============= ============== ============ ======= ========= ======== ======== =====

Stage delays
~~~~~~~~~~~~

For each endpoint of the capturing group the path of least slack from the
launching group is taken, and its delay is measured from the launching clock pin
(or the input port) to the capturing data pin, so the clock latency is left out.
The stage delay is the largest of these, at SS with the 5 % derates of the
constraints. A stage that crosses a zone boundary has a budget of 900 ps, which is
the period less the setup uncertainty (35 ps), the largest setup time (50 ps, the
macros) and the skew target (80 ps), rounded down. A stage inside one zone has
600 ps, because it carries no long wire, and a longer delay there means a
register far from its zone. A stage at a port has the period less the port's
external delay, the uncertainty and 40 ps for the port register's offset from the
mean clock arrival: 600 ps at the CPU port, 500 ps at the router channels and
420 ps at the local-memory port. Edges are those of the request and response
legs. A port pattern names the bus's inputs as a source and its outputs as a
destination.

============== ================= ====================================== ====================================== ====== ========
bus            stage             from                                   to                                     budget measured
============== ================= ====================================== ====================================== ====== ========
reorder read   read edge 3 to 4  ``u_reorder.u_sram_slot_*``            ``u_reorder.g_entry*``                 600    283
R beats        read edge 4 to 5  ``u_reorder.g_entry*``                 ``u_cpu_port.r_slot_*``                900    770
request out    edge 3 to 4       ``u_translate.*``                      ``u_request_station.*``                900    533
request out    edge 4 to 5       ``u_request_station.*``                ``u_rqo.*``                            900    764
request out    store flits       ``u_store_buffer.flit_slot_*``         ``u_rqo.*``                            600    259
request out    to the port       ``u_rqo.*``                            ``noc_rqo_*``                          500    283
response in    from the port     ``noc_rsi_*``                          ``u_rsi.*``                            500    427
response in    edge 0 to 1       ``u_rsi.*``                            ``u_response_station.*``               900    693
response in    edge 1 to 2       ``u_response_station.*``               ``u_reorder.*``                        900    435
response in    acknowledgements  ``u_rsi.*``                            ``u_store_buffer.ack_*``               900    672
request in     from the port     ``noc_rqi_*``                          ``u_rqi.*``                            500    405
request in     buffer to station ``u_rqi.*``                            ``u_request_in_station.*``             900    498
request in     station to target ``u_request_in_station.*``             ``u_target.*``                         900    922
response out   data macros       ``u_target.u_sram_response_*``         ``u_target.u_response.u_output.*``     900    661
response out   output register   ``u_target.u_response.u_output.*``     ``u_rso.*``                            600    495
response out   to the port       ``u_rso.*``                            ``noc_rso_*``                          500    303
store data     W beats           ``u_cpu_port.w_slot_*``                ``u_store_buffer.*``                   900    864
store data     macro write       ``u_store_buffer.g_lane*``             ``u_store_buffer.u_sram_store_*``      600    474
store data     macro read        ``u_store_buffer.u_sram_store_*``      ``u_store_buffer.flit_slot_*``         600    596
target payload macro write       ``u_target.u_decode.payload_data*``    ``u_target.u_sram_payload_*``          600    244
target payload macro read        ``u_target.u_sram_payload_*``          ``u_target.u_write_data.*``            600    573
mem            to the port       ``u_target.*``                         ``mem_*``                              420    325
mem            from the port     ``mem_*``                              ``u_target.*``                         420    355
mem            response write    ``u_target.read_data*``                ``u_target.u_sram_response_*``         600    278
cpu            from the port     ``cpu_*``                              ``u_cpu_port.*``                       600    524
cpu            to the port       ``u_cpu_port.*``                       ``cpu_*``                              600    401
segment write  macro write       ``u_core_ctrl.seg_write_*``            ``u_translate.u_sram_segment_*``       600    797
============== ================= ====================================== ====================================== ====== ========

The measured column gives the stage delay on the final database (Results).

Results
~~~~~~~

The measured columns come from the final database of the sixteenth routed run
(``d42552a``, run record Sixteenth routed run), read by ``make bus-plan`` with the
wiring of the routed database and the timing of its final extraction at SS. The
other rows of the table below show how the check judges the earlier databases.

=========================== ========= ======== ========= ======== ========
database                    registers layers   crossings stages   run time
=========================== ========= ======== ========= ======== ========
globally placed             25 of 25  not run  not run   not run  1.2 min
timing-repaired placement   25 of 25  not run  not run   not run  1.2 min
global route                25 of 25  11 of 11 8 of 8    22 of 27 2.5 min
final database              25 of 25  10 of 11 8 of 8    25 of 27 .
request station moved       24 of 25  not run  not run   not run  1.0 min
=========================== ========= ======== ========= ======== ========

The placed and globally routed rows are those of the flow of commit ``69fc0b3``.
The last row is the globally placed design with the cells of the request station
moved 80 um east, which the check must fail and does. Run times are the longest
seen on two threads, with the parasitics estimated and none extracted; on the final
database the check extracts the layout first.

Two stages and one layer share miss on the final database:

- Request in, station to target (922 ps against 900 ps). The path runs through
  thirteen cells, seven of them buffers, from the request-in station's flit register
  to the enable of a request queue slot's clock gate.
- Segment write, macro write (797 ps against 600 ps). The address of the segment
  macros is selected between ``seg_write_index`` and the request's address, and the
  request's address comes from the CPU port's AR and AW pick, which reads
  ``seg_write_valid`` through ``read_ready``. The path from ``seg_write_valid``
  therefore passes fourteen cells, among them a BUFx2 that drives ten loads at
  168 ps of slew. The path meets setup with 214 ps to spare, so timing repair
  leaves it.
- Reorder read layers (65 % on M4 to M6 against 70 %). The read bus shares the 14 um
  pin channel between the slot macro stacks with the slot write data and takes M3
  and M7 there (run record Bus plan misses).

Every stage meets setup at SS. The three response-in stages, which missed their
budgets at global route in the flow of ``69fc0b3``, pass since the flit receive
buffers drive their outputs from a register (``df1419e``) and every read response
flit passes the reorder write-hold register (``3916e9c``).
