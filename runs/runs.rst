Runs
====

One row per run that decided something. Slack is at SS with 5 % OCV and the 35 ps
setup uncertainty unless the record says otherwise. Hold before the clock tree is
with ideal clocks.

========== ========= ============ ====== ======== ======== ===== ======== === ========== ==========================
run        commit    stage        TAGS   WNS ps   TNS ns   hold  overflow DRC area um2   record
========== ========= ============ ====== ======== ======== ===== ======== === ========== ==========================
synth-256  f0bf640   synthesis    256    .        .        .     .        .   34,437     First synthesis
synth-128  f0bf640   synthesis    128    .        .        .     .        .   28,654     First synthesis
place-1    f0bf640   placement    256    -611     -2,329   .     0.10     .   .          First placement
place-2a   5688387   placement    128    -50.1    -14.8    -7.6  0.099    .   32,280     Second placement
place-2b   cfe1637   placement    128    -200.1   -98.2    -7.3  0.098    .   31,710     Second placement
place-3    80e4735   placement    128    -3.6     -0.004   -6.5  0.099    .   31,947     Third placement
========== ========= ============ ====== ======== ======== ===== ======== === ========== ==========================
