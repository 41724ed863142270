Runs
====

One row per run that decided something. Slack is at SS with 5 % OCV and the 35 ps
setup uncertainty unless the record says otherwise.

========== ========= ============ ====== ======== ======== ===== ======== === ========== ==========================
run        commit    stage        TAGS   WNS ps   TNS ns   hold  overflow DRC area um2   record
========== ========= ============ ====== ======== ======== ===== ======== === ========== ==========================
synth-256  f0bf640   synthesis    256    .        .        .     .        .   34,437     First synthesis
synth-128  f0bf640   synthesis    128    .        .        .     .        .   28,654     First synthesis
place-1    f0bf640   placement    256    -611     -2,329   .     0.10     .   .          First placement
========== ========= ============ ====== ======== ======== ===== ======== === ========== ==========================
