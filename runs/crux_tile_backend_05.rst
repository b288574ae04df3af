crux_tile backend 05: smaller clock leaves, RTL for Icarus, proof names
=====================================================================

Commands: ``make gds-tile`` three times. Run 11 took the layout of run 10's
netlist through a new clock tree; runs 12 and 13 started again from
synthesis after two changes to it.

Run 11: leaves of 16 registers within 20 um
--------------------------------------------

The tree was built with the cluster settings that run 10's scratch tree
had tried, on the same placement::

    cts        cells  53980  cell_um2   7329.8  ...  util_pct  55.8  wns_ps    35.4  tns_ps       0.0
    cts  latency_slow_ps  396.0  latency_fast_ps  232.6
    worst slack min 5.9

The run was stopped at global route, because the RTL and the synthesis
script changed under it (below), and its netlist would no longer match.

Run 12: state encodings kept
----------------------------

The rtl proof of run 10 had 1,237 netlist registers without an RTL
partner, among them the tile controller's state and the queue's read
pointer, which Yosys had recoded. Synthesis now runs with ``-nofsm``. The
same run took up the four RTL rewrites for the four-state check in Icarus,
which do not change the logic. A scratch proof on run 12's floorplan
database still failed::

    note: 1370 registers of the RTL have no partner: u_eval.sqx_sum_5[1][0], ...
    note: 1237 registers of the final netlist have no partner: _86955_, _86956_, u_eval.c11_s[0][100], ...

The unmatched names were register arrays (``c11_s[1:6]`` and the like),
which generic synthesis had turned into memories and widened into one
word, so that ``c11_s[0][100]`` stood for word 6, bit 4. Placement and
the tree had run (+41.7 ps placed, +14.6 ps after the tree) when the run
was stopped.

Run 13: arrays mapped word by word
----------------------------------

``memory_collect`` and ``memory_map`` now run right after ``proc``. The
scratch proof then found a partner for every netlist register and passed
the outputs::

    OPEN  rtl          4 of 6 items passed, 100 s
            fail registers: 5959 of 6468 registers' next states differ from the RTL
            fail macros: 8 of 884 macro inputs differ from the RTL: ...u_macro/wdata_in[24], ...wdata_in[56], ...
            note: 102 registers of the RTL have no partner: u_eval.sqx_sum_5[1][0], ...

The 102 RTL registers without a partner hold constants once loaded (bit 24
of a depth value is always 1, and the low bits of some carry-save sums are
fixed by their bias), and synthesis replaced them by their constant. A
trial that kept every flop with a ``keep`` attribute changed nothing
(6,031 of 6,519 differ), so those constants are not the whole cause. The
proof remains open.

===============================  ===========  ===========  ===========
                                 Run 11       Run 12       Run 13
===============================  ===========  ===========  ===========
Synthesized cells                49,841       49,074       50,404
Placed, setup WNS (ps)           +93.4        +41.7        +145.7
After the tree, setup WNS (ps)   +35.4        +14.6        +38.4
After the tree, hold (ps)        +5.9         +5.9         +5.5
Mean latency slow/fast (ps)      396.0/232.6  395.9/232.3  401.2/235.7
Global route, setup/hold (ps)    --           --           +1.2/+8.0
Hold buffers, tree/global route  --           --           3,098/944
===============================  ===========  ===========  ===========

Register clock arrivals at the slow corner after run 13's tree spread
from 308 to 486 ps, wider than the 100 ps that the specification allows
for the core domain through the hierarchy.

Run 13: routed and signed off
-----------------------------

Detailed route ended clean (0 violations after the sixth stubborn-tiles
pass) with setup +30.2 ps and hold +4.1 ps on the flow's extraction. The
full run, ``signoff run signoff/crux_tile.toml`` into
build/signoff/crux_tile, then a second one with ``--record``::

    SIGNOFF OPEN crux_tile (not signed off): 26 passed; open: rtl, clocks

==============================  =========================  ===========================
Figure                          Run 10                     Run 13
==============================  =========================  ===========================
Setup slack, SS (ps)            +10.4                      +34.0
Hold slack, worst (FF) (ps)     +0.5                       +4.1
Clock-pin slew at TT (ps)       88.0 on 24 pins            76.0 on 5 pins
Register clock spread, SS (ps)  104                        124
Static drop (limit 0.8%)        0.49%                      0.26%
Power, bench workload (mW)      42.6                       42.7 (41.2 of it SRAMs)
Mutants, all / control          24 of 30 / 16 of 20        27 of 30 / 18 of 20
Coverage, lines / branches      --                         99.5% / 96.3%
DRC, LVS, equivalence           pass                       pass
rtl proof                       fail                       open (above)
==============================  =========================  ===========================

The mutant draw gained three model-generated cases (``forwarding``,
``booth_edges`` and ``saturation``, run after ``shapes``). Five survivors
are left, and none of them is seen at the ports: the CLOSE state term of
``busy_next`` (1, 96) moves the tile's clock gate by one idle edge;
``drain_halves`` taken as both halves on an odd read (4) clears the same
word one read later, with no test able to write in between during the
drain; the rounding bit's first pipeline stage (19) is constant, because
the cull keeps every scale exponent at 10 or less; and ``next_y`` enabled
on every cycle (95) is read only when the walk starts a record.

The partition's own checks on the routed netlist: the scan shift passes
on all eight chains (780 and 781 flops), idle standard-cell power is 2.20%
of full load (0.036 of 1.656 mW, ``scripts/idle_power.py crux_tile``), and
95.6% of flops are behind clock gates.

A further lead on the rtl proof: synthesis names each flop after one of
the nets on its output, and where a register is also seen through a
port of another order the name is the port's (the flop holding
``u_ingress.data[179]`` is named ``record[200]``). Flops would have to
take their register's own name in synthesis, which means building both
levels again; that is left open.
