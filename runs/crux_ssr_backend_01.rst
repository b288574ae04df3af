crux_ssr backend 01: the top's clock tree and its first global route
==================================================================

Commands: trial trees in scratch folders from run 6's placement, then
``make gds-top`` (run 14) and, after the fixes below, again (run 15).

Trees on the partitions' views
------------------------------

A first trial tree on partition views written from the placed partition
inserted 6 ns of delay buffers ahead of the setup gate::

    ^ delaybuf_1157_core_clk/Y (BUFx12_ASAP7_75t_L) ... ^ delaybuf_1404_core_clk/Y (BUFx12_ASAP7_75t_L)
    -6035.7   slack (VIOLATED)

Those views gave the partition's clock pin a max_clock_tree_path of
2,476 ps and 507 fF, the figures of a clock net without a tree, and the
tree builder balanced the top's registers against them. The views are now
written from the routed partition with its SPEF (392 ps, 18 fF), as the
flow intended. With them the tree builder put the partition pins at 796 to
843 ps and the top's registers at 1,162 to 1,310 ps (5th to 95th
percentile), so the partitions' registers, 392 ps behind their pins, line
up with the top's. The gated branches, though, came out up to 300 ps ahead
of the free ones, and 7,682 endpoints missed hold by up to 233 ps.

Two changes to the tree builder's options (no level balancing; automatic
clustering) gave the same tree, and ``-no_insertion_delay`` spread the
partition pins over 253 ps and left setup at -474 ps. The tree is kept, and
a balancing step now follows it (flow/crux_ssr/clock.tcl): each leaf net
whose registers arrive early at the slow corner gets a chain of HB4 delay
cells and a BUFx4 ahead of its registers, up to the 90th percentile of all
arrivals, the partitions counted with their insertion delay. On the trial,
the 5th to 95th percentile spread of the top's registers fell from 148 to
64 ps and the worst hold from -212 to -140 ps before repair.

Run 14
------

::

    balance: 14606 sinks on 1147 nets, 1181.7 to 1387.2 ps, target 1314.4 ps
    balance: 2434 delay cells on 905 nets
    worst slack max -239.6
    worst slack min -157.3
    [INFO RSZ-0032] Inserted 8720 hold buffers.
    cts        cells  80343  cell_um2  12022.8  ...  wns_ps   -37.0  tns_ps    -146.1
    cts  latency_slow_ps 1259.4  latency_fast_ps  748.2

The worst setup paths after the tree end at clock gate enables, whose
clock pins sit about 250 ps ahead of the registers. Repair brought them to
-37 ps on 6 endpoints.

Global route did not converge. After 45 minutes it was in the 22nd of 50
extra iterations, and it was stopped. A scratch global route of the same
database, with no extra iterations, reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2063978        739372           35.82%            12 /  2 / 21848
    M3             2508323        369621           14.74%             1 /  7 / 31543
    M4             1993754        796996           39.97%             9 /  1 / 8739
    M5             1884322        231927           12.31%             1 /  6 / 12911
    Total         11077465       2582786           23.32%            29 / 19 / 77699

Binned by position, the vertical overflow ran in a column over the lower
partition of the second tile column, from the die's south edge up to the
spine. The register port, clock, reset, test and scan pins (217 in all)
stood on the south edge within 60 um of the middle channel, and most of
them under that partition, where only M7 is free. The horizontal overflow
lay in the spine's middle, over the setup engine.

Fixes for run 15: the south pins move into the three channels between tile
columns (scan inputs, then the register port with clocks, resets and test
pins, then scan outputs), and the top's global-route adjustment falls from
0.25 to 0.10 (route(adjustment) in each level's setup; the partition keeps
0.25). With 0.10 alone, the scratch route's horizontal overflow fell from
33,200 to 7,300.

===============================  ===========  ============
                                 Run 6        Run 14
===============================  ===========  ============
Placed, setup WNS (ps)           +0.5         +4.8
After the tree, setup WNS (ps)   --           -37.0
After the tree, hold (ps)        --           -10.4
Cells                            64,421       80,343
Global route overflow            --           77,699 (first pass)
===============================  ===========  ============

Run 15
------

With the pins in the channels, placement came out at -167.8 ps (the
register port's read path across the die, reg_clk to core_clk, bounded by
one core period) and the tree at -204.2 ps on 19 endpoints, the func-mode
paths from scan inputs at the west channel to the scan inputs of the far
partitions::

    balance: 14606 sinks on 1159 nets, 1141.5 to 1369.1 ps, target 1266.5 ps
    balance: 1501 delay cells on 890 nets
    [INFO RSZ-0032] Inserted 10241 hold buffers.
    cts        cells  78827  cell_um2  11869.6  ...  wns_ps  -204.2  tns_ps   -1617.9
    worst slack min -3.9

A scratch global route of this tree, with no extra iterations, reported
15,083 of overflow (from 77,699): 7,217 horizontal in the spine's middle
over the setup engine, and the vertical rest along the row where the south
partitions' pins meet the spine. The flow's global route then ran its 50
extra iterations twice over in an hour without clearing it, and was
stopped. The route settings are now per level (route(adjustment),
route(congestion_iterations), route(allow_congestion)). The top's global
route is accepted after 10 iterations with its overflow, and detailed
routing is left to settle it, against the usual rule, so that the first
pass reaches a GDS. The fix that the map calls for is a sparser spine
middle and more room at the south pin rows, at placement.

The stamps of the stages ahead of global route were carried over, since
the route settings do not reach them. This run too went through its 10 extra
iterations three times over in 55 minutes, slowing to three minutes an
iteration, and was stopped without a result: the overflow has to come down
at placement first.

Own checks on run 15's tree
---------------------------

With the top not routed, the top scan shift and the flat timing were run
on a netlist and a SPEF written from run 15's tree database by
``make estimate-top`` (build/crux_ssr/cts.v and cts_estimate.spef; the SPEF
is OpenROAD's placement estimate, not an extraction), with the partition's
routed netlist and extracted SPEF in each copy. These figures are
estimates and do not stand for sign-off.

``scripts/scan_shift.py crux_ssr build/crux_ssr/cts.v`` shifted all
68 chains (three of 4,867 and 4,868 flops at the top, one of 69 on
reg_clk, and 64 of 780 and 781 in the partitions)::

    scan_shift crux_ssr: 68 of 68 chains shift, PASS

``scripts/flat_timing.py --top-netlist build/crux_ssr/cts.v --top-spef
build/crux_ssr/cts_estimate.spef`` (15 min for four runs)::

    flat_timing: 4 runs in 950 s, FAIL: hold in func slow, func fast, shift slow, shift fast,
      setup in func slow, skew registers in func slow, func fast, shift slow, shift fast

=======================  ============  ============  ============  ============
Flat, estimated top      func slow     func fast     shift slow    shift fast
=======================  ============  ============  ============  ============
Setup WNS (ps)           -275.6 (269)  +36.9         +5,480.3      +6,084.2
Hold WNS (ps)            -61.9 (8)     -38.3 (261)   -61.9 (8)     -38.3 (261)
Register clock spread    305.2         201.8         305.2         201.8
SRAM clock spread        93.3          74.7          93.3          74.7
=======================  ============  ============  ============  ============

At the slow corner the top's registers arrive from 1,099 to 1,386 ps and
the partitions' from 951 to 1,292 ps: the balancing step's target (the
90th percentile) left the partitions about 100 ps early, and the
partitions' own spread is 124 ps. The worst setup paths are the func-mode
scan inputs into the far partitions, and the hold misses are at the
surfel ingress, both on estimated parasitics.

The RUDY map of run 15's tree (runs/crux_ssr_cts_rudy.png) shows the
congestion in the spine west of the centre, where the setup engine sits.

Next
----

- Placement: a lower density over the setup engine, or a soft blockage
  over the spine's middle, and room along the south partitions' pin rows,
  judged at global route with no extra iterations.
- Func-mode scan inputs: they reach only scan inputs of flops whose scan
  enable is held at 0, and the partition's equivalence proof (compared
  with scan_en = 0 against the synthesized netlist, which has no scan)
  shows that no register depends on them. A false path in func mode with
  that reason would clear the 19 setup misses without a layout change.
- Skew: the balancing step should aim at the partitions' register
  arrivals rather than the 90th percentile, and the partition's own tree
  (124 ps of spread) needs the same step before the 100 ps target can be
  met through the hierarchy.
