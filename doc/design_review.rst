Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. A second review of the plan
against the requirements followed. Each finding below was shown with a failing
case. The table gives the fix and the bench run, test case or flow run that
covers it. Bench runs are named by their ``+test`` argument. Where a covering run
has not been made yet, the entry says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A core reset alone leaves the router holding credits for flits that the bridge drops, and a ready flop still at 1 accepts an AR in the first reset cycle.
     - serious a ` A t
     - The router's channel ends, the cluster's port nd the memory port are reset with `rst_core_n``. Readies and credit returns are NDed with the raw reset. Receivers grant heir credits only once the bridge is open.
     - bench ``reset_core``: core reset alone in mid-traffic with the network model's ends reset with it, no handshake completing during reset, an access offered in the first cycle after release
   * - 2
     - A response from before a core reset completes a new read that reuses the tag.
     - serious w
     - A 3-bit epoch in every flit head. Responses ith another epoch are dropped.
     - bench ``reset_core`` (responses still in the network after the reset are delivered and must be dropped); Murphi model of the messages
   * - 3
     - An atomic overtakes an earlier store to the same word at the target.
     - serious o e
     - Every memory write uses one AWID in arrival rder, and an atomic's read waits until every arlier write has its response.
     - bench ``atomics``: a store then an atomic to one word, with a memory model that reorders reads ahead of writes
   * - 4
     - Same-ID stores to one address complete out of order at the target.
     - serious o o
     - One AWID for all writes, issue in arrival rder, and the router keeps point-to-point rder (integration rule).
     - bench ``ordering``: same-ID stores to one address with the final value checked
   * - 5
     - Single-port reorder SRAMs and ORT make reads and writes collide, so R cannot stay busy.
     - serious t b
     - Reads win. A one-flit write-hold register at he reorder band and a one-entry ORT write uffer, each stalling its source when full.
     - bench ``workload``: ``load_bytes_per_kcycle`` with response flits of different tags interleaved; Murphi model of the pipeline
   * - 6
     - One request per cycle sustained, reads and writes 1:1, needs 508 tags and 508 store entries.
     - serious r
     - The request target is the port's acceptance   b ate over a burst of 192 requests.
     - ench ``workload``: ``requests_per_kcycle`` over the burst
   * - 7
     - A synchronous reset never reaches flops behind a closed clock gate.
     - serious r
     - A gated bank holds no state that needs a eset, or its gate enable includes the reset.
     - bench ``reset_both`` from a random point of traffic; four-state reset simulation (not run yet)
   * - 8
     - Clock insertion to the narrow ends exceeds 350 ps with RVT clock cells.
     - serious M
     - LVT or SLVT clock cells, a trunk on M6 and 7, the root at the middle of the north edge.
     - clock tree run with the insertion and skew script at every corner (not run yet)
   * - 9
     - The storage needs more flops than the scan plan and area hold.
     - serious t r s
     - Headers live in 16-deep queues until sent,    f he 64-entry tables keep only what the esponse needs. The outline follows the ynthesized area.
     - irst synthesis: flop count against the inventory; chain lengths (after stitching)
   * - 10
     - IR drop over the reorder field is at the 3 % limit.
     - minor s
     - Feed points as bump footprints on the M9      s traps, denser M8 and M9 over the field.
     - ign-off IR drop per rail (not run yet)
   * - 11
     - Sketch widths and the W bus width do not match the macros.
     - minor a
     - Zones redrawn with true macro widths, W ssembly in the store buffer.
     - floorplan check in CI (macro positions, orientations, pin sides)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - A core reset between a 64-byte store's header and its data flits makes the target take later requests as store data.
     - serious b o r
     - A ``first`` bit in the head. Receivers drop ody flits with no open packet and abandon an pen packet at a new first flit. A store eaches memory only when complete.
     - bench ``reset_core``: truncated store at the requester and at the target; Murphi model of the messages
   * - 13
     - A ring reset clears the epoch while the core runs, so live responses are dropped, and both resets together reuse an epoch.
     - serious n
     - The epoch is kept in the core domain, is ever reset and advances at each core reset.
     - bench ``reset_ring`` and ``reset_both``
   * - 14
     - A node reset leaves other nodes' reads and writes outstanding for ever.
     - serious t r
     - Reads and writes time out with SLVERR, and    b he tag or entry is held until no late esponse can arrive.
     - ench ``config`` (timeouts) and ``reset_ring`` (a remote node that never answers)
   * - 15
     - A read that fails its checks can be picked while its ORT write waits behind another read, and returns the previous user's ID.
     - serious a t t
     - A tag is picked no sooner than the cycle     be fter its ORT write, and a full write buffer akes the ORT ahead of the pick's read, so     o he write always lands before the read.
     - nch ``errors``; Murphi model of the pipeline, which also found the buffer verflow; assertion in gab_tags
   * - 16
     - Credits granted as pulses at release are lost when the two ends leave reset at different times.
     - serious o b o
     - Receivers grant credits once the bridge is    b pen, at least 16 cycles after release, and oth ends leave reset within 16 cycles of each ther (integration rule).
     - ench ``reset_core``
   * - 17
     - Requests made just after a core reset carry the old epoch, because the epoch crossed from the ring domain late.
     - serious d 1 w
     - The epoch is kept and advanced in the core omain at the release, and the bridge opens 6 cycles or more later, so no request leaves ith the old value.
     - bench ``reset_core``: an access offered in the first cycle after release
