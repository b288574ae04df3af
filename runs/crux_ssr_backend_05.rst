crux_ssr backend 05: a tree without insertion delay, a dense grid, and both levels rebuilt
==========================================================================================

Commands: ``make gds-tile abstract-tile``, then ``make gds-top`` and the
sign-off runs of both levels with ``--record`` (run 22, commit 2e7618d,
both levels built from an empty ``build/`` on a new machine). The top's
detailed route pins 12 threads, as in runs 19 and 21.

What run 21 showed, and what changed
------------------------------------

Partition: rtl proof
~~~~~~~~~~~~~~~~~~~~

Sign-off's rtl check found 40 registers and 8 memory inputs of the
partition different from the RTL with test_mode held at 0. Synthesis
replaces a register without a reset that only ever loads a constant by that
constant, while the proof starts every register at 0. ``flow/stages/synth.tcl``
now runs ``setundef -zero -init`` on the flops after ``memory_map``, so
that synthesis starts them at 0 too (commit 7118648).

Partition: clock-pin slew
~~~~~~~~~~~~~~~~~~~~~~~~~

The 5 pins over 60 ps at TT (76.0 ps, run 13) were registers of u_eval.cd_s
that the tree builder left on trunk nets, which also drive the tree's own
buffers. ``buffer_trunk_sinks`` in ``flow/lib/clock.tcl`` now gives the
registers on every such net a BUFx8 leaf buffer at their centroid, right
after the tree is built (commit 7118648).

Top: the clock tree ahead of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 21's tree builder, asked for insertion delay, put 340 BUFx12 delay
cells (delaybuf_*) ahead of the top's clock gates, up to 34 in series, about
816 ps at SS. They set the top's registers 300 ps later than the
partitions' (skew 299.9 ps at SS) and ran free while the design idled. On
run 21's final netlist the top's idle 2.850 mW (24.34% of 11.709 mW at TT)
broke down, by cell, as:

========================================================  ========
free-running cells in idle                                mW
========================================================  ========
296 delay cells ahead of the clock gates                  1.779
tree buffers ahead of the gates                           0.457
289 registers with no clock gate                          0.282
13 repeaters on clock nets (wire*, max_length*, ...)      0.214
========================================================  ========

No data net toggled in idle; 97.6% of the idle power was the free-running
clock. Run 22's tree (``flow/crux_ssr/clock.tcl``, commits f02bdb6 and
2e7618d) is built with ``-no_insertion_delay``, and the balancing step
after it adds delay in one chain for each clock net that drives gates, its
length set by the earliest gate on the net and ending on a BUFx8 leaf when
the net has several gates. The registers that drive the gates' enables are
balanced like the rest.

Top: static nets after the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At run 21's sign-off, a BUFx24 drove the SE pins of 32 clock gates with a
750 ps slew: repair at global route skipped the static nets under case
analysis. The global route's repair now lifts the case analysis on scan_en
and test_mode first, as the tree stage already did (commit b51418c).

Top: supply grid
~~~~~~~~~~~~~~~~

Run 21's M7 straps, one per net every 40 um and fed by M8 every 40 um, left
each partition's M6 bars up to 20 um from a feed, and its drop rose from
6.0% to 10.5% and 14.3%. M7 and M8 carry no signals (run 21's global route
put no demand on M7), so run 22's grid is dense there: M7 pairs 0.544 um
wide every 17.892 um (twelve to a tile pitch of 214.704 um, a VSS and a VDD
strap 0.772 um either side of every tile's centre line) and M8 straps
1.6 um wide every 10 um. M9 and the bumps are unchanged. The trial in
``flow/trials/grid_vias`` (variant ``pairs``) showed only the deck's stock
AUX.2 markers, as run 21's mesh did.

Partition, run 22
-----------------

The partition was rebuilt from synthesis (50,464 cells synthesized, 56,615
after routing). Stage times on 8 threads, with the function checks of CI
running beside it: place 957 s, tree 248 s, global route 1,190 s, detailed
route 4,129 s (15,641, 2,426 and then 1,814 violations in the first three
iterations, 0 at the end), finish 173 s. The flow read setup +51.9 ps on
the final extraction. The tree stage gave 13 registers on 11 trunk nets
their own leaf buffers.

``signoff run signoff/crux_tile.toml -j 4 --record --out
build/signoff/crux_tile`` (signoff 1.6d), lines from its summary::

    PASS  size, structure, grid, placement, lvs, crossings, macros, equiv,
          parasitics, electrical, corners, routing, power, ir, bench,
          exceptions, constrained, sdc, coverage, gatesim, drc, mutants
    FAIL  slack        34 of 36 items passed, 2137 s
            fail hold/func/SS: -0.002702 ns (at least 0), scan_in[5] to drain_data[2]$_SDFFE_PN0P_/SI; 1 of 13408 endpoints miss, by 0.002702 ns in all
            fail hold/shift/SS: -0.002702 ns (at least 0), scan_in[5] to drain_data[2]$_SDFFE_PN0P_/SI; 1 of 13408 endpoints miss, by 0.002702 ns in all
    FAIL  rtl          7 of 8 items passed, 2486 s
            fail pending/*: nothing fails under the pending row crux_tile:rtl: remove the row
    OPEN  clocks       8 of 10 items passed, 2854 s
            fail slew/func/TT: 98.495 ps (at most 60), u_eval.test_z[76]$_DFF_P_/CLK; 25 of 6257 pins over
    SIGNOFF FAIL crux_tile (not signed off): 24 passed; failed: rtl, slack; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The rtl proof passes with flops started at 0 in synthesis; its row is gone.
Run 13's trunk-net registers now pass the clock-pin slew. Two other
problems came out:

- Clock-pin slew: the 25 pins lie on two leaf nets of one clock gate's
  tree, clknet_4_10__leaf__45498_ (15 registers) and
  clknet_4_11__leaf__45498_ (13), whose BUFx12 drivers stand side by side
  at (100.6, 66.4) um, 40.6 and 48.0 um (Manhattan) from their registers'
  centres among the SRAMs. An own OpenSTA query on the final database and
  extraction at TT read 98.5 and 88.1 ps on them and found no other
  register clock pin over 55 ps.
- Hold: scan_in[5] reaches drain_data[2] SI through one input buffer. The
  port's input delay is measured from the register nearest the mean clock
  arrival, which the SDC chooses with the parasitics loaded when it is
  read. The flow read it after estimated parasitics and chose another
  register than sign-off did on the extraction. The same query, reading
  the extraction before the SDC, read -2.7 ps as sign-off does; the flow's
  ECO script, which read the SDC first, read +2.9 ps on the same database.

Top, run 22
-----------

The top was built from synthesis on the new partition views (54,711 cells
synthesized). Stage times: synthesis 144 s, power grid 498 s, place
1,534 s, tree 631 s, global route 2,815 s, and the detailed route on 12 threads was
13,819 s.

The tree stage's balancing, without the tree builder's insertion delay::

    balance: 14606 sinks on 1301 nets, 349.6 to 1208.0 ps, target 828.3 ps
    balance: 92 delay cells ahead of 90 gates
    balance: 544 delay cells on 136 leaf nets

Run 21's tree builder had put 340 delay buffers ahead of the gates; run
22 has 92 there, and the other 544 stand below the gates, where they stop
in idle. The latest sinks are partition registers, which arrive their
insertion delay after the partition's pin.

======================  ============  ============
figure                  run 21        run 22
======================  ============  ============
placement WNS (ps)      +5.2          +1.5
tree WNS / TNS (ps)     +0.4 / 0      -69.4 / -122.8
tree hold buffers       8             2,397
global route overflow   0             0
global route WNS (ps)   -41.6         -26.7
global route TNS (ps)   -2,986.7      -50.3
global route hold (ps)  -11.0         -27.0
detailed route          25,638 to 0   26,061, 3,318, 1,961, 158 to 0
routed WNS (ps)         -18.9         -30.0
routed TNS (ps)         -209.0        -31.0
routed hold (ps)        -41.9         -37.0
======================  ============  ============

The tree stage's worst setup path ran from u_tile_0's scan_out[7] to the
top's scan_out[11] port, with u_tile_0's clock pin at 405 ps of slew (see
the trials below). Global route's setup repair stopped at -26.7 ps on 2
scan output ports, and its hold repair reached its 15 ps margin with 1,367
buffers; the estimate after the incremental route then read -27.0 ps at FF
into u_tile_6, whose clock pin lies 144 ps of wire from its gate.

Trials for the next run
-----------------------

Three flow changes came out of run 22. Each was tried on run 22's own
databases, at the stage that it changes, on 4 threads in a scratch folder
(``FLOW_OUT`` and ``FLOW_OVERRIDES`` setting ``place(threads)`` to 4), and
none of them is in run 22.

Partition clock pins at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 22's tree left the clock net of each partition's gate with its last
repeater far from the partition's pin: u_tile_0's pin stood 169 um from a
BUFx24 and read 405 ps of slew at SS at the tree stage, against sign-off's
320. The tree stage's worst setup path ended at a scan output through
u_tile_0. After global route the partitions' pins were further off: hold
read -27.0 ps at FF from u_broadcast.splat_data[839] to u_tile_6, with
144 ps of wire from u_tile_6's gate to its pin::

     84.2  358.2 ^ u_clock_ctrl.g_tile_gate[6].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    144.1  502.3 ^ u_tile_6/core_clk (crux_tile)

``repeat_block_clock_pins`` in ``flow/crux_ssr/clock.tcl`` puts a BUFx12
2 um outside each partition's clock pin, on the spine side, right after the
tree and before the balancing, which then counts it. The tree stage on
run 22's placement:

=============================  ==========  ==========
tree stage                     run 22      trial
=============================  ==========  ==========
u_tile_0 clock pin slew (SS)   405.2 ps    33.1 ps
u_tile_0 clock pin arrival     771.1 ps    735.8 ps
latest sink before balancing   1,208.0 ps  1,138.4 ps
delay cells ahead of gates     92          82
delay cells on leaf nets       544         756
hold buffers                   2,397       1,861
setup WNS                      -69.4 ps    -33.5 ps
setup TNS                      -122.8 ps   -33.5 ps
=============================  ==========  ==========

The trial's one setup miss is the same scan output, on the port budget.

Far leaves in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``buffer_trunk_sinks`` now also takes a reach (``cts(leaf_reach)``, 20 um
for the partition): a leaf net of registers only whose driver stands
further than that from the registers' centre gets a leaf buffer there. The
tree stage on run 22's placement buffered the 11 trunk nets as before and 9
far leaves, the two failing ones among them (40.6 and 48.0 um). On the
tree's placement estimates at TT, the two nets read 66.1 and 57.8 ps before
and no register clock pin read over 45 ps after; setup stayed at
+31.7 ps and hold buffers went from 3,148 to 3,152.

Port budgets in the ECO
~~~~~~~~~~~~~~~~~~~~~~~

``flow/stages/eco.tcl`` now reads each corner's extraction before the SDC,
so that the port budgets are measured from the register that sign-off
also picks. On run 22's routed partition the ECO then read the same
-2.7 ps of hold as sign-off, where before it read +2.9 ps.
Its repair then cleared the miss at +7.3 ps, but the detailed route after
it was no quicker than a full one: 222 violations after its first
iteration (about 30 minutes on 4 threads) and 215 at 80% of its second,
for 2 changed cells, while the script reported 0 nets unrouted. The trial
was stopped there, so the partition has no ECO stage yet; why a 2-cell
change gave 222 violations is not analysed.

Detailed route and what is still to come
----------------------------------------

The top's detailed route took 13,819 s on 12 threads, against 5,170 s in
run 21: its first two iterations took about 40 and 45 minutes, and one
short between a u_setup register's data net and VDD on M3 at
(340.92, 159.55) um stayed from the eighth iteration to the eighteenth
before it cleared. The routed database has no router violations
(runs/crux_ssr_route.png) and reads setup -30.0 ps, TNS -31.0 ps and hold
-37.0 ps on the flow's extraction.

The top was then finished (fill, extraction: setup -30.0 ps, hold
-37.0 ps) and streamed out; the finish stage started after the flow
changes above were committed, which touch only the tree and ECO stages.
Not yet made in run 22: the top's full sign-off run with ``--record``, and the own
checks on both levels' final databases. The top's sign-off figures in
``signoff/pending`` are therefore still run 21's.
