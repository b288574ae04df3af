.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration
.. ---------------------------------------------------------------------------

==============================
Crux-SSR integration notes
==============================

Crux-SSR is delivered as one hard macro, ``crux_ssr``, that contains eight
copies of the partition ``crux_tile``. This document gives what the chip
needs around the macro. Ports, registers and transfer rules are given in the
interface document (Crux-SSR interface).

1 Views
=======

The views below are built by ``make handoff`` from a clean checkout and are
never committed.

==================  =====================================================  ==============================
View                File                                                   Make target
==================  =====================================================  ==============================
Partition GDS       build/crux_tile/final.gds                              ``gds-tile``
Partition netlist   build/crux_tile/final.v                                ``finish-tile``
Partition SPEF      build/crux_tile/final.spef                             ``finish-tile``
Partition LEF       build/crux_tile/crux_tile.lef                          ``abstract-tile``
Partition Liberty   build/crux_tile/crux_tile_{slow,typical,fast}.lib      ``abstract-tile``
Partition SDC       build/crux_tile/crux_tile_{func,shift}.sdc             ``sdc-tile``
Top GDS             build/crux_ssr/final.gds                               ``gds-top``
Top netlist         build/crux_ssr/final.v                                 ``finish-top``
Top SPEF            build/crux_ssr/final.spef                              ``finish-top``
Top LEF             build/crux_ssr/crux_ssr.lef                            ``abstract-top``
Top Liberty         build/crux_ssr/crux_ssr_{slow,typical,fast}.lib        ``abstract-top``
Top SDC             build/crux_ssr/crux_ssr_{func,shift}.sdc               ``sdc-top``
==================  =====================================================  ==============================

Every view of a level is written from its final database with its
extracted parasitics. Each Liberty view is written in a session with only
its own corner loaded and from constraints without a driving cell, so that
the clock port's driver is not counted into every arc.

The committed constraints (constraints/crux_ssr.sdc, crux_tile.sdc) select
the mode from the variable ``SIGNOFF_MODE`` and take the reference of their
port budgets from the sign-off tools. Each SDC view holds one mode as
OpenSTA's ``write_sdc`` writes it from them, and is read by a plain
``read_sdc`` on the level's final netlist without either. Times are in ps
and capacitances in fF, which the file checks with ``set_units``. Clocks are
propagated, and every port delay counts from the clock arrival at one named
register clock pin (``-reference_pin``), the register nearest the mean
clock arrival at all three corners, so one file serves every corner with
the level's SPEF. The mean arrival of each clock at each corner is listed
at the head of the file.

The SDC views leave out the comments of the committed constraints, which
give the reasons for the case analysis, the derates and the clock-crossing
exceptions. Sign-off reads the constraints once for each corner and may
choose another reference register at each, so a port path timed with an
SDC view can differ slightly from sign-off's. On the partition's final
database the difference is 0.7 ps at most (hold from the inputs at the slow
corner reads 3.9 ps, against 4.6 ps with the constraints read at that
corner alone).

2 Clocks and resets
===================

``core_clk`` runs at 850 MHz in the func mode and ``reg_clk`` at 200 MHz.
The two are asynchronous, and the only paths between them are the register
port's handshake and each domain's reset synchronizer in the other domain,
both bounded by ``set_max_delay`` inside the macro.
Both clocks run at 100 MHz in the shift mode.

Both resets are asserted low and may be asserted asynchronously. Each must be
held low for at least 8 ``reg_clk`` cycles with both clocks running. A reset
of one domain alone is allowed and leaves the other domain working.

``surfel_ready`` and ``pixel_valid`` fall as soon as ``core_rst_n`` is
asserted, and ``reg_ack`` and ``reg_rdata`` as soon as either reset is
asserted, without waiting for a clock edge. These falling edges are
asynchronous to the port's clock, so a neighbour that is not reset with the
macro must sample them as asynchronous signals.

3 Power
=======

The top's supply straps run on M9 (under the bumps), M8 (every 6 um) and M7
(a VSS and VDD pair every 17.892 um), and the partitions' M6 grid is joined
to the M7 straps from above. The chip must feed each rail from 16 um
bumps on a 40 um pitch. The macro's static-drop budget of 1.7% at the top and
0.8% inside each partition assumes that feed, with 3 mW for each of the 64
SRAM macros (192 mW in all).

4 Test
======

The macro has 68 scan chains: chains 0 to 3 are the top's own, and chain
4 + 8t + c is chain c of tile t. In the shift mode ``test_mode`` and
``scan_en`` are held at 1 and the scan ports have 30% of the 10 ns shift
period each way. Every clock gate's test enable is driven by ``test_mode``.
