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

== ======================================== ======== ============================================== ==========================================
#  failing case                             severity fix                                            covered by
== ======================================== ======== ============================================== ==========================================
1  A core reset alone leaves the router     serious  The router's channel ends, the cluster's port  bench ``reset_core``: core reset alone in
   holding credits for flits that the               and the memory port are reset with              mid-traffic with the network model's ends
   bridge drops, and a ready flop still at          ``rst_core_n``. Readies and credit returns are  reset with it, no handshake completing
   1 accepts an AR in the first reset cycle.        ANDed with the raw reset. Receivers grant       during reset, an access offered in the
                                                    their credits only once the bridge is open.     first cycle after release
2  A response from before a core reset      serious  A 3-bit epoch in every flit head. Responses    bench ``reset_core`` (responses still in
   completes a new read that reuses the             with another epoch are dropped.                 the network after the reset are delivered
   tag.                                                                                             and must be dropped); Murphi model of the
                                                                                                    messages
3  An atomic overtakes an earlier store to  serious  Every memory write uses one AWID in arrival    bench ``atomics``: a store then an atomic
   the same word at the target.                     order, and an atomic's read waits until every   to one word, with a memory model that
                                                    earlier write has its response.                 reorders reads ahead of writes
4  Same-ID stores to one address complete   serious  One AWID for all writes, issue in arrival      bench ``ordering``: same-ID stores to one
   out of order at the target.                      order, and the router keeps point-to-point      address with the final value checked
                                                    order (integration rule).
5  Single-port reorder SRAMs and ORT make   serious  Reads win. A one-flit write-hold register at   bench ``workload``:
   reads and writes collide, so R cannot            the reorder band and a one-entry ORT write      ``load_bytes_per_kcycle`` with response
   stay busy.                                       buffer, each stalling its source when full.     flits of different tags interleaved;
                                                                                                    Murphi model of the pipeline
6  One request per cycle sustained, reads   serious  The request target is the port's acceptance   bench ``workload``:
   and writes 1:1, needs 508 tags and 508           rate over a burst of 192 requests.              ``requests_per_kcycle`` over the burst
   store entries.
7  A synchronous reset never reaches flops  serious  A gated bank holds no state that needs a       bench ``reset_both`` from a random point of
   behind a closed clock gate.                      reset, or its gate enable includes the reset.   traffic; four-state reset simulation (not
                                                                                                    run yet)
8  Clock insertion to the narrow ends       serious  LVT or SLVT clock cells, a trunk on M6 and     clock tree run with the insertion and skew
   exceeds 350 ps with RVT clock cells.             M7, the root at the middle of the north edge.   script at every corner (not run yet)
9  The storage needs more flops than the    serious  Headers live in 16-deep queues until sent,    first synthesis: flop count against the
   scan plan and area hold.                         the 64-entry tables keep only what the          inventory; chain lengths (after stitching)
                                                    response needs. The outline follows the
                                                    synthesized area.
10 IR drop over the reorder field is at     minor    Feed points as bump footprints on the M9      sign-off IR drop per rail (not run yet)
   the 3 % limit.                                   straps, denser M8 and M9 over the field.
11 Sketch widths and the W bus width do     minor    Zones redrawn with true macro widths, W        floorplan check in CI (macro positions,
   not match the macros.                            assembly in the store buffer.                   orientations, pin sides)
== ======================================== ======== ============================================== ==========================================

Second review
-------------

== ======================================== ======== ============================================== ==========================================
#  failing case                             severity fix                                            covered by
== ======================================== ======== ============================================== ==========================================
12 A core reset between a 64-byte store's   serious  A ``first`` bit in the head. Receivers drop    bench ``reset_core``: truncated store at
   header and its data flits makes the              body flits with no open packet and abandon an   the requester and at the target; Murphi
   target take later requests as store              open packet at a new first flit. A store        model of the messages
   data.                                            reaches memory only when complete.
13 A ring reset clears the epoch while the  serious  The epoch is kept in the core domain, is       bench ``reset_ring`` and ``reset_both``
   core runs, so live responses are                 never reset and advances at each core reset.
   dropped, and both resets together reuse
   an epoch.
14 A node reset leaves other nodes' reads   serious  Reads and writes time out with SLVERR, and    bench ``config`` (timeouts) and
   and writes outstanding for ever.                 the tag or entry is held until no late          ``reset_ring`` (a remote node that never
                                                    response can arrive.                            answers)
15 A read that fails its checks can be      serious  A tag is picked no sooner than the cycle     bench ``errors``; Murphi model of the
   picked while its ORT write waits behind          after its ORT write, and a full write buffer    pipeline, which also found the buffer
   another read, and returns the previous           takes the ORT ahead of the pick's read, so     overflow; assertion in gab_tags
   user's ID.                                       the write always lands before the read.
16 Credits granted as pulses at release are serious  Receivers grant credits once the bridge is    bench ``reset_core``
   lost when the two ends leave reset at            open, at least 16 cycles after release, and
   different times.                                 both ends leave reset within 16 cycles of each
                                                    other (integration rule).
17 Requests made just after a core reset    serious  The epoch is kept and advanced in the core     bench ``reset_core``: an access offered in
   carry the old epoch, because the epoch           domain at the release, and the bridge opens     the first cycle after release
   crossed from the ring domain late.               16 cycles or more later, so no request leaves
                                                    with the old value.
== ======================================== ======== ============================================== ==========================================
