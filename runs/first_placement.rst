First placement
===============

The RTL at commit ``f0bf640`` (TAGS = 256, before the choice of 128) was taken
through the project's floorplan, power grid, scan swap and placement stages at 8
threads. The core came out at 547.6 x 133.7 um (die 551.9 x 138.0 um, 4:1) from
the synthesized area at 48 % utilization. Global placement was wirelength driven,
because timing-driven placement was still in its virtual repair after ten
minutes. Overflow at the end of global placement was 0.10, and utilization after
legalization 52.7 %.

Placed timing at SS missed the target of -56 ps by far: WNS -611 ps, TNS -2,329
ns. The worst paths, from the placed report:

::

  u_tags.successor_tag[26][7]$_DFFE_PP_/D            -610.68 (VIOLATED)
  u_store_buffer.entry_available$_SDFF_PN0_/D         -287.29 (VIOLATED)
  u_cpu_port.w_ready_q$_SDFF_PN0_/D                   -142.64 (VIOLATED)
  u_tags.complete[171]$_SDFFE_PP0P_/D                 -107.11 (VIOLATED)

Three causes were read from the paths and fixed in the RTL:

- The successor link of a new read was written in the cycle in which the ID's
  tail was read: two chained 256-way multiplexers and a decode into 256 x 9 flops.
  The tail read and the link write are now in separate cycles.
- The transfer from the ring domain was used by core logic in the cycle of its
  arrival (``dst_data`` to the segment write and the translation's ready). The
  core control unit now registers the segment write first.
- The raw ``rst_core_n`` took part in the CPU port's internal handshake, so it
  reached register inputs. It now gates only the port readies. At an edge where it
  is low the synchronized reset clears the skid state anyway.

The paths into ``complete`` and ``error`` start at the raw reset, which reaches
the whole core through the reset synchronizer's clear arc under the one-period
bound. They are taken up again in the next placement.
