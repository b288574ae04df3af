.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and transfer rules
.. ---------------------------------------------------------------------------

===========================
Crux-SSR interface
===========================

Crux-SSR takes surfels on a 128-bit valid/ready link, draws them into a
256x32-pixel band and returns the band on a 256-bit valid/ready link, two
pixels per beat. The camera pose, intrinsics and band origin are written
through a request-and-acknowledge register port on its own clock. This
document gives everything that can be seen at the ports and registers.

1 Ports
=======

The top-level ports of ``crux_ssr`` are listed in the table below. Data ports
of the core clock are timed against the mean clock arrival at their
registers.

=================  ===  =====  ==========  =====  ====================
Port               Dir  Width  Clock       Edge   Budget
=================  ===  =====  ==========  =====  ====================
core_clk           in   1                  south
core_rst_n         in   1      async       south  asserted low
reg_clk            in   1                  south
reg_rst_n          in   1      async       south  asserted low
surfel_valid       in   1      core_clk    west   input 530 ps
surfel_data        in   128    core_clk    west   input 530 ps
surfel_ready       out  1      core_clk    west   output 530 ps
pixel_valid        out  1      core_clk    east   output 470 ps
pixel_data         out  256    core_clk    east   output 470 ps
pixel_ready        in   1      core_clk    east   input 470 ps
reg_req            in   1      reg_clk     south  input 2.5 ns
reg_write          in   1      reg_clk     south  input 2.5 ns
reg_addr           in   8      reg_clk     south  input 2.5 ns
reg_wdata          in   32     reg_clk     south  input 2.5 ns
reg_ack            out  1      reg_clk     south  output 2.5 ns
reg_rdata          out  32     reg_clk     south  output 2.5 ns
test_mode          in   1      static      south
scan_en            in   1      static      south
scan_in            in   68     shift       south  30% of 10 ns
scan_out           out  68     shift       south  30% of 10 ns
=================  ===  =====  ==========  =====  ====================

In the func mode ``test_mode`` and ``scan_en`` are held at 0. In the shift
mode both are held at 1 and both clocks run at 100 MHz. Chains 0 to 3 are the
top's own, and chain 4 + 8t + c is chain c of tile t. Chain 3 holds the
reg_clk registers and shifts on ``reg_clk``, so ``scan_in[3]`` and
``scan_out[3]`` are timed against that clock. Every other chain shifts on
``core_clk``.

2 Surfel link
=============

2.1 Transfers
-------------

A beat is transferred at a rising edge of ``core_clk`` where
``surfel_valid`` and ``surfel_ready`` are both 1. The source may raise or
drop ``surfel_valid`` at any time. ``surfel_ready`` comes from a register and
does not depend on ``surfel_valid`` in the same cycle. It falls as soon as
``core_rst_n`` is asserted, without waiting for a clock edge, so no beat is
transferred at the first clock edge of a core reset. A surfel is two beats,
a first beat and a second beat.

2.2 First beat
--------------

The first beat carries the position, radius and normal.

=========  =====  ========  =======================================
Bits       Name   Format    Meaning
=========  =====  ========  =======================================
[15:0]     px     s5.10     world x in metres
[31:16]    py     s5.10     world y in metres
[47:32]    pz     s5.10     world z in metres
[62:48]    r      u1.14     disk radius in metres
[63]              zero      ignored
[73:64]    ou     s0.9      octahedral normal, first coordinate
[83:74]    ov     s0.9      octahedral normal, second coordinate
[126:84]          zero      ignored
[127]      first  1         marks the first beat
=========  =====  ========  =======================================

2.3 Second beat
---------------

The second beat carries the attributes and the band flags.

=========  ========  ======  =======================================
Bits       Name      Format  Meaning
=========  ========  ======  =======================================
[23:0]     color     RGB888  red in [23:16], blue in [7:0]
[43:24]    index     u20     surfel index
[123:44]             zero    ignored
[124]      skip      1       draw nothing for this surfel
[125]      band_end  1       this surfel closes the band
[126]                zero    ignored
[127]      first     0       marks the second beat
=========  ========  ======  =======================================

2.4 Beat pairing
----------------

A beat with ``first`` = 1 always starts a surfel and discards any first beat
held without its second beat. A beat with ``first`` = 0 completes the held
first beat, and is discarded when no first beat is held. After a core reset
no first beat is held, so a source that was stopped between the two beats of
a surfel loses only that surfel and later surfels stay aligned. A
register-port reset leaves the pairing as it is.

A surfel with ``band_end`` = 1 is the last surfel of its band. A surfel with
``skip`` = 1 draws nothing but still counts for ``band_end``, so an empty band
is one skipped surfel with ``band_end`` set.

3 Pixel link
============

3.1 Transfers
-------------

A beat is transferred at a rising edge of ``core_clk`` where ``pixel_valid``
and ``pixel_ready`` are both 1. Once ``pixel_valid`` is 1 it stays 1, with
``pixel_data`` unchanged, until the beat is transferred or a core reset is
asserted. ``pixel_valid`` comes from a register and falls as soon as
``core_rst_n`` is asserted, without waiting for a clock edge, and no beat is
transferred at the first clock edge of the reset. ``pixel_ready`` may be held
low for any number of cycles, and no beat is lost or repeated.

3.2 Order
---------

Each band is returned as 4096 beats in scan-line order. Row y runs from 0 to
31 and, within a row, x runs from 0 to 254 in steps of 2. The beat for (x, y)
carries pixel (x, y) in [127:0] and pixel (x+1, y) in [255:128]. Bands are
returned in the order in which their ``band_end`` surfels were accepted.

3.3 Pixel word
--------------

Each 128-bit pixel word has the fields below.

==========  ======  =======  ===============================================
Bits        Name    Format   Meaning
==========  ======  =======  ===============================================
[23:0]      depth   u8.16    camera depth in metres, 0xFFFFFF when unwritten
[31:24]     flags   8        see below
[51:32]     index   u20      index of the surfel that wrote the pixel
[71:52]     normal  20       {ov, ou} of that surfel
[95:72]     color   RGB888   color of that surfel
[103:96]    x       u8       column within the band
[108:104]   y       u5       row within the band
[127:109]           zero
==========  ======  =======  ===============================================

Flag bit 0 is set when a splat has written the pixel in this band. Flag bits
7 to 1 count the later splats that replaced an earlier winner at the pixel,
saturating at 127. For a pixel with flag bit 0 clear, the index, normal and
color fields are zero and the depth is 0xFFFFFF.

4 Register port
===============

4.1 Handshake
-------------

The port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
block performs the access and raises ``reg_ack``. For a read, ``reg_rdata``
is valid while ``reg_ack`` is 1. The host then drops ``reg_req``, and the
block drops ``reg_ack``. The host must hold ``reg_write``, ``reg_addr`` and
``reg_wdata`` until ``reg_ack`` rises, and must not raise ``reg_req`` again
before ``reg_ack`` has fallen. ``reg_rdata`` is zero while ``reg_ack`` is 0.
``reg_ack`` and ``reg_rdata`` come from registers and fall as soon as either
reset is asserted, without waiting for a clock edge, so the host never sees
``reg_ack`` at 1 at the first ``reg_clk`` edge of a reset.

4.2 Register map
----------------

Addresses are word addresses. Unused bits read as zero and are ignored on
write. A read of an unlisted address returns zero, and a write to it has no
effect. Registers 0x00 to 0x10 belong to the staged set, and a read returns
the staged value.

=======  ===========  ===  ======  ==========================================
Address  Name         R/W  Format  Meaning
=======  ===========  ===  ======  ==========================================
0x00     ROT00        RW   s1.14   rotation, row 0 column 0, in [15:0]
0x01     ROT01        RW   s1.14   rotation, row 0 column 1
0x02     ROT02        RW   s1.14   rotation, row 0 column 2
0x03     ROT10        RW   s1.14   rotation, row 1 column 0
0x04     ROT11        RW   s1.14   rotation, row 1 column 1
0x05     ROT12        RW   s1.14   rotation, row 1 column 2
0x06     ROT20        RW   s1.14   rotation, row 2 column 0
0x07     ROT21        RW   s1.14   rotation, row 2 column 1
0x08     ROT22        RW   s1.14   rotation, row 2 column 2
0x09     TRANSX       RW   s5.10   translation x in metres
0x0A     TRANSY       RW   s5.10   translation y in metres
0x0B     TRANSZ       RW   s5.10   translation z in metres
0x0C     FX           RW   s11.4   focal length x in pixels
0x0D     FY           RW   s11.4   focal length y in pixels
0x0E     CX           RW   s11.4   principal point x in pixels
0x0F     CY           RW   s11.4   principal point y in pixels
0x10     BAND         RW   2x s11  band origin x in [11:0], y in [27:16]
0x11     COMMIT       RW   1       write 1 to bit 0 to commit the staged set
0x12     STATUS       R    see     bit 0 ready, [15:8] bands drained
0x13     ID           R    see     [7:0] multiplier count, [15:8] 0x01
=======  ===========  ===  ======  ==========================================

The pose maps world to camera coordinates (camera = ROT x world + TRANS),
with the camera looking along +z, x to the right and y down. Pixel (u, v)
of the image has its centre at u + 0.5 and v + 0.5. The band covers image
columns BAND.x to BAND.x + 255 and rows BAND.y to BAND.y + 31. The focal
lengths must be at least 128 pixels.

COMMIT bit 0 reads as 1 from a commit until the staged set has been copied
for a band. STATUS bit 0 is 1 once every tile has finished its clear sweep
after the last core reset. STATUS [15:8] counts, modulo 256, the bands
whose last beat has been transferred.

4.3 Parameter sets
------------------

Writes go to the staged set. A write of 1 to COMMIT bit 0 marks the staged
set as committed, and a write of 0 has no effect. The first surfel of each
band waits at setup entry until a commit has been made since the last copy
and no surfel of the previous band is still in setup or cull. The staged set
is then copied to the active set and COMMIT bit 0 clears. Every surfel of a
band is therefore drawn with the set that was committed for it, and the host
writes the next set only after it has read COMMIT bit 0 as 0.

Requests that meet on one resource resolve as follows.

==========================================================  ===============================================================
Case                                                        Outcome
==========================================================  ===============================================================
Staged register written during a band                       Only the staged set changes; the band keeps its set
Staged register written after the commit, before the copy   The copy takes the new value
Staged register written in the cycle of the copy            The copy takes the old value; the write stays staged
COMMIT written in the cycle of the copy                     The copy clears the old commit; bit 0 stays 1 for the next band
COMMIT written while bit 0 is already 1                     No change
First surfel arrives with no commit pending                 It waits at the head of the four-entry surfel FIFO, and the
                                                            link takes three more surfels, then stalls
==========================================================  ===============================================================

5 Resets
========

Each reset is asserted low, asynchronously, and released synchronously
inside the block. Each must be held low for at least 8 ``reg_clk`` cycles
(40 ns) with both clocks running, which covers the synchronizers of both
domains and the reset pipeline to the tiles. The host must hold ``reg_req``
low through the first reset after power-up, since the register port's
handshake returns to idle only while ``reg_req`` is low.

A core reset clears all core-domain state: the surfel link, the parameter
sets and commit bit, the setup pipeline, every tile and its banks, and the
drain. Band data in flight is lost. ``surfel_ready`` and ``pixel_valid`` are
0 during the reset. After it, every tile runs a clear sweep of its depth
memories (128 cycles), and ``surfel_ready`` stays 0 until every tile has
ended it. STATUS bit 0 then reads 1. The first surfel after the reset
therefore waits for a new commit.

A register-port reset leaves rendering, the parameter sets and the commit
bit unchanged. Its only effects are on the register port, as below.

During either reset ``reg_ack`` and ``reg_rdata`` are 0. The port sees a
reset two ``core_clk`` cycles after its assertion and begins no register
access from then until the reset ends. An access made in those two cycles
counts as made before the reset. In a core reset such an access meets
registers that the reset is clearing, so a write is lost and a read returns
either the value before the reset or the cleared one. Neither reset clears
the port's record of the request in progress, so each request is carried
out exactly once:

* A request carried out before the reset is not carried out again. If
  ``reg_req`` is still high when both resets have ended, ``reg_ack`` rises
  again with the read data of that access and falls after ``reg_req``.
* A request not yet carried out is carried out once after both resets have
  ended, with the ``reg_write``, ``reg_addr`` and ``reg_wdata`` that the host
  holds until ``reg_ack``.

6 Throughput
============

With six multipliers the block accepts one surfel every 12 cycles in steady
state, and each tile tests one 2x2 quad per cycle while its queue holds
records, with no idle cycle between them. The drain returns one beat per
cycle while ``pixel_ready`` is 1.
