# Crux-SSR

Crux-SSR is the surfel splat renderer of a mobile dense-mapping SoC. Once per
camera frame it draws the surfel map into a 256x32-pixel band from the current
pose, so that tracking and fusion can compare the map with the new image. The
top, `crux_ssr`, pairs two 128-bit beats per surfel, runs a 72-product setup
program on six shared 16x16 multipliers, and broadcasts each splat to eight
copies of the partition `crux_tile`. Each partition owns a 32x32 tile, tests
one 2x2 quad per cycle against four depth banks of two SRAM macros each, and
drains its pixels through an 8:1 merge onto a 256-bit output. The process is
ASAP7 with RVT and LVT cells only.

![crux_ssr routed, runs 29 and 31, before the ECO](runs/crux_ssr_29_route.png)

**The design is not signed off, and the top of the current RTL has no
sign-off yet.** Both levels are implemented at 1.176 ns on ASAP7 RVT and
LVT cells. The partition `crux_tile` passes sign-off (run 31, SIGNOFF PASS
with setup +24.6 ps and hold +3.7 ps, the layout of runs 24 and 29,
recorded in `runs/signoff.csv`). The RTL is that of commit be670f4: its
register port carries each request out exactly once whatever reset comes
while it is pending (`doc/interface.rst`, section 5), and its write-strobe
check holds in a Verilator model driven from C++. The top of this RTL
(run 31, `runs/crux_ssr_backend_13.rst`), with denser M8 and M9 supply
straps, the cells' slew limit on the partitions' pins and LVT cells in its
clock balancing, is placed, has its clock tree and is routed in detail
with no violations (global route without overflow); the picture above is
that route. Its three ECO rounds route clean (commit 72d2883) and the
top is finished, with its hand-off views (`make abstract-top sdc-top`)
built from the final database, but the full sign-off (about 1 h 45 min)
has not run on it yet. Sign-off's checks run alone on it (`--only`, no sign-off)
pass for slack (setup +20.0 ps at SS, hold +6.7 ps at FF), electrical,
LVS, DRC, routing, equivalence, grid, placement and macros, and fail for
clocks (clock-pin slew 86.8 ps at TT against 60, port skew 62.3 ps against
58.8); the ir, power, gatesim, rtl and function checks have not
run on it. Flat timing through both levels passes setup (+1.6 ps at SS)
and fails hold at FF by 2.3 ps on six endpoints, and the skew through
the hierarchy is 142.1 ps at SS and 110.5 ps at FF against 100. A probe
of the drop analysis on the current grid reads 1.57% on VDD and 1.62%
on VSS against the top's 1.7% (an estimate,
`runs/crux_ssr_backend_12.rst`).

The last top with a sign-off is run 28, the layout of the previous
register port (RTL and flow of commit 36bf23e). Sign-off on it was
SIGNOFF OPEN with 28 passed and only the supply drop open (2.50% on VDD
and 2.41% on VSS against 1.7%). Flat timing through both levels passed
setup and hold, but skew through the hierarchy was 128.2 ps at SS and
133.8 ps at FF against 100, and the IR sum 2.76% against 2.5%. The rows
marked "run 28" in the table describe that layout, not the current RTL.
Every open item is listed in `signoff/pending`, and the runs are recorded
in `runs/`.

## Targets and results

Figures are sign-off's unless a script is named. Run numbers refer to
`runs/runs.rst`; run 13 was built from commit 9376822 (RTL of 2937603), and
run 20 rebuilt it with the same figures from commit 1039a24. Run 21 was
built from commit 1d0bad4, and run 22 (both levels) from commit 2e7618d.
Run 24's partition was built from commit 83b4179 and its top from commit
484b72f, its first ECO with the stages of commit 2959d9f; run 25 is that
top with the ECO stages of commit 5192137, run 26 adds the second ECO
round of commit 87d693f, and run 28 the targeted third round of commit
28e3689. Run 29 rebuilt the partition from run 24's sources and the top
from commit 218840b through its detailed route, and run 31 rebuilt both
from commit 7430ede (RTL of be670f4, the same netlists) with the same
figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup and hold, SS/FF, 5% OCV | 0 or more | setup +24.6 ps at SS; hold +3.7 ps at FF, +4.6 ps at SS | runs 24, 29, 31 |
| Partition clock-pin slew at TT | 60 ps | 29.2 ps | runs 24, 29, 31 |
| Partition static drop | 0.8% (share of 2.5%) | 0.26% | runs 24, 29, 31 |
| Partition DRC, LVS, equivalence | clean | clean | runs 24, 29, 31 |
| Partition rtl proof | pass | pass | runs 24, 29, 31 |
| Partition idle standard-cell power | 15% of full load | 2.09% (0.034 of 1.636 mW) | runs 24, 29, 31, `scripts/idle_power.py` |
| Flops behind clock gates, partition | 90% | 95.6% | runs 24, 29, 31, `scripts/gating_ratio.py` |
| Flops behind clock gates, whole design | 90% | 99.6% | runs 24, 31, `scripts/gating_ratio.py` |
| Partition scan shift | 8 chains | 8 of 8 shift | runs 24, 29, 31, `scripts/scan_shift.py` |
| Mutants, partition all/control | 85% / 70% | 90% / 90% | run 24 |
| Coverage, top lines/branches | -- | 100% / 100% | CI |
| Surfel interval at 6 multipliers | 12 cycles or less | 12.0 | bench `workload` |
| Top setup and hold, SS/TT/FF, 5% OCV | 0 or more | pass; setup +20.0 ps at SS; hold +14.1 ps at SS, +14.0 ps at TT, +6.7 ps at FF | run 31, sign-off's slack check alone (`--only`) |
| Top static drop | 1.7% (share of 2.5%) | 2.50% VDD, 2.41% VSS (open) | run 28 (previous RTL) |
| Sum of both levels' drops | 2.5% | 2.76% VDD, 2.67% VSS (open) | run 28 (previous RTL), `scripts/ir_sum.py` |
| Top DRC, LVS, equivalence, rtl proof, crossings | clean | clean | run 28 (previous RTL); DRC, LVS, routing and equivalence clean in run 31 (`--only`) |
| Top clock-pin slew at TT, port skew | 60 ps, 58.8 ps | 86.8 ps (11 pins over) and 62.3 ps (53 port registers over) (open) | run 31, sign-off's clocks check alone (`--only`) |
| Top max slew, capacitance | Liberty's and 320 ps | pass | run 31, sign-off's electrical check alone (`--only`) |
| Top global route | no overflow | 0 | runs 24, 29, 31 |
| Top detailed route, before the ECO | no violations | 0 router violations (26,603 after the first iteration) | runs 29, 31 |
| Top ECO routes | no violations | 0 router violations in each of the three rounds (2, 2 and 0 after their first route round's passes) | run 31 |
| Top detailed route | no violations | 0 router violations (26,693 after the first iteration); ECO routes 0 (11,665, 4,819 and 329 after their first passes) | runs 24 to 28 |
| Skew through the hierarchy | 100 ps | 142.1 ps at SS, 110.5 ps at FF (open) | run 31, `scripts/flat_timing.py` |
| Flat setup and hold, both levels | 0 or more | setup +1.6 ps (SS); hold +12.7 ps (SS), -2.3 ps (FF, 6 endpoints, open) | run 31, `scripts/flat_timing.py` |
| Top and die idle standard-cell power | 15% of full load | top 14.27%, die 7.46% | run 31, `scripts/idle_power.py` |
| Top scan shift | 68 chains | 68 of 68 shift (final netlist) | run 31, `scripts/scan_shift.py` |
| No SLVT instance | none | none in the 24 netlists and databases built | run 31, `scripts/no_slvt.py` |
| Partition cells | 24,000 estimate, 48,000 ceiling | 50,464 synthesized, 45,369 logic | run 22 |
| Top's own cells | 18,000 estimate, 36,000 ceiling | 54,950 synthesized (run 29); 50,020 logic (run 15) | runs 15, 29 |

## Size and multiplier count

`MULTIPLIERS` is 6. The cell count is set by the partitions: each holds
50,396 synthesized cells (run 13), about twice the plan's estimate, because
the exact pixel arithmetic needs 22 products per quad at one quad per cycle.
The top's own logic is 54,711 synthesized cells, of which the setup engine
is about half. The placed design holds about 8 x 50,500 + 62,100 = 466,000
cells against the 210,000 planned. Going from six to four multipliers would
remove less than 1% of that and raise the surfel interval from 12 to 18
cycles, against the specification's limit of 12, so six were kept.

| Level | Synthesized cells | Placed cells | Plan |
|---|---|---|---|
| `crux_tile` (each of 8) | 50,396 | 50,542 | 24,000 |
| `crux_ssr` own logic | 54,711 | 62,083 | 18,000 |

## Use

The tools needed are Yosys with read_slang, OpenROAD, Verilator, Icarus,
KLayout, Python 3 and the installed sign-off command `signoff`, which is the
project's sign-off; only its SIGNOFF PASS counts. The ASAP7 platform is read
where it is installed (`$FLOW_HOME/platforms/asap7`), and `make kit` builds
a run-time view of it without any SLVT library, LEF or GDS.

The test command, which CI runs, is

    make ci

It runs the model's unit tests, `signoff run --only
lock,design,bench,mutants,coverage` on the top and `--only
lock,design,bench,coverage` on the partition, the partition's flow through
placement with the floorplan check, the self-tests of every own check (each
shown failing on bad inputs), the gating check, `signoff run --early` on
both levels, the four-state reset check in Icarus, and a register write
and read-back on a Verilator model of the top with assertions on, whose
clocks and resets are driven from C++ (`tb/verilator/crux_ssr_harness.cpp`,
three seeds of random clock phases).

| Command | Result |
|---|---|
| `make bench` | the top-level testbench, every run |
| `make vectors` | regenerates `tb/vectors/` from `tests/cases/` with the model |
| `make model` | the two Murphi models (outside CI, needs the Debian package rumur) |
| `make place-tile`, `make place-top` | each level through placement |
| `make gds-tile`, `make gds-top` | each level through its clock tree, routing, fill and GDS |
| `make abstract-tile`, `make abstract-top` | each level's LEF and its Liberty at the slow, typical and fast corners |
| `make sdc-tile`, `make sdc-top` | each level's SDC for the func and shift modes, read without the sign-off tools |
| `make handoff` | every view of both levels that the chip receives (`doc/integration.rst`, section 1) |
| `make signoff-tile`, `make signoff-top` | the full sign-off run of each level |
| `make own-checks` | floorplan, gating, scan shift at both levels, four-state reset, flat timing, idle power, IR sum and SLVT checks |
| `make signoff` | everything above from a clean checkout |
| `make xreset` | the four-state reset check in Icarus |
| `make verilator-cpp` | the top built by Verilator with assertions on and driven from C++, one register write and read-back |

The project's own checks cover what `signoff` does not measure: scan shift
through every chain (`scripts/scan_shift.py`), the four-state reset check
(`scripts/xreset_check.sh`), flat timing and skew across the hierarchy
(`scripts/flat_timing.py`), idle power (`scripts/idle_power.py`), the sum of
both levels' static drops (`scripts/ir_sum.py`), flops behind clock gates
(`scripts/gating_ratio.py`), the floorplan rules (`scripts/check_floorplan.py`)
and SLVT cells (`scripts/no_slvt.py`).

## Known weaknesses

- With the reset synchronizer's shortest pulse, the top's sweep-done flag
  may see the partitions' busy levels from before their own reset arrives.
  This was found by reasoning and is not tested: the bench's resets are
  40 ns long.
- Nine of the top's drawn mutants survive on commit 218840b (`signoff run
  --only lock,design,bench,mutants,coverage`, the CI check) and have no
  test that catches them yet: 3, 4, 13 and 16 of the draw over all modules
  (26 of 30 caught, 26 needed) and 92, 93, 103, 106 and 107 of the control
  draw (15 of 20 caught, 14 needed); `mutants.csv` of that run names each
  one's change. By reading the RTL only: 93 (`start` stuck at 1 as the
  capture enable of `reg_port`'s lines) changes an access only if the
  host changes `reg_addr`, `reg_write` or `reg_wdata` before `reg_ack`
  rises, which the handshake forbids (`doc/interface.rst`, section 4.1);
  103 (the read capture's enable inverted) changes a read only if the
  register changes in the few cycles between the access and the
  acknowledgment. The others have not been looked at.
- The flat timing reuses one partition extraction for all eight copies, so
  coupling between the top's M7 wires and the partitions' wiring is not
  modelled.
- The idle-power figure comes from a zero-delay, two-state simulation, so
  glitch power is left out.
- Sign-off's drop analysis feeds each partition's whole current into its
  M6 supply bars at the partition's centre line (run 29's record), while
  the partition draws it over its whole area. The figure therefore
  follows the centre line's distance from a bump column, and the bar ends
  beyond the top's outermost M7 straps over each partition, where bank
  0's SRAM and bank 3's register file stand and which are fed from one
  side, are not analysed.
- The ECO's route holds every other net's wires as fixed metal, so the
  nets that it reroutes come back longer than the repair's placement
  estimates (run 24: up to 53% more capacitance on a rerouted net). The
  ECO repairs with margins (20% slew and capacitance, 20 ps setup, 10 ps
  hold), and sign-off still read three slew misses at SS after run 25 and
  twelve after run 26; the targeted third round (run 28) moved the buffer
  behind the twelve.
- The first ECO round times a net that its repairs split from the net's
  old extraction. In run 25 the port net `surfel_data[81]` kept its whole
  routed load after `wire4097` split it, and the hold repair read
  +13.2 ps where sign-off then read -18.9 ps. The second round times such
  nets from placement and mends hold with delay cells at the endpoints.
  The first round is kept as run 25 made it, since the second starts
  from its result.
- Nets that the second round splits are timed from placement estimates,
  which gave less wire delay than the extraction: two port nets read
  about 17 ps less hold once split, and `net14`, split by `wire14`, passed
  its estimate and read 353.9 ps of slew once routed (run 26).
- The ECO route holds every wire it does not route as fixed metal, and
  in the middle of the spine, where the setup engine's registers, its
  gated clocks' trees and the supply shapes under the M7 strap pairs
  crowd, the first ECO round's route of run 31 left 17 violations after
  seven passes and 2 after 21; a second round, in a new session, with
  the 3 named nets and 12 nets within 0.3 um of the violations, ended
  with none. Rounds that rerouted many neighbours, clock nets among them,
  did not converge (17, 18, 78 over three rounds with 7 passes each).
  The second ECO round's route also needed a second route round (2
  violations left after 21 passes), and the third's ended clean in its
  first. A later ECO that leaves violations in such an area may need
  more.
- The partitions' timing views carry no slew limit on their pins. The
  top's SDC sets the cells' own 320 ps limit on the whole design, so
  repair buffers the broadcast nets into them: at run 29's placement no
  partition input pin is over it apart from the 16 held by case analysis
  (`scan_en`, `test_mode`), which the clock-tree stage repairs. Run 28's
  routed layout had 523 over, up to 1,035 ps; the current top's route
  (runs 29 and 31) has one, `u_tile_4/scan_in[0]` at 439.3 ps at SS,
  for the ECO's repair to mend.
- CI took 4,506 s on its last landing, against an aim of 20 minutes.
- The flow's own reports read the top's SDC after placement estimates, so
  their port budgets start from another reference register than
  sign-off's (run 24's ECO: -17.4 ps of setup in the flow's report, -6.1
  ps in flat timing; run 25's ECO: -24.3 ps of hold in the flow's report,
  -18.9 ps at sign-off; runs 26 and 28: -2.1 ps of setup and -0.7 ps of
  hold in the flow's report, both passing at sign-off).
- Synthesis merges the eight tile_rst_n registers of the top into one, which
  then drives the resets of all eight partitions across the die.
- In the current top's route (runs 29 and 31), before its ECO, 17
  register clock pins read over the clocks check's 60 ps at TT (up to
  83.9 ps), 16 of them on two leaf nets that the latency balancing's last
  buffer (BUFx8, RVT) drives with 16 registers each. The first ECO round
  sizes such buffers; two of them reach BUFx24 with their pins still at
  68.1 and 76.0 ps at SS, so on those nets the wire sets the slew. On the
  finished top (run 31) sign-off's clocks check reads 11 pins over 60 ps
  at TT, up to 86.8 ps at `u_drain_seq.bands_drained[0]`.
- The register port's handshake registers have no reset, so they start
  idle only if `reg_req` is low through the first reset after power-up
  (interface section 5). The four-state reset check holds it low, and no
  run starts with it high.
- The assertion that the port's write strobe changes only at a rising
  `core_clk` edge fails `reg_reset` on the earlier port, but in the form
  that sampled `core_clk` it fired at one step of the bench's reset sweep
  alone (4.8 ns after `reg_req`), so a shift of the clocks' phase by
  about 50 ps could let that sweep miss such a fault. The current form,
  which compares times, was run on the earlier port in `reg_reset` alone,
  where the run stops at the first failure.
- The Verilator model driven from C++ starts every register at zero. With
  random initial values (`randReset(2)` in the harness) and the resets
  low from time 0, many of the design's assertions fired at the first
  `core_clk` edge in a trial that was not analysed further. The likely
  cause is that a reset held low from time 0 has no falling edge, so the
  reset synchronizers keep their random outputs until that first edge.
  The C++ test writes and reads one register, FX, and changes its inputs
  only at falling `reg_clk` edges. The
  bench's `both_resets` code for a transfer that a reset crosses does
  not run with seeds 1 to 9, and the return of `reg_ack` after a reset
  is bounded only from below and by the bench's time-out.

## ECO rounds

The top finishes after three ECO rounds on its routed database
(`make eco-top` to `make eco3-route-top`, `flow/stages/eco.tcl` and
`flow/crux_ssr/eco.tcl`). The named changes that runs 25 to 28 made on
run 24's layout, two register clock pins moved to other leaves and two
repeaters on `u_broadcast.splat_data[885]`, are not part of the build for
run 29's layout. They stay in `flow/trials/eco_run28/named.tcl` and run
with the flow of commit 8f1291d.

## RTL freeze

The RTL is frozen from commit 2937603. A later RTL change needs a reason
from a report, a review finding or a failing test.

## Documents

- `doc/spec.rst`: the specification, with number formats, the setup program, floorplan and clocking
- `doc/interface.rst`: ports, registers and transfer rules
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/models.rst`: the Murphi models
- `runs/runs.rst`: the table of runs, with a record of each
