crux_ssr backend 05: a tree without insertion delay, a dense grid, and both levels rebuilt
=========================================================================================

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
