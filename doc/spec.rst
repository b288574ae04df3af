.. ---------------------------------------------------------------------------
.. spec.rst : Crux-SSR specification
.. ---------------------------------------------------------------------------

==========================
Crux-SSR specification
==========================

1 Design
========

Crux-SSR draws surfels into a 256x32-pixel band, once per camera frame,
so that tracking and fusion can compare the map with the new image. The top,
``crux_ssr``, takes two 128-bit beats per surfel, runs each surfel through a
setup engine built on shared 16x16 multipliers and broadcasts the resulting
splat record to eight copies of one hardened partition, ``crux_tile``. Each
tile owns one 32x32 tile of the band, walks each splat's bounding box one
2x2 quad per cycle and depth-tests each pixel of the quad in its own bank. At
the end of a band the tiles drain through an 8:1 merge chain onto the 256-bit
pixel output. The ports, registers and transfer rules are given in the
interface document (Crux-SSR interface), which is part of this
specification.

The process is ASAP7 with RVT and LVT cells only. No SLVT library, view or
cell is used at any stage.

The RTL of both levels is frozen from commit 2937603 on. A later change to
it needs a reason from a report, a review finding or a failing test, and is
listed with that reason in the run records.

1.1 Levels, clocks and modes
----------------------------

The names in the table below are fixed.

==================  ===============  ==========================================
Item                Name             Value
==================  ===============  ==========================================
Top level           ``crux_ssr``     shared logic and 8 partitions
Partition           ``crux_tile``    8 macros, hardened once, placed 8 times
Core clock          ``core_clk``     1.176 ns in func, 10 ns in shift
Register clock      ``reg_clk``      5.0 ns in func, 10 ns in shift
Uncertainty         every clock      8 ps hold, 35 ps setup
Modes               func, shift      shift holds scan_en and test_mode at 1
Sizing parameter    ``MULTIPLIERS``  6, accepted range 4 to 8
==================  ===============  ==========================================

``reg_clk`` is asynchronous to ``core_clk``. Every register uses a
synchronous reset or none. Only the reset synchronizers have an asynchronous
clear. Each reset port is asserted asynchronously into a two-flop
synchronizer of its own domain, and each domain's synchronized reset is also
synchronized into the other domain. There it drops the register port's
outputs (``reg_clk``) or, through one more synchronizer, holds the port's
accesses off (``core_clk``). The port's handshake registers have no reset
and return to idle while ``reg_req`` is low, so a request is carried out
once whatever reset comes while it is pending.

1.2 Number formats
------------------

A format sI.F is a two's complement number with I integer bits and F
fraction bits after the sign, and uI.F is unsigned. Every setup value is a
signed 16-bit integer. Two operations are used throughout.

* round_shift(v, s) is (v + 2^(s-1)) >> s with an arithmetic shift, and v
  itself when s is 0 or less.
* sat16(v) clips v to the range -32768 to 32767.

2 Top level
===========

2.1 Units
---------

The top's units are arranged along the spine from west to east in data-flow
order.

==================  ==========================================================
Unit                Function
==================  ==========================================================
surfel_ingress      beat pairing, normal decode, 4-surfel FIFO, surfel_ready
reg_port            reg_clk front end, request and acknowledge crossings
param_regs          staged set, commit bit, active set, band gate
setup_engine        MULTIPLIERS multipliers running the setup program
splat_cull          bounding box, band clip, tile mask, record packing
splat_broadcast     west and east legs, a credit counter per tile
drain_merge         one stage per column, 8:1 merge onto the pixel beat
drain_seq           one pull per beat, output FIFO
clock_ctrl          root clock gates, one per tile and one per top group
==================  ==========================================================

2.2 Surfel ingress
------------------

Beats are paired as the interface states. A completed surfel is decoded and
written into a four-entry FIFO. ``surfel_ready`` comes from a register that
is 1 when the FIFO will have room for a surfel after this cycle's transfers.
It is gated by the core reset synchronizer's output, so it falls as soon as
``core_rst_n`` is asserted, without waiting for a clock edge, and it stays 0
until every tile has ended its clear sweep. The octahedral normal (ou, ov) is
decoded to an unnormalized vector (nx, ny, nz) in s1.14 as below, where nx
and ny start as ou x 32 and ov x 32.

* nz = 16384 - \|nx\| - \|ny\|.
* If nz < 0, the new nx is 16384 - \|ny\| with the sign of the old nx (0
  counts as positive), and the new ny is 16384 - \|nx\| with the sign of the
  old ny.

The radius r enters as its 15-bit value with a zero sign bit.

2.3 Band gate
-------------

A surfel is the first of its band if it is the first after a core reset or
the first after a surfel with ``band_end``. It waits at the head of the
four-entry surfel FIFO until COMMIT bit 0 is 1 and no surfel of the previous
band is in the setup engine or in splat_cull. Meanwhile the surfel link takes
three more surfels, then stalls. The staged set is then copied to the active
set, COMMIT bit 0 clears, and the surfel enters setup. Later surfels of the
band enter without waiting. The active set is read by the setup engine
directly, which is safe because it changes only while the engine and the cull
are empty.

2.4 Setup program
-----------------

The setup program has 72 products and 7 seed operations. It is defined by
the table in ``model/setup_program.py``, which the reference model executes
and from which the RTL schedule package is generated. Each product step is a
multiply-accumulate.

    mac(a, b, s, c, neg, e) = sat16(round_shift(+-(a x b), max(s - e, 0)) + c)

Here a and b are 16-bit values, the product is negated when neg is set, c is
a value or zero, and e is the value of a named exponent or zero. A seed step
writes three values, a normalized operand, a seed and an exponent.

* recip(x): m = min(\|x\|, 32767). The exponent e is 14 minus the position of
  the leading one of m (14 when m is 0), and the normalized operand is
  m << e. The seed is RECIP_TABLE[bits 13 to 9 of the normalized operand].
  Both the normalized operand and the seed take the sign of x.
* rsqrt(x): m = max(x, 0). k is the smallest shift with m << 2k at least
  8192 (7 when m is 0), the normalized operand is m << 2k, the seed is
  RSQRT_TABLE[bits 14 to 9 of the normalized operand], and the exponent is
  -k.

RECIP_TABLE[i] is round(16384 / (1 + (i + 0.5) / 32)) for i from 0 to 31.
RSQRT_TABLE[i] is round(16384 / sqrt((i + 0.5) / 32)) for i from 16 to 63,
and 32767 below 16. Each reciprocal is refined by one or two Newton steps,
t = 2 - n x m in s2.13 and m' = m x t, and each reciprocal square root by
one step, y' = y x (1.5 - n x y^2 / 2).

The program computes the values below, with the world position p, the
normal n and the radius r as inputs.

==========  =======  =============================================================
Value       Format   Meaning
==========  =======  =============================================================
Xc, Yc, Zc  s5.10    camera position, ROT x p + TRANS
ncx..ncz    s1.14    camera normal, ROT x n (not normalized)
ms, es      s1.14    1 / \|n\|^2 as ms x 2^(es - 14), two Newton steps
mz, ez      s1.14    1 / Zc as mz x 2^(ez - 18), two Newton steps
xn, yn      s1.14    Xc / Zc and Yc / Zc
sx, sy      s11.4    screen centre, FX x xn + CX and FY x yn + CY
u11..u22    s3.12    shape matrix U, see below
det         s5.10    u11 x u22 - u12^2
kx, ky      s7.8     half scale in pixels, r x FX / Zc and r x FY / Zc
ikx, ekx    s1.14    1 / kx as ikx x 2^(ekx - 20), one Newton step
hx, hy      s7.8     bounding-box half extents, kx sqrt(u11) and ky sqrt(u22)
q           s1.14    ncx xn + ncy yn + ncz
zx, zy      s3.12    depth slopes, -ncx r / q and -ncy r / q
==========  =======  =============================================================

The splat is the affine projection of a disk of radius r with normal n
around the camera point (Xc, Yc, Zc). With g = (ncx - xn ncz, ncy - yn ncz),
the shape matrix is

    U = [[1 + xn^2 - gx^2 / s, xn yn - gx gy / s], [., 1 + yn^2 - gy^2 / s]]

with s = \|n\|^2. A pixel at offset (dx, dy) from the centre lies in the
splat when e^T adj(U) e <= det(U) for e = (dx / kx, dy / ky), and its depth
is Zc + zx ex + zy ey. Both expressions use only the normalized offset e, so
the tile works with small dimensionless numbers whatever the splat's size.

2.5 Setup engine
----------------

The engine runs the program modulo-scheduled at an interval of
ceil(72 / MULTIPLIERS) cycles, 12 for six multipliers. A surfel enters at
the start of a window and moves to the next context at each window boundary.
Each multiplier has two pipeline stages for the product and one for shift,
round, accumulate and saturation. A seed step uses the single seed unit with
the same latency of four cycles from operand select to a readable result.
The schedule (issue cycle and multiplier of each step) is generated for each
accepted multiplier count by ``scripts/gen_setup_pkg.py`` into
``rtl/top/setup_schedule_pkg.sv``. A window with no surfel ready, or with no
room in the engine's output FIFO, starts a bubble. The engine never stalls
inside a window.

2.6 Splat cull
--------------

A surfel is dropped, and draws nothing, when any of these holds:

* ``skip`` is set
* Zc < 128 (0.125 m)
* kx or ky is below 16 (1/16 pixel) or at least 16384 (64 pixels)
* hx or hy is at least 16384 (64 pixels)
* det <= 0
* \|q\| < 1024 (a disk seen within about 4 degrees of edge-on)
* its tile mask is empty

The centre relative to the band, in s9.4 and s7.4, is sxb = sx - 16 x BAND.x
and syb = sy - 16 x BAND.y. With hx4 = (hx + 15) >> 4 and hy4 alike, the
bounding box is

    x_lo = (sxb - hx4 - 8) >> 4    x_hi = (sxb + hx4 - 8) >> 4
    y_lo = (syb - hy4 - 8) >> 4    y_hi = (syb + hy4 - 8) >> 4

with arithmetic shifts. Tile t (0 to 7) is in the mask when x_lo <= 32t + 31,
x_hi >= 32t, y_lo <= 31 and y_hi >= 0. The box is then clipped to columns 0
to 255 and rows 0 to 31.

After the last surfel of a band, drawn or not, a band-end token is sent to
all eight tiles.

2.7 Splat record
----------------

The record on ``splat_data`` has 277 bits.

==========  =========  ======  ==============================================
Bits        Name       Format  Meaning
==========  =========  ======  ==============================================
[0]         kind       1       0 splat, 1 band-end token (other fields zero)
[14:1]      sxb        s9.4    centre x relative to the band
[26:15]     syb        s7.4    centre y relative to the band
[42:27]     ikx        s1.14   1 / kx mantissa
[46:43]     ekx        u4      1 / kx exponent
[62:47]     iky        s1.14   1 / ky mantissa
[66:63]     eky        u4      1 / ky exponent
[82:67]     c11        s3.12   u22
[98:83]     c12        s3.12   u12
[114:99]    c22        s3.12   u11
[130:115]   cd         s5.10   det
[154:131]   z0         u8.16   Zc << 6
[170:155]   zx         s3.12   depth slope along ex
[186:171]   zy         s3.12   depth slope along ey
[194:187]   x_lo       u8      clipped box, first column
[202:195]   x_hi       u8      clipped box, last column
[207:203]   y_lo       u5      clipped box, first row
[212:208]   y_hi       u5      clipped box, last row
[232:213]   index      u20     surfel index
[252:233]   normal     20      {ov, ou}
[276:253]   color      24      RGB888
==========  =========  ======  ==============================================

2.8 Broadcast and credits
-------------------------

The broadcast holds a credit counter for each tile, equal to the free entries
of that tile's queue (4 after reset). A record is issued only when every tile
in its mask holds a credit, and takes one credit from each. A tile returns a
credit with one ``splat_credit`` pulse when it pops an entry. A band-end
token needs a credit in all eight tiles. The broadcast runs from the centre
as a west leg and an east leg, one register stage per column, so every tile
sees a record the same number of cycles after issue.

2.9 Drain
---------

``drain_seq`` waits until every ``tile_done`` is 1, then sends 4096 pulls in
scan-line order, 16 to each tile in turn for each row. A pull asks the tile
for exactly one beat. The pull path to each tile is padded so that every
tile's pull-to-FIFO latency is the same, so beats of different tiles never
meet in one merge stage. The sequencer pulls only when the output FIFO has an
entry that no beat in flight has claimed. The FIFO holds one round trip plus
one entry, so it never overflows and sustains one beat per cycle while
``pixel_ready`` is 1. With one register stage per column on the pull path
and in the merge chain, the round trip from a pull to its beat at the FIFO
output is 15 cycles. After the last pull of a band the sequencer waits for
every ``tile_done`` again.

``tile_done`` is a level. It rises when the tile has processed its band-end
token with all of its pipelines empty, and falls on the tile's first pull of
that band. The sequencer therefore never sees a done left over from the band
it has just drained.

2.10 Clock gating
-----------------

Each tile's clock comes from a root gate at the top. An enable registered at
one edge acts on the next, and ``tile_busy`` returns to the gate about four
cycles after the tile acts. The gate for tile t is enabled while the top's
registered ``tile_busy`` of that tile is 1 or any of these start terms holds,
and each start term lasts until that registered ``tile_busy`` has been seen
at 1:

* a core reset, from its assertion
* a record issued to the tile, from the broadcast stage before it reaches
  the tile, and while the tile holds a credit that it has not returned
* the drain, from one cycle before the tile's first pull until its last beat
  has left the tile

Inside each unit, registers with an enable are placed behind inferred leaf
gates, so that at least 90% of all flops sit behind a gate. Every gate is an
ICG cell whose test enable is driven by ``test_mode``.

3 Partition
===========

3.1 Ports
---------

The partition's ports face the spine, and every port is registered on both
sides of the boundary.

=============  ===  =====  ==================================================
Port           Dir  Width  Function
=============  ===  =====  ==================================================
core_clk       in   1      tile clock from its root gate at the top
core_rst_n     in   1      synchronous reset, asserted low
tile_id        in   3      static strap, tied at the top for each copy
splat_valid    in   1      record valid for this tile
splat_data     in   277    splat record or band-end token
splat_credit   out  1      one pulse per queue entry freed
tile_busy      out  1      see below; its boundary register resets to 1
tile_done      out  1      band processed, until the band's first pull
drain_pull     in   1      send the next beat
drain_valid    out  1      beat valid
drain_data     out  256    two pixels per beat
test_mode      in   1      held 0 in func
scan_en        in   1      held 0 in func
scan_in        in   8      scan chain inputs
scan_out       out  8      scan chain outputs
=============  ===  =====  ==================================================

``tile_busy`` is 1 from reset to the end of the clear sweep, then while the
queue, the walker, the evaluation pipeline, the banks or the drain are
active, and through the cycle of the last credit pulse. ``drain_valid``
follows each ``drain_pull`` after a fixed number of cycles.

3.2 Units
---------

The partition's units are listed below.

==============  ==============================================================
Unit            Function
==============  ==============================================================
tile_ingress    boundary registers, tile overlap check
splat_queue     4 entries, credit pulse on pop
quad_walker     walks the box clipped to the tile, one 2x2 quad per cycle
quad_eval       normalized offsets, conic value and depth, pipelined
depth_bank      one pixel of every quad, four banks
tile_drain      reads two banks per beat, clears depth as it reads
tile_ctrl       band state, clear sweep after reset, busy and done
==============  ==============================================================

3.3 Walk
--------

The tile covers band columns 32 x tile_id to 32 x tile_id + 31 and all 32
rows. The walker clips the record's box to the tile and walks it in quads
whose top-left pixel has even x and even y, row of quads by row of quads,
left to right. A pixel of a quad that lies outside the clipped box is not
tested. A record is popped when its last quad has been issued. A band-end
token is popped when it reaches the walker, and the tile then waits until
its pipelines are empty before it raises ``tile_done``. The walker takes no
record of the next band until the tile's drain of the current band has
ended.

3.4 Pixel evaluation
--------------------

For a pixel at band column x and row y, with the record's fields:

    dx = 16 x + 8 - sxb                      dy = 16 y + 8 - syb
    ex = sat16(round_shift(dx x ikx, 11 - ekx))
    ey = sat16(round_shift(dy x iky, 11 - eky))
    exx = round_shift(ex x ex, 13)          eyy = round_shift(ey x ey, 13)
    exy = round_shift(ex x ey, 13)
    E = c11 x exx - 2 x c12 x exy + c22 x eyy
    z = z0 + round_shift(zx x ex + zy x ey, 9), clipped to 0 .. 0xFFFFFE

The pixel is covered when E <= cd x 2^15. The products are exact, so E
needs 38 bits.

3.5 Depth test
--------------

Each bank holds the pixels with bank = 2 (y mod 2) + (x mod 2), where x is
the column within the tile. The pixel's address in its bank is
a = 16 (y >> 1) + ((x mod 32) >> 1). Its depth word is a >> 1 in the depth
memory, with half a mod 2 (bits [31:0] for half 0), and its attributes are
word a of the attribute memory. A depth half holds the depth in [23:0] and
the flags in [31:24].

A covered pixel passes when z is less than the stored depth, so ties keep
the stored pixel. A pass writes depth z and flags with bit 0 set and bits 7
to 1 equal to the old count plus the old bit 0, saturating at 127, and writes
the attribute word {color, normal, index} in [63:0] with index in [19:0].
Pixels are tested in the order in which their splats were broadcast, and
each test sees every earlier write to the same pixel.

3.6 Depth loop
--------------

A test reads the depth memory at edge n, registers the read data at n+1,
selects the forwarded depth and compares in the cycle that ends at n+2, and
the memory samples the write at n+3. A read and a write of one word at the
same edge return the old word. A test therefore takes its stored value from
the youngest of the three older tests of its bank that wrote the same pixel,
and from the memory when none did. The address matches are formed a cycle
early from the walker's addresses, so the one-cycle loop holds only the
forward select, the 24-bit compare and the result register.

3.7 Clear and drain
-------------------

After reset each bank writes depth 0xFFFFFF and flags 0 to both halves of
all 128 depth words, one word per cycle. The attribute memory is never
cleared.

A pull reads the next beat of the tile's own row slices in order: row 0
columns 0 to 31, then row 1, to row 31, 16 beats a row. A beat for tile
columns (x, x+1) of row y reads one half from each of the two banks of row
parity y mod 2 and the attribute words of both pixels, and writes depth
0xFFFFFF and flags 0 back to those halves. The pixel word is formed as the
interface states, with index, normal and color zero where flag bit 0 is 0,
and with x taken as the band column.

4 Memories
==========

Each bank has two macros behind wrappers.

=============  ======================  ======  =========================
Wrapper        Macro                   Words   Use
=============  ======================  ======  =========================
depth_ram      fakeregfile_128x64      128     two depth halves a word
attr_ram       fakeram_256x64          256     one pixel a word
=============  ======================  ======  =========================

The depth register file has a write port (wclk, wen_in, waddr_in, wdata_in,
wmask_in with one bit per data bit) and a read port (rclk, ren_in, raddr_in,
rdata_out), both on the tile clock. Read data appears after the edge that
samples the read address, and a read of a word written at the same edge
returns the old word. The attribute RAM is single-port (clk, ce_in, we_in,
addr_in, wd_in, rd_out). The kit's timing views of both are typical only, so
they carry a 10% derate and figures that rest on them are estimates.

5 Floorplan
===========

5.1 Partition
-------------

The partition is a rectangle of about 2:1 with its ports on the south edge on
M5, facing the spine. The eight macros stand along the north edge in four
bank pairs, flush with the core edge. In each pair the attribute RAM is
mirrored so that its pins face east, the depth register file is unmirrored
so that its pins face west, and the bank's test pipeline sits in the channel
between them. Ingress, queue, walker, evaluation and drain fill the band
along the south edge. Routing uses M1 to M6, and the supply pins are M6
straps.

The core is sized from the first synthesis at 53% starting utilization, with
cells and macros counted over the core area. The macros alone take the area
below.

==================  =====  ============  ==========
Macro               Count  Size (um)     Area (um2)
==================  =====  ============  ==========
fakeram_256x64      4      16.72 x 42.0  2809
fakeregfile_128x64  4      8.36 x 33.6   1124
Total                                    3933
==================  =====  ============  ==========

5.2 Top
-------

The top places two rows of four partitions around a central spine for the
shared logic. The north row is placed R0 and the south row MX, so every
partition's ports face the spine. Column c (0 to 3, west to east) holds tile
2c in the north row and tile 2c+1 in the south row, so band x increases from
west to east with the drain. Channels between partitions and at the die edges
are 12 um or less. The surfel pins are on the west edge within the spine, the
pixel pins on the east edge within the spine, and the rest on the south edge
within the channels between columns: the register port, clocks, resets and
test pins between columns 1 and 2, and the scan pins of partitions 0 to 3
and of the top's own chains between columns 0 and 1, those of partitions 4
to 7 between columns 2 and 3, so that no scan wire crosses more than two
columns. The top routes signals on M2 to M7 and its supply on M8 and M9. M7,
which is vertical, is the only signal layer over the partitions. The
supply comes down from M9 straps 2.0 um wide under the bump columns through
M8 straps 2.0 um wide every 6 um and M7
pairs (VSS and VDD, 0.544 um wide, 1 um apart) every 17.892 um to the rails
and to the partitions' M6 pins. The M7 pitch is a twelfth of the column
pitch, so that a pair straddles every partition's centre line, and the pairs
take about 7% of the M7 tracks. The top's global route puts no signal on M7.

The spine's first estimate was 60 um. West of the centre it carries about
900 horizontal nets between units (the surfel path, the 277-bit broadcast
bus, the 256-bit merge chain, 64 tile scan wires and the tile controls), but
the top's own logic came out three times the estimate, and with the setup
engine's wiring up to 2,600 nets cross the spine there against about 2,200
tracks on M4 and M6 in 60 um. The spine is therefore 90.72 um high (336
rows), and the die is 859.25 x 308.88 um. The spine is fixed by global
route.

6 Clock, power and test
=======================

The core clock enters on the south edge in the channel between columns 1 and
2 and rises into the spine. The eight tile clock gates and their enable
registers stand together in line with the clock port, fed from the port by
a buffer of their own, and each gate drives its tile's clock pin through a
chain of repeaters at most 100 um apart. The top's register tree is built
from the same port. Delay cells then bring every tile's registers (pin
arrival plus the internal insertion delay that the tile's timing view
states) and the top's own leaves, gated and free, to the arrival of the
latest tile, so that the skew over all core-domain registers through the
hierarchy is 100 ps or less. This is measured by the project's flat timing
script.

Idle standard-cell power must be at most 15% of full-load power. Both are
measured at the typical corner on the final netlist, full load in the
sustained workload and idle with clocks running and no surfels.

The static drop limit of 2.5% per rail is shared as 0.8% inside the partition
and 1.7% at the top, with 3 mW per SRAM macro. The SRAMs alone draw 192 mW,
about 1.3 W/mm2 over the die and 1.7 W/mm2 over the partition rows. The top
is fed from 16 um bumps on a 40 um pitch per rail, each modelled as source
points along the M9 straps under its pad. The top's drop analysis loads each
partition instance with the power of the partition's own run on the
workload, which includes its eight memories at 3 mW each, so the reported
total at the top must be at least 192 mW plus the partitions' cell power.

Scan replaces every flop except the reset synchronizers. Chains are stitched
by location after placement, eight per partition and four at the top, and no
chain ends on a synchronizer's first stage. The top's chains are ordered
again after the clock tree, leaf by leaf, so that shift paths run between
registers of one leaf. Every clock gate's test enable is
driven by ``test_mode``, so gated registers shift in the shift mode.
