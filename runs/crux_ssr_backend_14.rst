crux_ssr backend 14: run 32, the named ECO round and the top's sign-off
=======================================================================

Run 32 repairs, on run 31's routed top (RTL of commit be670f4), what
run 31's sign-off checks and flat timing read as misses
(``runs/crux_ssr_backend_13.rst``), by two more ECO rounds on the routed
database, and finishes and signs off the result. The partition is run
31's.

The full sign-off of run 31
---------------------------

``signoff run signoff/crux_ssr.toml -j 10 --record`` started on run 31's
finished top and was stopped after 40 minutes, once the fourth ECO round
below had routed clean, so that its layout could be finished and signed
off instead. Before it was stopped it had printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  coverage     11 of 11 items passed, 282 s
    PASS  bench        16 of 16 items passed, 343 s
    PASS  rtl          6 of 6 items passed, 392 s
    PASS  gatesim      24 of 24 items passed, 667 s
    PASS  lvs          7 of 7 items passed, 919 s
    PASS  grid         7 of 7 items passed, 1181 s
    PASS  crossings    8 of 8 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  placement    4 of 4 items passed, 1387 s
    PASS  macros       7 of 7 items passed, 1681 s

It recorded nothing, and its ir check did not run.

What the fourth round mends
---------------------------

Clock-pin slew. Run 31's 11 clock pins over 60 ps at TT lie on four leaf
nets: those of the latency balancing's last buffers
``clock_delay_17416824`` (BUFx24, 16 registers over 384 to 493 um in x,
up to 89 ps at SS in the flow's timing), ``clock_delay_14516795``
(BUFx24, 16 registers over 351 to 482 um), ``clock_delay_12516775``
(BUFx8, 13 registers over 213 to 295 um) and the tree buffer
``clkbuf_3_0_0__48534_`` (BUFx24 in a corner of its 12 registers' 30 by
27 um box, 63 to 70 ps). The first ECO round had already sized them up;
the wire along one row side sets the slew.

Port skew. Sign-off's 53 core_clk port registers over the 58.8 ps bound
at SS are all input holding registers of the surfel port,
``u_ingress.hold_position``, ``hold_ou``, ``hold_ov`` and
``hold_radius``, at 831.9 to 835.3 ps against a mean of 773.0 ps and a
bound of 831.8 ps. Their 84 registers hang on the eight leaves of the
clock gate ``_88850_``, which lie within 4 ps of each other; the gate's
latency balancing chain is four HB4xp67 and five BUFx2. In the flow's
timing on the third round's extraction, one HB4xp67 of that chain at
HB3xp67 moves them 15.7 ps earlier (HB2xp67: 30.7 ps, HB1xp67: 45.6
ps). The earlier capture costs the same setup on the paths from
``surfel_data``, whose worst (``hold_position[7]``, +20.0 ps at sign-off,
+1.6 ps in the flat timing with its derates) has two HB4xp67 hold pads
and 108 ps of hold slack at FF; on the other registers the hold slack
at FF is 48 to 108 ps.

Flat hold. The six endpoints at -0.8 to -2.3 ps at FF are inputs of
``u_tile_3`` (``splat_data[124]``, ``[122]``, ``[1]``, ``[22]``,
``[130]``, ``[20]``) from ``u_broadcast.splat_data`` through one
inverter, which the top's timing with the partition's Liberty view reads
with +6.7 ps or more: the view's hold arc at the pin does not carry the
spread of the partition's own tree below it. Their setup slack in the
top's timing is 827 to 834 ps.

The fourth round
----------------

``flow/stages/eco_targets.tcl`` with the entries and reasons of
``flow/crux_ssr/eco_targets.tcl`` (commit 2a4b9e2) reads the procedures
of ``flow/stages/eco.tcl`` and, on the third round's routed database
and extraction:

1. splits each clock leaf with a register clock pin over 55 ps at SS:
   the half of its registers farther from the driver moves behind a
   repeater that the leaf net drives, placed clear of clock wires at
   that half's centre, and sized for the half's mean late arrival
   before the split among the sizes that keep the pins within 55 ps;
2. takes ``clock_delay_7416724`` of ``_88850_``'s chain from HB4xp67 to
   HB3xp67;
3. makes the hold pads on the worst setup path of each ``u_ingress.hold_*``
   register with under 60 ps of setup smaller, one size at a time, until
   its setup reaches 60 ps, keeping its hold at 30 ps or more;
4. puts an HB1xp67 in front of each of the six ``u_tile_3`` pins.

Trials outside the build folder, on the same database, chose between
two forms of step 1 and of step 3. With the far half's driver a copy of
the leaf's driver on the same input net, the far halves lost the long
wire's delay and came up to 30 ps early, and the worst setup was
-12.2 ps (``u_setup.g_value[7].g_context[0].g_register.data[3]``, which
such a half captures); sizing the two drivers for the old mean arrival
did not bring it back (-13.1 ps). With the repeater in cascade, each
far half's mean arrival came within 0.3 to 9.7 ps of its old one. Step 3
without the stop at 60 ps took 26 pads to HB1xp67 or HB2xp67 and left as
little as 31 ps of hold; with it, 13 pads: nine to HB3xp67, three to
HB2xp67 and one to HB1xp67.

First layout: every leaf split in cascade
-----------------------------------------

On commit 2a4b9e2 every split leaf took the cascade form. ``make
eco4-route-top`` ran the round (its figures the trial's: split leaves
18.7 ps, setup +16.8 ps, hold +5.2 ps in the flow's timing; 25 cells
new, resized or moved, 174 nets unrouted, six clock nets among the
neighbours) and routed 185 nets clean in one round (552, 64, 39, 14, 9,
9 and 0 violations, 791 s). After the finish the flow's report read
setup +20.6 ps and hold -0.4 ps at FF, on the scan path from
``u_drain_seq.drain_active[5]`` to ``u_broadcast.credits[14]`` (SI): the
two registers had shared a leaf, and the capture now sat behind the
repeater. A fifth round, targeted as the third (commit b132619), padded
the four endpoints under 5 ps on the fourth round's extraction
(``u_ingress.hold_new_q`` D at -2.9 ps, ``credits[14]`` SI at -0.4 ps,
``drain_active[4]`` SI at 0.0 ps and ``u_ingress.second_color[22]`` D at
+4.5 ps) with HB1xp67, +5.8 ps after, and its 34 nets routed clean (105,
11, 4, 3, 3 and 0 violations, 276 s).

Before that fifth round was finished, sign-off's slack, clocks and
electrical checks ran alone on the fourth round's finished layout
(``--only slack,clocks,electrical -j 8 --out
build/signoff/partial_run32``, no sign-off)::

    PASS  electrical   13 of 13 items passed, 955 s
    FAIL  slack        32 of 36 items passed, 956 s
            fail hold/func/SS: -0.00395 ns (at least 0), surfel_valid to u_ingress.hold_new_q$_SDFF_PN0_/D; 1 of 31702 endpoints miss
            fail hold/func/FF: -0.000379 ns (at least 0), u_drain_seq.drain_active[5]$_SDFFE_PN0P_/QN to u_broadcast.credits[14]$_SDFF_PN1_/SI; 1 of 31702 endpoints miss
    OPEN  clocks       13 of 16 items passed, 1455 s
            fail port_skew/func/SS/core_clk: 0.075714 ns (at most 0.0588), u_ingress.second_valid_q$_SDFF_PN0_/CLK at 0.849, mean 0.7733; 4 of 3637 port registers over
            fail slew/func/TT: 68.103 ps (at most 60), u_broadcast.credits[17]$_SDFF_PN1_/CLK; 7 of 14673 pins over

(the shift mode reads the same). The ``u_ingress.hold_*`` registers now
arrive by 821.5 ps at SS, 13.8 ps earlier than before, and no longer
exceed the bound; the four registers over it (``second_valid_q``,
``ready_q``, ``occupancy[1]`` and ``occupancy[2]``, 848.7 to 849.0 ps,
816 ps in run 31) are the far half of ``clock_delay_net_12516771``,
which the flow had read 9.7 ps later than before the split. The seven
slew misses (61.8 to 68.1 ps) are near halves of three split leaves,
whose driver still drives the wire out to the repeater at the far half.
Flat timing on this layout read setup +9.2 ps at SS, hold -0.4 ps at FF
(``credits[14]`` SI, the path that the fifth round pads) and skew
140.8 ps at SS and 109.5 ps at FF.

This layout was not signed off. The fourth round now splits the leaves in
parallel, each half behind a driver at its centre, except
``clknet_3_0_0__48534_``, whose parallel split had made its far half 30
ps early (commit c5f1f81).

Second layout: the finished top of run 32
-----------------------------------------

On commit c5f1f81 ``make eco5-route-top`` ran the fourth and fifth
rounds again from the third round's result, and ``make gds-top
abstract-top sdc-top picture-top`` finished the top (8 threads
throughout). The figures are the flow's own reports:

==========  ======================================================  ===============================  ========  =========
Stage       Changes                                                 Route                            Setup     Hold
==========  ======================================================  ===============================  ========  =========
eco4        4 leaves split in parallel, 1 in cascade, 1 chain       273 nets, 1 round, 0 left        +16.8 ps  +2.3 ps
            cell resized, 13 hold pads smaller, 6 pin pads          (821 to 0 in 7 passes, 847 s)
eco5        11 hold pads at 9 endpoints, in three passes            105 nets, 1 round, 0 left        +16.6 ps  +5.9 ps
                                                                    (558 to 0 in 12 passes, 709 s)
finish      fill, final netlist and extraction (171 s)              --                               +18.1 ps  +5.9 ps
==========  ======================================================  ===============================  ========  =========

The fourth round's own figures (split leaves at 16.2 ps, hold +2.3 ps)
come from placement estimates for every net that it changed. On its
routed extraction the fifth round read hold down to -27.7 ps
(``surfel_valid`` to ``u_ingress.hold_new_q``), -15.0 ps
(``u_ingress.held_q``) and -14.9 ps (``u_broadcast.credits[17]``, D),
and padded them with HB3xp67, HB2xp67 and HB2xp67; six more endpoints
under 5 ps, scan paths between ``u_broadcast`` registers among them,
took HB1xp67, and ``u_broadcast.valid_pipe[5]``, which its first pad
left at -10.7 ps once the pad's nets were timed from placement, took a
second (HB2xp67). The 24 s GDS merges the partition's, and the LEF,
the three Liberty views (41 to 61 s) and the two modes' SDC (65 and 85
s) were written from the final database. The finished top holds 72,439
cells (10,890.3 um2 without the macros); its picture,
``runs/crux_ssr_32_final.png``, is the ``final.png`` that ``make
picture-top`` (``flow/stages/picture.tcl``) drew from it.

Sign-off of the finished top
----------------------------

``signoff run signoff/crux_ssr.toml -j 10 --record`` (3,933 s), beside
the own checks, on the finished layout of commit c5f1f81::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 224 s
    PASS  coverage     11 of 11 items passed, 262 s
    PASS  bench        16 of 16 items passed, 305 s
    PASS  placement    4 of 4 items passed, 352 s
    PASS  gatesim      24 of 24 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  grid         7 of 7 items passed, 1064 s
    PASS  crossings    8 of 8 items passed, 1222 s
    PASS  macros       7 of 7 items passed, 1430 s
    PASS  power        4 of 4 items passed, 1541 s
    PASS  lvs          7 of 7 items passed, 1924 s
    PASS  electrical   13 of 13 items passed, 2251 s
    PASS  parasitics   3 of 3 items passed, 2254 s
    PASS  corners      11 of 11 items passed, 2255 s
    PASS  slack        36 of 36 items passed, 2256 s
    PASS  drc          3 of 3 items passed, 2884 s
    PASS  ir           2 of 2 items passed, 3190 s
    PASS  exceptions   3 of 3 items passed, 3490 s
    PASS  constrained  19 of 19 items passed, 3491 s
    FAIL  clocks       14 of 17 items passed, 3491 s
            fail pending/port_skew/*: nothing fails under the pending row crux_ssr:clocks:port_skew/*: remove the row
            fail slew/func/TT: 71.512 ps (at most 60), u_broadcast.valid_pipe[5]$_SDFF_PN0_/CLK; 2 of 14673 pins over [open: ...]
            fail slew/shift/TT: 71.512 ps (at most 60), u_broadcast.valid_pipe[5]$_SDFF_PN0_/CLK; 2 of 14673 pins over [open: ...]
    PASS  sdc          21 of 21 items passed, 3491 s
    PASS  routing      6 of 6 items passed, 3933 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles=17399 bench_surfel_cycles=12 synth_cells=54942 die_area_um2=2.654e+05 core_area_um2=2.6289e+05 cell_area_um2=10705 wire_length_um=9.8631e+05 power_mw=351.43 period_ns=1.176 setup_slack_ns=0.018058 hold_slack_ns=0.005942 timed_endpoints=64058 exceptions=7 excepted_endpoints=1452 max_delays_ns=11.176
    SIGNOFF FAIL crux_ssr (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The port skew now passes at every corner (57.1 ps at SS against 58.8,
the latest port register ``u_core_rst_sync.sync_rst_n`` at 830.4 ps
against a mean of 773.3 ps), so the pending row for it stood over
nothing, which sign-off counts as a failure; the row was in the file
that the run read at its start and has been removed since. The other
failure is the clock-pin slew at TT, 2 pins over 60 ps:

- ``u_broadcast.valid_pipe[5]`` at 71.5 ps (90.0 ps at SS in the flow's
  timing) on ``clock_delay_net_40217048``: the split by count put it,
  78 um east of the leaf's other registers (x = 215.9 to 218.3 um), in
  one half with three of them, whose driver (``clock_delay_40217052``,
  sized to BUFx4f for the half's old mean arrival) moved to that half's
  centre at x = 235.6 um;
- ``u_drain_seq.bands_drained[0]`` at 62.8 ps, 87 um or more west of the
  other seven registers of ``eco4_leaf_net_3`` (x = 471.0 to 481.4 um),
  whose BUFx24 stands at their centre.

The figures: setup +18.1 ps at SS, +192.0 ps at TT and +287.2 ps at FF
(func; the shift mode's setup is 6.27 ns or more), hold +8.8 ps at SS,
+13.5 ps at TT and +5.9 ps at FF in both modes; static drop 1.63% on
VDD (11.4 mV at ``u_tile_4``) and 1.62% on VSS (11.3 mV at ``u_tile_6``)
against 1.7%; power 351.4 mW on the workload at TT (341.7 mW of it the
partitions' views); 0 DRC violations, 0 router violations, 986,310 um of
wire; mutants 86.7% of the draw over all modules and 75.0% of the
control draw, the same nine survivors as on commit 218840b (3, 4, 13,
16, 92, 93, 103, 106 and 107); coverage 100% of lines and branches.
The figures went to ``runs/signoff.csv``.

With the row removed, sign-off's clocks check run alone (``--only clocks
-j 8 --out build/signoff/clocks_run32``, 1,524 s, no sign-off) read::

    OPEN  clocks       14 of 16 items passed, 1524 s
            fail slew/func/TT: 71.512 ps (at most 60), u_broadcast.valid_pipe[5]$_SDFF_PN0_/CLK; 2 of 14673 pins over [open: ...]
            fail slew/shift/TT: 71.512 ps (at most 60), u_broadcast.valid_pipe[5]$_SDFF_PN0_/CLK; 2 of 14673 pins over [open: ...]

The full recorded sign-off then ran again on the same layout with the
corrected file (``-j 12 --record``, 4,456 s). Every check and figure was
as before, and it ended::

    OPEN  clocks       14 of 16 items passed, 3554 s
    SIGNOFF OPEN crux_ssr (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The figures it wrote to ``runs/signoff.csv`` are those of the first run.

``scripts/ir_sum.py`` on the partition's recorded report (run 31) and
this one::

    rail VDD    0.262 + 1.629 = 1.890% (13.23 mV)  limit 2.5%  (shares 2.5%)  PASS
    rail VSS    0.264 + 1.621 = 1.885% (13.15 mV)  limit 2.5%  (shares 2.5%)  PASS
    ir_sum: 2 rails over 2 levels, PASS

so the ``ir_sum`` row left ``signoff/pending``.

Own checks on the finished top
------------------------------

=========================================  ==========================================  ======
Check                                      Figure                                      Result
=========================================  ==========================================  ======
``scripts/check_floorplan.py`` (top)       8 partitions, spine utilization 14.3%       PASS
``scripts/gating_ratio.py`` (whole die)    99.6%                                       PASS
``scripts/flat_timing.py``                 setup +7.7 ps (SS); hold +8.8 ps (SS),      FAIL
                                           -0.0 ps (FF, one endpoint); skew
                                           144.5 ps (SS), 109.5 ps (FF)
``scripts/scan_shift.py crux_ssr``         68 of 68 chains shift                       PASS
``scripts/idle_power.py crux_ssr``         1.5264 of 10.3738 mW, 14.71%                PASS
``scripts/idle_power.py die``              1.8005 of 23.4580 mW, 7.68%                 PASS
``scripts/no_slvt.py``                     28 netlists and databases, none             PASS
=========================================  ==========================================  ======

Flat timing took 802 s for its four runs. Its one hold miss, in both
modes at FF, is ``u_tile_3/u_ingress.data[118]`` (D), from
``u_broadcast.splat_data[395]`` through an inverter, at -0.0 ps to one
decimal: an input of the same partition as the six that the fourth round
padded, which read +0.3 ps in run 31 and +0.8 ps on the first layout and
which the round's list does not name. The six padded endpoints no longer
appear among the misses. The latest register at SS is now
``u_broadcast.valid_pipe[5]`` (929.9 ps), on one of the leaves split in
parallel, where run 31's latest was ``u_tile_2/u_eval.wr_attr[42]`` at
927.0 ps, so the skew through the hierarchy grew from 142.1 to 144.5 ps
at SS; at FF it fell from 110.5 to 109.5 ps.

Not run and open
----------------

- The clock-pin slew at TT on the two registers above is open; a split
  that gives a register far from the rest of its leaf a driver of its
  own has not been written.
- Skew through the hierarchy (144.5 ps at SS, 109.5 ps at FF against
  100) and the flat hold miss at ``u_tile_3/u_ingress.data[118]`` are
  open.
- The fourth round's own timing comes from placement estimates for the
  nets that it changes, and the route moved hold by up to 30 ps against
  them (``u_ingress.hold_new_q``, +2.3 ps or more in the round, -27.7 ps
  on its routed extraction); the fifth round's pads took that up.
- The partition was not built or checked again: it is run 31's.
