Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. A second review of the plan
against the requirements followed. Each finding below was shown with a failing
case. The table gives the fix and the bench run, test case or flow run that
covers it. Bench runs are named by their ``+test`` argument, and every run passes
at the commit that the README names. Where a covering run has not been made yet,
the entry says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset alone leaves the router holding credits for flits that the bridge drops, and a ready flop still at 1 accepts an AR in the first reset cycle.
     - serious
     - The router's channel ends, the cluster's port and the memory port are reset with ``rst_core_n``. Readies and credit returns are ANDed with the raw reset. Receivers grant their credits only once the bridge is open.
     - bench ``reset_core``: core reset alone in mid-traffic with the network model's ends reset with it, no handshake completing during reset, an access offered in the first cycle after release
   * - 2
     - A response from before a core reset completes a new read that reuses the tag.
     - serious
     - A 3-bit epoch in every flit head. Responses with another epoch are dropped.
     - bench ``reset_core`` (responses still in the network after the reset are delivered and must be dropped); Murphi model of the messages
   * - 3
     - An atomic overtakes an earlier store to the same word at the target.
     - serious
     - Every memory write uses one AWID in arrival order, and an atomic's read waits until every write issued before it, an atomic's included, has its response.
     - bench ``atomics``: a store then an atomic to one word, with a memory model that reorders reads ahead of writes; Murphi model of the messages (fails with the rule removed)
   * - 4
     - Same-ID stores to one address complete out of order at the target.
     - serious
     - One AWID for all writes, issue in arrival order, and the router keeps point-to-point order (integration rule).
     - bench ``ordering``: same-ID stores to one address with the final value checked
   * - 5
     - Single-port reorder SRAMs and ORT make reads and writes collide, so R cannot stay busy.
     - serious
     - Reads win. A one-flit write-hold register at the reorder band and a one-entry ORT write buffer, each stalling its source when full.
     - bench ``workload``: 7,936 bytes per kcycle at 128 tags (the tag bound is 8,063) with response flits of different tags interleaved; unit runs of the load path at 16.0 bytes per cycle; Murphi model of the pipeline
   * - 6
     - One request per cycle sustained, reads and writes 1:1, needs 508 tags and 508 store entries.
     - serious
     - The request target is the port's acceptance rate over a burst of 192 requests.
     - bench ``workload``: 1,000 requests per kcycle over the burst
   * - 7
     - A synchronous reset never reaches flops behind a closed clock gate.
     - serious
     - A gated bank holds no state that needs a reset, or its gate enable includes the reset.
     - bench ``reset_both`` from a random point of traffic; four-state reset check (``make four-state``) on the RTL and the synthesized netlist, no control output unknown
   * - 8
     - Clock insertion to the narrow ends exceeds 350 ps with RVT clock cells.
     - serious
     - LVT or SLVT clock cells, a trunk on M6 and M7, the root at the middle of the north edge.
     - ``make clock-report``: the stock tree misses at SS (538.9 ps on the extracted routed database of the Second routed run); the own trunk reads 301.1, 246.6 and 222.1 ps of insertion with 64.5, 53.1 and 50.5 ps of skew at SS, TT and FF on the extracted routed database of the Fourth routed run (``08b8e9e``, ``make signoff-scripts``), and 283.6, 233.0 and 209.8 ps with 59.7, 51.1 and 49.3 ps on the release database of the Fifth routed run (``85643b9``), within 350 and 80 ps; on the Third routed run, whose router took the trunk's east-west runs down to M4, it read 347.8 ps and 115.3 ps of skew at SS (run record Third routed run)
   * - 9
     - The storage needs more flops than the scan plan and area hold.
     - serious
     - Headers live in 16-deep queues until sent, and the 64-entry tables keep only what the response needs. The outline and the chains follow the synthesized count.
     - first synthesis: 26,977 flops at 128 tags, so 30 core chains and one ring chain (run record First synthesis); scan flop count held by the floorplan check in CI
   * - 10
     - IR drop over the reorder field is at the 3 % limit.
     - minor
     - Feed points as bump footprints on the M9 straps, M8 and M9 at 5.4 um over the whole block, and an M6 and M7 stack of its own on every macro.
     - sign-off IR drop per rail on the earlier grid: 8.9 % on VDD and 10.8 % on VSS at reorder slot macros, against 3 % (run record Second routed run); on the current grid sign-off's ir check passes on the routed database of the Third routed run (``fbfbf1d``): 2.27 % on VDD, worst at reorder slot macro 4 (101.8, 13.0 um), and 2.65 % on VSS, worst beside it (121.3, 4.3 um); 2.27 % and 2.66 % on the Fourth routed run (``08b8e9e``) and on the release database of the Fifth routed run (``85643b9``)
   * - 11
     - Sketch widths and the W bus width do not match the macros.
     - minor
     - Zones redrawn with true macro widths, W assembly in the store buffer.
     - floorplan check in CI (macro positions, orientations, grids, pin sides); the detailed route of the Second routed run met every macro pin except four, the first read data pin of each upper slot macro, which abuts the macro below it; with the stacked macros 0.288 um apart the detailed route of the Third routed run ended with no violation, and sign-off's drc and lvs checks pass on it (``fbfbf1d``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A core reset between a 64-byte store's header and its data flits makes the target take later requests as store data.
     - serious
     - A first bit in the head. Receivers drop body flits with no open packet and abandon an open packet at a new first flit. A store reaches memory only when complete. A packet cut by a reset is closed by the router (integration rule, found by the Murphi model of the messages).
     - bench ``reset_core``: truncated stores at the requester and at the target, cut after the header and after the first data flit; Murphi model of the messages
   * - 13
     - A ring reset clears the epoch while the core runs, so live responses are dropped, and both resets together reuse an epoch.
     - serious
     - The epoch is kept in the core domain, is never reset and advances at each core reset.
     - bench ``reset_ring`` and ``reset_both``
   * - 14
     - A node reset leaves other nodes' reads and writes outstanding for ever.
     - serious
     - Reads and writes time out with SLVERR, and the tag or entry is held for three more ticks so that no late response can reach a later request.
     - bench ``config`` (timeouts) and ``reset_ring`` (a remote node that never answers)
   * - 15
     - A read that fails its checks can be picked while its ORT write waits behind another read, and returns the previous user's ID.
     - serious
     - A tag is picked no sooner than the cycle after its ORT write, and a full write buffer takes the ORT ahead of the pick's read, so the write always lands first. The Murphi model of the pipeline found the buffer overflow that this rule also closes.
     - bench ``errors``: failing reads on idle IDs among streaming R beats; Murphi model of the pipeline; assertions in gab_tags
   * - 16
     - Credits granted as pulses at release are lost when the two ends leave reset at different times.
     - serious
     - Receivers grant credits once the bridge is open, at least 16 cycles after release, and both ends leave reset within 16 cycles of each other (integration rule).
     - bench ``reset_core``: the network model's ends released from 15 cycles before to 15 after the bridge, eight credits checked each way
   * - 17
     - Requests made just after a core reset carry the old epoch, because the epoch crossed from the ring domain late.
     - serious
     - The epoch is kept and advanced in the core domain at the release, and the bridge opens 16 cycles or more later, so no request leaves with the old value.
     - bench ``reset_core``: an access offered in the first cycle after release
