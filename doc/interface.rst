Interface
=========

This document gives everything that is seen at the ports of ``rast_top`` and
``rast_tile`` and in the configuration registers: port tables, record layouts,
number formats, the register map, the credit rule, and the outcome wherever
two requests can meet on one resource. A bench can be written from this
document and the specification alone.

All multi-bit fields are little-endian bit ranges of the named bus. Signed
numbers are two's complement. ``Qm.f`` means a number of m integer bits (sign
included when signed) and f fraction bits, so its integer value is the real
value times 2^f.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - --
     - Core clock, 943 ps.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside. Must be held low for at
       least three periods of ``apb_pclk``, the slower clock (15 ns at 5 ns).
   * - ``tri_valid``
     - in
     - clk
     - A primitive record is offered on ``tri_data``. It may fall, and
       ``tri_data`` may change, in any cycle in which the record is not taken.
   * - ``tri_data[671:0]``
     - in
     - clk
     - Primitive record (layout below).
   * - ``tri_ready``
     - out
     - clk
     - The block takes the record in a cycle where ``tri_valid`` and
       ``tri_ready`` are both 1. Driven from a register.
   * - ``lane_valid[3:0]``
     - out
     - clk
     - Lane k carries a quad record in this cycle. Driven from a register.
   * - ``lane_data[1087:0]``
     - out
     - clk
     - Lane k's quad record at bits 272k+271 to 272k. Driven from a register.
       Holds no meaning while its ``lane_valid`` bit is 0.
   * - ``lane_credit[3:0]``
     - in
     - clk
     - A one-cycle pulse on bit k returns one credit to lane k.
   * - ``apb_pclk``
     - in
     - --
     - APB clock, 5 ns, asynchronous to ``clk`` and never faster than it.
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low. Synchronized inside. Must be held low for at
       least three periods of ``apb_pclk``, the slower clock (15 ns at 5 ns).
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_pclk
     - AMBA 3 APB control (with PREADY and PSLVERR). An access starts in
       the setup phase, at ``apb_psel``, and ends with ``apb_pready``;
       ``apb_penable`` is not read.
   * - ``apb_paddr[11:0]``
     - in
     - apb_pclk
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - apb_pclk
     - Write data. Only bits 3:0 are read, since no register has a writable
       field above bit 3.
   * - ``apb_prdata[31:0]``
     - out
     - apb_pclk
     - Read data, valid in the cycle where ``apb_pready`` is 1 on a read
       without error. Zero otherwise.
   * - ``apb_pready``
     - out
     - apb_pclk
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - apb_pclk
     - Error response, valid with ``apb_pready``.
   * - ``scan_en``
     - in
     - --
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - in
     - --
     - Test mode: clock gates open, reset synchronizers bypassed. 0 in
       functional mode.
   * - ``scan_in[7:0]``
     - in
     - --
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - --
     - Scan chain outputs. Tied to 0 in the RTL; the chains are stitched in
       the layout.

Primitive record
----------------

The setup unit sends one record per primitive. Edge k runs from vertex k to
vertex k+1 (modulo 3). Vertices are given in clockwise order as seen on the
screen, with x to the right and y down, and are snapped to 1/16 pixel, so
every coefficient below is exact.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Field
     - Bits
     - Format
     - Meaning
   * - ``edge_a[k]``
     - 88k+23 : 88k
     - signed Q16.8
     - a_k = -(y_{k+1} - y_k)
   * - ``edge_b[k]``
     - 88k+47 : 88k+24
     - signed Q16.8
     - b_k = x_{k+1} - x_k
   * - ``edge_c[k]``
     - 88k+87 : 88k+48
     - signed Q32.8
     - c_k = E_k(x0, y0)
   * - ``depth_p0``
     - 295 : 264
     - signed Q26.6
     - depth at the centre of pixel (x0, y0)
   * - ``depth_dx``, ``depth_dy``
     - 327 : 296, 359 : 328
     - signed Q20.12
     - depth step per pixel in x and in y
   * - ``bary0_p0``, ``bary0_dx``, ``bary0_dy``
     - 391 : 360, 423 : 392, 455 : 424
     - signed Q4.28
     - first barycentric plane
   * - ``bary1_p0``, ``bary1_dx``, ``bary1_dy``
     - 487 : 456, 519 : 488, 551 : 520
     - signed Q4.28
     - second barycentric plane
   * - ``xmin``, ``xmax``
     - 566 : 552, 581 : 567
     - unsigned 15
     - bounding box columns, inclusive pixels
   * - ``ymin``, ``ymax``
     - 596 : 582, 611 : 597
     - unsigned 15
     - bounding box rows, inclusive pixels
   * - ``zmin``, ``zmax``
     - 635 : 612, 659 : 636
     - unsigned 24
     - depth range of the vertices
   * - ``tag``
     - 671 : 660
     - 12 bits
     - primitive tag, returned with each quad

The reference corner is x0 = xmin with its three low bits cleared and
y0 = ymin with its three low bits cleared, the top-left corner of the window
that holds the box's first pixel. Edge function k at an integer corner (x, y)
is E_k(x, y) = c_k + a_k (x - x0) + b_k (y - y0), in units of 2^-8, and is
positive inside the primitive.

The setup unit computes the bounding box as every pixel that the primitive
touches: xmin = ceil(min x) - 1, xmax = floor(max x), likewise in y, each
then intersected with the scissor rectangle, which lies within 0 and 32767.
An empty intersection is sent with xmin > xmax. A pixel that the edge tests
pass but that lies outside the box is not flagged.

Quad record
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bits
     - Meaning
   * - pixel k (k = 0 to 3)
     - 58k+57 : 58k
     - pixel k of the quad: 0 at (2qx, 2qy), 1 at (2qx+1, 2qy), 2 at
       (2qx, 2qy+1), 3 at (2qx+1, 2qy+1)
   * - pixel k ``depth``
     - 58k+23 : 58k
     - unsigned 24-bit depth
   * - pixel k ``bary0``
     - 58k+39 : 58k+24
     - unsigned Q1.15, 0 to 0x8000
   * - pixel k ``bary1``
     - 58k+55 : 58k+40
     - unsigned Q1.15, 0 to 0x8000
   * - pixel k ``outer``
     - 58k+56
     - the primitive touches the pixel (touching counted)
   * - pixel k ``inner``
     - 58k+57
     - the primitive covers the pixel (touching not counted)
   * - ``quad_x``
     - 245 : 232
     - qx, the quad's column (pixel x divided by 2)
   * - ``quad_y``
     - 259 : 246
     - qy, the quad's row
   * - ``tag``
     - 271 : 260
     - the primitive's tag

A quad is sent when at least one of its pixels is outer. Depth and both
barycentrics are evaluated for all four pixels of a sent quad, outer or not,
so that the shader can take differences across the quad.

Pixel values
------------

For a pixel (px, py) of the window, with dx = px - x0 and dy = py - y0:

* outer: for every edge, E_k at the pixel corner that maximizes it is 0 or
  more, and the pixel lies in the bounding box. The corner is (px + 1, py) or
  (px, py) by the sign of a_k (1 when a_k > 0), likewise in y by b_k.
* inner: the pixel is outer, and for every edge E_k at the corner that
  minimizes it is more than 0.
* depth: Z = depth_p0 * 64 + depth_dx * dx + depth_dy * dy, in units of
  2^-12, is rounded to an integer, to nearest with ties to even, at full
  width. The result is clamped first to no less than zmin and then to no more
  than zmax, so a primitive with zmin > zmax gives zmax at every pixel.
* barycentric j: B = baryj_p0 + baryj_dx * dx + baryj_dy * dy, in units of
  2^-28, is rounded to units of 2^-15, to nearest with ties to even, at full
  width, and clamped to 0 and 0x8000 (1.0).

Rounding and clamping work on the full-width value with its sign and carry,
so an out-of-range value always saturates and never wraps.

Cull
----

A primitive is degenerate, counted and dropped when c_0 + c_1 + c_2 (twice
its signed area) is 0 or less, or when xmin > xmax or ymin > ymax. It then
sends no quad and takes no walker cycle.

Window walk
-----------

Each primitive is walked in 8x8-pixel windows aligned to multiples of 8, from
the window at (x0, y0), in rows of windows from top to bottom and left to
right within a row, over every window that overlaps the bounding box. Tile
(r, c), with r and c from 0 to 3, owns the quad at pixel offset (2c, 2r) of
the window.

Within a window, quads go out west pair first (tile columns 0 and 1), then the
east pair (columns 2 and 3), each pair in row-major order: (0,0), (0,1),
(1,0), (1,1), (2,0), ... for the west pair and (0,2), (0,3), (1,2), ... for
the east pair. Windows go out in walk order, and primitives in arrival order.

Shader lanes and credits
------------------------

Each cycle the packer sends one group of up to four quads from one window,
quad k of the group on lane k, so a group of n quads uses lanes 0 to n-1. A
window with q sent quads takes ceil(q/4) groups in consecutive cycles, and a
group never holds quads of two windows. A group is sent only when every lane
that it uses has a credit.

Every lane has a credit counter. A ``lane_valid`` bit uses one credit, and a
``lane_credit`` pulse returns one. A credit returned in the cycle that its
lane sends is counted, and both take effect together. After a core reset the
counters are loaded from the ``CREDITS`` register when ``CTRL.enable`` is
first written to 1, and are never reloaded until the next core reset. The
shader launch empties its lane buffers while ``rst_n`` is low, so that both
ends of the credit link restart together. A credit pulse while the core is in
reset, or before the counters are loaded, is ignored.

Configuration registers
-----------------------

The registers live in the core domain and are reached from APB through a
request and acknowledge handshake, so an access takes several ``apb_pclk``
cycles. Addresses are byte addresses; a write of a read-only register, an
address not in the table, and a write that the table refuses end with
``apb_pslverr`` and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``enable``: the block takes primitives while 1. Clearing it
       stops new primitives; those already taken are finished. A write of
       ``enable`` acts on ``tri_ready`` by the ``clk`` edge after its
       ``apb_pready``.
   * - 0x004
     - ``CREDITS``
     - RW
     - 0x8
     - bits 3:0: the credits of every lane, 1 to 15. A write of 0, or a
       write after the counters are loaded, is refused.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 ``loaded``: the credit counters are loaded. bit 1 ``busy``: a
       primitive, a window (with or without quads) or a quad is anywhere
       from the link position to the lane registers, one ``clk`` cycle late.
   * - 0x010
     - ``PRIMS``
     - RO
     - 0
     - primitives taken from the link
   * - 0x014
     - ``CULLED``
     - RO
     - 0
     - primitives dropped as degenerate
   * - 0x018
     - ``WINDOWS``
     - RO
     - 0
     - windows walked
   * - 0x01C
     - ``QUADS``
     - RO
     - 0
     - quads sent on the lanes
   * - 0x020
     - ``HOLDS``
     - RO
     - 0
     - cycles in which the walker and tiles were held

The counters are 32 bits wide and wrap. Unused bits read 0.

Resets
------

Both reset pins are sampled by synchronizers on their own clocks, so both
clocks must run while either reset is low. ``apb_pclk`` may stop while no
access is under way and neither reset is low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - core reset (``rst_n`` low)
     - ``tri_ready`` and ``lane_valid`` are 0 from the third ``clk`` edge after
       ``rst_n`` falls until after it ends. ``lane_credit`` is
       ignored. Every primitive and quad inside the block is lost. The
       registers and counters return to their reset values, with ``enable`` 0
       and the credit counters unloaded.
   * - APB access during a core reset
     - The core still takes an access until the third ``clk`` edge after
       ``rst_n`` falls. The APB side sees the reset at the second
       ``apb_pclk`` edge after that edge, and its end likewise after the
       third ``clk`` edge after ``rst_n`` rises. In between it ends every
       access with ``apb_pslverr``, one that the core has already taken
       included, and the reset clears what such a write did.
   * - APB access in the first cycle after the core reset ends
     - If the APB side has not yet seen the end, it ends with
       ``apb_pslverr``; otherwise it is carried out normally. Software waits
       for an access without error before it programs the block.
   * - APB reset (``apb_presetn`` low)
     - ``apb_pready`` is 0 and the APB interface returns to idle; an access in
       progress is dropped. The core's registers, counters and traffic are
       unchanged.
   * - APB access in the first cycle after the APB reset ends
     - Carried out normally.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a credit returned in the cycle its lane sends
     - both count; the counter is unchanged
   * - a primitive offered while a window drains
     - it waits at the link position or in the skid. ``tri_ready`` is 1 in
       cycle t exactly when ``CTRL.enable`` is 1, the core is not in reset,
       and the link position and the skid's two entries hold at most one
       primitive together
   * - back-to-back one-window primitives
     - one window per cycle, with no bubble between primitives
   * - degenerate primitives between live ones
     - dropped at the cull; no window, no quad, no walker cycle
   * - a counter read while its events happen
     - the read returns a value that the register held at a ``clk`` edge
       between the access's setup phase and its ``apb_pready``
   * - ``CTRL.enable`` cleared while primitives are inside
     - those primitives finish; ``tri_ready`` falls

Tile ports
----------

``rast_tile`` is placed sixteen times. Its straps tell it which quad of the
window it owns. All inputs come from registers in the top, and all outputs
are registers.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, already synchronized
   * - ``tile_row[1:0]``, ``tile_col[1:0]``
     - in
     - straps: the tile owns the quad at offset (2 tile_col, 2 tile_row)
   * - ``win_active``
     - in
     - this cycle's window has a pixel of this tile's quad in the box
   * - ``hold``
     - in
     - every stage of the tile keeps its contents this cycle
   * - ``win_e0[41:0]``, ``win_e1``, ``win_e2``
     - in
     - E_k at the window's top-left corner, signed, units 2^-8
   * - ``win_ea0[23:0]``, ``win_eb0[23:0]`` and likewise 1 and 2
     - in
     - a_k and b_k
   * - ``win_depth[48:0]``
     - in
     - depth at the centre of the window's first pixel, signed, units 2^-12
   * - ``win_depth_dx[31:0]``, ``win_depth_dy[31:0]``
     - in
     - depth steps, Q20.12
   * - ``win_bary0[48:0]``, ``win_bary1[48:0]``
     - in
     - barycentrics at the centre of the window's first pixel, signed, units
       2^-28
   * - ``win_bary0_dx[31:0]``, ``win_bary0_dy``, ``win_bary1_dx``, ``win_bary1_dy``
     - in
     - barycentric steps, Q4.28
   * - ``win_cols[7:0]``, ``win_rows[7:0]``
     - in
     - bit i: pixel column (row) i of the window lies in the bounding box
   * - ``win_zmin[23:0]``, ``win_zmax[23:0]``
     - in
     - depth clamp range
   * - ``quad_early``
     - out
     - the quad now in the tile's third stage will be sent; one cycle ahead
       of its record in ``quad_data``
   * - ``quad_data[231:0]``
     - out
     - the four pixels of the quad record (bits 231:0 of the quad record)
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the tile's scan chains; outputs tied to 0 in the RTL

``quad_x``, ``quad_y`` and ``tag`` are the same for every tile of a window, so
the top carries them beside the tile pipeline and joins them to the record at
the packer.

The tile's pipeline advances in every cycle without ``hold``. While ``hold`` is
1 every register of the tile, valid flags included, keeps its value, and
``quad_early`` and ``quad_data`` do not change.

Counting only cycles without ``hold``, a window presented on ``win_*`` and
``win_active`` in cycle 0 is in the tile's input register in cycle 1, in its
quad base register in cycle 2, gives ``quad_early`` in cycle 3, and gives its
record on ``quad_data`` in cycle 4. ``quad_early`` is 0 for a window whose
``win_active`` was 0, and for a bubble. The record register loads only for a
quad that is sent, so ``quad_data`` holds the last sent record otherwise, and
the top knows which records are new from ``quad_early`` of the cycle before.

Tile reset
~~~~~~~~~~

The tile registers ``rst_n`` once before use, so its reset acts one cycle
after the port and ends one cycle after it. ``rst_n`` must be 0 for at least
two cycles, with ``hold`` at 0 in each of them, because a held cycle keeps
the valid flags as well. Cycle 0 below is the first cycle with ``rst_n`` at 0,
and cycle L is the first with it back at 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a window whose ``quad_early`` falls in cycle 1 or earlier (presented
       in cycle -2 at the latest, when no cycle between has ``hold``)
     - sent as usual, with its record on ``quad_data`` in the next cycle
   * - any other window inside the tile, and every window presented in
       cycles 0 to L
     - lost: it gives no ``quad_early`` and loads no record
   * - ``quad_early`` from cycle 2 on
     - 0 until a window presented after cycle L reaches the third stage, so
       in cycles 2 to L + 3 at least
   * - a window presented in cycle L + 1, the first cycle after the tile's
       own reset ends
     - taken as usual: with no ``hold``, its ``quad_early`` is in cycle
       L + 4 and its record in cycle L + 5
   * - ``quad_data``
     - not reset: it keeps the last record sent, which may be one sent in
       cycle 1
