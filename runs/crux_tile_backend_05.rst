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
