crux_ssr backend 06: the top's first full sign-off run with --record, and the own checks on run 22
=================================================================================================

Commands, on run 22's databases (commit 2e7618d for both levels' layouts):

- ``signoff run signoff/crux_ssr.toml -j 10 --record --out
  build/signoff/crux_ssr`` (signoff 1.6d), with the partition's run 22
  sign-off as its ``levels`` input;
- the own checks of ``make own-checks`` (``OWN_CHECKS`` in
  ``flow/backend.mk``), called one by one on the same databases, since
  ``make own-checks`` would first rebuild both levels from the flow changes
  committed after run 22;
- ``signoff run signoff/crux_ssr.toml --only crossings,rtl -j 2 --out
  build/signoff/crux_ssr_names`` after the configuration fix below
  (commit 0eaff32).

The sign-off run took 2 h 48 min, with the partition's run 23 and the
own checks on the same machine.

Sign-off, run 22
----------------

Lines from its summary (``fail`` lines shortened to their figures)::

    PASS  lock, size, structure, design, equiv, coverage, placement, grid,
          bench, mutants, gatesim, power, lvs, drc, parasitics, corners,
          macros, exceptions, constrained, sdc
    FAIL  crossings    5 of 8 items passed, 303 s
            fail unlisted/func: 3182 crossings with no [[crossing]] entry: u_core_rst_sync.sync_rst_n (core_clk) to u_core_rst_reg_sync.sync_rst_n (reg_clk), ...
            fail reset/core_rst_sync_n: core_rst_sync_n, reg_rst_sync_n: matches no crossing that an earlier entry has not taken
            fail qualified/access_write: access_write, access_addr, access_wdata: matches no crossing that an earlier entry has not taken
    FAIL  rtl          5 of 6 items passed, 594 s
            fail registers: 5 of 14771 registers' next states differ from the RTL: u_setup.g_multiplier[2].u_multiplier.shift_partial[0], ... [4]
            note: 65 registers of the RTL have no partner: u_setup.u_result_fifo.entry[6][269], ...
    OPEN  ir           0 of 2 items passed, 6519 s
            fail drop/VDD: 2.4977 % (at most 1.7), 17.5 mV at u_tile_4 (536.976, 251.364)
            fail drop/VSS: 2.4094 % (at most 1.7), 16.9 mV at u_tile_1 (107.568, 57.9)
    OPEN  electrical   7 of 13 items passed, 7633 s
            fail slew/func/SS: 80 pins over; worst hold18028/A 0.6387 ns (at most 0.32), u_clock_ctrl.g_tile_gate[6].u_gate.u_icg/GCLK 0.5254 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed, 7647 s
            fail setup/func/SS: -0.029953 ns (at least 0), u_setup.phase[8]$_SDFF_PN0_/QN to _88360_/ENA; 1 of 31700 endpoints miss
            fail hold/func/SS: -0.032513 ns (at least 0), scan_in[19] to u_tile_1/scan_in[7]; 36 of 31698 endpoints miss
            fail hold/func/TT: -0.022689 ns (at least 0), scan_in[14] to u_tile_1/scan_in[2]; 16 of 31698 endpoints miss
            fail hold/func/FF: -0.029792 ns (at least 0), scan_in[14] to u_tile_1/scan_in[2]; 28 of 31698 endpoints miss
    OPEN  clocks       13 of 16 items passed, 8968 s
            fail port_skew/func/SS/core_clk: 0.065508 ns (at most 0.0588), u_ingress.ready_q$_SDFF_PN0_/CLK at 0.7779, mean 0.7124; 8 of 3637 port registers over
            fail slew/func/TT: 115.22 ps (at most 60), u_clock_ctrl.g_tile_gate[6].u_gate.enable$_SDFF_PN1_/CLK; 2 of 14671 pins over
    PASS  routing      6 of 6 items passed, 10051 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail crux_tile: build/signoff/crux_tile/report.json says FAIL
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row crux_ssr:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL crux_ssr (not signed off): 22 passed; failed: rtl, crossings, levels, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The record check failed on the pending row that said the top had no
recorded run, which this run wrote (``runs/signoff.csv``, 15 figures); the
row is gone. The levels check fails because the partition's own run 22
sign-off ends FAIL, and has a pending row of its own now. The shift mode reads the same figures as func for slack, electrical and
clock-pin slew. DRC and LVS pass on the streamed-out top with the eight
partition GDS copies, and the bench, gate-level simulation, mutants and
coverage pass.

Crossings and the rtl proof: names from run 22's synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both failures come from the synthesis change of run 22 (``setundef -zero
-init`` on the flops before flattening, commit 7118648), which was made for
the partition's rtl proof:

- Up to run 21 a flattened register took the name of the top-level net it
  drove (``core_rst_sync_n``, ``access_write``), and the configuration's
  crossing entries used those names. Run 22's netlist keeps the registers'
  own names (``u_core_rst_sync.sync_rst_n``, ``u_reg_port.write_q``), so
  the reset and qualified entries matched nothing and 3,182 crossings were
  left unlisted. The entries now name the registers.
- Synthesis, starting every flop at zero, replaced 65 registers by
  constants (run 22's synthesis log sets 70 constant 0-bits on flops): the
  low four bits of KX and KY in the context-6 value registers and in each of
  the seven result-queue entries, and bit 3 of multiplier 2's shift
  operand, which every step of multiplier 2's schedule loads as 1 (shifts
  13 to 15; ``rtl/top/setup_schedule_pkg.sv``). The five ``shift_partial``
  registers of multiplier 2 read that operand, so their next state could
  not be matched. The 65 registers are listed under ``[[retimed]]``, and
  what they feed rests on the proof's random runs, as ``signoff help
  logic`` describes.

With both changes (commit 0eaff32) the ``--only crossings,rtl`` run on the
same databases passes::

    PASS  crossings    8 of 8 items passed, 290 s
    PASS  rtl          7 of 7 items passed, 729 s
            note: not a full proof: 16 of 46814 compare points rest on 20000 random cycles (u_cull.center_drop, u_cull.center_x[10], u_cull.center_x[11] and 13 more)

These two are therefore not listed in ``signoff/pending``; the full run
recorded in ``runs/signoff.csv`` was made before the fix.

Supply drop
~~~~~~~~~~~

Run 22's dense M7 and M8 grid brought the top's drop from 10.52% and
14.27% (run 21) to 2.50% on VDD and 2.41% on VSS, against the top's share
of 1.7%. The worst nodes are partitions: the ir run's voltage file gives
each partition instance one node, at its centre (u_tile_4 at
(536.976, 251.364) um, 0.682516 V), which carries the partition's whole
draw. The top's own cells read at most 6.2 mV (0.89%) on VDD, at
FILLER_331_9941 beside u_tile_4. Whether one node per partition overstates
the drop against the partition's real spread of current over its M6 bars
is not established; the item stays open with its figure.

Timing
~~~~~~

- Setup, -30.0 ps at SS on one endpoint: ``u_setup.phase[8]`` launches into
  the enable of a clock gate nested under the setup engine's gate. The
  balancing put six delay cells (0.556 to 0.787 ns) ahead of the launching
  register and none ahead of the nested gate, so the enable has 230 ps less
  than a register's D would. The balancing treats registers
  that launch gate enables like every other register; it should hold them
  to the arrival of the gates that they feed.
- Hold, -32.5 ps at SS, -22.7 ps at TT and -29.8 ps at FF: the worst
  endpoints are the partitions' scan_in pins fed straight from the top's
  scan_in ports, and u_ingress registers fed from surfel_data, all port
  paths against their budgets. The flow's ECO, which would repair them, has
  no run that finished.
- Slew: 80 pins over 320 ps at SS; the worst are a hold buffer's input
  (hold18028, 638.7 ps) and u_tile_6's clock gate, an ICGx1 whose output
  drives the partition's clock pin over the whole distance (525.4 ps).
  Run 23's tree puts a repeater beside each partition's clock pin
  (``repeat_block_clock_pins``, commit beef6e0).

Own checks, run 22
------------------

=====================================  ==========================================  ======
check                                  figure                                       result
=====================================  ==========================================  ======
floorplan, partition                   utilization 53.8%, 8 scan chains             PASS
floorplan, top                         8 tiles, spine utilization 14.0%             PASS
flops behind gates, partition          95.6%                                        PASS
flops behind gates, whole design       99.6%                                        PASS
scan shift, partition (route netlist)  8 of 8 chains                                PASS
scan shift, top (final netlist)        68 of 68 chains                              PASS
four-state reset (Icarus)              no control output unknown after reset        PASS
idle power, partition                  2.09% (0.034 of 1.634 mW)                    PASS
idle power, top                        14.14% (1.403 of 9.920 mW)                   PASS
idle power, die                        7.29% (1.676 of 22.994 mW)                   PASS
no SLVT                                18 netlists and databases                    PASS
flat timing and skew                   see below                                    FAIL
=====================================  ==========================================  ======

The idle-power figures are at TT on the workload bench with the final
netlists and extractions (95.9% of the top's pins annotated). The top's
idle share fell from run 21's 24.34% to 14.14%: run 22's tree has 92 delay
cells ahead of the gates where run 21's tree builder had 340, and the rest
stand below the gates, where they stop in idle. ``idle_power`` leaves the
``signoff/pending`` list.

The IR sum (``scripts/ir_sum.py``), run once the top's report was
written: 0.262 + 2.498 = 2.759% on VDD and 0.264 + 2.409 = 2.673% on VSS,
against 2.5%: FAIL.

Flat timing (``scripts/flat_timing.py``, 2,590 s for four runs) on both
levels' final netlists and extractions::

    func slow   setup -55.5 ps (6, worst _88376_/ENA)   hold  -0.1 ps (1)
                skew registers 389.3 ps over 64654 pins, macros 233.8 ps over 96
    func fast   setup +226.3 ps                          hold -16.2 ps (132, worst u_tile_0/u_ingress.data[252] D)
                skew registers 282.6 ps, macros 198.9 ps
    shift       hold and skew as func; setup met

    core_clk arrivals at SS by scope, ps
    scope      group      pins  earliest    latest
    top        register  14598     620.1     849.8
    u_tile_0   register   6257     894.0    1102.7
    u_tile_5   register   6257     728.6     915.3
    u_tile_6   register   6257     901.0    1107.0
    u_tile_7   register   6257     709.1     892.9

Two things make the 389 ps, each larger than the 100 ps limit:

- Inside each partition the registers spread 184 to 209 ps at SS. Alone,
  on its own extraction and SDC at SS, run 22's routed partition spreads
  only 83.0 ps (353.5 to 436.5 ps, an own OpenSTA query of
  ``all_registers -clock_pins`` arrivals). The rest is suspected, by
  reasoning only, to come from the slow edges at the partitions' clock pins
  in the flat timing (u_tile_6's gate output reads 525.4 ps of slew at
  sign-off), which reach each partition's root gates and buffers
  differently; run 23's repeaters beside the pins address them. The
  partition's tree also has no latency-balancing step. A trial of the
  top's balancing on run 23's partition tree stage (4 threads, scratch
  folder) brought the estimated spread at SS from 81.8 ps (388.3 to
  470.1 ps) to 59.9 ps (410.1 to 470.1 ps) with 46 delay cells on 44 leaf
  nets, setup +32.3 ps against +31.7; it is committed (7f66a22) for the run
  after run 23.
- Between partitions the clock pins differ by about 190 ps (u_tile_7's
  registers start at 709.1 ps, u_tile_6's at 901.0 ps). Run 22's top
  balanced them on placement estimates in which the partitions' pins, each
  at the end of a long wire from an ICGx1, were far off the routed figure;
  run 23's repeaters at the partitions' pins are meant to bring the
  estimate closer.

Run 23
------

Run 23 builds the flow changes committed after run 22 (repeaters at the
partitions' clock pins, leaf buffers for far partition leaves, extracted
port budgets in the ECO) in a separate checkout of commit c069327 with its
own build folder, so that run 22's databases stayed in place for the
sign-off run. The partition's first detailed route shared the machine
with the sign-off run's DRC windows and the own checks (load up to 19 on
15 cores): it had reached only its second iteration (1,797 violations)
after 75 minutes, against run 22's 4,129 s for the whole route, and would
have hit the stage's 5,400 s limit. It was stopped and started again
alone on its 8 threads.

The partition's run 23, alone on the machine: tree 248 s, global route
with no overflow, detailed route 15,578, 2,345, 1,779 and 79 violations in
its first four iterations and 0 at the end, setup +54.2 ps and hold
+3.1 ps on the flow's final extraction (run 22: +51.9 ps), 56,570 cells.
The tree stage gave 94 registers on 20 nets leaf buffers of their own: 11
trunk nets and 9 far leaves (21.9 to 48.0 um from their drivers).
An own OpenROAD query of the clock-pin slew at TT on the final database
and extraction read at most 54.2 ps (an SRAM clock pin) and 38.6 ps on a
register, against run 22's 98.5 ps. The partition's sign-off run on run
23 (``signoff run signoff/crux_tile.toml -j 4 --record``) was made in the
separate checkout, where the lock check has no reference to compare
against and reports N/A; its figures are therefore not copied into
``runs/signoff.csv``. Lines from it, 42 minutes in::

    PASS  size, structure, grid, equiv, lvs, crossings, parasitics,
          electrical, corners, placement, power, exceptions, constrained,
          sdc, rtl, ir
    FAIL  slack        36 of 37 items passed, 1211 s
            fail pending/*: nothing fails under the pending row crux_tile:slack: remove the row
    FAIL  clocks       10 of 11 items passed, 2006 s
            fail pending/*: nothing fails under the pending row crux_tile:clocks: remove the row

The run ended::

    SIGNOFF FAIL crux_tile (not signed off): 24 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.056197 hold_slack_ns=0.002332 ... cell_area_um2=7566.4 ...

Its only failures are the two stale rows of the checkout's older
``signoff/pending``. Run 23's partition thus meets setup (+56.2 ps) and hold
(+2.3 ps) and clock-pin slew at every corner, and the two rows are gone
from ``signoff/pending``.

The top's run 23 on these views, through its tree stage (place 0.8 ps,
62,186 cells; tree 733 s)::

    block clock: 8 repeaters beside the partitions' clock pins
    balance: 14606 sinks on 1307 nets, 339.6 to 1153.6 ps, target 748.4 ps
    balance: 47 delay cells ahead of 67 gates
    balance: 940 delay cells on 246 leaf nets

Setup after the tree's repair is -124.3 ps (TNS -268.0 ps, 5 endpoints),
2,079 hold buffers, hold +5.6 ps on estimates. The worst path is the one
that run 22's trial left at -33.5 ps: u_tile_0's scan_out[7] to the top's
scan_out[11] port in func, where the partition's view now gives 710.4 ps
from its clock pin to scan_out[7] at SS, and the output budget is taken from
the u_result_fifo register nearest the mean clock arrival (1,936.6 ps) while
the partition's pin arrives at 749.5 ps behind its new repeater. Partition
clock pins now read 33 ps of slew (u_tile_0). The global route was running
at the end of this record; the output budget of the partitions' scan
outputs in func is the next thing to read.
