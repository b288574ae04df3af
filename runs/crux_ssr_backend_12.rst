crux_ssr backend 12: run 29, both levels rebuilt for the register-port change
=============================================================================

Run 29 builds both levels from a clean build folder: the partition from
the same sources as run 24, and the top from commit 218840b, whose
register port carries each request out once across either reset
(``rtl/top/reg_port.sv``). The top also has a new supply grid, a slew
limit on the partitions' pins and LVT cells in its latency balancing
(commit 294fe08). The hand-off targets of commit a47cdf7 ran on the
partition.

Partition
---------

``make abstract-tile gds-tile`` rebuilt the partition on 8 threads:
synthesis 160 s, placement 581 s, clock tree 162 s, global route 757 s,
detailed route 2,771 s (run 24: 4,860 s on a slower host), finish 135 s,
each view 40 to 54 s. The recorded sign-off (``signoff run
signoff/crux_tile.toml -j 4 --record``) ended::

    SIGNOFF PASS crux_tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: bench_cycles=17399 ... cell_area_um2=7570.7 wire_length_um=3.359e+05 power_mw=42.71 ... setup_slack_ns=0.024628 hold_slack_ns=0.003723

The layout's figures are run 24's to the last digit. The bench's (17,399
cycles and 42.71 mW, against 17,408 and 42.70) change with the bench of
commit 218840b. That first run went on while the bench was being
extended, so it ran again on the committed bench (``-j 3``, recorded) and
ended with the same line and figures.

The partition's own checks on the rebuilt layout give run 24's figures:
``scripts/scan_shift.py crux_tile`` shifts all eight chains (782 and 783
flops), ``scripts/gating_ratio.py`` counts 5,981 of 6,257 flops behind
clock gates (95.6%), and ``scripts/idle_power.py crux_tile`` reads
0.0343 of 1.6355 mW in idle (2.09%).

``make sdc-tile`` wrote ``crux_tile_func.sdc`` and ``crux_tile_shift.sdc``
(101 s and 89 s).

Top supply grid
---------------

The drop analysis of sign-off hands each partition's power to OpenROAD's
analyzer as the instance's own. The analyzer's current file for the old
grid on run 29's floorplan shows where that current enters: at the partition's centre
line, on each of its M6 supply bars, from which it climbs the nearest M7
strap and then runs along M8 to the nearest bump column::

    M6,536.9760,267.5640,M6,537.7480,267.5640,3.499e-03
    M8,537.9820,259.0480,M8,550.3390,259.2070,3.275e-03
    M9,551.0800,266.0000,M9,551.0800,267.0710,4.236e-03

So the figure follows each centre line's distance from a bump column of
its net: ``u_tile_6``'s centre lies 0.6 um from a VDD column and reads
10.4 mV, ``u_tile_4``'s lies 14.1 um away and reads 17.5 mV. The grids
below were compared with that analysis, run in a session of its own on the
top's ``pdn.odb`` with each partition at its sign-off power (42.7 mW), the
kit's sheet resistances that sign-off uses and the bump points of
``signoff/crux_ssr.toml``. On run 28's grid it gives 2.50% on VDD, as
sign-off did. The top's own cells were left out (2.7% of the power).

==========================================================  ==========  ==========
Grid                                                        VDD         VSS
==========================================================  ==========  ==========
Runs 22 to 28: M8 1.6 um every 10 um, M9 1.6 um             2.50%       --
M9 2.0 um                                                   2.42%       --
M8 2.0 um every 10 um                                       2.23%       --
An M7 pair over each partition edge as well                 2.50%       --
M8 2.0 um every 6 um                                        1.73%       1.71%
M8 2.0 um every 6 um, M9 2.0 um (run 29)                    1.57%       1.62%
==========================================================  ==========  ==========

2.0 um is the widest M8 (its LEF's maximum) and M9 (the deck's maximum
width rule) that the kit allows, and 1.0 um is M8's
spacing at that width. The M9 centres and with them the bump points are
unchanged. The same analysis on run 29's own ``pdn.odb`` reads 1.57% and
1.62% (11.0 mV at ``u_tile_4`` and 11.3 mV at ``u_tile_6``). These are
estimates until sign-off's ir check runs on the finished layout.

Top stages
----------

.. image:: crux_ssr_29_place.png

The placed top under its new grid: M7 pairs every 17.892 um, M9 under
the bump columns every 20 um and M8 every 6 um (the dense horizontal
band).

``make groute-top``, then ``make route-top`` (12 threads). The slew limit
that the SDC now sets on the design binds the partitions' pins, so
placement's repair buffered the broadcast nets: at placement, with
placement estimates, none of the 2,368 partition input pins is over
320 ps apart from the 16 ``scan_en`` and ``test_mode`` pins, whose nets
are held by case analysis until the clock-tree stage repairs them (run
28's routed layout had 523 pins over 320 ps, up to 1,035 ps).

===========  =======  ========  ========  =========  =========  =========
Stage        Time     Cells     WNS (ps)  TNS (ps)   Hold (ps)  Overflow
===========  =======  ========  ========  =========  =========  =========
floorplan    15 s     61,288    +246.0    0          --         --
grid         317 s    61,288    --        --         --         --
placement    990 s    63,180    +2.4      0          --         --
clock tree   452 s    69,745    +0.5      0          +5.4       --
glob. route  2304 s   72,281    -26.7     -47.8      +11.9      0
det. route   6617 s   72,281    -1.6      -1.6       -26.0      --
===========  =======  ========  ========  =========  =========  =========

The clock tree's balancing put 116 LVT delay cells ahead of 101 clock
gates and 703 on 137 leaf nets, to a target of 920.8 ps at SS; the
latency is 842.4 ps at SS and 504.0 ps at FF. The partitions' pins arrive
at 268.2 to 482.3 ps, behind their hub gates and 2 to 6 repeaters.

Global route left no overflow (9.5% of the resources used, none of M7).
Its worst setup endpoint is the output ``scan_out[2]``, whose budget the
flow's report takes from another reference register than sign-off's
(``README.md``, known weaknesses); 31 pins are over the slew limit, up to
515.1 ps at ``u_tile_4/scan_in[0]`` and 453.6 ps at
``u_drain_seq.pop_q``, which the ECO's repair is there to mend.

The detailed route (12 threads, 1 h 45 min in the router) ended with no
violations after its seventh iteration::

    [INFO DRT-0199]   Number of violations = 26603.
    [INFO DRT-0199]   Number of violations = 3047.
    [INFO DRT-0199]   Number of violations = 1844.
    [INFO DRT-0199]   Number of violations = 114.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It holds 984,812 um of wire (M2 316,857, M3 276,814, M4 255,316, M5
99,657, M6 36,062, M7 104 um) and 714,664 vias. On its extraction the
flow's report reads -1.6 ps of setup and -26.0 ps of hold, both with the
port budgets that the flow's SDC reading takes from another reference
register than sign-off's; the ECO rounds repair on the extraction.

.. image:: crux_ssr_29_route.png

One-corner sessions on the route's extraction, with the SDC read after it
as sign-off reads it, gave the following (the flow's own probes, not
sign-off):

======  ==========  =========  ===========================  ====================
Corner  Setup (ps)  Hold (ps)  Pins over the 320 ps limit   Worst clock-pin slew
======  ==========  =========  ===========================  ====================
SS      -1.6        -32.7      33                           99.8 ps
TT      +211.3      -19.9      29                           83.9 ps
FF      +292.1      -15.9      30                           --
======  ==========  =========  ===========================  ====================

The one setup miss is ``u_cull.center_carry[195]``, and the hold misses
are the ingress registers behind the ``surfel_data`` ports
(``u_ingress.hold_ov[9]`` and others), port paths that the ECO's hold pads
are for. Of the 2,368 partition input pins only ``u_tile_4/scan_in[0]``
is over 320 ps (439.3 ps at SS). The other slew misses are 26 loads of
one placement buffer's net (``place13820``, up to 403 ps at SS) and the
SE pins of four clock gates.

Seventeen register clock pins are over the clocks check's 60 ps at TT,
up to 83.9 ps at ``u_drain_seq.bands_drained[0]``. Fifteen of them hang on
``clock_delay_net_14516791`` and one on ``clock_delay_net_17416820``, each
driven by the balancing's last buffer (``cts(leaf_cell)``, BUFx8 RVT)
with 16 registers, and one on ``clknet_3_0_0__48534_``. At SS, against
the same 60 ps, 35 pins on four nets are over. None of the ECO rounds
sized such a buffer, so the first round now does (``level_size_leaf_drivers``
in ``flow/crux_ssr/eco.tcl``): each buffer whose register clock pins are
over 60 ps at SS takes the first of BUFx12, BUFx16f and BUFx24 (LVT) that
brings them within it, or the largest. The first try of the round
stopped on EST-0104 in the repair that follows, since the resized cells'
nets had lost their extraction; the estimates and the extraction are now
loaded afresh after the sizing, as after the clock moves. The round then
gave::

    leaf driver clock_delay_14516795 on clock_delay_net_14516791: BUFx8_ASAP7_75t_R 99.8 ps -> BUFx24_ASAP7_75t_L 68.1 ps
    leaf driver clock_delay_17416824 on clock_delay_net_17416820: BUFx8_ASAP7_75t_R 97.7 ps -> BUFx24_ASAP7_75t_L 76.0 ps
    leaf driver clock_delay_40217052 on clock_delay_net_40217048: BUFx8_ASAP7_75t_R 66.3 ps -> BUFx12_ASAP7_75t_L 51.1 ps
    leaf driver clkbuf_3_0_0__48534_ on clknet_3_0_0__48534_: BUFx12_ASAP7_75t_L 65.7 ps -> BUFx24_ASAP7_75t_L 59.6 ps
    eco: 144 cells new, resized or moved, 1464 nets unrouted

On the first two nets the largest buffer leaves the pins over 60 ps at
SS, so their wire sets the slew; at TT they may still be over the clocks
check's limit.

Not run
-------

The first ECO round's route (``make gds-top``, 8 threads) held 65,603
nets with their wires and routed 1,588. Its first round went from 7,975
violations after the first pass to 17 after its seventh, naming 18 signal
nets::

    eco: round 1 left 17 router violations, naming 18 signal nets
    eco: 2697 nets with wires over the named nets' cells are routed again too
    eco: round 2, 64476 nets held with their wires (1247878 shapes), 2715 nets to route

The second round stopped, as run 27's had, on the router's guide check,
with 357 errors such as::

    [ERROR DRT-0218] Guide is not connected to design for net u_broadcast.splat_data\[534\]
    build/crux_ssr/eco_route: FAILED (exit 1) after 2349 s

So routing the named nets' neighbours with them, the change made after
run 27, does not remove DRT-0218. Both failures came from a second global
route in the session that had already routed in detail, which is the
suspect now (not established); a later round in a fresh session, read
from the first round's saved database, is the change to try. The route's
later rounds are the fault to mend before the ECO can finish; the first round's edit
(``eco_edit.def``) stands. The finish, GDS, sign-off, own checks and
hand-off views have not run on run 29. Flat timing and skew through the hierarchy
are therefore not known for it.
