.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and the tests that cover them
.. ---------------------------------------------------------------------------

======================
Crux-SSR design review
======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second set of cases (R9 to R11) was worked
through later on the same basis. R12 arose when the specification fixed the
record format, and was worked through in the same way. Each finding below was
shown with a failing case, and the plan or the specification was changed for
it. The last column names the
bench run, model or flow run that covers the finding. Bench runs are the
``+test=`` runs of ``crux_ssr_tb``.

1 Findings
==========

The findings are listed in the table below.

====  ========  ===============================================  ================================================  ==============================================
ID    Severity  Failing case                                     Fix                                               Covered by
====  ========  ===============================================  ================================================  ==============================================
R1    high      Copying the staged set when a band's first       The first surfel of a band waits at setup         Bench run ``bands`` (back-to-back bands and a
                surfel enters setup clips the previous band's    entry until no surfel of the previous band is     frame change with splats in the last surfels)
                last surfels, still in setup, against the new    in setup or cull (spec 2.3).
                band origin.
R2    high      With one staged set copied on the first surfel,  COMMIT register. The copy waits for a commit      Bench run ``bands`` (next set written during a
                an empty band leaves 14 ns between copies, and   and clears it, and the host reads it before       band, an empty band, a late commit)
                a 12-word pose written across a band start is    writing the next set (interface 4.3).
                copied torn.
R3    high      A root gate enabled one edge late never lets     ``tile_busy`` is 1 from reset to the end of       Bench runs ``idle_tiles``, ``core_reset`` and
                the tile see reset release, and a splat sent to  the clear sweep, its boundary register resets     ``both_resets``. RTL assertion that no record
                an idle tile strands the band-end token.         to 1, and each start term holds until the         or pull reaches a gated tile. Murphi model
                                                                 registered ``tile_busy`` is seen (spec 2.10).     ``tile_messages``.
R4    high      A drain FIFO sized to the round trip loses       One beat per pull, equal pull-to-FIFO latency,    Bench run ``backpressure`` (long
                beats under long ``pixel_ready`` stalls, and     pulls only against unclaimed FIFO entries, a      ``pixel_ready`` stalls in mid-drain). RTL
                pulls to columns with unequal round trips        FIFO of one round trip plus one (spec 2.9).       assertion that no merge stage takes two beats.
                collide in the merge chain.                                                                        Murphi model ``tile_messages``.
R5    high      SRAM power of 192 mW fed from single points per  The drop is shared as 0.8% in the partition       ``signoff run`` check ir at both levels, and
                rail at a 50 um pitch gives 2.7%, above the      and 1.7% at the top, with bumps of 16 um on a     the project's script that adds the two drops
                whole 2.5% budget.                               40 um pitch modelled as points along M9.          (``scripts/ir_sum.py``).
R6    medium    The attribute memory is never cleared, so        The drain outputs zero index, normal and color    Bench run ``first_band``. Gate-level runs from
                uncovered pixels of the first band show          for every pixel whose flags mark it unwritten     random and all-ones memories (``signoff``
                power-up contents.                               (spec 3.7).                                       gatesim).
R7    medium    Yosys ties an inferred clock gate's test enable  The synthesis script connects every inferred      Scan shift simulation through every chain.
                to a constant, so chains shift stale bits in     gate's test enable to ``test_mode``.              The CI floorplan check, seen to fail
                shift mode.                                                                                        on a netlist with a tied test enable.
R8    medium    A 40 um spine holds about 1,100 derated M4 and   Spine first estimate 60 um, die about 712 x       Top global route with no overflow.
                M6 tracks against about 850 crossing nets.       238 um, fixed at global route.
R9    medium    The top's IR run loads the M8 and M9 grid only   The top's configuration gives each partition      ``signoff run`` check ir at the top, with the
                with its own cells, because a partition's        instance its power from the partition's own       report's total held against 192 mW plus the
                timing view carries no power. The 192 mW of      run, which counts its eight macros.               partitions' cell power.
                SRAM power is left out.
R10   high      A ``tile_done`` that stays high until the drain  ``tile_done`` is a level that falls on the        Bench run ``done_stale``. Murphi model
                ends lets the sequencer start band N+1's drain   tile's first pull of a band and rises after       ``tile_messages``.
                on tile 7's stale done while tile 7 still has    the next band-end token is processed (spec
                768 quads to walk.                               2.9).
R11   high      A core reset between the two beats of a surfel   Bit 127 of every beat marks the first beat.       Bench run ``beats`` (a reset between the two
                makes the ingress pair the held second beat      A first beat always starts a surfel, and a        beats while the source holds the second beat).
                with the next first beat, and every later        second beat without a held first beat is
                surfel is misaligned.                            discarded (interface 2.4).
R12   low       The splat record grew from the planned 230 bits  The spine height stays at its 60 um estimate      Top global route with no overflow.
                to 277 (normalized conic, reciprocal scales and  and is checked at global route, since the 47
                depth slopes), adding 47 nets to the broadcast   nets are within the margin of R8.
                bus across the spine.
====  ========  ===============================================  ================================================  ==============================================

2 Status
========

The status of each covering test or run on the current RTL is given below.
Bench results are from ``signoff run --only bench`` and ``scripts/run_bench.sh``
with all twelve runs passing. Model results are from ``make model``.
The top's layout figures are those of run 32, the finished top of the
current RTL, and its full recorded sign-off (SIGNOFF OPEN, with the
clocks check open, ``runs/crux_ssr_backend_14.rst``).

====  ================================================================================
ID    Status
====  ================================================================================
R1    ``bands`` passes
R2    ``bands`` and ``basic`` pass
R3    ``idle_tiles``, ``core_reset`` and ``both_resets`` pass with the assertion on;
      ``tile_messages`` passes and fails on a late record start term
R4    ``backpressure`` passes with the assertion on; ``tile_messages`` fails on
      unpadded pull paths and passes as specified
R5    the partition's ir check passes at 0.26% of its 0.8% share (run 24). The top's
      ir check passes at 1.63% on VDD and 1.62% on VSS against its 1.7% share, and
      so does the sum of both levels (``scripts/ir_sum.py``) at 1.890% on VDD and
      1.885% on VSS against 2.5% (run 32)
R6    ``first_band`` passes. Sign-off's gatesim check, which runs the bench on the
      synthesized and final netlists from three random starts and from all ones,
      passes on the partition (run 24) and on the top (run 32)
R7    the scan shift simulation passes on all eight chains of the partition (run 24)
      and on all 68 of the top's final netlist (run 32); the floorplan check fails on
      its case with a tied test enable
R8    the top's global route has no overflow with the spine at 90.72 um and the scan
      chains ordered by location, and its detailed route ends with no violations
      (runs 29 and 31). The routes of the five ECO rounds also end clean (runs 31
      and 32), and sign-off's routing and DRC checks pass on the finished layout
      (run 32)
R9    the top's ir check loads each partition with the power of the partition's own
      sign-off run (42.70 mW, run 24) and passes at 1.63% on VDD and 1.62% on VSS
      against 1.7% (run 32). The report's total, 351.4 mW, is the eight partitions'
      8 x 42.70 mW, which count their memories, and 9.8 mW of the top's own cells
R10   ``done_stale`` passes; ``tile_messages`` fails on a done held to the drain's end
R11   ``beats`` passes, including a core reset between the two beats
R12   as R8, with the 277-bit bus: no overflow at global route and a clean
      detailed route (runs 29 and 31), and sign-off's routing and DRC checks pass
      (run 32)
====  ================================================================================

3 Cases found sound
===================

The readers also worked these cases through and found them sound: the depth
loop (three cycles from read to write with three forwarded tests and the
half-word mask), bank mapping and two-bank drain beats, four credits against
the splat rate, the setup interval of 18, 12 and 9 cycles for 4, 6 and 8
multipliers, partition area and pin count, macro orientation, port budgets,
enable timing at the root gates, and idle leakage.
