crux_ssr backend 07: partition run 24 signed off, and the partitions' clocks at the top
=======================================================================================

Run 24 rebuilt the partition from its clock tree with the latency
balancing of commit 7f66a22, which now follows the SRAM clock pins'
attachment, and the top from its floorplan on that partition with the
clock trunks of commit 484b72f. The partition passes sign-off. The top
reached global route with no overflow and was started in detailed routing.

Partition, run 24
-----------------

Commands: ``make abstract-tile`` (head 83b4179), then ``make gds-tile``
and ``signoff run signoff/crux_tile.toml -j 4 --record --out
build/signoff/crux_tile`` (signoff 1.6d). Stage times: clock tree 372 s,
global route 1,195 s, detailed route 4,860 s (its limit is 5,400 s),
finish 204 s, each view 67 to 83 s.

The first sign-off run was stopped after its lvs check::

    FAIL  lvs          0 of 3 items passed, 575 s
            fail gds/wires: 583048 wires, vias or pins of the database are missing from the GDS: on M1 at 101.439 11.151 um, ...
            fail gds/cells: 10526 cells differ between the GDS and the database: ...

``make abstract-tile`` builds the views from the final database but not
the GDS, which was still run 22's. ``make gds-tile`` (14 s) streamed the
run 24 layout out, and the second run read::

    PASS  lock, design, size, structure, lvs, equiv, crossings, electrical,
          parasitics, slack, corners, placement, grid, power, rtl,
          exceptions, clocks, constrained, sdc, routing, ir, macros, drc,
          gatesim, mutants, coverage, bench
    SIGNOFF PASS crux_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The table is introduced by the run that gave each column.

=================================  ==================  ==================
Figure (sign-off)                  Run 22              Run 24
=================================  ==================  ==================
Setup slack, SS                    +51.9 ps            +24.6 ps
Hold slack, worst corner           -2.7 ps (FAIL)      +3.7 ps (FF)
Clock skew                         --                  76.4 ps
Clock latency, SS                  --                  374.6 ps
Clock-pin slew, TT                 98.5 ps (FAIL)      29.2 ps
Cell area                          7,569.7 um2         7,570.7 um2
Power                              42.70 mW            42.70 mW
Static drop                        0.26%               0.26%
Verdict                            FAIL                PASS
=================================  ==================  ==================

The partition's slow view gives a clock insertion delay of 311.1 ps
(min_clock_tree_path) to 402.1 ps (max_clock_tree_path).

Top: the partitions' clocks
---------------------------

Run 23's tree (flow c069327) left each partition's clock gate wherever the
placer had put it, and the tree's net repair strung buffers from the gate
to the partition's pin. Its hook then balanced the top's registers to the
90th percentile of all arrivals, 748.4 ps at SS::

    tile 0 pin arrival 749.5      (six BUFx4f to BUFx24 wire buffers from x = 372.8 um)
    tile 7 pin arrival 469.2
    balance: 14606 sinks on 1307 nets, 339.6 to 1153.6 ps, target 748.4 ps

With 400.9 ps of insertion inside, the partitions' registers arrived at
870 to 1,150 ps, up to 400 ps after the top's. That is run 22's measured
skew of 389.3 ps in flat timing, and the -124.3 ps of run 23's tree on the
partitions' scan outputs, whose budget counts from the mean arrival.

The fix, in ``flow/crux_ssr/clock.tcl``: before the tree the eight
partition gates and their enable registers (with the inverter after each
register's QN) move to a hub in line with the clock port, and the gates
leave the clock net. After the tree a buffer on the port's net feeds the
gates, each gate drives its partition's pin through repeaters at most
100 um apart with the first one beside the gate, and the balancing target
is raised to the latest partition when that lies above the quantile.

Trials at the slow corner on placement parasitics: the first four rebuilt
the trunks alone on run 23's tree database, the last two ran the whole
tree stage on run 22's placement with run 22's partition views:

==========================================  ===============  ==============  =============
Trial                                       u_tile_0 pin     Tree WNS        Hold
==========================================  ===============  ==============  =============
Run 23 tree (reference)                     749.5 ps         -124.3 ps       +5.6 ps
Gates at the root buffer, BUFx12 / 70 um    671.2 ps         --              --
Gates at the port buffer, BUFx12 / 70 um    569.7 ps         --              --
Same, BUFx16f / 100 um                      506.7 ps         --              --
Same, BUFx24 / 120 um                       528.6 ps         --              --
BUFx16f / 100 um, gates moved after tree    495.2 ps         -56.6 ps        +5.5 ps
BUFx16f / 100 um, gates moved before tree   470.7 ps         -3.9 ps         +6.0 ps
==========================================  ===============  ==============  =============

With the gates moved only after the tree, their enable registers stayed up
to 300 um away, and the enables of u_tile_2 and u_tile_1 missed by 56.6 and
46.3 ps. Moved before the tree, the registers sit on a leaf at the hub. On
the last trial the top's registers arrived at 806.8 to 928.3 ps (5th to
95th percentile 836.5 to 897.5) and the partitions' registers, pin plus
378.5 ps of run 22's view, at 855.3 to 910.5 ps.

The trial's SDC briefly gave the scan ports no external delay in func,
since the plan budgets them only in shift. Sign-off's early run refused
that (``input_delay/func: scan_in[10], ...: [0, 0] ns as written at SS (max
above 0)``), and with the trunks the partitions' scan outputs met the old
budget of 30% of the func period by 164 ps or more, so the SDC stayed as it
was.

Top, run 24
-----------

``make route-top`` at commit 484b72f. Stage times: floorplan 34 s, grid
535 s, placement 1,513 s, clock tree 830 s, global route 3,555 s. The
tree's hook read::

    block clock: u_tile_0 pin at 467.9 ps ... u_tile_5 pin at 266.2 ps
    balance: latest partition 878.2 ps, quantile 0.779, set 0.900
    balance: 14606 sinks on 1303 nets, 347.7 to 923.6 ps, target 891.1 ps
    balance: 80 delay cells ahead of 71 gates
    balance: 1053 delay cells on 339 leaf nets

=====================  ==============  ==============  ==============
Stage (flow figures)   Run 22          Run 23          Run 24
=====================  ==============  ==============  ==============
Tree WNS / TNS         -69.4 / -122.8  -124.3 / -268.0 -6.7 / -6.7
Tree hold              --              +5.6            +6.0
Global route WNS/TNS   -26.7 / -50.3   --              -12.2 / -12.9
Global route hold      -27.0           --              +15.0
Overflow               0               --              0
Mean latency, SS       812.0           --              876.3
=====================  ==============  ==============  ==============

Global route's worst path is surfel_data[127] into the clock gate _88377_
(-12.2 ps): 530 ps of input budget, two BUFx16f from the west edge (144 ps)
and an OR4 into the enable, against a gate clocked 240 ps ahead of the
registers and a 74.6 ps gating setup time. Setup came out 20 to 45 ps
better after detailed routing in earlier runs. The global route's hold
repair reached its 15 ps margin, where run 22's stopped at -27.0 ps.

Detailed routing at 12 threads took 3 h 28 min and ended clean::

    [INFO DRT-0199]   Number of violations = 26693.     (run 22: 26,061)
    [INFO DRT-0199]   Number of violations = 3244.      (run 22: 3,318)
    ...
    [INFO DRT-0199]   Number of violations = 0.

On the flow's own extraction the routed top reads -27.4 ps of setup (TNS
-80.6 ps, worst u_param_regs.band_y[1] to u_cull.center_y[15], then
u_drain_seq.read_ptr to pixel_data outputs at -16.0 ps and less) and -28.7
ps of hold (surfel_data[57] to u_ingress.hold_radius[9]), 8 to 15 ps worse
than global route on setup and 44 ps on hold. The mean latency is 759.0 ps
at SS. These are the paths that the ECO stage is for.

Global route's flow report lists three slew misses (worst _86484_/Y at
353.6 ps against 320), where run 22's sign-off counted 80.

Not yet run on run 24's top: the ECO, finish, GDS,
sign-off and the own checks. Flat timing and skew through the hierarchy
are therefore estimates from the trials above, not measurements.

Own checks on the partition, run 24
-----------------------------------

Run one by one on run 24's partition, since the top's part of ``make
own-checks`` waits for its GDS:

=====================================  ==============================  ======
Check                                  Figure                          Result
=====================================  ==============================  ======
``scripts/check_floorplan.py``         utilization 53.8%, 8 chains     PASS
``scripts/gating_ratio.py``            5,981 of 6,257 flops, 95.6%     PASS
``scripts/scan_shift.py crux_tile``    8 of 8 chains shift             PASS
``scripts/idle_power.py crux_tile``    0.0343 of 1.6355 mW, 2.09%      PASS
=====================================  ==============================  ======
