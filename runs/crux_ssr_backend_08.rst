crux_ssr backend 08: run 24's top signed off without ECO, and an ECO route that holds the other wires
======================================================================================================

Run 24's routed top (commit 484b72f, ``runs/crux_ssr_backend_07.rst``) was
finished and streamed out without an ECO, run through the full sign-off
command and the own checks. The ECO stage was then rebuilt so that its
route takes minutes rather than hours, and run on the same routed
database.

Top run 24 without ECO
----------------------

Commands: ``make gds-top`` (finish 5 min, GDS 73 s), then ``signoff run
signoff/crux_ssr.toml -j 10 --record --out build/signoff/crux_ssr``
(signoff 1.6d, 2 h 27 min beside the ECO trials below), with the
partition's recorded run 24 as its ``levels`` input. The run ended::

    SIGNOFF OPEN crux_ssr (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=10561 wire_length_um=9.844e+05 power_mw=351.11 period_ns=1.176 setup_slack_ns=-0.027411 hold_slack_ns=-0.025959 ...

The rtl proof, crossings and levels checks, which failed on run 22, pass.
The open items, each in ``signoff/pending``::

    fail setup/func/SS: -0.027411 ns (at least 0), u_param_regs.band_y[1]$_DFF_P_/QN to u_cull.center_y[15]$_DFF_P_/D; 1 of 31700 endpoints miss
    fail hold/func/SS: -0.025959 ns (at least 0), surfel_data[36] to u_ingress.second_index[12]$_DFF_P_/D; 43 of 31698 endpoints miss
    fail hold/func/FF: -0.011736 ns (at least 0), u_clock_ctrl.pending[5]$_SDFF_PN1_/QN to u_clock_ctrl.g_tile_gate[5].u_gate.enable$_SDFF_PN1_/D; 31 of 31698 endpoints miss
    fail slew/func/SS: 37 pins over; worst _85624_/Y 0.4048 ns (at most 0.32), _85496_/Y 0.3997 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.069617 ns (at most 0.0588), u_core_rst_sync.sync_rst_n$_DFF_PN0_/CLK at 0.8287, mean 0.759; 2 of 3637 port registers over
    fail slew/func/TT: 60.987 ps (at most 60), u_setup.g_value[3].g_context[3].g_register.data[0]$_DFF_P_/CLK; 1 of 14671 pins over
    fail drop/VDD: 2.4977 % (at most 1.7), 17.5 mV at u_tile_4 (536.976, 251.364)
    fail drop/VSS: 2.4094 % (at most 1.7), 16.9 mV at u_tile_1 (107.568, 57.9)

The worst slew pins are INVx3 cells that drive ``u_broadcast.splat_data``
to all eight partitions. The shift mode reads the same slack, slew and
clock-pin figures as func.

Own checks, run 24 without ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Called one by one on the final databases (the top's part of ``make
own-checks``; the partition's were recorded in
``crux_ssr_backend_07.rst``):

=========================================  ==========================================  ======
Check                                      Figure                                      Result
=========================================  ==========================================  ======
``scripts/check_floorplan.py`` (top)       8 partitions, spine utilization 14.1%       PASS
``scripts/gating_ratio.py`` (whole die)    64,438 of 64,727 flops, 99.6%               PASS
``scripts/flat_timing.py``                 setup -27.4 ps, hold -23.9 ps (SS),         FAIL
                                           -11.7 ps (FF); skew 142.9 ps (SS),
                                           133.8 ps (FF)
``scripts/scan_shift.py crux_ssr``         68 of 68 chains shift                       PASS
``scripts/idle_power.py crux_ssr``         1.3062 of 10.1186 mW, 12.91%                PASS
``scripts/idle_power.py die``              1.5803 of 23.2028 mW, 6.81%                 PASS
``scripts/ir_sum.py``                      2.759% VDD, 2.673% VSS (limit 2.5%)         FAIL
``scripts/no_slvt.py``                     19 netlists and databases, none             PASS
=========================================  ==========================================  ======

Flat timing took 2,244 s for its four runs. Skew through the hierarchy,
run 22 to run 24:

======================  ==================  ==================
Figure (flat timing)    Run 22              Run 24, no ECO
======================  ==================  ==================
Skew, SS                389.3 ps            142.9 ps
Skew, FF                282.6 ps            133.8 ps
SRAM clock pins, SS     233.8 ps            48.8 ps
======================  ==================  ==================

The late arrivals at SS, by scope (``build/checks/flat_timing/func_slow/latency.txt``)::

    scope         registers   earliest   median   latest   (ps)
    u_tile_0      6257        789.0      813.0    872.5
    u_tile_1      6257        784.6      808.3    867.9
    u_tile_2      6257        805.3      827.8    887.3
    u_tile_6      6257        816.0      838.5    898.1
    u_setup       6500        765.0      801.5    848.1
    u_drain_seq   3603        776.7      810.9    907.9
    u_param_regs   562        847.7      865.7    906.3
    u_clock_ctrl    33        844.7      876.0    907.9

Each partition spreads 83 ps inside, as alone (76.4 ps of sign-off skew),
and the partitions' pins now lie within 31 ps of each other. The rest of
the 142.9 ps is the top's own tree: u_setup's registers arrive up to 83 ps
before the latest partition register, and the registers behind the
u_clock_ctrl and u_param_regs gates up to 10 ps after it. Closing to 100 ps
needs the top's balance target and the partitions' repeater chains moved
together, a change of the tree stage that has no run yet.

The ECO stage, rebuilt
----------------------

Run 21's ECO on the top was stopped after 42 minutes of detailed routing
at 1,356 violations, and run 22's partition trial of the same stage took
30 minutes a router pass for two changed cells: the router's first three
passes visit the whole die, whatever few nets lack wires. The stage is now
two stages, ``eco`` (``flow/stages/eco.tcl``) and ``eco_route``
(``flow/stages/eco_route.tcl``), and the finish stage starts from the ECO's
database. The trials that led there, all on run 24's routed top:

1. Every net that keeps its wires is held for the route as a special net,
   with a copy of its wire's shapes as special wiring (``STRIPE`` boxes,
   which end where the wire ends); the router reads them as fixed metal and
   routes only the rest. With 42 nets unrouted by hand, 65,945 nets held
   (33 s to copy) and 4 threads: the router refused the held nets' guides
   (``[ERROR DRT-0218] Guide is not connected to design``), so their guides
   are dropped. Once they were, the route took 16 minutes, 49, 9 and 0
   violations after its first three passes, and then crashed while writing
   its access points back::

       Signal 11 received
        2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
        3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

2. The same route in a session that reads the design from DEF (written from
   the routed database) ended without a crash, with the 42 nets routed.
   ``eco`` therefore writes the edited design as DEF with the names of the
   nets to route, and ``eco_route`` reads it. A global route there, with the
   held nets special, routed the 42 nets in 13 s.

3. The first ECO (repair, 7 minutes): the setup repair of 10 endpoints and
   the hold repair of 114 endpoints (84 hold buffers), 134 cells new,
   resized or moved, 270 nets to route. The repair session first stopped in
   the setup repair with ``[ERROR GRT-0703] No segment was found in the
   routing that connects to the pin position`` once the changed nets were
   estimated from placement under an incremental global route; without the
   estimate it had timed changed nets with wire load models
   (``[WARNING EST-0027] no estimated parasitics``), which the kit does not
   define. The incremental global route went, and the estimate stayed.

4. Its route held 65,833 nets and routed 270: 217 violations after the
   first pass, then 14 from the third pass on (shorts and end-of-line
   spacing on M2 and M3), where new cells' pins lay under held wires. It
   was stopped in its sixth pass. The ECO now also routes again every net
   whose wires or vias on M1 to M3 pass within 0.2 um of a changed cell:
   868 more nets, 1,138 in all.

5. That route ended clean (2,725, then 2 and 0 violations) in about 40
   minutes, but some held nets had lost their wires when the router wrote
   its results back, which the stage's check of the held wire length
   caught (``invalid command name "NULL"``). Each held net's wire is now
   detached from it for the route and attached again after it.

6. Run again so, the route read 4,002 violations after its first pass, 265
   after its second and 0 in its sixth, in 39 minutes; no held net lost
   its wire and the router wrote none for them. Read back from DEF, the
   database's core area was the rows' bounding box (77,755 um2 against
   262,886), and the finish stage found no supply connection rules
   (``[WARNING ODB-0378] Global connections are not set up``), so that its
   fillers' supply pins were left open: ``eco_route`` now restores both
   from the floorplan's margin and the grid stage's rules.

The ECO on run 24
~~~~~~~~~~~~~~~~~

``make eco-route-top``, then ``make gds-top`` (finish from the ECO's
database), at commit 2959d9f. The repair, on the extraction of the routed
top with placement estimates for the nets that it changes::

    [INFO RSZ-0034] Found 33 slew violations.                (static nets, case analysis lifted)
    [INFO RSZ-0038] Inserted 4 buffers in 22 nets.
    [INFO RSZ-0094] Found 10 endpoints with setup violations.
        final |  1 removed | 6 resized | WNS 6.035 ps
    [INFO RSZ-0046] Found 114 endpoints with hold violations.
        final | 12 resized | 84 buffers | WNS 5.027 ps
    eco: 868 nets with wires over changed cells are routed again too
    eco: 134 cells new, resized or moved, 1021 nets unrouted
    eco: 64965 nets held with their wires, 1138 nets to route
    eco: the router wrote wires for 0 held nets, which were dropped
    eco: 0 router violations left

The flow's own report on the ECO's extraction reads -17.4 ps of setup (TNS
-101.2 ps, the output pixel_data[97]) and -15.3 ps of hold (surfel_data[13]
to u_ingress.second_color[13]). It reads the SDC after placement estimates,
so that its port budgets start from another reference register than
sign-off's; the repair session read the extraction first.

Flat timing on the final databases after the ECO (2,680 s):

======================  ==================  ==================
Figure (flat timing)    Run 24, no ECO      Run 24, ECO
======================  ==================  ==================
Setup, func SS          -27.4 ps (2)        -6.1 ps (2)
Hold, SS                -23.9 ps (38)       -8.5 ps (3)
Hold, FF                -11.7 ps (30)       -0.8 ps (1)
Skew, SS                142.9 ps            137.9 ps
Skew, FF                133.8 ps            134.0 ps
======================  ==================  ==================

The worst setup endpoint is the output pixel_data[97] from
u_drain_seq.read_ptr[1], whose buffering the setup repair could not change
(``[WARNING RSZ-0075] makeBufferedNet failed``), and the worst hold paths
run from surfel_data into u_ingress registers.

The short in the ECO's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full sign-off run on the ECO's layout (``signoff run
signoff/crux_ssr.toml -j 14 --record``) passed lock, size, design,
structure, equiv, rtl, placement, crossings, bench, mutants, coverage and
gatesim, and reported::

    FAIL  lvs          6 of 7 items passed, 3121 s
            fail shorts: 1 shorts: u_broadcast.splat_data[664] to u_broadcast.splat_data[891]

splat_data[891] was among the ECO's 1,138 routed nets and splat_data[664]
was held. Their wire and via shapes, as dbWirePathItr returns them, come
no closer than 50 nm (two VIA45 at y = 197.532 um). The wires' raw
encoding (dbWire getOpcode and getData) also holds patch rectangles: 107,427
on 44,259 nets. One of splat_data[664]'s lies on M4 from (504.300,
197.520) to (504.381, 197.544) um, and splat_data[891]'s new VIA45 at
(504.396, 197.532) um has M4 from x = 504.373 um: they overlap by 8 nm.
The held copies, made with dbWirePathItr, left the patches out, so the
router never saw this one. The top therefore finishes from its routed
database again (``flow/backend.mk``), and the ECO stays in two targets of
its own until the held copies include the patches.

The full run was stopped 81 minutes in, after its lvs check, since the top
no longer finishes from the ECO; it wrote no record. Its slack, clocks and
electrical checks had been run before, in ``signoff run
signoff/crux_ssr.toml --only slack,clocks,electrical -j 4 --out
build/signoff/crux_ssr_eco_preview``, on the ECO's first clean route
(step 5 above; the route of step 6 gave the same router counts and the
same flow figures)::

    fail output_setup/func/SS: -0.010644 ns (at least 0), u_drain_seq.read_ptr[1]$_SDFFE_PN0P_/QN to pixel_data[97]; 5 of 317 endpoints miss
    fail hold/func/SS: -0.012774 ns (at least 0), surfel_data[13] to u_ingress.second_color[13]$_DFF_P_/D; 4 of 31698 endpoints miss
    fail slew/func/SS: 35 pins over; worst _85660_/Y 0.4166 ns (at most 0.32), _85538_/Y 0.3908 ns (at most 0.32)
    fail slew/func/TT: 6 pins over; worst _86975_/A 0.3439 ns (at most 0.32), _87016_/A 0.3436 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.066806 ns (at most 0.0588), u_core_rst_sync.sync_rst_n$_DFF_PN0_/CLK at 0.8277, mean 0.7609; 1 of 3637 port registers over
    fail slew/func/TT: 60.814 ps (at most 60), u_setup.g_value[3].g_context[3].g_register.data[0]$_DFF_P_/CLK; 1 of 14671 pins over

Against the top without ECO, the register setup paths and the hold misses
at TT and FF are gone, setup at the outputs and hold at SS are smaller
(-10.6 and -12.8 ps), and six pins at TT and FF newly break the slew limit
(the slew repair ran on placement estimates for the nets it changed, and
1,138 nets were rerouted). The own checks on the ECO's databases: gating
99.6% and scan shift 68 of 68 pass; the idle-power run was stopped with
the sign-off run.

Still to do for the ECO: copy the held nets' patch rectangles (from the
wire's raw encoding, as read above), run the slew repair with a margin,
and measure the result with a full sign-off run.
