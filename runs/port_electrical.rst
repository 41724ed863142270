Port electrical repair
======================

The first sign-off run on a routed database (commit ``198bf3f``) failed its
electrical check on two counts. At SS, 646 pins were over the 320 ps slew limit of
the Liberty (66 at TT, 54 at FF), and 79 ports met logic with no buffer in between
(``cpu_arready``, ``cpu_awready``, ``cpu_awvalid``, ``cpu_bready``, ``cpu_rready``
and 74 more). The worst slews were all on the inputs of the buffers that drive
constant outputs::

  _181401_/A    0.320000    4.006107   -3.686107 (VIOLATED)    noc_rqo_head[16]
  _181366_/A    0.320000    3.909448   -3.589448 (VIOLATED)
  _181375_/A    0.320000    3.762673   -3.442673 (VIOLATED)
  _159726_/A1   0.320000    0.723486   -0.403486 (VIOLATED)    first ordinary net

Cause
-----

Synthesis ties every constant of the block to one TIELOx1 and one TIEHIx1 cell.
After scan stitching the TIELO net had 77 loads (39 port buffers and 38 write data
pins of one slot macro) and the TIEHI net 13 (7 port buffers and the set and data
pins of a reset synchronizer). Global placement left the TIELO cell at the
north-west corner and the TIEHI cell under the north edge, so each net ran to
constant outputs on the south and east edges as well. A tie cell has almost no
drive, and its net reached 5.7 ns of slew in the placement estimate. The
electrical repair of the place stage did not bring it under the limit.

No stage inserted port buffers. Synthesis leaves a buffer on only a few ports, and
at the placed stage 1,205 ports met logic or a register directly. The buffers that
repair and hold fixing add later covered all but 79 of them by the routed stage.

Fix
---

The place stage (``flow/place.tcl``) now runs three steps ahead of its electrical
repair:

- The buffer of each of the 46 constant outputs is moved onto its pin, and
  ``repair_tie_fanout`` then gives every load of a tie net a tie cell of its own,
  0.5 um from the pin. The 2 tie cells become 90.
- ``buffer_ports -inputs -outputs`` puts a BUFx2 at every switching port (1,187
  inputs and 1,183 outputs). Under the functional case analysis it skips the
  clocks, ``scan_en`` and ``scan_mode``, which keep their nets, so the scan enable
  tree is still built by ``repair_design`` as before.
- The 31 ``scan_out`` ports are constant under the same case analysis (the output
  gate takes ``scan_en``), so ``buffer_ports`` skips them too. They switch in shift
  mode and get a BUFx2 each by a database edit, because ``insert_buffer`` ended in
  a segmentation fault on these nets.

Ports were counted with a script in the build folder. A port counts as unbuffered
when its net touches any cell other than a buffer or an inverter. The clocks,
``scan_en`` and ``scan_mode`` are left out because they are constant in both modes.
On the routed database of ``198bf3f`` this count gives 79, the same as sign-off.

Results
-------

The place stage was run from the stitched database of ``198bf3f`` at 4 threads.
Slew is from ``report_check_types -max_slew`` at SS after
``estimate_parasitics -placement``, with ``constraints/func.sdc``.

=============================================== ===================== =====================
figure (SS, placement estimate)                 ``198bf3f``           with port repair
=============================================== ===================== =====================
tie cells                                       2                     90
largest tie net                                 77 loads              1 load
worst slew on a tie net                         5,741 ps              44 ps
worst slew on a port net                        416 ps                135 ps
pins over the 320 ps limit                      175                   45
ports meeting logic (own count)                 1,205                 0
farthest cell on a port net, median and maximum 40.5 um, 265.8 um     6.6 um, 64.8 um
WNS, TNS                                        -12.2 ps, -79.8 ps    -12.2 ps, -79.8 ps
design area                                     32,765 um2            32,963 um2
place stage run time                            13 minutes            13 minutes, 4 threads
=============================================== ===================== =====================

The 45 pins still over the limit are on ordinary nets (``_159726_/A1`` at 583 ps is
the worst), the same that head the list of ordinary nets at the routed stage. Before
the repair the worst port net was that of the ``scan_out[0]`` output gate. Placed
WNS is unchanged, because the worst endpoint lies in the store buffer. The slack of
the reset-gated credit outputs fell from 122 ps to 93 ps (``noc_rqi_credit``), and
no other port path came near the worst endpoints. The floorplan check, which traces
every scan chain through the added buffers, and the bus plan check (register groups,
25 of 25) pass on the new placement.

Not checked
-----------

The figures above are placement estimates at SS in the functional mode. Slew at TT
and FF, the shift mode and the routed slew were not measured. The clock tree,
routing, the scan shift simulation and sign-off were not run on this placement, so
whether the 79 ports pass and the tie slews stay below the limit will be known only
from sign-off on the next routed database. The ordinary nets that were over the
limit at the routed stage (0.3 to 0.72 ns) were not addressed here. The port buffers
of the 297-bit buses stand densely along the east edge, and legalization moved some
of them up to 57 um from their pins.
