crux_ssr backend 13: runs 30 and 31, the ECO route's later rounds and the top's finished layout
==============================================================================================

Run 30 tried the ECO route's later rounds on run 29's routed top, and run
31 rebuilt both levels from a clean build folder on commit 7430ede and
finished the top. The RTL is that of commit be670f4, whose only change
against run 29's (commit 218840b) is the register port's write-strobe
check, which synthesis does not read: the top's synthesized netlist, scan
list and synchronizer list are byte for byte those of run 29.

RTL of commit be670f4
---------------------

The register port's write-strobe check now compares the time of each
change of ``access`` with that of the last rising ``core_clk`` edge, in
place of two properties that read ``core_clk``'s sampled value at an
event of ``access``, which a Verilator model driven from C++ reads as 1
at the very edge that changes ``access``. On that commit:

- ``make verilator-cpp`` (the top built by Verilator with assertions on,
  clocks and resets driven from C++ at random phases, seeds 1 to 3,
  one write of FX and its read-back) passes; with the previous
  ``reg_port.sv`` it stops at ``reg_port.sv:127`` at the first access;
- the bench passes all twelve runs, and ``signoff run --only design``
  passes;
- the previous port (commit 218840b's parent) with the new check fails
  ``reg_reset`` with the check's assertion at 17.634 us;
- the CI function check (``signoff run signoff/crux_ssr.toml --only
  lock,design,bench,mutants,coverage``) passes: bench 994 s (17,399
  cycles), coverage 642 s, mutants 1,669 s;
- synthesis of the top gives a byte-identical ``synth.v``,
  ``scan_skip.txt`` and ``sync_flops.txt`` to those of commit 218840b.

Run 30: the ECO route's later rounds
------------------------------------

Run 29's second ECO route round stopped on DRT-0218 in the session of the
first round (``runs/crux_ssr_backend_12.rst``). In run 30 each later round
runs in a new OpenROAD session, which reads the design as the round before
left it, from DEF (``flow/stages/eco_route.tcl``). The first try still
routed again every net over the named nets' cells. Its first round went
from 7,077 violations after the first pass to 17, naming 18 signal nets,
three of them clock nets (``clknet_1_0_0__48529_``,
``clknet_leaf_9__48529_`` and ``clknet_0__48534_``). The second round, in a
new session, passed the router's guide check with no DRT-0218, but with
2,715 nets to route it read 11,141, 2,397 and 1,730 violations after its
first three passes, and was stopped.

On the first round's report, the nets with shapes near a violation
number 833 within 1 um on any layer, 517 within 1 um on the violation's
own layer and 114 within 0.3 um on its own layer (a via counts on its
bottom layer and the one above). A later round now routes the named nets
and those within 0.3 um on the violation's layer. The second try of run
30, with that rule, was ended by a restart of the machine before its
second round, and the build folder was lost with it.

Run 31: both levels from a clean build folder
---------------------------------------------

Partition
~~~~~~~~~

``make abstract-tile gds-tile`` (8 threads): synthesis 107 s, floorplan
7 s, grid 37 s, placement 476 s, clock tree 113 s, global route 533 s,
detailed route 1,994 s, finish 82 s, each timing view 29 to 35 s and GDS
6 s. The cell counts after each stage are run 24's and run 29's (56,580
after global route). The recorded sign-off (``signoff run
signoff/crux_tile.toml -j 3 --record``, 2,002 s) ended::

    SIGNOFF PASS crux_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_cycles=17399 bench_surfel_cycles=12 synth_cells=50464 die_area_um2=20832 core_area_um2=20176 cell_area_um2=7570.7 wire_length_um=3.359e+05 power_mw=42.71 period_ns=1.176 setup_slack_ns=0.024628 hold_slack_ns=0.003723 timed_endpoints=27274 exceptions=1 excepted_endpoints=0

The figures it wrote to ``runs/signoff.csv`` are those already there, so
the file is unchanged. The partition's own checks on this layout:
``scripts/scan_shift.py crux_tile`` shifts all eight chains (782 and 783
flops), ``scripts/gating_ratio.py`` reads 95.6%, ``scripts/idle_power.py
crux_tile`` 2.09% and ``scripts/check_floorplan.py`` passes (53.8%
utilization, 8 scan chains). ``make sdc-tile`` wrote both modes' SDC.

Top stages
~~~~~~~~~~

``make gds-top``, with the detailed route on 12 threads and the other
stages on 8:

===========  =======  ========  ========  =========  =========
Stage        Time     Cells     WNS (ps)  TNS (ps)   Overflow
===========  =======  ========  ========  =========  =========
synthesis    86 s     54,950    --        --         --
floorplan    12 s     61,288    +246.0    0          --
grid         255 s    61,288    --        --         --
placement    734 s    63,180    +2.4      0          --
clock tree   468 s    69,745    +0.5      0          --
glob. route  2681 s   72,281    -26.7     -47.8      0
det. route   4697 s   72,281    -1.6      -1.6       --
first ECO    182 s    --        --        --         --
===========  =======  ========  ========  =========  =========

Every figure, the detailed route's violation counts (26,603, 3,047,
1,844, 114, 10, 7, 7 and 0) and its picture (``crux_ssr_29_route.png``,
byte for byte) are run 29's, so run 29's record
(``runs/crux_ssr_backend_12.rst``) holds for this route too: hold -26.0
ps in the flow's report, the probes of each corner, and the seventeen
register clock pins over 60 ps at TT. The first ECO round sized the same
four leaf drivers, inserted 35 buffers in 26 nets for 31 slew misses and
4 hold buffers, and unrouted 1,464 nets (144 cells new, resized or moved,
1,307 neighbours whose M1 to M3 wires pass over a changed cell).

ECO route
~~~~~~~~~

The first ECO round's route (``make eco-route-top``, 8 threads) ran three
rounds, each in its own session, and was stopped in its fourth since the
count was growing:

=====  =============  ================================================  ========
Round  Nets to route  Violations after each pass                        Time
=====  =============  ================================================  ========
1      1,588          7,975, 836, 514, 74, 22, 17, 17                   23 min
2      173            2,288, 437, 297, 99, 55, 55, 18                   22 min
3      131            2,120, 481, 383, 172, 108, 86, 78                 13 min
4      214            stopped                                           --
=====  =============  ================================================  ========

No round stopped on DRT-0218, so a fresh session per round mends that
fault, but rerouting the named nets with their neighbours within 0.3 um
does not converge: each later round moves the violations rather than
removing them.

Of round 1's 17 violations, 16 lie in x = 294 to 364 um, y = 151 to
194 um, the middle of the spine, where the setup engine's registers and
the clock trees of its gated clocks stand (22 BUFx12 clock buffers within
8 by 12 um around (341, 161)). Eleven are against VSS or VDD on M3: ten
at x = 321.5 to 323.2 um and 339.2 to 339.5 um and one at 249.9 um, at
heights that repeat every 0.54 um, the pitch of the M2 rails. These
columns lie under the top's M7 strap pairs (the VDD strap at x = 340.66
to 341.21 um). Most of the named nets are not the ECO's own but long nets
that it unrouted because their M1 to M3 wires passed over a changed
cell, such as ``net16435`` (51 pins, the scan enable of ``u_setup``
registers), ``net15243`` (46 pins), ``net13944`` (28) and ``net13858``
(25). Rerouted with every other wire held, such a net finds no free track
past the supply columns in that area, which the full route, free to move
every wire, does. Round 2's violations lie around (340, 160) again and
involve the gated clocks' root nets (``clknet_0__48532_`` to
``clknet_0__48565_``), which its 0.3 um rule had unrouted.

More passes per round
~~~~~~~~~~~~~~~~~~~~~

Two probes ran the stage's route from run 31's files with 21 passes in
place of 7 (7 threads each, in sessions of their own, outside the build
folder). From round 2's DEF the counts were those of the stage through
the seventh pass (2,288 to 18) and then 17, 17, 12, 12, 11, 11 when the
probe was stopped. Round 1 from the ECO's DEF gave::

    7975. 836. 514. 74. 22. 17. 17. 5. 5. 3. 3. 2. 2. 2. 2. 2. 2. 2. 2. 2. 2.
    eco: round 1 left 2 router violations, naming 3 signal nets

The two left are an M7 spacing between ``_37673_`` and the gated clock
root ``clknet_0__48534_`` at (340.19, 159.61), beside the VDD M7 strap,
and an M3 spacing between VSS and the port net ``net12824`` at (250.02,
178.71), whose driver ``place12824`` stands under the supply column at
x = 249.95 um. So the router's later passes, which the stage cut off,
remove most of what a round leaves, and rerouting neighbours is only
needed for the last few. Each round now runs 21 passes (commit 72d2883).

First ECO round, 21 passes
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds-top`` on commit 72d2883 ran the first ECO round's route
again (8 threads). Its first round gave the probe's counts to the last
pass (2 violations, naming 3 nets); the second, in a new session, routed
those 3 nets and 12 nets within 0.3 um of the violations and ended
clean::

    eco: round 2, 67176 nets held with their wires (1424451 shapes), 15 nets to route
    [INFO DRT-0199]   Number of violations = 188 ... 35, 20, 14, 13, 13, 0
    eco: round 2 left 0 router violations, naming 0 signal nets

ECO rounds and finish
~~~~~~~~~~~~~~~~~~~~~

The same ``make gds-top`` went on through the other rounds, the finish
and the GDS. The figures are the flow's own reports on each round's
extraction (setup at SS, hold as the flow reads it):

==========  =====================================================  ============================  ========  =========
Stage       Changes                                                Route                         Setup     Hold
==========  =====================================================  ============================  ========  =========
eco         4 leaf drivers sized, 35 slew buffers, 4 hold buffers  2 rounds, 0 left (2,280 s)    +5.9 ps   +2.1 ps
eco2        7 slew buffers, 1 setup buffer, 3 hold pads            2 rounds, 0 left (1,213 s)    +7.6 ps   +6.7 ps
eco3        1 buffer moved to its loads (44.7 um, 361.8 ps slew)   1 round, 0 left (277 s)       +7.6 ps   +6.7 ps
finish      fill, final netlist and extraction (136 s)             --                            +7.6 ps   +6.7 ps
==========  =====================================================  ============================  ========  =========

The second round's route went from 1,601 violations after its first pass
to 2 after its 21st, naming 2 nets, and its second route round (14
nets) ended clean; the third round's 28 nets routed clean in six
passes. The finished top holds 72,417 cells (10,887.5 um2 without the
macros), and the GDS (27 s) merges the partition's.

Checks on the finished top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The full sign-off (about 1 h 45 min on the previous top) did not run on
this layout. Instead, beside the own checks, ``signoff run
signoff/crux_ssr.toml --only
slack,clocks,electrical,routing,drc,lvs,equiv,placement,macros,grid -j 8
--out build/signoff/partial_crux_ssr`` ran, which is no sign-off
(SIGNOFF PARTIAL at best) and leaves out among others the ir, power,
gatesim, rtl and function checks. What it printed::

    PASS  equiv        6 of 6 items passed, 56 s
    PASS  lvs          7 of 7 items passed, 1368 s
    PASS  electrical   13 of 13 items passed, 1728 s
    PASS  slack        36 of 36 items passed, 1729 s
    PASS  grid         7 of 7 items passed, 2037 s
    PASS  placement    4 of 4 items passed, 2397 s
    PASS  macros       7 of 7 items passed, 2407 s
    FAIL  clocks       13 of 16 items passed, 2834 s
            fail port_skew/func/SS/core_clk: 0.062286 ns (at most 0.0588), u_ingress.hold_radius[10]$_DFF_P_/CLK at 0.8353, mean 0.773; 53 of 3637 port registers over
            fail slew/func/TT: 86.816 ps (at most 60), u_drain_seq.bands_drained[0]$_SDFFE_PN0P_/CLK; 11 of 14673 pins over
            fail slew/shift/TT: 86.816 ps (at most 60), u_drain_seq.bands_drained[0]$_SDFFE_PN0P_/CLK; 11 of 14673 pins over
    PASS  drc          3 of 3 items passed, 3075 s
    PASS  routing      6 of 6 items passed, 3312 s
    SIGNOFF FAIL crux_ssr (not signed off): 9 passed; failed: clocks; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The clock-pin slew misses are the leaf nets that the first ECO round's
sizing could not bring under 60 ps at SS (see the route's probes in
``runs/crux_ssr_backend_12.rst``); the port skew miss has not been
analysed. Both stand in ``signoff/pending`` now.

Its slack reports give, for the func mode, setup +20.0 ps at SS (port
``surfel_data[7]`` to ``u_ingress.hold_position[7]``), +190.6 ps at TT
and +288.1 ps at FF, and hold +14.1 ps at SS, +14.0 ps at TT and +6.7 ps
at FF (``u_setup.tag[2][4]`` to ``u_setup.tag[3][4]``). Sign-off times
the partitions by their Liberty views.

The own checks on the finished top:

=========================================  ==========================================  ======
Check                                      Figure                                      Result
=========================================  ==========================================  ======
``scripts/check_floorplan.py`` (top)       8 partitions, spine utilization 14.3%       PASS
``scripts/gating_ratio.py`` (whole die)    99.6%                                       PASS
``scripts/flat_timing.py``                 setup +1.6 ps (SS); hold +12.7 ps (SS),     FAIL
                                           -2.3 ps (FF); skew 142.1 ps (SS),
                                           110.5 ps (FF)
``scripts/scan_shift.py crux_ssr``         68 of 68 chains shift                       PASS
``scripts/idle_power.py crux_ssr``         1.4723 of 10.3202 mW, 14.27%                PASS
``scripts/idle_power.py die``              1.7464 of 23.4045 mW, 7.46%                 PASS
``scripts/no_slvt.py``                     24 netlists and databases, none             PASS
=========================================  ==========================================  ======

``scripts/ir_sum.py`` needs the top's sign-off report and did not run.
Flat timing took 905 s for its four runs. Its hold misses are six
endpoints at FF in both modes, -10.0 ps in all, the worst
``u_tile_3/u_ingress.data[124]`` (D), a partition input register fed
from the top; the flow's report, with the partitions' views, read
+6.7 ps. Skew::

    func slow   skew registers  142.1 ps over 64656 pins (late arrivals), earliest u_ingress.entry[0][145]$_DFF_P_/CLK 785.0, latest u_tile_2/u_eval.wr_attr[42]$_DFF_P_/CLK 927.0  FAIL
    func fast   skew registers  110.5 ps over 64656 pins (late arrivals), earliest u_drain_merge.g_stage[2].u_stage.data_q[133]$_DFF_P_/CLK 460.5, latest u_tile_0/u_eval.wr_attr[42]$_DFF_P_/CLK 571.0  FAIL

``make abstract-top sdc-top`` wrote the top's LEF, its Liberty at the
three corners (55 to 76 s each) and the func and shift SDC (120 s and
103 s) from the finished database.

Not run
-------

The top's full recorded sign-off, and with it the ir check on the new
grid, the power, gatesim and rtl checks and ``scripts/ir_sum.py``, has
not run on run 31. The flat hold misses have not been analysed.
