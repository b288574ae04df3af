.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

Every flow run that decided something is listed below, failed ones too. Times
are slow-corner figures (SS, 0.63 V, 100 C) with 5% derates, 35 ps setup
uncertainty, scan flops and clock gates in. Placement figures use ideal
clocks. Hold is given once a clock tree exists. A dash means the stage did
not produce the figure. Each run with a record has its own file in this
folder.

====  ==========  ===========  ========  ========  =========  =========  ========  ====  ===========  ===================================
Run   Level       Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow   Cells     DRC   Area (um2)   Record
====  ==========  ===========  ========  ========  =========  =========  ========  ====  ===========  ===================================
1     crux_tile   synthesis    --        --        --         --         82,230    --    9,560        ``01_tile_synthesis.rst``
2     crux_tile   synthesis    --        --        --         --         59,840    --    7,430        ``01_tile_synthesis.rst``
3     crux_tile   synthesis    --        --        --         --         49,868    --    6,370        ``01_tile_synthesis.rst``
4     crux_tile   placement    +93.4     0         --         --         49,951    --    6,806        ``02_tile_placement.rst``
5     crux_ssr    placement    -172.0    -933.9    --         --         71,794    --    11,417       ``03_top_placement.rst``
6     crux_ssr    placement    +0.5      0         --         --         64,421    --    10,054       ``04_top_placement_per_column.rst``
7     crux_tile   clock tree   +47.4     0         +4.7       --         53,471    --    7,257        ``crux_tile_backend_01.rst``
8     crux_tile   glob. route  +40.3     0         +6.0       0          55,119    --    7,426        ``crux_tile_backend_02.rst``
9     crux_tile   routed       +50.4     0         -2.2       0          --        0     --           ``crux_tile_backend_03.rst``
10    crux_tile   sign-off     +10.4     0         +0.5       0          55,119    0     7,426        ``crux_tile_backend_04.rst``
11    crux_tile   clock tree   +35.4     0         +5.9       --         53,980    --    7,330        ``crux_tile_backend_05.rst``
12    crux_tile   clock tree   +14.6     0         +5.9       --         53,345    --    7,266        ``crux_tile_backend_05.rst``
13    crux_tile   sign-off     +34.0     0         +4.1       0          56,330    0     7,544        ``crux_tile_backend_05.rst``
14    crux_ssr    glob. route  -37.0     -146.1    -10.4      77,699     80,343    --    12,023       ``crux_ssr_backend_01.rst``
15    crux_ssr    glob. route  -204.2    -1,617.9  -3.9       15,083     78,827    --    11,870       ``crux_ssr_backend_01.rst``
16    crux_ssr    glob. route  -66.9     -489.3    +11.3      0          75,920    --    11,212       ``crux_ssr_backend_02.rst``
17    crux_ssr    det. route   -28.0     -165.4    +14.7      0          72,683    659   10,938       ``crux_ssr_backend_02.rst``
18    crux_ssr    det. route   -28.0     -165.4    +14.7      0          72,683    1632  10,938       ``crux_ssr_backend_03.rst``
19    crux_ssr    routed       +7.2      0         -12.5      0          71,703    0     10,838       ``crux_ssr_backend_03.rst``
20    crux_tile   sign-off     +34.0     0         +4.1       0          56,330    0     7,544        ``crux_ssr_backend_04.rst``
21    crux_ssr    routed       -18.9     -209.0    -41.9      0          71,687    0     10,847       ``crux_ssr_backend_04.rst``
22    crux_tile   sign-off     +51.9     0         -2.7       0          56,615    0     7,570        ``crux_ssr_backend_05.rst``
22    crux_ssr    GDS          -30.0     -31.0     -37.0      0          70,013    0     10,619       ``crux_ssr_backend_05.rst``
22    crux_ssr    sign-off     -30.0     -30.0     -32.5      0          70,013    0     10,434       ``crux_ssr_backend_06.rst``
23    crux_tile   sign-off     +56.2     0         +2.3       0          56,570    0     7,566        ``crux_ssr_backend_06.rst``
23    crux_ssr    clock tree   -124.3    -268.0    +5.6       --         67,987    --    10,420       ``crux_ssr_backend_06.rst``
24    crux_tile   sign-off     +24.6     0         +3.7       0          56,580    0     7,571        ``crux_ssr_backend_07.rst``
24    crux_ssr    clock tree   -6.7      -6.7      +6.0       --         68,629    --    10,486       ``crux_ssr_backend_07.rst``
24    crux_ssr    glob. route  -12.2     -12.9     +15.0      0          71,095    --    10,746       ``crux_ssr_backend_07.rst``
24    crux_ssr    det. route   -27.4     -80.6     -28.7      0          71,095    0     10,746       ``crux_ssr_backend_07.rst``
24    crux_ssr    sign-off     -27.4     -27.4     -26.0      0          71,095    0     10,561       ``crux_ssr_backend_08.rst``
24    crux_ssr    ECO          -17.4     -101.2    -15.3      0          71,211    0     10,758       ``crux_ssr_backend_08.rst``
24    crux_ssr    sign-off     -10.6     -22.1     -12.8      0          71,211    --    10,758       ``crux_ssr_backend_08.rst``
25    crux_ssr    ECO          -6.9      -18.5     -24.3      --         71,382    0     10,787       ``crux_ssr_backend_09.rst``
25    crux_ssr    sign-off     -0.04     -0.04     -18.9      0          71,382    0     10,602       ``crux_ssr_backend_09.rst``
26    crux_ssr    ECO          -2.1      -2.1      -0.7       --         71,409    0     10,794       ``crux_ssr_backend_10.rst``
26    crux_ssr    sign-off     +6.0      0         +5.3       0          71,409    0     10,609       ``crux_ssr_backend_10.rst``
27    crux_ssr    ECO          --        --        --         --         --        40    --           ``crux_ssr_backend_10.rst``
28    crux_ssr    ECO          -2.1      -2.1      -0.7       --         71,411    0     10,794       ``crux_ssr_backend_11.rst``
28    crux_ssr    sign-off     +7.4      0         +5.0       0          71,411    0     10,609       ``crux_ssr_backend_11.rst``
29    crux_tile   sign-off     +24.6     0         +3.7       0          56,580    0     7,571        ``crux_ssr_backend_12.rst``
29    crux_ssr    clock tree   +0.5      0         +5.4       --         69,745    --    10,606       ``crux_ssr_backend_12.rst``
29    crux_ssr    glob. route  -26.7     -47.8     +11.9      0          72,281    --    10,868       ``crux_ssr_backend_12.rst``
29    crux_ssr    det. route   -1.6      -1.6      -26.0      0          72,281    0     10,868       ``crux_ssr_backend_12.rst``
30    crux_ssr    ECO route    --        --        --         --         --        1730  --           ``crux_ssr_backend_13.rst``
31    crux_tile   sign-off     +24.6     0         +3.7       0          56,580    0     7,571        ``crux_ssr_backend_13.rst``
31    crux_ssr    det. route   -1.6      -1.6      -26.0      0          72,281    0     10,868       ``crux_ssr_backend_13.rst``
31    crux_ssr    ECO route    --        --        --         --         --        78    --           ``crux_ssr_backend_13.rst``
31    crux_ssr    ECO route    --        --        --         --         --        0     --           ``crux_ssr_backend_13.rst``
31    crux_ssr    finish       +7.6      0         +6.7       --         72,417    0     10,888       ``crux_ssr_backend_13.rst``
32    crux_ssr    finish       +20.6     0         -0.4       --         72,428    0     10,889       ``crux_ssr_backend_14.rst``
32    crux_ssr    ECO          +16.8     0         +2.3       --         72,428    0     10,890       ``crux_ssr_backend_14.rst``
32    crux_ssr    ECO          +16.6     0         +5.9       --         72,439    0     10,890       ``crux_ssr_backend_14.rst``
32    crux_ssr    finish       +18.1     0         +5.9       --         72,439    0     10,890       ``crux_ssr_backend_14.rst``
32    crux_ssr    sign-off     +18.1     0         +5.9       0          72,439    0     10,705       ``crux_ssr_backend_14.rst``
====  ==========  ===========  ========  ========  =========  =========  ========  ====  ===========  ===================================

Runs 7 to 10 are the partition's back end. Run 9's hold is the flow's own
figure, and run 10's figures are sign-off's on the final layout, after a
second global route with a 15 ps hold margin. Run 10's full sign-off run
failed on clock-pin slew, mutants, the rtl proof, constant outputs and the
missing record row, which ``signoff/pending`` lists.

Runs 3, 4 and 7 to 10 used the partition RTL of commit d2c3e1f, and run 6
the top RTL of commit b16bacf. Runs 11 to 15 used the RTL of commit
2937603, from which the RTL is frozen; runs 11 and 12 were stopped when the
synthesis script changed under them. Runs 14 and 15 reached the clock tree
and a global route that did not converge: their figures are the tree's, and
the overflow is the first global pass's. Neither is routed. Runs 16 and 17
have the taller spine and the new scan order; their figures are those after
global route and its repair, and run 16 was stopped in detailed routing.
Run 17's detailed route reached the stage's time limit of 9,000 s in its
tenth iteration, with 659 router violations left after the ninth, and saved
no database; its DRC figure is the router's count.

Run 18 repeated run 17's detailed route from its global route, with a DRC
report every other iteration, and was stopped in its fifth iteration once
the report had shown where the M3 shorts lay; its DRC figure is the
router's count after the fourth. Run 19 has the four-cut supply stacks
(commit 3a858e0) and was built from the power grid on; its figures are the
flow's own on the routed database (route.figures and the hold report), its
DRC figure the router's. Its ECO stage stopped with DRT-1231, so its final
database is the routed one; its sign-off figures are in
``crux_ssr_backend_03.rst``.

Run 20 rebuilt the partition from the committed flow on a new machine
(commit 1039a24); its sign-off figures equal run 13's. Run 21 is the top
with the strap mesh (commit 1d0bad4), built from synthesis on; its figures
are the flow's own on the routed database, and its ECO and sign-off figures
are in ``crux_ssr_backend_04.rst``.

Run 22 rebuilt both levels from synthesis on a new machine (commit
2e7618d); the partition's figures are sign-off's, the top's the flow's own
on the routed database (route.figures and the stage log), its DRC figure
the router's. The top's finish stage started after the flow changes that
run 22's trials led to were committed. The top's sign-off run on run 22 is
in ``crux_ssr_backend_06.rst``.

Run 22's top sign-off row holds sign-off's figures (TNS is the sum over its
one failing setup endpoint; cell area leaves out the partitions). Run 23 is
the partition rebuilt from its clock tree on with the flow of commit
c069327, in a separate checkout with its own build folder, and the top on
it from synthesis; the partition's figures are from its unrecorded
sign-off run there (lock not applicable), the top's the flow's own.

Run 24 is the partition rebuilt from its clock tree with the flow of
commit 7f66a22 (latency balancing after the SRAM clock pins are attached)
and recorded with sign-off's figures, and the top on it from its floorplan
with the partitions' clock trunks of commit 484b72f; the top's figures are
the flow's own. Its first sign-off row is the routed top finished without
an ECO (sign-off's figures; TNS is the sum over its one failing setup
endpoint); its ECO row is the flow's own on the ECO's extraction, with the
ECO stages of commit 2959d9f. The sign-off row after its ECO row gives
sign-off's slack from a partial run (slack, clocks and electrical) on the
ECO's layout; the full run found one short in its lvs check and was
stopped, and the row's area is the flow's.

Run 25 is run 24's routed top with the ECO stages of commit 5192137 (held
copies with the router's patches, repair margins, two clock pins moved,
route in rounds). Its ECO row is the flow's own on the ECO's extraction
(whose hold figure starts from another port-budget reference than
sign-off's); its sign-off row is the full recorded run on the finished
layout (TNS is the sum over its one failing setup endpoint).

Run 26 is run 25's routed top with a second ECO round (stages of commit
87d693f), which starts from run 25's routed result and its extraction.
Its ECO row is the flow's own on the round's extraction; its sign-off row
is the full recorded run on the finished layout. Run 27 is a third round
on run 26's result (commit a6ce7d1), whose route stopped with 40
violations left; its DRC figure is the router's count.

Run 28 is a third, targeted round on run 26's routed result (stages of
commit 28e3689: one buffer moved, two repeaters, no repair), with the
finish, GDS and a full recorded sign-off. Its ECO row is the flow's own on
the round's extraction, which reads the SDC after placement estimates as
in run 26; its sign-off row is the full recorded run.

Run 29 rebuilt the partition from run 24's sources, with the same layout
and sign-off figures, and the top from commit 218840b (register port
carried out once across resets, new supply grid, slew limit on the
partitions' pins, LVT balancing cells). Its top rows are the flow's own.

Run 30 tried the ECO route's later rounds on run 29's layout, each in a
new session, with every net over the named nets' cells routed again; its
DRC figure is the router's count after the third pass of its second
round, where it was stopped. Run 31 rebuilt both levels from a clean build folder on commit
7430ede (RTL of be670f4, whose netlist is run 29's): the partition's row
is its recorded sign-off, the top's detailed route equals run 29's, and
its first ECO route row gives the router's count after the third round
of 7 passes, where the stage was stopped, and the second the count after
two rounds of 21 passes (commit 72d2883). Its finish row is the flow's
own report after the three ECO rounds; the top's full sign-off has not
run on it.

Run 32 adds two ECO rounds to run 31's routed top, the fourth of named
repairs (``flow/stages/eco_targets.tcl``) and a fifth, targeted as the
third, with the finish, GDS and views. Its first finish row is the first
layout's, with every split leaf in cascade (commit 2a4b9e2), which was
not signed off; the other rows are the layout of commit c5f1f81: the two
ECO rows are the flow's own figures on each round's changes, the
finish row the flow's report on the finished layout, and the sign-off
row the full recorded run on it (SIGNOFF OPEN, the clocks check open).

Cell areas leave out the macros. The partition's core is 200.88 x 100.44 um
with 3,933 um2 of macros, and the top's core holds the eight partitions.
