crux_ssr backend 11: run 28, a targeted third ECO round
========================================================

Run 28 is a third ECO round on run 26's routed result (``eco2.odb`` and
its extraction ``eco2.spef``), with the ECO stages of commit 28e3689,
then the finish, GDS, the full recorded sign-off and the own checks. The
partition is run 24's, recorded.

Run 26 had left, at sign-off, twelve clock-gate SE pins over the slew
limit (353.9 ps at SS, 358.1 ps at FF, against 320), and flat timing had
failed setup by 141.5 ps at SS on two partition registers behind
``u_broadcast.splat_data[885]``. Run 27's third round, which ran the
repairs again, had failed in its route.

Causes
------

A session on ``eco2.odb`` with its extraction at SS (one corner, SDC read
after the extraction) gave the geometry of both nets:

- ``net14`` (scan enable to 16 clock gates and two buffers): driven by
  ``wire14`` (BUFx24) at (419.5, 159.1) um, with twelve of its loads
  between 322 and 339 um and the farthest at 301 um; 72.7 um of M2 and
  48.5 um of M3 among its 197 um of wire.
- ``u_broadcast.splat_data[885]``: driven by ``_85632_`` (INVx4) at
  (468.1, 196.0) um, with loads ``u_tile_6/splat_data[54]`` and
  ``u_tile_7/splat_data[54]`` at x = 680.9 um; 307 um of wire, 202 um of
  it on M2 and 6.7 um on M3. ``u_tile_7``'s pin read 1,133 ps of
  transition falling and 1,172 ps rising, while the inverter's own
  output read 72 ps falling: the wire's resistance, not the driver, makes
  the edge.

The same session listed the partition input pins over 320 ps: 525, of
which 521 are ``splat_data`` pins of ``u_tile_6`` and ``u_tile_7`` (wire
of 190 to 320 um, median 304 um, about 210 um of it on M2 and M3 on most),
two the ``core_rst_n`` pins of ``u_tile_0`` and ``u_tile_1`` (347 and
371 ps), one ``u_tile_7/splat_valid`` (369 ps) and one
``u_tile_6/drain_pull`` (534 ps).

Run 27's third round had changed 32 cells, and 354 signal and clock nets
with wires over them were routed again; 30 of the 40 violations left
after its first route round were on the clock net ``clknet_0__48304_``,
among the gates where ``wire14`` had been moved. Its second route round
stopped on DRT-0218.

The targeted round
------------------

From the third round on, ``flow/stages/eco.tcl`` runs neither
``repair_design`` nor ``repair_timing``. It moves the buffer or inverter
of a signal net whose load pin is over the slew limit (320 ps) to its
loads' centre when that lies more than 20 um away, adds the repeaters
that the level names with their reasons (``flow/crux_ssr/eco.tcl``: two
BUFx4 on ``u_broadcast.splat_data[885]``, evenly on the line from the
driver to its loads' centre), and pads hold as the second round does.
Every cell that it adds or moves goes to the nearest run of free sites
whose M1 to M3 carry no clock wire within 0.3 um, so that no clock net is
among the nets routed again; the stage stops if legalization moves one
under a clock wire. The stage took 294 s::

    eco: 154284 clock wire shapes on M1 M2 M3
    eco: wire14 (BUFx24_ASAP7_75t_R) on net14, slew 358.1 ps, moved 86.2 um to 23.8 um from its 16 loads' centre
    eco: u_broadcast.splat_data[885]: repeater eco3_repeater_1 (BUFx4_ASAP7_75t_R) 1 of 2, 0.1 um from its aim
    eco: u_broadcast.splat_data[885]: repeater eco3_repeater_2 (BUFx4_ASAP7_75t_R) 2 of 2, 0.2 um from its aim
    eco: hold pass 1, 0 endpoints under 5.0 ps
    eco: 36 nets with wires over changed cells are routed again too
    eco: 3 cells new, resized or moved, 39 nets unrouted

``wire14`` stands 23.8 um from its loads' centre rather than on it, since
the sites nearer lie under the clock gates' wiring. The route (774 s at 8
threads, 41 nets) went from 329 violations after its first pass to 2
after the fourth and 0 after the sixth, in its first round.

The second round's stage, run again with this commit's
``flow/stages/eco.tcl`` from run 25's routed result in a folder of its
own, wrote the same ``eco2_edit.def`` and ``eco2_nets.txt`` as run 26,
byte for byte, and the same log, so the targeted round leaves the
earlier rounds as they were. The first round's stage and the routes were
not run again.

A second change in ``flow/stages/eco_route.tcl`` routes, in a later route
round, the nets whose wires pass over the named nets' cells together with
them. It did not run here (the first round ended clean), so whether it
removes run 27's DRT-0218 is not known.

One-corner sessions on the round's extraction (SDC read after it) gave:

=============  ==========  =========  ==================================
Corner         Setup       Hold       Slew and capacitance misses
=============  ==========  =========  ==================================
SS             +7.4 ps     +5.0 ps    none; ``_88307_/SE`` 125.5 ps
FF             +253.3 ps   +5.2 ps    none
=============  ==========  =========  ==================================

The broadcast net's partition pins read 56.0 and 56.1 ps at SS (1,172 and
1,105 ps in run 26), and the path to ``u_tile_7`` through the two
repeaters reads +343.2 ps at the partition's timing view (+254.3 ps
before)::

     15.6   56.3   28.1  979.1 v _85632_/Y (INVx4_ASAP7_75t_R)
     20.6   77.0  130.4 1109.5 v eco3_repeater_1/Y (BUFx4_ASAP7_75t_R)
     10.3   48.7  156.3 1265.8 v eco3_repeater_2/Y (BUFx4_ASAP7_75t_R)
            50.4    5.1 1270.9 v u_tile_7/splat_data[54] (crux_tile)

The other 523 partition pins over 320 ps stay as they were (up to
1,035 ps at ``u_tile_7/splat_data[193]``); flat timing passes them.

Sign-off
--------

The first full run (``signoff run signoff/crux_ssr.toml -j 12 --record
--out build/signoff/crux_ssr``, signoff 1.6d) started with the pending
rows of run 26. Its electrical check passed every item and failed on the
row itself::

    FAIL  electrical   13 of 14 items passed, 4308 s
            fail pending/*: nothing fails under the pending row crux_ssr:electrical: remove the row

That run was stopped at 4,312 s, the rows for the top's slew and for flat
setup were taken out (commit 5bb0ee8), and the full run was started
again on the same layout. It took 6,360 s and ended::

    SIGNOFF OPEN crux_ssr (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=10609 wire_length_um=9.8605e+05 power_mw=351.13 period_ns=1.176 setup_slack_ns=0.007399 hold_slack_ns=0.005001 ...

Electrical passes all 13 items in both modes at every corner. Slack
passes all 36 items: setup +7.4 ps at SS (output ``pixel_data[227]``;
+10.9 ps to a clock gate's enable), hold +5.0 ps at SS, +11.2 ps at TT
and +5.2 ps at FF. The one open check::

    OPEN  ir           0 of 2 items passed, 5600 s
            fail drop/VDD: 2.4977 % (at most 1.7), 17.5 mV at u_tile_4 (536.976, 251.364)
            fail drop/VSS: 2.4094 % (at most 1.7), 16.9 mV at u_tile_1 (107.568, 57.9)

The drop is run 26's to the last digit, with the same grid.

Own checks
----------

The own checks ran on run 28's finished layout and the partition's run
24, beside the first sign-off run (above); ``scripts/ir_sum.py`` read the
second run's report:

=========================================  ==========================================  ======
Check                                      Figure                                      Result
=========================================  ==========================================  ======
``scripts/check_floorplan.py`` (top)       8 partitions, spine utilization 14.2%       PASS
``scripts/gating_ratio.py`` (whole die)    99.6%                                       PASS
``scripts/flat_timing.py``                 setup +10.9 ps (SS), hold +4.9 ps (SS),     FAIL
                                           +3.7 ps (FF); skew 128.2 ps (SS),
                                           133.8 ps (FF)
``scripts/scan_shift.py crux_ssr``         68 of 68 chains shift                       PASS
``scripts/idle_power.py crux_ssr``         1.3101 of 10.1396 mW, 12.92%                PASS
``scripts/idle_power.py die``              1.5842 of 23.2238 mW, 6.82%                 PASS
``scripts/ir_sum.py``                      2.759% VDD, 2.673% VSS (limit 2.5%)         FAIL
``scripts/no_slvt.py``                     24 netlists and databases, none             PASS
=========================================  ==========================================  ======

Flat timing took 1,726 s for its four runs. Setup and hold pass in both
modes at both corners; the worst setup path at SS is now a clock gate's
enable (``u_cull.out_record[0]`` to ``_88315_/ENA``, +10.9 ps), and the two
partition registers behind ``u_broadcast.splat_data[885]`` (-141.5 and
-80.6 ps in run 26) are no longer among the worst. Only skew fails, with
the figures of run 26 to the tenth of a picosecond, since the round left
every clock net as routed::

    func slow  (463 s, 0 clock gates opened, 73 clock pins on other clocks)
      setup            wns     +10.9 ps  tns        0.0 ps  violators      0  worst at _88315_/ENA  PASS
      hold             wns      +4.9 ps  tns        0.0 ps  violators      0  worst at u_ingress.hold_ov[4]$_DFF_P_/D  PASS
      skew registers    128.2 ps over 64654 pins (late arrivals), earliest u_drain_seq.entry[9][87]$_DFF_P_/CLK 778.6, latest u_tile_6/u_eval.wr_attr[42]$_DFF_P_/CLK 906.8  FAIL
    func fast  (411 s, 0 clock gates opened, 73 clock pins on other clocks)
      setup            wns    +272.4 ps  tns        0.0 ps  violators      0  worst at u_ingress.ready_q$_SDFF_PN0_/D  PASS
      hold             wns      +3.7 ps  tns        0.0 ps  violators      0  worst at u_tile_2/u_eval.wr_pixel[0]$_DFF_P_/SI  PASS
      skew registers    133.8 ps over 64654 pins (late arrivals), earliest u_drain_seq.entry[9][87]$_DFF_P_/CLK 435.7, latest u_tile_0/u_eval.wr_attr[42]$_DFF_P_/CLK 569.5  FAIL

Skew
----

Run 28's flat timing arrival lists (``latency.txt`` of its func runs)
give the spread of late arrivals by unit:

=================  ======  =====================  =====================
Scope              Pins    SS (ps)                FF (ps)
=================  ======  =====================  =====================
u_drain_seq         3,603  778.6 to 906.4         435.7 to 493.0
u_setup             6,500  778.6 to 865.5         472.6 to 518.8
u_broadcast         1,125  811.6 to 903.1         465.0 to 507.6
each partition      6,257  about 82 wide          about 60 wide
u_tile_0            6,257  790.1 to 873.6         509.9 to 569.5
u_tile_6            6,257  824.6 to 906.8         502.3 to 562.1
=================  ======  =====================  =====================

``u_drain_seq`` alone spans 127.8 ps at SS, so the top's own tree is over
the 100 ps on its own, and each partition uses about 82 ps of it inside.
Across the top's registers, the difference between a pin's SS and FF
arrival runs from 299 to 422 ps (272 to 364 ps in the partitions): the
top's leaves reach their registers through chains of up to five HB4xp67
delay cells, whose delay falls by about half from SS to FF, beside
branches of buffers and wire. A tree that meets 100 ps at both corners
needs branches of the same make-up, and a partition with less internal
spread; neither can be made on the routed database.
