Runs
====

One row per run that decided something. Slack is at SS with 5 % OCV and the 35 ps
setup uncertainty unless the record says otherwise. Hold before the clock tree is
with ideal clocks. Overflow is the placer's density overflow in a placement row and the
router's overflow count in a global route row. Hold of the clock tree and global
route rows is at FF. Row grt-10 is the first global route, before repair, of a
variant of the fifth run's flow without the M7 reserve, which was not kept. Row
grt-11 is the first global route of the fifth run's tree with 5 % reserve on M5 to
M7, which was kept, and row eco-1 the ECO stage's try with routing on the fifth run's
routed database, before nets on critical paths were kept out of its repair; its
figures are the flow's extracted timing after the swaps. The hold of row final-9 is the
shift mode's at FF (the functional mode's read +3.0 ps), and row place-14 is a trial
branch that was not kept. Row eco-2 is the ECO stage of ``77277f4`` run on the ninth
run's routed database outside the flow, with the flow's extracted figures after the
swaps; its hold is the shift mode's at FF (the functional mode's +3.0 ps). From row
grt-20 on, the hold of a global route row is the worse of the two modes at FF, and
row final-10 gives the flow's extracted figures of the final stage, not sign-off's;
row sign-10 gives sign-off's on the same database. Row eco-3 is the ECO route stage's
clock balance and second pass on the tenth run's routed database outside the flow, with
the flow's extracted figures after the swaps; its hold is the worse mode's at FF.
Row place-17 is a trial placement of an intermediate merge of the fault mends that
was not kept. Rows grt-22 and grt-23 are first global routes of the twelfth run's tree,
before repair, with the clock nets on M6 and M7 and on M5 to M7, which were stopped,
and row grt-24 is the global route stage with the clock on M5 to M8, which put signal
nets on M8 and was not kept. Rows place-20 and cts-12 are the thirteenth run's
placement and tree with a routability-driven global placement, made before that
change was committed, and rows place-19 and cts-11 the same stages without it. Row
grt-25 is the first global route of that tree with 25 % of M4 in reserve, before
repair, which was stopped, and row grt-26 the global route stage with 15 %. Rows
place-21 and cts-13 are the fourteenth run's, from an empty build folder at 12
threads, the tree with a buffer on each first-level trunk run, rows grt-27 and
drt-12 the global and detailed route stages on that tree, and row final-14 the
flow's extracted figures of its final stage, not sign-off's. Row final-15 gives the
fifteenth run's final stage on the flow's extraction, and row sign-15 sign-off's
figures on the same database, with the area of cells and macros as sign-off counts it. Rows
final-16 and sign-16 are the sixteenth run's, a clean-checkout ``make signoff`` of
``d42552a`` whose every stage repeats the fifteenth run's figures; its database is
the one handed over.

========= ======= ============ ==== ====== ====== ====== ======== ===== ======== ==================
run       commit  stage        TAGS WNS ps TNS ns hold   overflow DRC   area um2 record
========= ======= ============ ==== ====== ====== ====== ======== ===== ======== ==================
synth-256 f0bf640 synthesis    256  .      .      .      .        .     34,437   First synthesis
synth-128 f0bf640 synthesis    128  .      .      .      .        .     28,654   First synthesis
place-1   f0bf640 placement    256  -611   -2,329 .      0.10     .     .        First placement
place-2a  5688387 placement    128  -50.1  -14.8  -7.6   0.099    .     32,280   Second placement
place-2b  cfe1637 placement    128  -200.1 -98.2  -7.3   0.098    .     31,710   Second placement
place-3   80e4735 placement    128  -3.6   -0.004 -6.5   0.099    .     31,947   Third placement
grt-0     99989a5 global route 128  .      .      .      17,514   .     .        First global route
place-4   da6764d placement    128  -275.6 -11.7  .      .        .     31,962   First global route
place-5   996f1e7 placement    128  -49.7  -0.08  .      .        .     31,935   First global route
cts-2     996f1e7 clock tree   128  -86.6  -5.1   -104   .        .     34,157   First global route
grt-1     2ded376 global route 128  -561   -1,062 -252   535      .     .        First global route
place-6   2b39c1e placement    128  -1.8   -0.004 .      .        .     31,917   First routed run
cts-3     2b39c1e clock tree   128  -20.1  -0.15  -95.9  .        .     34,159   First routed run
grt-2     2b39c1e global route 128  -473   -680   -211   518      .     34,159   First routed run
drt-1     2b39c1e detail route 128  .      .      .      .        113   .        First routed run
place-7   69fc0b3 placement    128  -12.2  -0.08  .      .        .     32,765   Second routed run
cts-4     69fc0b3 clock tree   128  -27.8  -0.27  -53.9  .        .     34,970   Second routed run
grt-3     69fc0b3 global route 128  -116.0 -11.9  -118.7 1        .     35,048   Second routed run
drt-2     69fc0b3 detail route 128  .      .      .      .        4     .        Second routed run
final-1   198bf3f final        128  -141.6 -38.7  -117.5 .        4     35,048   Second routed run
cts-5     3144a81 clock tree   128  -37.4  -0.51  3.6    .        .     33,871   Clock trunk
grt-4     3144a81 global route 128  -130.7 -26.7  -45.5  1        .     33,934   Clock trunk
place-8   6debd16 placement    128  -12.2  -0.08  .      .        .     32,963   Port electrical repair
place-9   e985ece placement    128  0.1    0.0    .      .        .     33,153   Third routed run
cts-6     e985ece clock tree   128  0.3    0.0    4.1    .        .     .        Third routed run
grt-5     e985ece global route 128  -520.0 -523.1 -94.6  13,441   .     .        Third routed run
place-10  3ee5d79 placement    128  -18.7  -0.06  .      .        .     32,927   Third routed run
cts-7     3ee5d79 clock tree   128  -38.0  -0.21  2.8    .        .     33,991   Third routed run
grt-6     7add151 global route 128  0.1    0.0    -49.7  30       .     .        Third routed run
grt-7     fa08219 global route 128  -79.4  -4.10  -49.7  30       .     .        Third routed run
drt-3     fa08219 detail route 128  .      .      .      .        0     .        Third routed run
final-2   fbfbf1d final        128  -60.4  -1.56  -65.3  .        0     34,298   Third routed run
grt-8     fd87b1e global route 128  -47.2  -0.12  -2.5   127      .     34,329   Fourth routed run
drt-4     fd87b1e detail route 128  .      .      .      .        0     .        Fourth routed run
final-3   08b8e9e final        128  -44.9  -0.42  -8.2   .        0     34,329   Fourth routed run
final-3r  07716b0 final        128  -44.9  -0.42  -8.2   .        0     34,329   Clean checkout run
place-11  b066fbc placement    128  -18.7  -0.06  .      .        .     32,930   Fifth routed run
cts-8     b066fbc clock tree   128  -38.0  -0.21  2.8    .        .     33,993   Fifth routed run
grt-9     b066fbc global route 128  -8.6   -0.009 2.3    123      .     34,888   Fifth routed run
grt-10    .       global route 128  -197.5 -60.6  -8.1   100      .     .        Fifth routed run
drt-5     b066fbc detail route 128  .      .      .      .        0     .        Fifth routed run
final-4   b066fbc final        128  0.1    0.0    -11.3  .        0     34,888   Fifth routed run
final-5   85643b9 final        128  0.1    0.0    -2.0   .        0     34,888   Fifth routed run
grt-11    .       global route 128  -67.3  -5.43  -16.3  0        .     .        Sixth routed run
eco-1     .       ECO          128  -18.9  -0.03  3.1    .        0     .        Sixth routed run
grt-12    14eb37b global route 128  17.6   0.0    0.7    0        .     34,795   Sixth routed run
drt-6     14eb37b detail route 128  .      .      .      .        0     .        Sixth routed run
final-6   cb481a5 final        128  0.02   0.0    2.9    .        0     34,826   Sixth routed run
place-12  2f49dcc placement    128  0.1    0.0    .      .        .     32,833   Bus plan misses
grt-13    2f49dcc global route 128  20.1   0.0    4.3    0        .     34,675   Bus plan misses
grt-14    b7790c0 global route 128  17.6   0.0    0.7    0        .     34,795   Seventh routed run
drt-7     b7790c0 detail route 128  .      .      .      .        0     .        Seventh routed run
final-7   452481b final        128  0.02   0.0    2.9    .        0     34,826   Seventh routed run
place-13  fbeefa4 placement    128  -0.4   -0.001 .      .        .     32,835   Eighth routed run
grt-15    fbeefa4 global route 128  -144.1 -16.1  4.5    0        .     34,730   Eighth routed run
grt-16    e243c84 global route 128  18.0   0.0    4.9    0        .     34,732   Eighth routed run
drt-8     e243c84 detail route 128  .      .      .      .        1,205 .        Eighth routed run
grt-17    604605e global route 128  18.3   0.0    5.0    0        .     34,749   Eighth routed run
grt-18    368821b global route 128  18.3   0.0    5.0    0        .     34,749   Ninth routed run
drt-9     368821b detail route 128  .      .      .      .        0     .        Ninth routed run
final-9   368821b final        128  -14.8  -0.077 -60.1  .        0     34,769   Ninth routed run
place-14  d28a7e1 placement    128  -980   -570.6 .      .        .     33,120   Ninth routed run
grt-19    c91dc5e global route 128  19.3   0.0    5.1    0        .     34,853   Ninth routed run
eco-2     77277f4 ECO          128  -16.3  -0.084 -35.3  .        0     .        Tenth routed run
grt-20    77277f4 global route 128  19.4   0.0    5.0    0        .     34,925   Tenth routed run
drt-10    77277f4 detail route 128  .      .      .      .        0     .        Tenth routed run
final-10  bbdd933 final        128  -19.3  -0.350 3.1    .        0     34,953   Tenth routed run
sign-10   bbdd933 sign-off     128  -19.3  -0.350 3.1    .        0     34,953   Tenth routed run
place-15  e2a1ef0 placement    128  -223.6 -51.3  .      .        .     33,139   Eleventh routed run
place-16  24772f7 placement    128  -95.1  -4.09  .      .        .     33,109   Eleventh routed run
cts-9     24772f7 clock tree   128  -92.1  -4.26  4.0    .        .     34,154   Eleventh routed run
grt-21    24772f7 global route 128  7.3    0.0    -2.2   0        .     35,094   Eleventh routed run
eco-3     cd32067 ECO          128  -21.0  -0.438 3.0    .        0     .        Eleventh routed run
place-17  .       placement    128  -73.0  -0.76  .      .        .     33,631   Directed fault runs
place-18  5e9705a placement    128  -33.5  -0.30  .      .        .     33,949   Twelfth routed run
cts-10    5e9705a clock tree   128  -2.8   -0.003 3.7    .        .     35,108   Twelfth routed run
grt-22    5e9705a global route 128  -351.4 -381.1 -119.2 125      .     .        Twelfth routed run
grt-23    ae471da global route 128  -430.4 -466.9 -206.6 38       .     .        Twelfth routed run
grt-24    1247bcd global route 128  20.4   0.0    -11.3  0        .     35,833   Twelfth routed run
place-19  beba0d9 placement    128  -3.1   -0.003 .      .        .     34,026   Thirteenth routed run
cts-11    beba0d9 clock tree   128  -13.0  -0.396 3.7    .        .     35,143   Thirteenth routed run
place-20  62b8222 placement    128  0.1    0.0    .      .        .     34,005   Thirteenth routed run
cts-12    62b8222 clock tree   128  -8.4   -0.040 4.5    .        .     35,080   Thirteenth routed run
grt-25    62b8222 global route 128  -288.9 -114.1 -69.7  61       .     .        Thirteenth routed run
grt-26    fc27743 global route 128  20.1   0.0    5.1    0        .     35,917   Thirteenth routed run
drt-11    fc27743 detail route 128  .      .      .      .        0     .        Thirteenth routed run
place-21  195fa66 placement    128  0.1    0.0    .      .        .     34,005   Fourteenth routed run
cts-13    a9514b8 clock tree   128  -5.9   -0.050 4.0    .        .     35,079   Fourteenth routed run
grt-27    a9514b8 global route 128  20.1   0.0    5.0    0        .     35,820   Fourteenth routed run
drt-12    a9514b8 detail route 128  .      .      .      .        0     .        Fourteenth routed run
final-14  a9514b8 final        128  1.6    0.0    3.0    .        0     35,834   Fourteenth routed run
final-15  29e58e7 final        128  1.6    0.0    3.0    .        0     35,834   Fifteenth routed run
sign-15   29e58e7 sign-off     128  1.6    0.0    3.0    .        0     35,631   Fifteenth routed run
final-16  d42552a final        128  1.6    0.0    3.0    .        0     35,834   Sixteenth routed run
sign-16   d42552a sign-off     128  1.6    0.0    3.0    .        0     35,631   Sixteenth routed run
========= ======= ============ ==== ====== ====== ====== ======== ===== ======== ==================
