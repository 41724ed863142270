Interface
=========

The bridge has four groups of ports on four edges: the CPU's AXI4 slave port on
the west, four network flit channels on the east, the local-memory AXI4 master on
the south, and the register ring with the clocks, resets and test pins on the
north. Everything on the west, east and south edges is in the ``clk_core``
domain. The ring ports are in the ``clk_ring`` domain. All ports are active high
except the resets.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ================================================
port           dir   width  description
============== ===== ====== ================================================
clk_core       in    1      core clock, 900 MHz
clk_ring       in    1      ring clock, 250 MHz, asynchronous to clk_core
rst_core_n     in    1      core reset, asserted asynchronously
rst_ring_n     in    1      ring reset, asserted asynchronously
scan_mode      in    1      test mode: bypasses the reset synchronizers
scan_en        in    1      scan shift enable, also the clock-gate test enable
scan_in        in    31     scan chain inputs (30 in clk_core, scan_in[30] in clk_ring)
scan_out       out   31     scan chain outputs, 0 in functional mode
============== ===== ====== ================================================

In functional operation ``scan_mode`` and ``scan_en`` are 0.

CPU port (AXI4 slave)
~~~~~~~~~~~~~~~~~~~~~

========================== ======= ====== ==================================
port                       dir     width  description
========================== ======= ====== ==================================
cpu_awvalid, cpu_awready   in, out 1      write address handshake
cpu_awid                   in      8
cpu_awaddr                 in      40     bits 39:32 select the segment
cpu_awlen                  in      8
cpu_awsize                 in      3
cpu_awburst                in      2
cpu_wvalid, cpu_wready     in, out 1      write data handshake
cpu_wdata                  in      128
cpu_wstrb                  in      16
cpu_wlast                  in      1
cpu_bvalid, cpu_bready     out, in 1      write response handshake
cpu_bid                    out     8
cpu_bresp                  out     2
cpu_arvalid, cpu_arready   in, out 1      read address handshake
cpu_arid                   in      8
cpu_araddr                 in      40
cpu_arlen                  in      8
cpu_arsize                 in      3
cpu_arburst                in      2
cpu_rvalid, cpu_rready     out, in 1      read data handshake
cpu_rid                    out     8
cpu_rdata                  out     128
cpu_rresp                  out     2
cpu_rlast                  out     1
========================== ======= ====== ==================================

Network channels
~~~~~~~~~~~~~~~~

Each of the four channels has the same four signals. ``X`` is ``rqo`` (request
out), ``rsi`` (response in), ``rqi`` (request in) or ``rso`` (response out).

============= ======================== ====== ===================================
port          dir (rqo rso / rsi rqi)  width  description
============= ======================== ====== ===================================
noc_X_valid   out / in                 1      one flit in this cycle
noc_X_head    out / in                 41     head of the flit
noc_X_data    out / in                 256    payload of the flit
noc_X_credit  in / out                 1      one credit returned in this cycle
============= ======================== ====== ===================================

Local-memory port (AXI4 master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The usual AXI4 signals with the prefix ``mem_``: ``awvalid``, ``awready``,
``awid`` (6), ``awaddr`` (48), ``awlen`` (8), ``awsize`` (3), ``awburst`` (2),
``wvalid``, ``wready``, ``wdata`` (256), ``wstrb`` (32), ``wlast``, ``bvalid``,
``bready``, ``bid`` (6), ``bresp`` (2), ``arvalid``, ``arready``, ``arid`` (6),
``araddr`` (48), ``arlen`` (8), ``arsize`` (3), ``arburst`` (2), ``rvalid``,
``rready``, ``rid`` (6), ``rdata`` (256), ``rresp`` (2), ``rlast``.

Register ring
~~~~~~~~~~~~~

============== ===== ===== ====================================================
port           dir   width description
============== ===== ===== ====================================================
ring_in_valid  in    1     a packet in this clk_ring cycle
ring_in_data   in    48    the packet
ring_out_valid out   1     a packet in this clk_ring cycle
ring_out_data  out   48    the packet
============== ===== ===== ====================================================

Reset and start-up
------------------

Both resets are asserted asynchronously and released synchronously to their own
clock. Each clock must run while its reset is asserted.

============ ===================== ================================================
reset        minimum length        clears
============ ===================== ================================================
rst_core_n   16 clk_core cycles    every core-domain register: tags, store entries,
                                   the target's tables and queues, the receive
                                   buffers, the credit counters, the configuration
                                   copy
rst_ring_n   4 clk_ring cycles     the ring node, its registers, the ring input and
                                   output registers, the transfer source
============ ===================== ================================================

From the instant ``rst_core_n`` falls, ``cpu_awready``, ``cpu_wready``,
``cpu_arready``, ``noc_rsi_credit``, ``noc_rqi_credit``, ``mem_bready`` and
``mem_rready`` are 0, so no transfer completes on any port during a core reset.
Valid outputs (``cpu_bvalid``, ``cpu_rvalid``, ``noc_rqo_valid``,
``noc_rso_valid``, ``mem_awvalid``, ``mem_wvalid``, ``mem_arvalid``) are 0 from the
second ``clk_core`` edge after the assertion. The memory, the network's channel
ends and the CPU cluster's port are reset with ``rst_core_n`` (see Integration
rules), so transactions in progress there are abandoned.

A core reset drops all work in progress: CPU requests are forgotten without a
response, and remote requests at the target are dropped without a response. The
segment table keeps its contents. The epoch (below) advances by one at the release,
before the bridge opens.

After the release of ``rst_core_n`` the bridge asks the ring domain for its
configuration (node identifier and timeout). A configuration transfer that was
started before the release is dropped. The bridge is *open* once it has received a
configuration sent after the release and at least 16 ``clk_core`` cycles have passed since the release,
counted from the first ``clk_core`` edge that samples ``rst_core_n`` high (edge 1).
Until then the three CPU readies and the two credit outputs stay 0. Behind the
reset synchronizer and the register of the open state, the readies rise at edge 19
at the earliest. When the ring is out of reset, the configuration arrives by edge
56 at the rated clocks, after any segment transfer already under way. If the ring
is in reset, it arrives after the ring's release. A ring reset that starts while
the configuration is being sent gives the core either the values from before the
ring reset or, after the ring's release, the reset values. A ring reset that starts
after the ring node has sent the configuration acts as a ring reset alone, so the
bridge can open with that configuration while the ring is still in reset.

Once open, each receiver (``rsi`` and ``rqi``) grants its eight credits as eight
one-cycle pulses on consecutive cycles.

A ring reset alone resets the ring node's registers to their reset values and
leaves the core running with the configuration, segment table and epoch that it
has. A configuration or segment transfer in progress is either completed or
abandoned as a whole. A transfer is never applied in part.

Epoch
~~~~~

A 3-bit epoch is kept in the core domain. Neither reset clears it, and its value
after power-up is arbitrary. It advances by one at each core reset, at the first ``clk_core`` edge after the
release and so before the bridge opens. Every
request flit carries the current epoch. The target copies it into its response
flits. A response whose epoch differs from the current one is dropped, so
responses to requests made before a core reset are never matched to later
requests. The epoch never changes while the core is out of reset, so a ring reset
does not affect it.

CPU port
--------

The port accepts AXI4 reads and writes to the global window. Write data must not
be sent ahead of its write address: ``cpu_wready`` rises only for beats whose
write address has been accepted, from the cycle after the handshake of the beat's
AW. AR and AW each have a two-entry skid register, so one AR and one AW may be
accepted in the same cycle. Translation takes one request per cycle from the two
registers, in turn when both can be taken, so the port takes one request per cycle
while tags, store entries and credits last. A request that cannot be taken (a read
without a tag or credit, a write without a store entry) does not hold up the other,
and a write whose store entry has just become free may wait one cycle while a read
is taken. Sustained single-beat reads are bound at one per three cycles by the
reorder SRAMs.

A request is *valid* when all of these hold. Otherwise it gets SLVERR and nothing
is sent to the network.

- ``size`` is at most 4 (16 bytes).
- The burst is INCR, or ``len`` is 0.
- Every byte of the burst lies in the 64-byte block of the start address. The
  burst's bytes are from the start address aligned down to ``size`` to that
  aligned address plus ``(len + 1) << size``, less one.
- The segment entry selected by ``addr[39:32]`` is valid and allows the access
  (read or write).
- The offset of the burst's last byte (``addr[31:0]`` of that byte) is at most the
  entry's limit.

Beat ``i`` of a burst has the address of the aligned start plus ``i << size``
(the first beat keeps the unaligned start). A beat carries the 16-byte lane of
the 64-byte block that holds its address: ``rdata`` is that lane in full, and
``wdata``/``wstrb`` are written to that lane as given.

Reads
~~~~~

A valid read is sent as one READ flit to the segment's node. The R beats return
the requested lanes of the 64-byte block that the target read. All beats of a
read have the ``rresp`` of the read: OKAY, or SLVERR when the request was not
valid, the target reported an error, or the read timed out. SLVERR beats carry
``rdata`` of 0.

Reads with the same ``arid`` return in the order of their AR, each burst's beats
together. Reads with different IDs return in any order, and beats of different
reads never interleave.

Up to 128 reads (the ``TAGS`` parameter, 128 in this build; 256 is the other allowed value) can be outstanding. When all tags are in
use, at most two more ARs are taken into the port's skid register, where they wait
for a tag, and ``cpu_arready`` then stays 0.

Writes
~~~~~~

A valid write is sent to the segment's node once all its beats have arrived: a
single-beat write as one STORE flit, a longer burst as a three-flit STORE64.
``cpu_bresp`` is OKAY after the target's acknowledgement, or SLVERR when the
request was not valid, the target reported an error, or the write timed out.
Writes are not posted.

B responses return in AW order, whatever their IDs. Up to 64 writes can be
outstanding. A write takes any free store entry, so an entry held after a timeout
keeps only itself out of use. When all store entries are in use, at most two more AWs are taken into
the skid register, and ``cpu_awready`` then stays 0. A write waiting for an entry
does not hold up reads behind it. An
invalid write's beats are still accepted, and its B is sent after its last beat,
in order.

Reads and writes are not ordered against each other, even to one address. A
master that needs a read to see its write waits for the B.

Latency
~~~~~~~

Both latencies are counted in ``clk_core`` cycles, from the edge at which the
input is sampled by the bridge to the edge after which the output is driven by
the bridge's output register. With no other traffic:

- From the edge that accepts an AR (``cpu_arvalid`` and ``cpu_arready`` both 1)
  to the edge that launches its READ flit on ``noc_rqo``: at most 6 cycles (the
  design takes 5).
- From the edge that samples the last response flit of a read on ``noc_rsi`` to
  the edge that launches its first R beat on ``cpu_r*``, when the read is the
  oldest of its ID and ``cpu_rready`` is 1: at most 7 cycles (the design takes 6).

An observer that samples outputs at each edge therefore sees the flit one edge
later than the launching edge: the READ flit of an AR accepted at edge ``n`` is
seen valid at edge ``n + 6`` at the latest, and a bound of 6 is met when
``seen - accepted - 1 <= 6``.

Segment table
-------------

The table has 256 entries of 128 bits, indexed by ``addr[39:32]``. It is written
only through the ring.

======= ============== ========================================================
bits    field          description
======= ============== ========================================================
0       valid
1       read_allowed
2       write_allowed
3       (reserved)     write 0
15:4    dest           destination node
63:16   base           remote base address; bits 5:0 are taken as 0
95:64   limit          largest allowed offset, in bytes
127:96  (reserved)     write 0
======= ============== ========================================================

The remote address of a request is ``base + addr[31:0]``, modulo 2^48, with the
base's low six bits taken as 0, so a 64-byte block of the window maps to one remote
block. A segment
write changes both halves of the entry in one cycle. Requests translated before
that cycle use the old entry, later ones the new.

Network
-------

Channels and credits
~~~~~~~~~~~~~~~~~~~~

Each channel carries one flit per cycle at most. The sender keeps a credit
count, 0 after reset, raised by one for each ``_credit`` pulse and lowered by one
for each flit. It sends only with a credit. Each receiver has an 8-flit buffer and
returns one credit for each flit that leaves it. The bridge's senders never hold
more than 8 credits.

Head
~~~~

======= ======= ===============================================================
bits    field   description
======= ======= ===============================================================
40:29   dest    destination node
28:17   src     source node
16:13   opcode  see below
12:5    tag     requester's tag (a read's tag, or a write's store entry in bits
                5:0 with bits 7:6 at 0)
4       first   first flit of a packet
3       last    last flit of a packet
2:0     epoch   requester's epoch
======= ======= ===============================================================

Packets and payloads
~~~~~~~~~~~~~~~~~~~~

Flits of one request packet are contiguous on a channel. Flits of different
response packets may interleave.

====== ============== ====== ===================================================
opcode name           flits  payload
====== ============== ====== ===================================================
1      READ           1      [47:0] the request's remote address, bits 5:0
                             included; the target reads the 64-byte block that
                             holds it
2      STORE          1      [47:0] address of a 16-byte lane (bits 3:0 are 0),
                             [63:48] byte strobes, [255:128] data
3      STORE64        3      first: [47:0] address of a 64-byte block,
                             [127:64] byte strobes; second: bytes 0 to 31;
                             third: bytes 32 to 63
4      FETCH_ADD      1      [47:0] address of an 8-byte word, [127:64] addend
5      SWAP           1      [47:0] address, [127:64] new value
6      COMPARE_SWAP   1      [47:0] address, [127:64] new value,
                             [191:128] compare value
8      READ_DATA      2      first (first = 1, last = 0): bytes 0 to 31;
                             second (first = 0, last = 1): bytes 32 to 63
9      READ_ERROR     1      0
10     STORE_ACK      1      0
11     STORE_ERROR    1      0
12     ATOMIC_DATA    1      [63:0] old value
13     ATOMIC_ERROR   1      0
====== ============== ====== ===================================================

A one-flit packet has ``first`` and ``last`` set. The bridge sends requests with
``src`` set to its node identifier, the current epoch and a tag, and sends
responses with ``dest`` and ``tag`` and ``epoch`` copied from the request and
``src`` set to its node identifier. Each flit takes the node identifier when it is
sent (a READ at its translation), so the flits of one STORE64 can differ in
``src`` across a NODE write. The target takes ``src``, ``tag`` and ``epoch`` from
a packet's first flit. Opcodes 7, 14 and 15 are not used.

Requester
~~~~~~~~~

Response flits on ``noc_rsi`` are taken as follows. Each one returns its credit
whether it is used or dropped.

- READ_DATA writes its half of the tag's 64-byte block. The read completes when
  both halves have arrived.
- READ_ERROR completes the read with SLVERR.
- STORE_ACK and STORE_ERROR complete the store entry ``tag[5:0]``.
- A flit is dropped when its epoch is not the current one, when its tag or entry
  is not waiting for a response (free, already answered or timed out), when its
  half has already arrived while the read waits for the other half, or when its
  opcode is not a response.

The network delivers no flit of a read after the read's response is complete,
because its tag can then be in use again.

Target
~~~~~~

Flits on ``noc_rqi`` are decoded into requests. A body flit (``first`` = 0) with
no open packet is dropped. A new first flit while a packet is open abandons the
open packet. A packet whose flit count does not match its opcode is dropped, and
so are flits with an opcode that is not a request. Nothing of an abandoned or
dropped packet reaches memory.

Requests leave the request order in arrival order. The AR of a plain read and the
AW of a later store can still reach memory in either order. Before it is issued,
each request is compared with the atomics in flight (at most 16) on its 64-byte
block address, and waits while one matches. An atomic is in flight from its issue
until its memory write has its response. An atomic also waits while 16 are in
flight, and its memory read waits until every memory write issued before it, an
earlier atomic's write included, has its response. A request holds one of 64
entries from its first flit until the last flit of its response passes to the
response-out buffer, where up to two flits wait for credits on ``noc_rso``. The
target stops taking flits (and so returns no credits) while it has no room.

======================== ===================================================================
request                  memory transactions
======================== ===================================================================
READ                     AR: ``arid`` = the request's entry, ``arlen`` 1, ``arsize`` 5, INCR,
                         the 64-byte block's address
STORE                    AW: ``awid`` 0, ``awlen`` 0, ``awsize`` 5, the 32-byte half's address;
                         one W beat with the 16 bytes and their strobes in their lane
STORE64                  AW: ``awid`` 0, ``awlen`` 1, ``awsize`` 5, the block's address; two W
                         beats, bytes 0 to 31 and 32 to 63, with their strobes
FETCH_ADD, SWAP,         AR: ``arid`` = the request's entry, ``arlen`` 0, ``arsize`` 5, the
COMPARE_SWAP             32-byte half's address; then AW: ``awid`` 0, ``awlen`` 0, ``awsize`` 5,
                         and one W beat with the word's 8 strobes
======================== ===================================================================

Every memory write uses ``awid`` 0, so writes complete in the order of issue. An
atomic's new value is the old value plus the addend (modulo 2^64) for FETCH_ADD,
the new value for SWAP, and for COMPARE_SWAP the new value if the old value
equals the compare value, else the old value. The write is made in every case,
after a failed read too, with the value computed from the returned data.
The response ATOMIC_DATA carries the old value and is sent after the write's
response. An atomic whose address is not a multiple of 8 gets ATOMIC_ERROR with no
memory access.

A read's response is READ_DATA when both R beats have ``rresp`` OKAY, else
READ_ERROR. A store's is STORE_ACK when ``bresp`` is OKAY, else STORE_ERROR. An
atomic's is ATOMIC_DATA when both its R and its B were OKAY, else ATOMIC_ERROR.
Responses leave in the order in which their requests complete, each packet's
flits together. A request completes at the edge after the handshake of its last
memory response (a read's second R beat, a store's or an atomic's B), and a
misaligned atomic at the edge at which it leaves the head of the request order. A
read or misaligned atomic responds before a write that completes at the same edge.

Timeouts
--------

The core keeps a tick of ``TIMEOUT`` x 256 ``clk_core`` cycles (register
TIMEOUT). A read or write that is still waiting for its network response at the
third tick after it was accepted times out: a read then completes with SLVERR, a
write with a SLVERR B, each in its usual order. Its tag or store entry stays out of
use until the third tick after the timeout, or after the request's last flit has
left on ``noc_rqo`` if that is later, so that a late response cannot reach a later
request. A TIMEOUT of 0 stops the tick, and nothing times out.

Ticks are counted from acceptance, including any time that a request waits in the
skid register for a tag, a store entry or a credit on ``noc_rqo``. A request whose
third tick passes while it waits there times out as soon as it leaves the register.
Its request may still be sent to the network, as may the flits of a request that
times out while they wait for a credit on ``noc_rqo``, and its tag or store entry is
then held as after any other timeout. A write whose data has not all arrived by its
third tick times out too. Its SLVERR B follows its last beat, and nothing is sent.

Register ring
-------------

The ring connects the bridges of a chip and a ring controller in a daisy chain.
It has no back-pressure: a node takes a packet in every ``clk_ring`` cycle.

======= ========= ================================================================
bits    field     description
======= ========= ================================================================
47:44   hop       number of nodes still to pass
43:42   command   0 read, 1 write, 2 read data, 3 write acknowledgement
41:32   address   register word address
31:0    data      write data, or read data in a response
======= ========= ================================================================

Each node registers its input and its output, so a packet takes two ``clk_ring``
cycles to pass a node. A read or write with a hop of 0 is for this node: the node
carries it out at the edge that registers its response and sends that response on
(command 2 with the register's value, or command 3 with the packet's data), with
hop 0 and the same address. A read or write with a nonzero hop is sent on with the
hop lowered by one. Responses are sent on unchanged. While the ring is in reset
the node sends no packets. The release passes the node's reset synchronizer, so
the node takes packets from the third ``clk_ring`` edge at which ``rst_ring_n`` is
sampled high. Packets offered at the first two such edges are lost. The ring
controller, which is reset by the same signal, sends nothing in that time.

========== ======== ===== ========= =============================================
address    name     type  reset     description
========== ======== ===== ========= =============================================
0x000      ID       RO    6761_6201
0x001      NODE     RW    0         [11:0] node identifier
0x002      TIMEOUT  RW    0100      [15:0] tick in units of 256 core cycles
0x003      STATUS   RO    0         [0] transfer pending; [1] core open;
                                    [2] segment write overrun (write 1 to clear)
0x004      SEGMENT0 RW    0         staged entry bits 31:0
0x005      SEGMENT1 RW    0         staged entry bits 63:32
0x006      SEGMENT2 RW    0         staged entry bits 95:64
0x007      SEGMENT3 RW    0         staged entry bits 127:96
0x008      INDEX    WO    .         [7:0] writes the staged entry to that index
========== ======== ===== ========= =============================================

Bits outside a register's fields read as 0 and are ignored on writes, and INDEX
reads as 0. Other addresses read as 0 and ignore writes. STATUS is writable only in
bit 2. STATUS[1] is the core's open state through a two-stage synchronizer and
follows each change of it within 3 ``clk_ring`` cycles.

A write to NODE or TIMEOUT sends the new configuration to the core. A write to
INDEX sends the staged entry to the segment table. One transfer is in flight at a
time, and STATUS[0] is 1 while one is pending. After a write that starts a
transfer, STATUS[0] stays 1 for at least 6 and at most 10 ``clk_ring`` cycles at
the rated clocks, when no other transfer is wanted meanwhile. A write to INDEX
while a transfer is pending is ignored and sets STATUS[2]. A configuration
requested by the core after its reset is sent ahead of a pending segment write.

Where requests meet
-------------------

======================================== =========================================================
case                                     outcome
======================================== =========================================================
reads with one AXI ID                    R in AR order
writes, any IDs                          B in AW order
read and write to one address            order is free
AR and AW accepted in one cycle          both are taken; translated one after the other
read and write to the same segment entry the entry is shared, both translated with it
segment write while requests translate   requests before the write's cycle use the old entry
tag reuse                                once the previous read's last R beat has entered the
                                         port's two-entry R output buffer (at most two of its
                                         beats still wait for ``cpu_rready``), and after the
                                         timeout hold of a timed-out read
store entry reuse                        after the previous write's B, and after the timeout
                                         hold of a timed-out write
two response flits for one half          the second is dropped while the read waits for its
                                         other half
response for a timed-out read or write   dropped
stale response (older epoch)             dropped
request at the target to a block with    waits until the atomic's write has its response
an atomic in flight
atomic after a store to the same word    the atomic's read waits for the store's response, so it
                                         sees the stored value
two stores from one source to one        reach memory in arrival order
address
plain read and store at the target to    order at memory is free
one block
17th atomic in flight                    waits at the head of the request order; requests
                                         behind it wait too
read and write of one SRAM in one cycle  the read is served first, the write one cycle or more
                                         later; seen only as latency
======================================== =========================================================

Integration rules
-----------------

- ``rst_core_n`` also resets the CPU cluster's port, the router's ends of the four
  channels and the local-memory port.
- The bridge's and the router's channel ends leave reset within 16 ``clk_core``
  cycles of each other, and the router's receivers grant their eight credits no
  sooner than 20 cycles after their release. The bridge's credit counters leave
  reset two edges after ``rst_core_n``, behind its reset synchronizer, so a credit
  granted 16 cycles after a router release 15 or 16 cycles ahead of the bridge's
  would be lost.
- The router keeps the order of flits between one source and one destination on a
  channel, and keeps the flits of a request packet together. A request packet cut
  short by a reset of its source's channel end is closed by the router, so that it
  never holds the path to a target.
- At most 7 core resets happen within the longest life of a request in the network,
  the round trip plus the target's longest service time.
- TIMEOUT is set above the longest network round trip plus the target's longest
  service time.
