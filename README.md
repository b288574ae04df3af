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

![crux_ssr finished, run 32](runs/crux_ssr_32_final.png)

**The design is not signed off.** Both levels are implemented at 1.176 ns
on ASAP7 RVT and LVT cells, from the RTL of commit be670f4. The
partition `crux_tile` passes sign-off (run 31, SIGNOFF PASS with setup
+24.6 ps and hold +3.7 ps). The top `crux_ssr` (run 32, the picture
above, `runs/crux_ssr_backend_14.rst`) is routed, repaired by five ECO
rounds on its routed database and finished, with its hand-off views
built from the final database. Its full recorded sign-off ends SIGNOFF
OPEN: 28 checks pass, and clocks is open, its only failure being 2 of
14,673 register clock pins over the 60 ps slew limit at TT (71.5 ps at
`u_broadcast.valid_pipe[5]`, 62.8 ps at `u_drain_seq.bands_drained[0]`),
an item of `signoff/pending`. Setup is +18.1 ps and hold
+5.9 ps, and the static drop 1.63% on VDD and 1.62% on VSS against the
top's 1.7%, so the sum of both levels' drops, 1.89%, is within 2.5%.
Flat timing through both levels passes setup (+7.7 ps) and misses hold
at FF on one endpoint by less than 0.05 ps, and the skew through the
hierarchy is 144.5 ps at SS and 109.5 ps at FF against 100. Every open
item is listed in `signoff/pending`, and the runs are recorded in
`runs/`.

## Targets and results

Figures are sign-off's unless a script is named. Run numbers refer to
`runs/runs.rst`. The partition's layout is run 24's (commit 83b4179),
which runs 29 and 31 rebuilt with the same figures. The top's is run 32:
run 31 built it from commit 7430ede (RTL of be670f4) through its
detailed route, which equals run 29's, and the first three ECO rounds,
and run 32 added the fourth and fifth rounds (commit c5f1f81) and the
finish, views and sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup and hold, SS/FF, 5% OCV | 0 or more | setup +24.6 ps at SS; hold +3.7 ps at FF, +4.6 ps at SS | runs 24, 29, 31 |
| Partition clock-pin slew at TT | 60 ps | 29.2 ps | runs 24, 29, 31 |
| Partition static drop | 0.8% (share of 2.5%) | 0.26% | runs 24, 29, 31 |
| Partition DRC, LVS, equivalence | clean | clean | runs 24, 29, 31 |
| Partition rtl proof | pass | pass | runs 24, 29, 31 |
| Partition idle standard-cell power | 15% of full load | 2.09% (0.034 of 1.636 mW) | runs 24, 29, 31, `scripts/idle_power.py` |
| Flops behind clock gates, partition | 90% | 95.6% | runs 24, 29, 31, `scripts/gating_ratio.py` |
| Flops behind clock gates, whole design | 90% | 99.6% | runs 24, 31, 32, `scripts/gating_ratio.py` |
| Partition scan shift | 8 chains | 8 of 8 shift | runs 24, 29, 31, `scripts/scan_shift.py` |
| Mutants, partition all/control | 85% / 70% | 90% / 90% | run 24 |
| Coverage, top lines/branches | -- | 100% / 100% | CI, run 32 |
| Surfel interval at 6 multipliers | 12 cycles or less | 12.0 | bench `workload` |
| Top setup and hold, SS/TT/FF, 5% OCV | 0 or more | setup +18.1 ps at SS, +192.0 ps at TT, +287.2 ps at FF; hold +8.8 ps at SS, +13.5 ps at TT, +5.9 ps at FF | run 32 |
| Top static drop | 1.7% (share of 2.5%) | 1.63% VDD, 1.62% VSS | run 32 |
| Sum of both levels' drops | 2.5% | 1.890% VDD, 1.885% VSS | runs 31 and 32, `scripts/ir_sum.py` |
| Top DRC, LVS, equivalence, rtl proof, crossings | clean | clean | run 32 |
| Top clock-pin slew at TT | 60 ps | 71.5 ps, 2 of 14,673 pins over (open) | run 32 |
| Top port-register clock skew | 58.8 ps | 57.1 ps at SS | run 32 |
| Top max slew, capacitance | Liberty's and 320 ps | pass | run 32 |
| Mutants, top all/control | 85% / 70% | 86.7% / 75.0% | run 32 |
| Top global route | no overflow | 0 | runs 29, 31 |
| Top detailed route | no violations | 0 router violations (26,603 after the first iteration) | runs 29, 31 |
| Top ECO routes | no violations | 0 router violations after each of the five rounds | runs 31, 32 |
| Skew through the hierarchy | 100 ps | 144.5 ps at SS, 109.5 ps at FF (open) | run 32, `scripts/flat_timing.py` |
| Flat setup and hold, both levels | 0 or more | setup +7.7 ps (SS); hold +8.8 ps (SS), -0.0 ps (FF, one endpoint, open) | run 32, `scripts/flat_timing.py` |
| Top and die idle standard-cell power | 15% of full load | top 14.71%, die 7.68% | run 32, `scripts/idle_power.py` |
| Top scan shift | 68 chains | 68 of 68 shift (final netlist) | run 32, `scripts/scan_shift.py` |
| No SLVT instance | none | none in the 28 netlists and databases built | run 32, `scripts/no_slvt.py` |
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
| `make picture-top` | a picture of the finished top (`build/crux_ssr/final.png`) |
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
- Nine of the top's drawn mutants survive on the current RTL (run 32's
  sign-off) and have no test that catches them yet: 3, 4, 13 and 16 of the draw over all modules (26 of 30
  caught, 26 needed) and 92, 93, 103, 106 and 107 of the control draw
  (15 of 20 caught, 14 needed); the run's `mutants.csv` names each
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
- The ECO rounds' route holds every wire that it does not route as fixed
  metal, so a rerouted net comes back longer than the repairs' placement
  estimate (up to 53% more capacitance on one net in run 24's record).
  The first two rounds repair with margins (20% slew and capacitance,
  20 ps setup, 10 ps hold); only sign-off on the finished layout shows
  whether they were enough.
- The first ECO round times a net that its repairs split from the net's
  old extraction, which can read hold too kindly (`surfel_data[81]` in
  run 25: +13.2 ps to the repair, -18.9 ps at sign-off). The later rounds
  time such nets from placement estimates, which give less wire delay
  than the extraction (about 17 ps less hold on two split port nets in
  run 26), and pad hold at the endpoints.
- In the middle of the spine, where the setup engine's registers, its
  gated clocks' trees and the supply shapes under the M7 strap pairs
  crowd, the ECO route needs up to 21 router passes and a second round
  in a new session to end clean; rounds that reroute many neighbours,
  clock nets among them, did not converge (run 31's record).
- The partitions' timing views carry no slew limit on their pins. The
  top's SDC sets the cells' own 320 ps limit on the whole design, and the
  repair buffers the broadcast nets into them.
- CI took 1,838 s on its last landing, against an aim of 20 minutes.
- The flow's own reports read the top's SDC after placement estimates, so
  their port budgets start from another reference register than
  sign-off's, and their slack can differ from sign-off's (by 11.3 ps of
  setup in run 24's record and 5.4 ps of hold in run 25's).
- Synthesis merges the eight tile_rst_n registers of the top into one, which
  then drives the resets of all eight partitions across the die.
- The fourth ECO round splits a clock leaf into two halves by count along
  its longer side. A register far from the rest of its leaf stays on a
  half whose driver stands at the others' centre: on the finished top
  (run 32) `u_broadcast.valid_pipe[5]`, 78 um from its three
  neighbours, reads 71.5 ps of clock-pin slew at TT and
  `u_drain_seq.bands_drained[0]`, 87 um from its seven, 62.8 ps,
  against 60.
- The fourth ECO round times the nets that it changes from placement
  estimates: it read hold at +2.3 ps or more, and on its routed
  extraction the fifth round read -27.7 ps (`surfel_valid` to
  `u_ingress.hold_new_q`) and padded it and eight more endpoints.
- The fourth round pads the partition inputs that the flat timing named
  when it was written (six of `u_tile_3`); a seventh,
  `u_tile_3/u_ingress.data[118]`, now misses hold at FF by less than
  0.05 ps in the flat timing.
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

The top finishes after five ECO rounds on its routed database (`make
eco-top` to `make eco5-route-top`), each routed with every other wire held
(`flow/stages/eco_route.tcl`). The first, second, third and fifth run
`flow/stages/eco.tcl` with `flow/crux_ssr/eco.tcl`: the first two repair
slew, setup and hold with OpenROAD's repairs, the third and fifth are
targeted (drivers moved to their loads, delay cells at hold endpoints).
The fourth, `flow/stages/eco_targets.tcl` with
`flow/crux_ssr/eco_targets.tcl`, makes the repairs that only sign-off's
reports and the flat timing show, each named there with its reason:
clock leaves split in two behind drivers of their own, one cell of a
clock path resized,
hold pads made smaller where that cell costs setup, and delay cells at
six partition inputs. The named changes that runs 25 to 28 made on run
24's layout, two register clock pins moved to other leaves and two
repeaters on `u_broadcast.splat_data[885]`, are not part of the build for
the current layout. They stay in `flow/trials/eco_run28/named.tcl` and run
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
