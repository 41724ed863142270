Directed fault runs
===================

Four faults of the RTL at ``221d7c5`` were shown by directed simulations at the
ports. Each now has a run of its own in the testbench, written from the interface
and not from the RTL. On the RTL at ``221d7c5`` each run failed for its fault and
the twelve older runs passed (``signoff run --only lock,design,bench``):

====================== ============================================================
run                    failure at ``221d7c5``
====================== ============================================================
timeout_credit_wait    tag 8 taken again 13 cycles after the READ flit of its
                       timed-out read (ID 14) left, while a response to that flit
                       can still arrive
store_entry_hold       ``cpu_awready`` held at 0 for 64 cycles with an AW offered and
                       40 writes outstanding, one store entry in its timeout hold
reset_config_phase     the first request after both resets left with src 5a3,
                       expected 000 (ring reset 1 cycle before the core release,
                       4 ring cycles long; bridge open 19 cycles after the release)
write_rate             64 single-beat writes offered in every cycle were taken in
                       112 cycles, expected 64
====================== ============================================================

The bench allows twelve runs, so four pairs of the older tests now share a run,
each test of a pair starting from its own power-up.

Causes and mends
----------------

A read or write that timed out while its flit waited for a ``noc_rqo`` credit had
its hold counted from the timeout, so its flit could leave after the tag or entry
was free and taken again, and the old response then completed the new request.
``gab_tags`` (``1c70d45``) and ``gab_store_buffer`` (``8e0a322``) now watch the
flits that leave on ``noc_rqo`` and count the hold from the later of the timeout and
the request's last flit.

The store buffer took entries strictly in turn, and its B order walked the same
order, so one entry in its hold stopped every later write. A write now takes the
lowest free entry, found a cycle ahead, and B order is kept by a queue of entry
numbers (``47ebfa6``).

``gab_core_ctrl`` asked for its configuration while the core was still in reset,
so a ring reset in the last core cycles of the core reset left the core's
synchronizer showing the transfer from before it. The request now rises from a
register after the release, and a transfer already up at the release is marked
stale and dropped (``4f07ca5``).

Single-beat writes were held to one per two cycles by three causes: the sender
waited while a completed write used the store data macro that it would read
(``8332363``: the read wins and the write waits in a hold register), the B output
register took a B only when empty (``cfdc229``: two entries), and the AR/AW turn
flipped at every offered cycle whether the request was taken or not (``b8a23a5``:
translation picks among requests that can be taken and passes the turn at a take).

With the two-entry B buffer the store buffer freed an entry when the port took its
B, before the CPU had it, and the ordering run caught an entry taken again while its
write was outstanding::

    BENCH FAIL store entry 19 reused while its write is outstanding (clk_core cycle 12449)

The port now reports each B handshake with its entry, and the entry is freed only
then (``1385007``).

Results
-------

All sixteen tests pass on ``b8a23a5`` in their twelve runs. Figures from the
workload run:

===================================== ============= =============
figure                                ``221d7c5``   ``b8a23a5``
===================================== ============= =============
single-beat writes per kcycle (64)    571           1,000
single-beat reads per kcycle (128)    1,000         1,000
requests per kcycle (192-request mix) 1,000         1,000
load bytes per kcycle                 8,055         8,055
read request, read response cycles    5, 6          5, 6
===================================== ============= =============

A placement of an intermediate merge (all mends but the turn and the B handshake)
read -73.0 ps at ``entry_available``, at the end of the store buffer's send loop::

    u_store_buffer.entry_available$_SDFF_PN0_/D   1031.51 1104.53  -73.02 (VIOLATED)

The path ran from the send pointer through the flit merge's ready at x 392 um and
the header queue's count to ``entry_available``, which the placer put at x 87 um
beside the CPU port. Since ``ee04374`` the header queue's room is judged without
the cycle's send.

A fifth fault, present at ``221d7c5`` too, came from runs of the same causes: a
STORE64 accepted with no ``noc_rqo`` credit left got no B at its third tick, and
neither did any write behind it, until the router returned credits. The store buffer
gave a B only to an entry whose header the sender had popped, and the sender pops a
STORE64 at its last flit, which with no credit does not fit in the flit output
buffer. A B that simply passed the pop would leave ahead of the write's last beat,
with the ID of the entry's previous write, when the write times out as it takes its
entry, so the mend waits for the last beat instead. Each entry now keeps a bit from its last W beat, and a done
entry gives its B once that bit is set (``beba0d9``). The bench, coverage and the
mutant bars pass on it (27 of 30, 20 of 20, the same three survivors). The run
``store64_credit_wait`` (``4d5d196``, chained to ``timeout_credit_wait``) holds the
eight credits for 1,000 cycles behind eight reads and checks each write's SLVERR B
within three ticks and 7 cycles of its acceptance, in AW order. With the store buffer
of ``f7fecd2`` it fails::

    BENCH FAIL write ID 78 whose store flits wait for a noc_rqo credit had no B 1000 cycles after acceptance, bound 775 (Interface, Timeouts) (clk_core cycle 4610)

and the whole bench with it passes at ``4d5d196``, with coverage at 100 %. The mutants
were not run again with the new test.

Not run here: the gate-level bench and layout beyond placement of these changes;
they follow in the twelfth routed run.
