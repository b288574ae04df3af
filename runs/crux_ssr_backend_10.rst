crux_ssr backend 10: runs 26 and 27, ECO rounds on the first round's routed result
===================================================================================

Run 26 is a second ECO round on run 25's routed result (``eco.odb`` and
its extraction ``eco.spef``), with the ECO stages of commit 87d693f. Run
27 is a third round on run 26's result, with the stages of commit
a6ce7d1; its route failed, and the flow went back to two rounds in
commit 8f286eb. The partition is run 24's, recorded.

Run 25 had left, at sign-off, hold at -18.9 ps on three input-port paths
into ``u_ingress``, output setup at -0.04 ps and three slew misses on the
INVx3 drivers of ``u_broadcast.splat_data``.

Cause of run 25's hold miss
---------------------------

A session on ``eco.odb`` with sign-off's own SS extraction and the SDC
read after it gave the same path and figure as sign-off (-18.9 ps). A
session on run 25's edited database before its route, with the
parasitics loaded as the ECO stage loads them (placement estimates, then
the route's extraction), gave +13.2 ps for the same endpoint::

    edited, before route      62.3  770.0 v surfel_data[81] (in)      slack  +13.2 ps
                              55.9  825.8 v wire4097/Y (BUFx12f_ASAP7_75t_R)
    after route (sign-off)    40.7  749.2 v surfel_data[81] (in)      slack  -18.9 ps
                              46.2  795.4 v wire4097/Y (BUFx12f_ASAP7_75t_R)

``wire4097`` is a buffer that the round's ``repair_design`` put on the port
net. The port net kept its name, and with it its extraction, which still
held the whole routed wire to the register: the repair's timing saw the
port drive its old load, 22 ps slower than after the split. The hold
repair then stopped at +10.0 ps on its own figures. The capture
register's clock, which passes three delay cells ahead of its gate and
arrives 105 ps after the port-budget reference, is why these paths have
little hold slack at all; the run 25 record's remark that the flow's
report starts from another reference register holds, but accounts for
only about 5 ps.

Second round (run 26)
---------------------

``flow/stages/eco.tcl`` runs again with ``ECO_SOURCE=eco`` and
``ECO_STAGE=eco2``. In a later round, every net whose pins changed is
timed from its placement estimate, and every other net from a copy of
the extraction without the changed nets (``spef_without``). The first
round is left as run 25 made it.

The first attempt kept ``repair_timing -hold`` and timed the changed nets
again afterwards. The repair put ``hold15`` (BUFx2) on ``surfel_data[81]``
and ended at +10.0 ps on its figures; timed again, the endpoint read
-48.6 ps, since the port net then kept its old load in the repair's
timing once more. A second repair on the retimed nets found four
endpoints, resized three cells and again reported +10.0 ps, while the
retimed worst stayed at -53.6 ps; that attempt was stopped.

The round that counts mends hold by hand. Each endpoint below half the
hold margin (5 ps) gets a delay cell in front of its pin, placed at the
pin and chosen by the shortfall to the margin (HB1xp67 up to 15 ps,
HB2xp67 up to 30, HB3xp67 up to 50, else HB4xp67), if its setup slack is
100 ps or more, and the nets are timed again::

    worst slack max -0.1
    worst slack min -17.9
    [INFO RSZ-0034] Found 48 slew violations.
    [INFO RSZ-0039] Resized 20 instances.
    [INFO RSZ-0038] Inserted 14 buffers in 28 nets.
    [INFO RSZ-0094] Found 63 endpoints with setup violations.
    [INFO RSZ-0051] Resized 64 instances: 12 up, 0 up match, 0 down, 52 VT
    eco: hold pass 1, 9 endpoints under 5.0 ps
    eco: u_ingress.hold_ov[7]$_DFF_P_/D, hold -17.9 ps, setup 344.7 ps: HB2xp67_ASAP7_75t_R hold_pad_0
    eco: hold pass 2, 4 endpoints under 5.0 ps
    eco: u_ingress.hold_position[15]$_DFF_P_/D, hold -17.7 ps, setup 357.9 ps: HB2xp67_ASAP7_75t_R hold_pad_9
    eco: hold pass 3, 0 endpoints under 5.0 ps
    eco: 899 nets with wires over changed cells are routed again too
    eco: 110 cells new, resized or moved, 1113 nets unrouted

In the second pass two endpoints that had passed read -17.7 and -16.5 ps:
their port nets, now with a new pin, were timed from placement, which
gives less wire delay than the extraction did. Thirteen delay cells went
in (nine HB1xp67, four HB2xp67). The stage took 714 s and the route
2,235 s at 8 threads (1,140 nets; 4,819 violations after the first pass,
0 after the seventh, one round).

The flow's report on the round's extraction reads -2.1 ps of setup
(output ``pixel_data[227]``) and -0.7 ps of hold at FF (``scan_in[57]``
into ``u_tile_6``); it reads the SDC after placement estimates, so its
port budgets start from another register. Sessions with one corner each
and the SDC read after the round's extraction, as sign-off reads it,
gave:

=============  ===========  ==========  ==============================
Corner         Setup        Hold        Slew misses (320 ps)
=============  ===========  ==========  ==============================
SS             +6.0 ps      +6.4 ps     12, up to 353.9 ps
FF             +252.6 ps    +5.3 ps     12, up to 358.1 ps
=============  ===========  ==========  ==============================

The three INVx3 drivers of run 25 pass. The twelve misses are SE pins
of clock gates, all on ``net14``: the round's ``repair_design`` split the
scan-enable net before them with ``wire14`` (BUFx24), placed beside the
buffer that drove the net, 80 to 120 um east of its 16 loads. The split
net was timed from its placement estimate and passed; routed, it read
353.9 ps (311.5 ps at that pin before the round).

Third round (run 27)
--------------------

Commit a6ce7d1 added a third round on run 26's result. Before
``repair_design``, a buffer or inverter that drives two or more loads,
none of them a partition pin, moves to its loads' centre when a load pin
is over the slew limit less the margin (256 ps) and the centre lies more
than 20 um away. Its first attempt also counted partition pins: it
moved 274 drivers, 239 of them on the ``u_broadcast.splat_data`` bus, by
up to 302 um towards centres inside the partitions, and was stopped
before its repairs. The second moved two buffers::

    eco: wire14 (BUFx24_ASAP7_75t_R) on net14, slew 358.1 ps, moved 85.4 um to its 16 loads
    eco: wire18694 (BUFx24_ASAP7_75t_R) on net18689, slew 301.4 ps, moved 24.0 um to its 38 loads
    [INFO RSZ-0034] Found 25 slew violations.
    eco: 32 cells new, resized or moved, 428 nets unrouted

The route's first round stayed at 40 violations from its fifth pass on,
30 of them on ``clknet_0__48304_``, a clock net among the gates where
``wire14`` now stood. Its second round, on the 24 nets named, stopped::

    eco: round 1 left 40 router violations, naming 24 signal nets
    eco: round 2, 66281 nets held with their wires (1437277 shapes), 24 nets to route
    [ERROR DRT-0218] Guide is not connected to design for net clknet_1_1_0__48241_
    Error: eco_route.tcl, 190 DRT-0218

The later rounds of the ECO route had not run before. With no time left
for a third round's sign-off, the flow went back to two rounds and run
26 was signed off.

Partition input slews
---------------------

The abstract's input pins carry no slew limit, so neither the flow nor
sign-off checks the transition at the partitions' pins. A session on run
26's extraction at SS read 525 of 2,352 partition input pins over 320 ps,
up to 1,172.3 ps at ``u_tile_7/splat_data[54]`` (median 125.2 ps). These
are the ``u_broadcast.splat_data`` nets, each driven by one INVx3 to
INVx5 to the two partitions of a column across the spine. Flat timing
(below) fails setup behind one of them.

Sign-off
--------

``signoff run signoff/crux_ssr.toml -j 12 --record --out
build/signoff/crux_ssr`` (signoff 1.6d, 1 h 52 min beside the own
checks) on run 26's finished layout, with the partition's recorded run
24 as its ``levels`` input. The pending row for slack was taken out
before the run, from the one-corner sessions above. The run ended::

    SIGNOFF OPEN crux_ssr (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=10609 wire_length_um=9.8591e+05 power_mw=351.13 period_ns=1.176 setup_slack_ns=0.005989 hold_slack_ns=0.005327 ...

Slack passes all 36 items for the first time at the top: hold +6.4 ps
at SS, +11.8 ps at TT and +5.3 ps at FF, the same in shift mode. DRC,
LVS, clocks and routing pass. The open items::

    OPEN  electrical   7 of 13 items passed, 3412 s
            fail slew/func/SS: 12 pins over; worst _88307_/SE 0.3539 ns (at most 0.32), _88302_/SE 0.3449 ns (at most 0.32)
            fail slew/func/FF: 12 pins over; worst _88307_/SE 0.3581 ns (at most 0.32), _88302_/SE 0.3488 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed, 6117 s
            fail drop/VDD: 2.4977 % (at most 1.7), 17.5 mV at u_tile_4 (536.976, 251.364)
            fail drop/VSS: 2.4094 % (at most 1.7), 16.9 mV at u_tile_1 (107.568, 57.9)

The slew misses are the twelve SE pins on ``net14`` at every corner in
both modes (352.7 ps at TT). The drop is run 25's, with the same grid.


Own checks
----------

=========================================  ==========================================  ======
Check                                      Figure                                      Result
=========================================  ==========================================  ======
``scripts/check_floorplan.py`` (top)       8 partitions, spine utilization 14.2%       PASS
``scripts/gating_ratio.py`` (whole die)    99.6%                                       PASS
``scripts/flat_timing.py``                 setup -141.5 ps (SS), hold +3.6 ps (SS),    FAIL
                                           +3.7 ps (FF); skew 128.2 ps (SS),
                                           133.8 ps (FF)
``scripts/scan_shift.py crux_ssr``         68 of 68 chains shift                       PASS
``scripts/idle_power.py crux_ssr``         1.3101 of 10.1396 mW, 12.92%                PASS
``scripts/idle_power.py die``              1.5841 of 23.2238 mW, 6.82%                 PASS
``scripts/ir_sum.py``                      2.759% VDD, 2.673% VSS (limit 2.5%)         FAIL
``scripts/no_slvt.py``                     23 netlists and databases, none             PASS
=========================================  ==========================================  ======

Flat timing took 1,581 s for its four runs. Hold passes at both corners
now, but setup fails at SS on two partition registers fed by one
broadcast net::

      3.2   51.4   80.0  951.0 ^ u_broadcast.splat_data[885]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     71.2   72.2   33.2  984.1 v _85632_/Y (INVx4_ASAP7_75t_R)
      1.1   90.7  829.4 1813.6 v u_tile_7/hold9374/Y (HB4xp67_ASAP7_75t_R)
      0.7   33.4  131.3 1944.8 v u_tile_7/hold4905/Y (HB4xp67_ASAP7_75t_R)
      1.1   16.2   48.9 1993.7 v u_tile_7/input4089/Y (BUFx4_ASAP7_75t_R)
                          -141.5   slack (VIOLATED)

The net ``u_broadcast.splat_data[885]`` runs from one INVx4 to
``u_tile_6`` and ``u_tile_7``. The second round rerouted it as a
neighbour of a changed cell, and its extraction grew from 59.3 to
68.7 fF. The first delay cell inside each partition then sees a
transition of about 1.2 ns and takes 829 ps, wire included. Sign-off
times the path at the top through the partition's timing view, whose
pin has no slew limit, and passes it; how the view's tables treat a
1.2 ns transition was not examined. Run 25's flat setup was +3.3 ps with the same
driver. The broadcast bus needs a repeater at each partition, or a
stronger driver in each column, before the top's flat timing can be
trusted with these nets.


Figures before and after
------------------------

=============================  ===================  ===================  ===================
Figure                         Run 25               Run 26               Run 27
=============================  ===================  ===================  ===================
Sign-off setup (SS)            -0.04 ps             +6.0 ps              --
Sign-off hold (SS / TT / FF)   -18.9 / -0.1 /       +6.4 / +11.8 /       --
                               pass                 +5.3 ps
Slew misses (SS / TT / FF)     3 / 0 / 0            12 / 12 / 12         --
Flat setup (SS)                +3.3 ps              -141.5 ps            --
Flat hold (SS / FF)            -18.3 / +2.9 ps      +3.6 / +3.7 ps       --
Flat skew (SS / FF)            133.7 / 133.5 ps     128.2 / 133.8 ps     --
ECO route                      3,603 nets, clean    1,140 nets, clean    432 nets, 40 left
Cells (top's own)              71,382               71,409               --
=============================  ===================  ===================  ===================

The eco2 stage ran with the ``eco.tcl`` of commit 87d693f before one of
its comments was reworded in that commit, so its stamp does not match
the committed file and a rebuild runs the round again. The README's
layout picture (``runs/crux_ssr_route.png``) is still run 24's routed top,
before the ECO rounds, which rerouted 3,603 and 1,140 of its nets.

