Third placement
===============

The RTL at commit ``80e4735`` was taken from a clean clone through the CI path
(``.ci/run``: bench, synthesis, floorplan, power grid, scan swap, global placement,
the floorplan check and early sign-off) and then through the timing-repair stage
(``make -f flow/flow.mk place``), at 8 threads. It carries the RTL fixes that the
second placement called for:

- a reset register for each inner unit behind the core reset synchronizer, with
  the units that drive port valids left on the synchronizer itself;
- the tag unit takes the allocation and the timeout tick into registers before
  they fan out to the 128 tags;
- the target's queue heads and completions are registered, and ``mem_wready``
  reaches only the write buffer's valid bits.

Placed timing at SS, with 5 % OCV and the 35 ps setup uncertainty, meets the
placement target of -56 ps. The one endpoint still short is the chip enable of a
response data macro, whose path crosses the target's read bookkeeping and about
200 ps of repeated wire::

  u_target.u_sram_response_0.u_macro/ce_in (fakeram7_64x256)  1026.00 1029.57  -3.57 (VIOLATED)
  u_cpu_port.w_ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)       1052.00 1051.56   0.43 (MET)
  u_target.u_response.arrived_0[0]$_DFF_P_/D                   1020.26 1019.52   0.74 (MET)

==================================== ================== ================== ==================
figure (SS, 5 % OCV, ideal clocks)   ``5688387``        ``cfe1637``        ``80e4735``
==================================== ================== ================== ==================
WNS after placement                  -50.1 ps           -200.1 ps          -3.6 ps
TNS after placement                  -14.8 ns           -98.2 ns           -0.004 ns
worst hold (clocks ideal)            -7.6 ps            -7.3 ps            -6.5 ps
overflow, end of global placement    0.099              0.098              0.099
design area, utilization             32,280 um2, 52 %   31,710 um2, 53 %   31,947 um2, 53 %
==================================== ================== ================== ==================

The repair stage needed only 21 buffers and 153 resizes here, against 268 buffers
and 3,155 resizes at ``5688387``, because the long paths were removed in the RTL
rather than by sizing. Hold is left for the stage after the clock tree. The CI
path took 13 minutes from a clean clone, bench included.

The excerpts in runs/place (the 20 worst endpoints, the worst path, the picture)
come from this run. The global-route congestion figures there are from the
``cfe1637`` placement: no overflow on any layer, at most 36 % use on M2.
