Specification
=============

Spetses-RAST is the conservative-rasterization fragment packer of the pixel
front end, one for each raster engine. It takes set-up triangles from a
672-bit valid/ready link, culls degenerate ones, walks each bounding box in
8x8-pixel windows and packs the covered 2x2 quads of every window onto four
272-bit credit-based lanes to the shader launch. It is built in ASAP7 for a
943 ps core clock at SS, 0.63 V and 100 C, and it takes one window and sends
up to four quads in every cycle.

The design has two levels. ``rast_tile`` owns one quad of the window, and is
hardened once and placed sixteen times as a 4x4 array. ``rast_top`` holds the
tiles and all other logic, in bands and strips around the array. There are no
macros. What is seen at the ports and registers, with the record layouts, is
given in the Interface document. The tile count is 16. If the first synthesis
runs large, 12 tiles (an 8x6-pixel window) is the accepted alternative, and
both documents then change to match.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Place
     - Contents
   * - slots, link position, skid
     - north band
     - Three 672-bit slots. A primitive is written once, into a free slot,
       at the edge where ``tri_valid`` and ``tri_ready`` are both 1. The link
       position and the two-entry skid hold slot numbers in arrival order.
       ``tri_ready`` is registered.
   * - cull, cull register C
     - north band
     - The edge sum and the box check are made on each slot's contents. C
       holds the number of the slot that the walker reads. A degenerate
       primitive is counted in ``CULLED`` and never enters C.
   * - walker
     - north band
     - Holds the current primitive and steps from window to window by adding
       8 a_k, 8 b_k and eight times each plane step, keeping the values at
       the start of the window row.
   * - window registers
     - north band
     - One copy of the broadcast operands for each tile column (its head),
       loaded only when a tile of that column is active, and one
       ``win_active`` flop for each tile.
   * - sideband
     - bands
     - The window position and the tag, four stages held by ``hold`` like the
       tile stages, joined to the records at selection.
   * - tile (16)
     - array
     - Four stages: edge functions at the pixel corners, plane values at the
       pixel centres, rounding and clamping, the record register.
   * - pair-packers (2)
     - south band
     - The remaining masks and the selection registers of the west pair (tile
       columns 0 and 1) and the east pair (columns 2 and 3).
   * - merge, lanes
     - south band
     - The final merge and the lane registers that drive ``lane_valid`` and
       ``lane_data``.
   * - credits, hold
     - south band
     - The credit return registers, the four credit counters and the hold
       register with its buffered tree.
   * - configuration
     - north band
     - ``CTRL``, ``CREDITS``, ``STATUS`` and the five event counters, in the
       core domain.
   * - APB block
     - west end of the north band
     - The APB interface and its side of the request and acknowledge
       handshake, in the APB domain.
   * - clock and reset
     - north band
     - The reset synchronizers and the north band's reset register. The
       south band's reset register stands in the south band.

Pipeline
--------

Cycles are counted in clock edges, with no ``hold`` in force, the walker idle
and credits available. A primitive is taken at edge n.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - After edge
     - Where the primitive or its first window is
     - Cycle
   * - n
     - its slot, at the link position
     -
   * - n+1
     - its slot, at C
     -
   * - n+2
     - walker, as its current window
     -
   * - n+3
     - window registers and ``win_active`` flops (window issue)
     - 0
   * - n+4
     - tile input register
     - 1
   * - n+5
     - tile quad base register (E at the quad's origin corner, plane values
       at its first pixel centre)
     - 2
   * - n+6
     - tile third stage (outer and inner masks, the four centre values),
       ``quad_early`` valid
     - 3
   * - n+7
     - tile record register, ``quad_data`` valid
     - 4
   * - n+8
     - selection registers, holding the window's first group
     - 5
   * - n+9
     - lane registers, driving ``lane_valid`` and ``lane_data``
     - 6

Later windows of a primitive issue one per cycle. The first window of the
next primitive issues in the cycle after the last window of the one before,
so back-to-back primitives leave no bubble, one-window primitives included.

Valid flags and ``win_active`` load in every cycle without ``hold``, so a
bubble writes 0. Only data registers are gated, by the arriving valid and not
``hold``.

Hold
~~~~

``hold`` is a single registered signal from the south band. It is 1 in cycle
t exactly when the window in the tiles' record registers during cycle t still
has quads left after the group of cycle t is taken, or when that group cannot
be taken because a lane it needs has no credit. It is computed in cycle t-1
from registered state only: the ``quad_early`` bits (which describe the
window entering the record registers), the remaining masks, the credit
counters and the registered credit returns. The prediction is exact and never
causes a bubble.

While ``hold`` is 1, the walker, C, the window registers, the ``win_active``
flops, every tile stage and the sideband keep their contents. The selection
and lane registers keep working.

Packer
~~~~~~

In cycle t the mask of the window in the record registers is the remaining
mask register if ``hold`` was 1 in cycle t-1. Otherwise it is the arrival
mask register, which loads the tiles' ``quad_early`` bits in every cycle. A
window enters the record registers only at an edge without ``hold``, so the
arrival mask then marks exactly the tiles whose record registers hold the
window, and the group decision starts from a register in the south band
instead of the long wires from the tiles. The tile therefore has no record
valid output. The west pair takes min(4, its count) quads in row-major
order, tiles (0,0), (0,1), (1,0), (1,1), (2,0) and so on. The east pair takes
min(4 - west taken, its count) quads in row-major order, tiles (0,2), (0,3),
(1,2) and so on. A group of n quads is taken only if lanes 0 to n-1 each have
at least one credit. The remaining masks and the credit counters then update
in the same cycle, and the selection registers load exactly that group. The
final merge places the east entries behind the west ones, quad k of the group
on lane k. A group never holds quads of two windows.

At selection the sideband supplies quad_x = wx/2 + tile column, quad_y =
wy/2 + tile row and the tag, where (wx, wy) is the window's top-left pixel.
They are joined to the tile's 232-bit ``quad_data`` to make the 272-bit quad
record. Carrying these per-window constants beside the tiles, and not in
every tile record, removes 40 wires from each of the sixteen records (see
Floorplan).

Credits
~~~~~~~

Each lane has a four-bit credit counter. A ``lane_credit`` pulse sampled at
edge e is in the credit return register after e and is added to the counter
at edge e+1. For lane k the counter's next value is its count, less 1 if this
cycle's group uses lane k, plus the registered ``lane_credit[k]``. A returned
credit can therefore first pay for a group that is selected at edge e+2 and
is on the lanes after edge e+3.

The counters are loaded from ``CREDITS`` at the first write of
``CTRL.enable`` = 1 after a core reset and are not reloaded until the next
core reset. Later writes of ``CREDITS`` are refused with ``apb_pslverr`` and
have no effect, and changes of ``enable`` leave the counters alone. Loading a
new count while credits are outstanding would let the block send more quads
than the shader launch can hold.

Throughput and latency
----------------------

A window with q sent quads occupies o = max(1, ceil(q/4)) consecutive cycles.
A window with no sent quad still takes its issue cycle, and windows never
share a group. While a window drains, ``hold`` freezes every stage behind the
packer, empty ones too, so a bubble already in the pipeline is kept and not
squeezed out. Times are therefore counted in unheld edges. A window with o
groups that reaches the record registers at edge R holds edges R + 1 to
R + o - 1, and u(T) is the number of unheld edges up to edge T. While credits
are never short the time of every group follows from the edges at which the
live primitives are taken:

* The first window of a live primitive taken at edge T issues at unheld
  edge max(u(T) + 3, V + 1), where V is the issue of the window before it.
* Each later window of the primitive issues one unheld edge after the one
  before it.
* A window issued at unheld edge V reaches the record registers at the real
  edge R = V + 4 + the sum of o - 1 over every earlier window, and its group
  g (from 0) is on the lanes after edge R + 2 + g.

For a stream offered back to back (``tri_valid`` always 1), with no degenerate
primitive, credits never short and q > 0 in the last window, let D be the sum
of o over all windows. If the first primitive is taken at edge n, the last
group leaves the lane registers after edge n + 8 + D exactly. The testbench
checks this equality, or for any other stream the last edge E of the ideal
schedule, and prints ``FIGURE throughput_pct`` = 100 (E - n - 8) / (the
measured number of edges from n to the last group), rounded down to 0.01.
For a stream offered back to back E - n - 8 is D, so the figure is
100 D / (8 + D) when the block keeps to the rule. The figure is printed only
in runs where credits are never short, and those runs are long enough (1,000
cycles or more of the ideal schedule) that the fill costs less than 1%. Its
floor of 97% allows for the fill only and is no relaxation of the rate.

Latency is counted from window issue to the window's first group on the
lanes, with no ``hold`` in force and credits available. It is 6 cycles. The
limit is 9 cycles, of which one is kept for the depth test downstream and two
are spare. Later groups of a window count as contention, so a 16-quad window
has its last group three cycles after its first.

Arithmetic
----------

Pixel (x, y) covers the closed square [x, x+1] x [y, y+1]. The screen has x
to the right and y down. Edge k runs from vertex k to vertex k+1 (modulo 3),
and the setup unit gives the vertices clockwise as seen on the screen,
snapped to 1/16 pixel.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Quantity
     - Record format
     - Datapath
     - Result
   * - a_k, b_k
     - signed Q16.8
     - 24 bits, units 2^-8
     -
   * - c_k and every E_k
     - signed Q32.8
     - 42 bits, units 2^-8
     - outer and inner bits
   * - depth p0
     - signed Q26.6
     - 49 bits, units 2^-12 (p0 x 64)
     - unsigned 24-bit integer
   * - depth steps
     - signed Q20.12
     - units 2^-12
     -
   * - barycentric p0 and steps
     - signed Q4.28
     - 49 bits, units 2^-28
     - unsigned Q1.15, 0 to 0x8000
   * - bounding box
     - unsigned 15, inclusive pixels
     -
     -
   * - zmin, zmax
     - unsigned 24
     -
     -

Edge functions
~~~~~~~~~~~~~~

E_k(x, y) = c_k + a_k (x - x0) + b_k (y - y0) at an integer corner, with
a_k = -(y_{k+1} - y_k), b_k = x_{k+1} - x_k, and (x0, y0) the top-left corner
of the window that holds the box's first pixel (xmin and ymin with their
three low bits cleared). Because the vertices are snapped to 1/16 pixel, a_k
and b_k are multiples of 2^-4 and c_k of 2^-8, so every E_k is exact in units
of 2^-8. With clockwise vertices on a y-down screen, E_k is positive inside
the primitive.

A pixel is **outer** when it lies in the bounding box and, for every edge,
E_k at the pixel corner that maximizes it is 0 or more. That corner is
(x + 1) when a_k > 0 and x otherwise, and (y + 1) when b_k > 0 and y
otherwise. When a_k or b_k is 0 both corners give the same value. A pixel is
**inner** when it is outer and, for every edge, E_k at the corner that
minimizes it (x + 1 when a_k < 0, y + 1 when b_k < 0) is more than 0. An edge
value of exactly 0 at a corner therefore makes a pixel outer but never inner.
With the box test standing for the square's own two axes, the three edge
tests make outer an exact separating-axis test of the closed triangle
against the closed pixel.

The setup unit computes the box as every pixel that the primitive touches:
xmin = ceil(min x) - 1 and xmax = floor(max x), likewise in y, then
intersected with the scissor rectangle, which lies within 0 and 32767. When
the intersection is empty it sends any box with xmin > xmax or ymin > ymax.
The usual rounding of floor(min x) would lose pixels that are only touched.
For the triangle (8,2), (12,2), (8,6), pixel (7,3) touches the edge x = 8,
is outer, and lies in the box only because xmin = ceil(8) - 1 = 7.

Cull
~~~~

The a_k sum to 0 and so do the b_k, so E_0 + E_1 + E_2 is the same at every
point and equals twice the primitive's signed area, in units of 2^-8 pixel
squared. A primitive is degenerate when c_0 + c_1 + c_2 is 0 or less, or when
its box is empty. It is counted and dropped, sends no quad and takes no walker
cycle. For the triangle above the sum is 4,096 (16 pixel squared).

Planes
~~~~~~

Planes are referenced to the centre of pixel (x0, y0). For a pixel (px, py),
with dx = px - x0 and dy = py - y0:

* Z = depth_p0 x 64 + depth_dx dx + depth_dy dy, in units of 2^-12.
* B_j = baryj_p0 + baryj_dx dx + baryj_dy dy, in units of 2^-28.

Each value is rounded to its output unit (2^0 for depth, 2^-15 for a
barycentric), to nearest with ties to even, on the full 49-bit value with its
sign and carry. The rounded depth is then clamped first to no less than zmin
and then to no more than zmax, so a primitive with zmin > zmax gives zmax at
every pixel. A rounded barycentric is clamped to 0 and 0x8000. Only then are
the low 24 or 16 bits taken, so an out-of-range value saturates and never
wraps. Examples: a barycentric of -0.125 gives 0, a depth of -1000 gives
zmin, and a depth of 2^24 - 0.5 rounds to 2^24 and is clamped to zmax.

Depth and both barycentrics are evaluated for all four pixels of a sent quad,
outer or not, so that the shader can take differences across the quad.

Q4.28 holds barycentric values from -8 to 8. Because p0 is taken at the
centre of pixel (x0, y0), up to 7.5 pixels from the box in each direction, a
primitive much smaller than a pixel can need a p0 or a step outside that
range. The triangle (5.25, 3.0625), (5.75, 3.0625), (5.25, 3.75) needs a
bary0_p0 of about 14.2. Such a primitive cannot be sent in this format.

Widths
~~~~~~

Every corner that a tile evaluates lies between x0 and 32768, because the box
ends at 32767 at most and windows are aligned to 8, so x - x0 and y - y0 lie
between 0 and 2^15. In units of 2^-8 the fields hold c_k between -2^39 and
2^39 - 1, and a_k and b_k between -2^23 and 2^23 - 1. E_k therefore lies
between -2^40 and 2^39 - 1 + 2 (2^23 - 1) 2^15, which is below 2^40, and fits
41 bits signed. The edge datapath is 42 bits so that the cull sum
c_0 + c_1 + c_2, up to 3 x 2^39 in magnitude, and the walker's values one
window beyond the box also fit. No edge adder wraps.

For the planes every pixel offset is at most 32767, below 2^15. In units of
2^-12 the depth term depth_p0 x 64 is at most 2^37 in magnitude and each step
term below 2^31 x 2^15 = 2^46, so Z is below 2^47 + 2^37 in magnitude. In
units of 2^-28 the barycentric p0 is at most 2^31 and each step term below
2^46, so B_j is below 2^47 + 2^31. Both fit 49 bits signed (magnitude up to
2^48) with a bit to spare, which also holds the rounding increment and a
window past the box.

Window walk
-----------

The walker visits every window that overlaps the box, rows of windows from
top to bottom and windows left to right within a row, starting at (x0, y0).
A box of columns xmin to xmax and rows ymin to ymax has
(xmax/8 - xmin/8 + 1) x (ymax/8 - ymin/8 + 1) windows, integer division, so
the largest box (0 to 32767 both ways) has 4096 x 4096.

For a window at pixel (wx, wy) the broadcast operands are E_k at (wx, wy),
a_k, b_k, the depth and barycentric values at the centre of pixel (wx, wy)
with their steps, one bit for each of the window's pixel columns and rows
that lie in the box, and zmin and zmax. Tile (r, c) owns the quad whose first
pixel is (wx + 2c, wy + 2r). Its ``win_active`` is 1 when a pixel of that
quad lies in the box, and it sends the quad when at least one of its pixels
is outer. Quads of a window go out in the packer's order, windows in walk
order and primitives in arrival order.

Clocks, resets and modes
------------------------

``clk`` (943 ps) and ``apb_pclk`` (5 ns) are asynchronous. The APB interface
and its handshake state live in the APB domain. The configuration registers
and the event counters live once, in the core domain, and APB reaches them
through a request and acknowledge handshake with two-flop synchronizers
behind a wrapper. An access therefore takes several ``apb_pclk`` cycles, and
the testbench must accept any number of wait states.

Each reset pin feeds a two-flop reset synchronizer in its own domain. The
kit's scan flops have no asynchronous reset, so the synchronizer samples the
pin and reset is taken synchronously everywhere, with the clock running. The
synchronized core reset is distributed through one register stage in each
band and one in each tile. A tile's reset register lags by one cycle the band
resets that clear the walker, the window registers and the hold registers, so
``win_active`` and ``hold`` are 0 in every cycle of a tile's reset and
``win_active`` is 0 in the cycle after it. The quads that a tile still sends in
the first two cycles of its reset (Interface, "Tile reset") reach the packer
while it is in reset and are lost there. ``test_mode`` bypasses the
synchronizers for scan.
Each reset must be held low for at least three periods of ``apb_pclk``, the
slower clock (15 ns at 5 ns), so that the other domain's synchronizer sees it. Either reset clears the
handshake state of both sides, the other domain's reset arriving through a
synchronizer, so that no request survives a reset on either side.

A core reset alone drops ``tri_ready`` and ``lane_valid``, ignores
``lane_credit``, loses every primitive and quad inside the block, and returns
the registers and counters to their reset values with ``enable`` at 0 and the
credit counters unloaded. Software sets ``CREDITS`` and ``enable`` again
before traffic resumes. The shader launch empties its lane buffers while
``rst_n`` is low, so both ends of the credit link restart together. The core
still takes an access until the third ``clk`` edge after ``rst_n`` falls. The
APB side sees the reset at the second ``apb_pclk`` edge after that edge, and
its end likewise after the third ``clk`` edge after ``rst_n`` rises. In
between it ends every access with ``apb_pslverr``, one that the core has
already taken included, and the reset clears what such a write did. An
access in the first cycle after the core reset ends meets the same error if
the APB side has not yet seen the end, and is carried out otherwise.
Software waits for an access without error before it programs the block.

An APB reset alone holds ``apb_pready`` at 0, returns the APB interface to
idle and drops an access in progress. A write in progress has taken effect
if the core side had already taken it and not otherwise, and either outcome
is correct. The core's registers, counters and traffic are unchanged. An
access in the first cycle after the APB reset ends is carried out normally,
because the core side releases its handshake state about two core cycles
after the reset ends, well before a new request crosses. That holds because
``apb_pclk`` is never faster than ``clk``.

No port accepts a transfer while the logic behind it is in reset.

Modes and scan
~~~~~~~~~~~~~~

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 10 ns.
Scan is full: every flop is a scan flop, and every clock gate takes
``test_mode`` on its test-enable pin, so gates are open during shift. A chain
keeps to one clock domain. The kit's scan flop has only a QN output, so the
chains invert at every flop.

The tile has two chains of 998 flops, stitched by place in the tile's own
flow. Of the top's eight chains, chain 7 holds the 57 APB-domain flops and
its scan ports are timed on ``apb_pclk``. Chains 0 to 6 hold the core flops
of the bands and pass through the tiles' 32 chains, each tile chain whole.
The scan inputs decide a chain's side of the die: chains 0 and 1 start at
the south end of the east edge and take the south band and tile row 3, and
chains 2 to 6 start at the north end and take the north band and tile rows 0
to 2. That split gives the shortest longest chain. Each chain takes an equal
share of its side's tile chains and is filled with band flops, from one
slice of the band, up to the side's mean length. The scan outputs lie at the
middle of the east edge, and no chain ends on a synchronizer's first stage.

A lockup latch (DLLx1, transparent while its clock is low) follows every
tile exit, and one stands between a chain's last band flop and its first
tile. An exit latch is clocked from the tile's clock net and stands in the
nearer band at the end of the pair channel, because the channels hold only
repeaters, clock buffers and tie cells. The next element then has half a
shift period of hold margin whatever the skew between tiles, and the latch's
own input is covered by the tile's clock-to-output. In ``func`` every path
through a lockup latch is false: it ends at a tile's scan input, at a band
flop's scan input or at a scan output, and none of these carries a
functional value while ``scan_en`` is 0. The functional constraints declare
these paths false (the lockup paragraph of the top's functional SDC), and
two equivalence proofs stand behind that: the tile's netlist with its scan
chains, free scan inputs and ``scan_en`` at 0 is proved equal to the tile's
RTL, which has no scan path (``make equiv-rast_tile``), so a tile's scan
inputs reach none of its registers or outputs; and the sign-off's
equivalence item proves the top's netlist equal to its RTL with ``scan_en``
at 0 and the tiles' scan inputs held at 0, which the first proof allows, so
no band flop's scan input reaches a register or an output either.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Band flops
     - Tile chains
     - Lockup latches
     - Length
   * - 0
     - ``clk``
     - 1,644 (south band, west)
     - 4 (tiles (3,0), (3,1))
     - 5
     - 5,636
   * - 1
     - ``clk``
     - 1,644 (south band, east)
     - 4 (tiles (3,2), (3,3))
     - 5
     - 5,636
   * - 2 to 5
     - ``clk``
     - 1,125, chains 3 and 5 1,126 (north band)
     - 5 each (tile rows 0 to 2)
     - 6
     - 6,115, chains 3 and 5 6,116
   * - 6
     - ``clk``
     - 2,124 (north band, east end)
     - 4 (tiles (0,2), (0,3))
     - 5
     - 6,116
   * - 7
     - ``apb_pclk``
     - 57 (APB block)
     - none
     - 0
     - 57

A full load or unload takes 6,116 shift cycles, 61.2 us at 10 ns. The
lengths are those of the stitching of run r56, whose 41,907 flops ``make
check-scan-rast_top`` traced and shifted through every chain.

Floorplan
---------

The data flow runs north to south. Operands leave the north band, cross the
array to the tiles and return as records to the south band, where the lanes
leave the die. The floorplan script derives every size below from the tile's
abstract, the tile's pin counts and the bands' cell area, so the figures are
those of the current layout (run r40) unless another run is named.

.. code-block:: text

                        north edge: tri_*, clk, rst_n
          +---------------------------------------------------+
          | APB   north band: link, skid, cull, walker,       |
    west  |       window registers, configuration, resets     |  east
    apb_* +-------+------+-+------+---+------+-+------+-------+  scan_*
          |       | T0,0 |:| T0,1 |   | T0,2 |:| T0,3 |       |
          |       +------+:+------+   +------+:+------+       |
          | west  | T1,0 |:| T1,1 |   | T1,2 |:| T1,3 | east  |
          | strip +------+:+------+   +------+:+------+ strip |
          |       | T2,0 |:| T2,1 |   | T2,2 |:| T2,3 |       |
          |       +------+:+------+   +------+:+------+       |
          |       | T3,0 |:| T3,1 |   | T3,2 |:| T3,3 |       |
          +-------+------+-+------+---+------+-+------+-------+
          | south band: pair-packers, merge, lanes, credits,  |
          | hold                                              |
          +---------------------------------------------------+
                        south edge: lane_*     (: pair channel)

Tile
~~~~

The plan sized the tile for 22,000 cells at 0.155 um2 a cell and 58%
utilization, which gave a core of 76.95 um square and an outline of 79.65 um.
The first synthesis gave about half that (10,563 cells), and the tile's own
flow sized its core from its cell area at 58% utilization, so the tile is
59.076 x 59.13 um (the layout of run r18, signed off again in run r26 and
used by run r40). Since the tile stage measure the core is held at that
outline (1,044 sites by 209 rows) and every pin at its place of release 1.0,
because a new outline or new pin places moved the top's placement far from
its closure (runs r47 and r48).

The tile's pins are placed by the direction of their wires:

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Pins
     - Count
     - Edge, layers
     - Reason
   * - ``win_*`` except ``win_active``
     - 673
     - north, M3 and M5
     - Reached straight down from the column's trunk on M7 over the tiles
       above.
   * - ``quad_early``, ``quad_data``
     - 233
     - south, M3 and M5
     - Leave straight down on M7 over the tiles below, or sideways into a
       channel or strip.
   * - ``clk``, ``rst_n``, ``hold``, ``win_active``, ``tile_row``,
       ``tile_col``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 14
     - west, M4 and M6
     - Face the pair channel, which carries the clock branch, the hold tree
       and the per-tile bits. The straps are tie cells in the channel.

Tiles in columns 0 and 2 are mirrored about the vertical axis, so the west
edge of every tile faces its pair channel. Tiles route M1 to M6 and have
their supply pins on M6. A tile's row and column are read from its strap
ties when the array is placed, not from instance names.

Array, bands and die
~~~~~~~~~~~~~~~~~~~~

Routing capacity is counted with the router's derate of a quarter. Vertical
wires run on M3, M5 and M7 and horizontal wires on M2, M4 and M6, which give
48.2 derated tracks per um each way where no tile blocks them. Over a tile
only M7 is free. Its 923 tracks over a 59.076 um tile lose 3.0% to the
supply straps and a quarter to the derate, which leaves 672, one fewer than
the 673 bits of a column's trunks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Item
     - Size
     - Derivation
   * - channels
     - 11.88 um
     - the widest multiple of two cell rows (0.54 um) within the 12 um limit
   * - array
     - 271.94 x 272.16 um
     - four tiles and three channels each way
   * - strips
     - 21.6 um
     - worst cut of a pair, just north of tile row 3, where 2 x 673 trunks
       and the records of six tiles (6 x 233) give 2,744 wires, or 3,228
       tracks at 85% use. The M7 tracks over the pair's two tiles (2 x 672) and 1.5
       channels (858) take 2,202, and the remaining 1,026 tracks need
       21.3 um, rounded up to whole steps of 0.432 um.
   * - north band
     - 46.98 um
     - 2 x 673 = 1,346 wires across any cut (a bit's feed crosses it at
       most twice, the walker's leg to its root and the root's leg to an
       inner column head) at 60% use of the horizontal tracks, rounded up
       to whole rows. The band's cells
       (15,020, 2,378 um2) need only 15 um at 50% utilization.
   * - south band
     - 51.30 um
     - 4 x 233 + 1,088 / 2 = 1,476 wires (one tile column's records and
       half the lanes' merge) at 60% use. The band's cells (13,290,
       2,159 um2) need 14 um.
   * - APB block
     - 5.18 um wide
     - its cell area (25 um2) at 50% utilization across the north band's
       height, and at least 5 um
   * - die
     - 317.30 x 372.60 um
     - aspect 1.17, core margin 1.08 um

Bands are filled less than the array's cuts because the via stacks from each
M7 strap down to the band rails take horizontal tracks in the strap's column.
Channels hold only repeaters, clock buffers and tie cells. Soft blockages
keep the placer's cells out of them, while hand-placed repeaters and clock
buffers may still be legalized there. The top logic lies outside the array.
Only the placement's setup repair may rebuild logic, and each cell that it
rebuilt joined a band's fence (runs r96 to r98). The setup repairs of the
clock tree stage and the ECO size cells and add buffers but never rebuild or
clone logic, because a cone that they rebuilt was placed by its pins, joined
no fence and left logic cells in a channel (runs r25 and r88).

The top's cells are assigned to the bands by module before placement, and
every band is a fence. The APB block takes the west end of the north band.
The counters of sent quads and of held cycles count events of the south band
and stand there, because from the north band their increments crossed the die
in one cycle (run r23). Each band's reset register is assigned to its own
band. Left to follow its loads, the north band's register was placed in the
south band, and its resets ran up and down the die (run r32). Unnamed logic
whose outputs reach registers and ports of one band only joins that band, so
that a path crosses the die at most once, at its start. The rest joins the
band of the cells and ports it is wired to, a port counting for the band at
its edge. With that vote alone, the gates of an OR over both bands' flags
alternated between the bands, and their paths crossed the die three times
(run r60).

Each column head feeds one trunk over its column. A single copy for a pair
of columns would need every bit to cross the pair channel in every row
channel, because the mirrored columns place a bit's two pins on opposite
sides of the channel. Because the trunks fill M7 over the tiles, the
records (``quad_data``) of rows 0 and 1 leave sideways in the row channel
below the tile. The outer columns send them to their strip. An inner column
sends the bits of the two thirds of its edge nearer its pair channel into the
pair channel and the rest into the centre channel (144 and 88 bits in run
r40). The records of rows 2 and 3 and every ``quad_early`` bit run straight
down on M7. The cuts of the west pair (the east pair is its mirror image)
count the wires that cross the middle of each tile row:

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - Cut through
     - M7 over column 0 or 1
     - pair channel
     - centre channel
     - west strip
   * - row 0
     - 673
     - 15
     - 0
     - 0
   * - row 1
     - 674
     - 159
     - 176
     - 232
   * - row 2
     - 675
     - 303
     - 352
     - 464
   * - row 3
     - 235
     - 303
     - 352
     - 464
   * - derated tracks
     - 672 (806 at the route's derate)
     - 572
     - 572
     - 1,041
   * - worst use
     - 100% (84%)
     - 53%
     - 62%
     - 45%

The pair channel's 15 other wires are the ``win_active`` trunks, the hold
tree, the reset and the scan nets. The records' sideways moves take at most 232 of
the 325 derated M4 and M6 tracks of a row channel (71%). The trunks alone fill M7 over a tile at the plan's derate of a
quarter, so the global route derates M7 by only 0.1 (806 tracks), because
the trunks are straight and change layer once for each tile. At 0.2 the
column's 673 trunks overfilled it, and the router pushed trunks into the pair
channels, where their slew and delay doubled (run r19). M2 to M6 keep the
quarter. The band crossings (see Repeaters) also run over the tile columns,
up to 75 of them over column 0 in run r40. Without the sideband each record
would carry 40 more bits, which would widen each strip by about 5.9 um.

Repeaters
~~~~~~~~~

Every long wire of the broadcast, the records and the band crossings gets its
repeaters from the placement script, which places them by hand and legalizes
them once before they are fixed. Left to repair, these nets got strings of
the smallest buffers at up to 2.7 ps/um (run r25) or were buffered across the
die and back (runs r34 and r35). The nets between hand-placed cells are kept
from repair, and only hold repair opens them, in the clock tree stage and
in the ECO. Run r40 placed 21,574 such cells, and legalizing moved none
further than 2.59 um. The cells are placed at the sizes in the table, which
fix their footprints. The ECO stage then gives each repeater of the
broadcast and the band crossings the smallest size that its wire and load
allow (see Repeater sizes), from BUFx2 to BUFx12f.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Nets
     - Repeaters
     - Cell
     - Run r40
   * - column trunks
     - For every operand bit of a column head, a trunk buffer at the foot
       of the north band over the column's pins, in rows of its own, and a
       repeater in every row channel that the trunk crosses, right above the
       next row's pins. No span is longer than a tile and a channel
       (71.0 um), which the dense trunks load with about 28 fF (run r30).
     - BUFx12f
     - 2,692 trunks in 15 rows, 8,076 channel repeaters
   * - column heads
     - Each head flop over its trunk buffer, in rows of its own above the
       band crossings, with the head's clock gate in the middle of them.
     - SDFHx1
     - 2,692 flops in 20 rows, 4 gates (run r55)
   * - walker feeds
     - For every operand bit, a root between the two inner heads, which the
       walker drives, and a feed buffer beside the head flop in each column.
       The root drives the inner feed buffers, and each of these its head
       and the outer column's feed buffer. BUFx4f left up to 358 ps of
       slew at the outer feed buffers after the ECO's reroute (run r74).
     - BUFx6f
     - 673 roots, 2,692 feed buffers in 8 rows (run r76)
   * - enable feeds
     - After global placement, each ``win_active`` flop's way to its trunk
       buffer gets a repeater every 60 um.
     - BUFx12f
     - 16 feeds, no repeater (run r55)
   * - ``win_active``
     - The same chain as a trunk, with a buffer at the band's foot over the
       tile's column and a repeater in each row channel on the way down.
     - BUFx12f
     - 16 trunks, 24 repeaters
   * - records of rows 0 and 1
     - A repeater beside the tile in its gap, one at every row channel
       crossing in the gap (two for row 0, one for row 1) and one in the
       south band below the gap, so that no span in a gap is longer than a
       tile and a channel.
     - BUFx6f
     - 1,856 beside the tiles, 2,784 at crossings, 1,856 in the south band
   * - records of rows 2 and 3
     - One repeater below the pin, in rows under the array's south edge,
       which drives the pair-packer's loads.
     - BUFx6f
     - 1,856
   * - band crossings
     - Every net from one band to loads in the other gets a trunk of its own
       down the tile column nearest the middle of its two ends: a repeater
       in its band's edge rows, one in every row channel and one in the
       other band's edge rows, which drives the loads there. The trunk is
       built before placement and moved over its column once placement has
       put its ends.
     - BUFx12f
     - 127 (75, 10, 6 and 36 over columns 0 to 3)

Global placement is routability- and timing-driven at a density of 0.6, with
the tiles fixed and the band cells in their fences. Timing-driven placement
kept the bands' control paths together (routed TNS -2.3 ns against -16.5 ns
on the same netlist, runs r34 and r33). Repair then buffers the remaining nets
with a wire length limit of 180 um. At the tool's own limit it cut long wires
every 15 um, a BUFx12f chain at 1.7 ps/um (run r30), and at 70 um it strung
the smallest buffers at 1.9 ps/um (run r35).

Supply
~~~~~~

The top's grid is a mesh on M8 and M9 (1.6 um stripes at a pitch of 10.8 um
for each net) with M1 and M2 rails and M7 straps, which feed the tiles' M6
supply pins and the bands' rails. A band rail is fed only where an M7 strap of
its net stands, and its drop grows with the square of the span between them.
With a strap of each net every 35.5 um (half a column pitch), the south band
dropped 2.8% in the middle of a span and 5.9% at its west end, which was fed
from one side (run r25). The straps therefore repeat every third of the
column pitch, 70.96 / 3 = 23.65 um for each net, which brings the middle of a
span to about (23.65 / 35.5)^2 x 2.8% = 1.2%. They stay in step with the tile
columns: each column has six straps of 0.288 um, three of each net, five over
the tile (the first 2.8 um inside its edge) and the sixth in the channel
beside it. Each net gets one more strap near each core edge, in the strips,
where the rails end. In run r40 the grid has 30 M7 straps, the edge straps at
x = 1.88 um (``VDD``) and 4.08 um (``VSS``) in the west strip and 314.14 um
(``VSS``) and 315.34 um (``VDD``) in the east strip.

Over a tile the five straps and their spacing take 5 x (0.288 + 0.064) /
59.076 = 3.0% of the M7 tracks. The via stacks from the rails up to M7 keep
one column of cuts, because wider stacks took enough of the bands'
horizontal tracks in every strap column to overflow the south band. The
static drop limit of 3% per rail is shared out as 1% inside a tile and 2% in
the top, because the drops of the two levels add. The drop of run r40 is
measured by the sign-off, whose figures are in the README's table of targets
and results.

The grid above was sized at full load (release 1.1). At the peak load the
tile keeps within its share (0.33% on each net, run r103), but on that grid
the top dropped 6.63% on ``VDD`` and 6.04% on ``VSS`` with the row and each
tile at its own peak (run r105). The grid and placement of release 1.2 are
derived from the currents at peak, as follows (runs r107 to r122).

*Where the current is.* At peak the top's own cells draw 62.3 mW at TT, of
which 31.0 mW stand in the north band (trunk buffers 5.0, column heads 4.5,
feed buffers 4.8, roots 2.4 mW), 15.0 mW in the south band (records'
repeaters below the gaps, pair-packers, lanes), 11.9 mW in the row channels
and 2.9 mW at the channel crossings. These cells switch with every window.
On release 1.1's placement the column heads and feed buffers filled
consecutive rows, so each rail between two of their rows fed both, and the
worst 1.08 um of the north band drew 2.6 mW. At its worst rail, mid-span
between two straps, 39.9 of 45.3 mV lay along the M2 rail (which grows with
the square of the span and with the current per unit length) and in the
single-cut stack up to M7 (which grows with the span and the current), and
about 5 mV along the strap from the nearest M8 stripe (run r93). Those parts
had to fall by 3.1 to 4.8 times.

*Hot rows.* The trunk buffers, column heads, channel repeaters, walker feed
buffers and roots stand in every second row, so that no rail feeds two of
their rows, which halves the current per unit length of each rail. The feed
buffers and roots fill half of each of their rows, which halves it again;
the roots are spread up to 28 um either side of the middle between their
inner feed buffers, where 673 roots had shared 60 um. The records' repeaters
below the gaps spread over five times the gap's width, at half of every
second row, and the channel repeaters start four rows above the tile, since
the rail two rows above a tile has no stack to its net's straps. The band
crossings' slots start at the column's inner edge, so that their stacks do
not stand where the records of the outer columns leave. With the release
1.1 grid's straps this brought the north band from 51.3 to 19.8 mV in the
router's solver on the placed top (runs r107, r108; the solver reads about
17% above the sign-off).

*Stubs.* The north band still needed the rail's span cut. Over each tile
column, two more M7 stubs of each net stand in every 23.65 um span, at a
third and two thirds of it, so that in the bands a net repeats every
23.65 / 3 = 7.88 um. The rail part falls with the square of the span, to
about a ninth, and the stack part to a third. One stub of each net per span
left the band at 14.6 mV and two brought it to 8.2 mV in the solver (run
r109). The stubs stand only inside the bands, with their vias and pads: in
the north band from the array's top edge to the die's, in the south band
from the die's bottom edge to 3.5 um below the array, above the records'
repeaters below the gaps, where stubs up to the array's edge broke the cut
spacing of M6 to M7 (run r119). They are kept out of the column channels,
whose short rails between the tiles they would otherwise cut off.

*M8 pitch.* The M8 stripes stand every 5.4 um for each net pair (1.6 um
wide), halving the run along an M7 strap or stub to the nearest stripe; M9
keeps its 10.8 um pitch. Over a tile column in a band the five straps and
ten stubs (40 stubs in all) take 15 x (0.288 + 0.064) / 59.076 = 8.9% of the
M7 tracks.

With every tile at its own peak, this grid and placement drop 1.849% on
``VDD`` and 1.678% on ``VSS`` with the sliver on the release layout (run
r132): north band 8.8 and 9.7 mV, south band 8.5 and 7.2 mV, the worst at a
channel crossing of the centre channel (12.9 mV) and in the row channels
(12.7 mV), and 6.3 and 11.2 mV at the tiles' pins. Two more placement draws
of the same flow drop at most 1.935% with the row (runs r130 and r131),
against the share of 2% (14 mV).

Clock tree
~~~~~~~~~~

The clock enters at the middle of the north edge. A root buffer and a trunk
of BUFx12f stages, no further apart than 60 um, run down the centre channel
to the middle of the array. Below the trunk an H-tree reaches the sixteen
tile clock pins: each node halves its pins along the longer side of their
bounding box and stands at their centre, which lies in a channel because the
tiles' pins face the pair channels. Each band has two taps at the centres of
what they drive, one for its clock gates and one for its registers without a
gate. The north taps are fed from the root and the south taps down the rest
of the centre channel from the trunk's end. These 26 cells (run r40) are
placed by hand. The tree builder then builds the tree below each tap and each
gate with a skew bound of 20 ps, so that it does not spend skew on data paths.

The insertion limit is 595 ps at any tile flop. The top's registers that
exchange data with tiles are balanced to the arrival at the tile flops (the
tile pins' mean arrival plus the tile's own insertion of 157 ps at SS), not to
the tile pins, so that hold at FF holds on the broadcast and the records.
Each gate and each band's register tap is delayed by BUFx2 cells until its
registers' mean arrival at SS meets that mark. A branch that the tree builder
makes later than the mark cannot be pulled back. The port registers are
balanced to within 5% of the period of their clock's mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Run r25
     - Run r40
   * - mean arrival at the tile clock pins
     - 319.4 ps
     - 321.1 ps
   * - mark for the band registers (pins plus 157 ps)
     - 476.4 ps
     - 478.1 ps
   * - band branches after balancing (33 gates and two taps)
     - 466.6 to 552.9 ps mean arrival
     - 469.8 to 536.2 ps mean arrival
   * - delay buffers
     - 123
     - 95
   * - hold buffers of the clock tree stage
     - 10,127
     - 11,032
   * - latest tile flop
     - 438.4 ps
     - not measured

In run r40 the latest branch is the sideband's first stage at 536.2 ps, and
the lane registers of lane 3 arrive at 519.9 ps. In run r19 the tile pins
were not balanced among themselves (tile (3,3) was reached 51 ps before the
mean), and this was not measured again.

After the tree stands, the constraints are read again with propagated
clocks, so that the port delays count from the registers' mean arrival at
each corner, and the design and setup are repaired, setup by sizing and
buffering only. Hold is repaired at FF
with a margin of 20 ps on estimated wires, so that the routed ECO has little
left to add, because the ECO's reroute has cost 12 to 16 ps of hold (runs r19
and r25).

Routing and ECO
~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, with the derates given
above. The ECO stage reads the routed database with its extraction and then
the constraints, so that the port budgets count from registers found on
loaded nets, as in sign-off. It first sizes the repeaters of the broadcast
and the band crossings (see Repeater sizes) and the length repair buffers
(see Test nets and length repair). It then repairs slew, capacitance and
fanout only where a limit is broken, because on routed nets that repair also
buffers long wires and wires over the tiles, and its reroute then did not
converge (runs r36 and r37). A limit counts as broken where the flow's timer
reads it so with ``scan_en`` and ``test_mode`` free, or where OpenSTA reads
it so on the stage's netlist and extraction in either mode. Setup is repaired with a margin of 12 ps by sizing and buffering
only, as at the clock tree stage. This repair
alone may swap cells to SLVT. Hold is repaired with a margin of 18 ps, which
covers the reroute, on every net including those kept from repair. Every
signal net is then routed again. Up to three rounds run, each on the
extraction of the last reroute, until setup and hold are at least 1 ps.

The detailed route, ECO and port stages extract the routed top as the
sign-off does, with the kit's per-cut resistances (``flow/scripts/extract.tcl``),
and time on that. On the router's own extraction the flow's timer read from
7.4 ps below to 9.3 ps above the sign-off's setup on four routed tops, the
long nets of the channels and clock feeds taking less wire delay there; on
the sign-off's extraction it read within 0.33 ps of it, and at most 0.12 ps
of setup and 0.22 ps of hold above it (runs r123 and r124). The 1 ps target
covers that difference.

Every cell that a repair creates, other than buffers, ties and fill, joins
the fence of the band that its nets' cells belong to before each
legalization, in the placement, clock tree, ECO and port stages, and each of
those stages stops if such a cell stands outside the fences. A cone rebuilt
by the placement's setup repair had otherwise stood at the centre channel's
foot, by its inputs' repeaters, with no fence (runs r120 and r124).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, flow's own extraction, SS and FF
     - Routed, before the ECO
     - After the ECO
   * - worst setup slack
     - -36.4 ps
     - +8.0 ps
   * - worst hold slack
     - +0.9 ps
     - +8.1 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - global route overflow
     - 16 tracks on 16 gcell edges
     - 12 tracks
   * - detailed route violations
     - 0
     - 0

These are the flow's own figures of run r40, on the router's extraction. Its setup repair reached +12.1 ps
before the reroute with 70 cells changed, 47 of them swapped to SLVT, and its
hold repair added 879 buffers. The reroute takes back about 4 to 7 ps of setup
(runs r38 to r40), which the 12 ps margin covers. Every overflowing gcell
edge of both global routes still had free tracks. The sign-off's figures are in the README's
table of targets and results.

Test nets and length repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, and under
that case analysis the flow's timer reads a fraction of the slew on their
nets (245 against 398 ps at one pin of run r76), while the sign-off reads it
in full. The repairs of the clock tree stage, which time the functional mode
only, moved the length repair buffers of one ``test_mode`` branch so that a
BUFx2 drove 32 fF of wire, 371 ps of slew in the sign-off (run r79). So the
test nets are judged with the case analysis lifted at every stage that can
move their cells:

* The placement repairs slew and load once with the case lifted, and so
  does the clock tree stage after its hold repair. There the repair is open
  only to the test nets and to nets that break a limit, because no setup
  repair follows it. On the whole design it strung six small buffers on a
  tile's ``quad_early`` net, and the stage ended at -261.6 ps of setup
  against -48.4 ps with the repair so kept (runs r95 and r96).
* Each length repair buffer takes the next size while a load of the net that
  it drives reads a slew over a bound: 160 ps on the estimated wires of the
  placement and the clock tree stage, where the estimate read about 60% of
  the routed slew on the worst span, and 240 ps on the routed wires of the
  ECO, which leaves a quarter of the limit for the reroute and the
  sign-off's extraction (4 to 8% below the router's on these nets).
* The ECO reads slew, capacitance and fanout again with OpenSTA, in both
  modes, on the routed netlist and extraction before its first round and
  after each round, and repairs every pin that OpenSTA names. A buffer that
  drives such a net takes two sizes more where the flow's timer sees no
  violation on it.
* OpenSTA reads the final top once more (``make top-electrical``), and the
  stream is not written while it finds a violation.

Port budgets
------------

The top's port budgets are those of the targets, each way.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Edge
     - Budget
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - north
     - 380 ps
   * - ``lane_valid``, ``lane_data``, ``lane_credit``
     - south
     - 470 ps
   * - ``apb_*``
     - west
     - 2.0 ns at 5 ns
   * - ``scan_*``
     - east
     - 3.0 ns at 10 ns, in shift

A tile's budgets are counted from the mean clock arrival at the tile's
registers, as sign-off counts them. Because the top's registers that exchange
data with tiles are balanced to that arrival, a budget is the time that the
top's own part of the path may take. The estimates below assume, at SS, about
45 ps per 100 um of repeated wire on M4 to M7 (M7 has 12.5 ohm and 0.15 fF
per um in the kit), 50 ps clock to output, 20 ps flop setup, 30 ps clock-gate
setup and 5% OCV. As built, the window operands reach the tiles from the
column head through its trunk buffer and up to three channel repeaters, and
``win_active`` through the enable feed as well (see Repeaters). The routed
figures of run r40 are given under Routing and ECO.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - Tile ports
     - Budget
     - Top's part of the path
     - Estimate
   * - ``win_*``, ``win_active``, ``rst_n``
     - in 0.40 ns
     - window register in the north band to the north pins of row 3, about
       330 um with the branch to the far column
     - 50 + 150 + 15 (8 loads) + 10 (OCV) = 225 ps
   * - ``hold``
     - in 0.45 ns
     - hold register at the middle of the south band, buffered tree up the
       middle channel and across a row channel to the pair channel of row 0,
       about 445 um
     - 50 + 200 + 25 (16 loads) + 14 = 289 ps
   * - ``quad_early``
     - out 0.55 ns
     - south pins of tile (0,0) through the strip to the middle of the south
       band, about 490 um, then the hold logic and the hold register's setup
     - 220 + 200 + 20 + 22 = 462 ps
   * - ``quad_data``
     - out 0.55 ns
     - the same route to the west pair-packer, about 400 um, then the slot
       multiplexer and the selection register's setup
     - 180 + 60 + 20 + 13 = 273 ps
   * - ``tile_row``, ``tile_col``
     - in 0.10 ns
     - tie cells beside the tile, timed as a register beside it; the tile
       registers them once before use
     - no exception needed

The tile's own part fits in what is left. An input reaches the input
register through a buffer, with 943 - 400 - 28 - 20 = 495 ps available.
``hold`` goes to the stage clock gates, which sit near the tile's clock root,
where the clock arrives about 40 ps after the pin instead of the flops' 175
ps. Against that early clock its required time is 943 - 135 - 28 - 30 = 750
ps after the mean arrival, which leaves 300 ps after the 0.45 ns budget for
the buffers to the gates and the AND with each stage's valid. An output
leaves the record register through a pin driver, about 80 ps, against 943 -
550 - 28 = 365 ps.

As routed, the top's part to the window pins is longer than the estimate
above. Counted from the mark of 478.1 ps, it reached 678 ps in run r40 and
passed 400 ps at 4,592 of the 10,784 window pins, and with the repeaters
sized it reached 704 ps at 6,905 pins (run r53). These paths still meet
timing, because the tile's timing view asks a window input to arrive only
about 30 ps before the clock reaches the tile's clock pin: the input path
inside the tile is shorter than the tile's clock insertion. The 0.40 ns
budget therefore does not bind the top. A tile change that lengthens its
input path must be timed with the top through its new views, at the top and
flat, before the top uses them.

The minimum delay of the window inputs is 25 ps in both modes, the fast
clock-to-output of the north band's window registers, which clock with the
tile flops in functional and shift mode alike. Without it the tile's hold
repair padded all 670 window inputs (1,318 buffers, against 159 with it).
Every other minimum delay is 0. Hold across the boundary is checked on the
flat top at FF with the registers balanced as above.

Power
-----

Every tile has a clock gate at its root, enabled while any of its stages
holds a valid window or one is arriving (``win_active``), and gates on its
stage data registers, loaded by the arriving valid and not ``hold``. The
record register is also gated by the quad's covered flag (``quad_early``),
so an unsent quad never reaches the record, while all four pixels of a sent
quad are loaded. The third stage's plane registers load for every valid
window, covered or not. At least 90% of the flops are behind
gates. With no primitives the walker, the bands' data registers and the
tiles are gated off, so idle power is the clock trunk and leakage.

Operand isolation sits on the broadcast. Each column head loads only when a
tile of its column is active, so the trunks of the other columns, which run
the height of the array, stay still. Each tile's input register loads only
when its quad is in the box (``win_active``), and every operand input of the
tile is forced to zero while ``win_active`` is low, so that the tiles of an
active column that take no window see no toggles behind their input pins. A
primitive is written once, into a slot, and the walker's row-start
registers load only for a box of more than one window row.

SLVT is aimed at 10% of cells or less, well inside the limit of 25%, because
leakage counts in idle. Only the top's routed ECO may choose SLVT cells, in
its repair of the last near misses (60 cells in run r40). The later
stages of the top read the SLVT views only to time those cells. The idle and
partial figures are judged at SS, the targets' corner, and every load is also
reported at TT. A first estimate of the full and partial loads is made on the
first placed netlist, before the floorplan is settled.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Load
     - Stream
     - Lane use
   * - full
     - large triangles, every quad of every window covered, back to back
     - four quads in every cycle
   * - partial
     - small triangles, each inside one window and covering one to three
       quads (two on average), one offered every two cycles
     - a quarter of the lanes' quad slots
   * - idle
     - clocks running, the block enabled, no primitives
     - none
   * - peak
     - one primitive offered in every cycle, each inside one window and
       covering exactly four quads, with new edges and planes
     - four quads in every cycle

Idle power must be at most 15% of full-load power and partial-load power at
most 45%, both counted for the standard cells. Full load stays the reference
of both limits.

Full load fills every quad slot of the lanes, but it issues a window only in
every fourth cycle and takes a new primitive about once in 120 cycles, so the
front end, the walker, the broadcast and the tiles' input stages are mostly
still. The peak load runs the block at its full rate, one window and four
quads in every cycle, with a fresh primitive in every window. Its figure has
no limit. It is reported beside the other three, and it is the load at which
the supply grid and its static drop are judged at both levels. The peak
run is the sign-off's power workload at both levels, over its load window
(``load_start_ns`` to ``load_end_ns``). The tile takes the row, which
covers tile (0,0) in every cycle. The top takes the shape that gives the
higher drop on its grid: the row on release 1.1's grid (6.63% against 6.57%
on ``VDD``, runs r105 and r104), and the sliver on release 1.2's (1.849%
against 1.807% at the worst pin, runs r132 and r129). ``make drop-LEVEL-SHAPE``
runs the sign-off's drop item with another shape as the workload, so that
the shapes can be compared on one layout. The peak run has three shapes, and the peak load is the one
that draws most:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Shape
     - Primitive in its window
     - Tiles active
   * - compact
     - the 2x2 quads of tiles (0,0), (0,1), (1,0) and (1,1)
     - four, in two columns
   * - sliver
     - a thin primitive from about (0.5, 0.5) to (5.5, 3.5), covering tiles
       (0,0), (0,1), (1,1) and (1,2)
     - six (rows 0 and 1 of columns 0 to 2), in three columns
   * - row
     - the four quads of tile row 0
     - four, in four columns

Every shape stands at the top left of its window and covers tile (0,0), so
the tile whose power the tile's sign-off reads takes a fresh, covered
primitive in every cycle. That loads every stage and the record register of
the tile in every cycle, the most that its clock gates allow. Vertices move
within a pixel or two of their places from one primitive to the next, and
are mirrored and given in a random order, so that every field of the
broadcast changes. Vertex depths lie within 2^17 of each other, and a
primitive whose depth or barycentric fields would leave their range is drawn
again, because the setup unit cannot send it (see Planes). The peak's
activity is taken only over the cycles in which every stage is busy, from
the first group on the lanes to the edge before the last primitive is taken,
so that the fill and drain do not dilute it.

On the routed top of release 1.1 (run r91) the sliver draws 93.82 mW at SS,
the row 92.11 mW and the compact shape 78.33 mW, against 36.16 mW at full
load, so the sliver is the peak load of the top. Its box activates six tiles
and three column trunks in every cycle, where the compact shape activates
four tiles and two trunks. Tile (0,0) alone draws 6.99 mW at SS with the
compact shape, 6.98 mW with the row and 6.80 mW with the sliver, against
1.11 mW at full load. For the tile the row is the peak load. The compact
shape draws less than 0.1% more there, but the sign-off's bench takes at
most twelve runs, so the peak configurations list only the sliver and row
shapes.

A primitive of four quads activates at most six tiles, because a connected
set of quads that spans w tile columns and h tile rows holds at least
w + h - 1 quads. A box over all sixteen tiles needs at least seven quads,
and its window takes two cycles. The run's fourth shape, diagonal, is such a
primitive (a thin one from about (0.5, 0.5) to (7.5, 7.5), five to eight
quads), offered back to back. It drew 91.77 mW at SS (run r92), less than
the sliver, because its tiles load only in every second cycle. It is kept
for comparison and is not a peak load.

The partial-load budget is counted per primitive, since the partial stream
offers one primitive every two cycles (1.90 ns for each primitive in the
testbench's partial run, 513 primitives in 975.1 ns). At 45% of the release's
full load (35.82 mW at SS) the partial load may draw 16.12 mW, so one
primitive may cost 30.6 pJ at SS, the clock tree and leakage included. On the
routed top of run r40 it costs 66.4 pJ. The table splits that figure by unit,
from the testbench's activity on the routed netlists and parasitics
(``make report-power-units-rast_top``), and gives each unit its share of the
30.6 pJ. Every measure below is sized against the share of the units that it
changes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Unit
     - r40, pJ
     - Budget, pJ
     - Measure
   * - tiles (sixteen, 2.26 activations a primitive)
     - 21.5
     - 11.0
     - tile energy per activation
   * - column trunk buffers and channel repeaters
     - 15.8
     - 3.5
     - column isolation, repeater sizes
   * - branch and feed repeaters, band-crossing trunks
     - 3.7
     - 1.0
     - column isolation, repeater sizes
   * - repair buffers
     - 7.4
     - 1.5
     - follows the trunks and the front end
   * - link register, skid and cull
     - 3.0
     - 1.2
     - front-end register copy
   * - walker
     - 3.2
     - 1.6
     - front-end register copy
   * - window registers and ``win_active``
     - 2.1
     - 1.0
     - column isolation
   * - lane registers, credits, packer, sideband and record repeaters
     - 5.3
     - 5.3
     - none (the same quads reach the lanes at every load)
   * - clock tree, configuration, APB, resets and scan
     - 4.4
     - 4.4
     - none (idle floor)
   * - total
     - 66.4
     - 30.5
     -

The last two rows do not change with the primitive rate, and the idle run
alone costs 4.9 pJ in the same 1.90 ns, so about 20 pJ is left for the units
that switch with each fresh primitive, against 57 pJ today. A measure that
also lowers full-load power raises every ratio, so full load is measured the
same way after each measure.

Partial-load measures
---------------------

Four measures lower partial-load power: the tile's stage registers, a window
register at the head of each tile column, repeaters sized by what they drive,
and one register copy of each primitive in the front end. Each was sized on
the budget above before it was built, reviewed against this specification,
measured alone on the routed top, and then built together with the others.
The measures together keep the schedule of the release exactly (latency 6,
no bubble, the same cycle counts). The known measures that were not built or
not tried are listed with the result below.

Tile stage registers
~~~~~~~~~~~~~~~~~~~~

On the routed top of the release a tile spends 4.24 pJ on a window at full
load and 8.57 pJ at partial load. The figures are the sixteen tiles' power
less their idle power (1.10 mW), over the windows that they take (an edge
with ``win_active`` and without ``hold``): 4,240 windows in the full run and
1,160 in the partial run, of which 1,026 are covered. Cells are grouped by
the stage whose registers they feed, and clock-tree cells and gates form
their own group.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tile stage, SS
     - Full, mW
     - Partial, mW
     - Full, pJ
     - Partial, pJ
   * - input register and isolation
     - 3.41
     - 3.25
     - 0.75
     - 2.52
   * - stage-2 copies of the steps and clamp range
     - 1.58
     - 0.99
     - 0.37
     - 0.80
   * - quad base (stage 2)
     - 3.98
     - 2.75
     - 0.87
     - 2.04
   * - third stage
     - 3.11
     - 1.82
     - 0.71
     - 1.43
   * - rounding and clamping
     - 0.75
     - 0.43
     - 0.17
     - 0.31
   * - record
     - 1.98
     - 0.55
     - 0.47
     - 0.45
   * - clock tree and gates
     - 4.05
     - 1.42
     - 0.90
     - 0.98
   * - valid flags and scan
     - 0.07
     - 0.09
     - 0.01
     - 0.05
   * - sixteen tiles
     - 18.93
     - 11.30
     - 4.24
     - 8.57

The flops take most of a window's energy. At full load a tile's windows
belong to one primitive and differ only in E and the plane bases, so the
registers mostly pay for their clock pins. At partial load every window is a
fresh primitive, and about half of the 673 input bits, the 787 quad base bits
and their sums change. The input stage also pays for broadcast toggles that
reach its port buffers and isolation gates while the tile is idle.

The tiles' share of the partial-load budget, 11.0 pJ a primitive at 2.24
windows a primitive, is 4.86 pJ a window, or about 3.9 pJ net of idle in the
units of the table.

The measure changes two things in the tile.

1. Primitive fields are copied into stage 2 only when they are overtaken.
   The step coefficients (a_k, b_k, the plane steps) and zmin and zmax are
   the same for every window of a primitive. Stage 3 reads them from the
   input register, except when a new window entered the input register at
   the edge where the older window moved to stage 2. Only then are the
   fields copied into stage-2 registers, which have their own clock gate,
   enabled by the stage-1 valid flag AND ``win_active`` AND NOT ``hold``. A
   select flag, loaded with stage 2, tells stage 3 which copy holds its
   window. This covers 384 of the 787 stage-2 flops. Because stage 3 reads
   the input register, its sums switch when a new window enters stage 1
   and again when its base enters stage 2, where the release switched them
   once.
2. Sums are as wide as their use. Stage 2 holds E at the first pixel's
   maximizing corner and, less one, at its minimizing corner, so stage 3
   adds 0, a_k, b_k or a_k + b_k, at most 2^24 in magnitude. The quad offset
   and the corner add less than 2^27, so a window E of 2^28 or more in
   magnitude keeps its sign at every corner of the quad. Stage 2 therefore
   adds only the low 30 bits of E and keeps E's sign and a flag for that
   case (62 flops an edge in place of 84). Stage 3 takes the sign from a
   27-bit sum of the low 26 bits when bits 29 to 25 of the stage-2 sum
   agree, and from the stage-2 sum otherwise. A plane base holds at most
   2^48 in magnitude, and stage 3 adds at most 2^32 to it. A base of
   2^(L-1) or more in magnitude gives a negative or clamped result at all
   four pixels, with L = 38 for depth and 34 for a barycentric. Stage 2
   keeps the base's low L bits, its sign and an out-of-range flag (40 and
   36 flops in place of 49).

Both changes leave every record bit and ``quad_early`` as they were: the
narrow sums are exact wherever their result is used, and a clamped pixel
takes zmin or zmax (zmax where zmin > zmax), 0 or 0x8000 whatever its low
bits hold. No stage is added or removed and every valid flag and gate enable
of the release stays, so the latency of 6 cycles, the absence of bubbles and
every cycle count are unchanged. A window now loads about 1,500 flops in
place of 2,000 when it is not overtaken.

The tile keeps the core of release 1.0 (1,044 sites by 209 rows) and the
place of every pin, so that the top's array, channels and record routes stay
as they were signed off. Its cell area falls by about 2%, and placed
utilization is 57.4%.

Size on paper, from the table above: not loading the copies saves about 0.7
pJ a partial-load window, and the narrower stage-2 sums and registers about
0.3 pJ. The second switching of the third-stage sums costs up to the third
stage's own 1.4 pJ, less what the narrower sums save there, and the 384
selects about 0.1 pJ. The gain therefore lies between a few tenths of a pJ
and about 0.9 pJ, and was decided by measurement. At full load every window
is overtaken, so only the narrower sums count. On the routed top of run r49
the tiles' partial-load window fell from 8.57 to 7.75 pJ and the full-load
window from 4.24 to 4.09 pJ.

The measure is accepted when the tile and top testbenches pass with the
release's cycle counts, the tile passes sign-off within its outline goal of
3,700 um2, and the routed top with the new tile lowers partial-load power
with every other target still met. A bench of its own,
``rast_tile_stage_tb``, drives the tile alone with operands on every limit
of the narrow sums, overtaken and isolated windows and ``hold``, and checks
every record and ``quad_early`` against a full-width model of the release's
stages. It is listed as an extra bench of the tile's sign-off, for coverage
and mutants.

The measure leaves the tiles above their share, at 7.75 pJ a partial-load
window net of idle against about 3.9 pJ (run r49). A fresh window still
loads its 673 input bits and switches its stage-2 sums over their width, and
the rest of the excess over full load is in the input port buffers and
isolation gates, which the broadcast toggles, and goes with the column
isolation of the top. No further tile measure was sized.

Isolation by tile column
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile column gets its own window register, the column head, in place of
the two pair registers. The head of column c holds the 673 operand bits of
the broadcast for the four tiles (r, c) and loads at an edge without ``hold``
when a tile of column c is active (``active`` bits 4r + c). Its outputs drive
that column's trunk alone, so a window that touches one column leaves the
trunks of the other three still. Each head has its own clock gate, and its
flops are not reset, as the pair registers were not.

The heads take the place of the pair registers at window issue (after edge
n+3), so the pipeline keeps its latency of 6 cycles, its bubbles and its
cycle counts. A tile reads its operands only while its ``win_active`` is 1,
and an active tile's column head has loaded at the same edge, so every tile
sees exactly the operands that it saw from its pair register. Under ``hold``
the heads keep their contents, as the pair registers did.

The heads stand in the north band above their columns, where their trunks
start. Each head flop is placed by the placement script beside the trunk
buffer of its bit, in rows of its own over the column, with the head's clock
gate at the middle of those rows. The walker's operands reach the four heads
along the band: each bit gets a feed buffer at each head, beside the head's
flop, and a root buffer halfway between the feed buffers of columns 1 and 2,
which the walker drives. The root drives those two feed buffers, and each of
them drives its head's flop and the feed buffer of the outer column beside
it.
These nets are kept from repair like the trunks. The trunk code builds a
trunk for every operand net at the tile pins, whatever the number of columns
that it reaches. Run r27 built the heads without it, and repair buffered
their nets instead.

Size
^^^^

The size is taken from the routed split of run r40 at SS and from the
partial run's windows (513, one for each primitive), which activate 2.26
tiles, 1.50 columns and 1.16 pairs each on average. Isolation by pair
switches 2.32 column trunks for each primitive and isolation by column 1.50,
so the trunks' power falls to 65%. The heads load 1.50 times for each
primitive, against 1.16 pair loads. The feed to the heads, about 230 um for
each bit from the walker across the four heads, switches on every window,
while the two pair feeds (130 um each) switched only for an active pair.
Run r27 measured 0.41 mW less in the tiles, whose input pins no longer see
the other column's operands.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit, routed, SS, mW
     - Partial, r40
     - Partial, heads
     - Full, r40
     - Full, heads
   * - window registers
     - 0.74
     - 0.96
     - 0.37
     - 0.75
   * - column trunk buffers and channel repeaters
     - 8.30
     - 5.35
     - 1.14
     - 1.14
   * - feeds from the walker or the pair registers
     - 1.64
     - 2.50
     - 0.22
     - 0.19
   * - tiles
     - 11.30
     - 10.89
     - 18.93
     - 18.93
   * - rest of the top
     - 12.93
     - 12.93
     - 15.16
     - 15.16
   * - total
     - 34.91 (97.5%)
     - 32.63 (90.2%)
     - 35.82
     - 36.17

The measure saves about 2.3 mW at partial load, or 4.3 pJ of the 66 pJ that
a partial-load primitive costs, and adds about 0.35 mW at full load. It adds
1,346 flops, two clock gates and 3,365 feed buffers (BUFx4f as sized, BUFx6f
as built), and removes
the operand bits' branch buffers and feed repeaters (about 1,760 BUFx12f),
about 2,950 cells and 420 um2 in all. The north band keeps its height, which
its wires set: a bit's feed crosses any cut of the band at most twice (the
walker's leg to the root and the root's leg to an inner head), as many times
as at a pair's axis before. The scan chains of the north band (chains 2 to
6) take the new flops, about 270 more each.

The broadcast's path loses the pair feed and its branch buffer, about 130 um,
so it gains setup. The walker's path to a head runs about 230 um through
the root and two feed buffers, about 215 ps against 895 ps. The enables of
the four head gates reach up to 110 um further than those of the pair gates.
The head gates are balanced to the tile flops' arrival like the pair gates,
and the H-tree to the tile pins does not change.

Acceptance
^^^^^^^^^^

The heads are first judged on a trial: the release's flow through the clock
tree stage (``6_cts``) and the global route after it. The trial is accepted
when the latest tile flop is clocked within 595 ps, the clock tree stage
adds no more hold buffers than the release's 11,032, and the global route
overflows by no more than the release's 16 tracks, each on a gcell edge with
free tracks left. The top is then taken through the release's flow to the
ECO and its power measured at full, partial and idle load. The measure is kept if the partial-load share falls
while the routed top meets setup and hold after the ECO with no slew,
capacitance or fanout violation, at least 90% of flops are gated and every
flop is on a chain. A bound assertion module checks at every edge that a
head loads the walker's operands when a tile of its column is active without
``hold``, or while ``test_mode`` holds its gate open, and keeps its contents
otherwise.

Result
^^^^^^

Runs r55 and r56 measured the heads on the routed top at SS: partial load
33.37 and 34.80 mW, full load 36.38 and 37.29 mW, a share of 91.7% and 93.3%
against the release's 97.5%. The two layouts differ only in the band vote of
the floorplan and its effect on routing and hold repair. The trunks fell to
5.38 mW at partial load, as sized, the walker's feed took 2.91 mW, 0.41 mW
more than sized, and the heads 1.07 mW. Run r55 met the trial: latest tile
flop 526.3 ps on estimated wires (525.7 ps for the release measured the same
way), 10,100 hold buffers and 2 tracks of overflow. No run closed setup
after the ECO (-63.9 and -15.5 ps, on control paths off the broadcast). The
heads closed together with the other measures once the floorplan's band rule,
the ECO's targeted design repair and its further rounds were in place, with
every walker feed buffer a BUFx6f (runs r65 to r78, below).

Repeater sizes
~~~~~~~~~~~~~~

In the release every hand-placed repeater of the broadcast and the band
crossings is a BUFx12f and every record repeater a BUFx6f (see Repeaters).
The size was chosen for the worst span, and on a partial load each fresh
primitive switches the whole broadcast. In run r40 the 13,222 repeaters of
the broadcast and the band crossings draw 10.3 mW of the 34.9 mW at partial
load, about 19.6 pJ of each primitive, against 1.5 mW at full load. Their
setup slack is far larger than the block's. At SS after the ECO, the median
slack at a trunk repeater's output is 270 ps, while output slews stay under
85 ps against the kit's limit of 320 ps.

Each of these cells is therefore given the smallest size that the wire and
load behind it allow. The ECO stage sizes them on the routed wires with
their extracted parasitics, before its own repair, by the following rule.

1. Every repeater of the broadcast (trunk buffers, channel repeaters,
   branch and feed buffers, ``win_active`` chains) and of the band
   crossings is set to the smallest buffer of the ladder BUFx2, BUFx3,
   BUFx4, BUFx5, BUFx6f, BUFx8, BUFx10, BUFx12f.
2. Timing is updated at SS and FF. Every repeater whose net has a slew above
   100 ps at SS at any of its pins, or whose setup slack at its output is
   below 150 ps, takes the next size of the ladder, up to the size that
   the placement gave it.
3. Step 2 repeats until no repeater changes.
4. Every resized cell is moved to the centre of its placed footprint, so
   that its pins stay under its trunk.

Record repeaters keep BUFx6f. Records switch with the quads sent, which are
the same at every load, so on the wires of run r40 their sizing lowered
full load by 0.45 mW and partial load by only 0.14 mW, which raises the
partial share.

The ladder leaves out BUFx4f, BUFx12, BUFx16f and BUFx24, because at the
loads of these spans each is slower, larger in input capacitance or in
internal energy than its neighbour in the ladder. A cell never grows past
its placed size, because it stays fixed where that size was legalized. The
slew bound of 100 ps is under a third of the limit and is taken at the far
end of the net, where the wire's own delay adds to the driver's slew. The
slack bound covers the ECO's reroute, which routes every signal net again.
On the wires of run r40 it moved the slack at a window pin of a tile by
-72 ps at the first percentile and by up to -143 ps, and with small drivers
the spread is wider (run r51). The ECO's repair cannot spend its own margin
on these cells, because they stay kept from repair. The repair and reroute
run even when the routed design has no violation, because the sized cells
have new pin shapes.

The measure changes cell sizes only. The RTL, the netlist's logic, the
registers and the pipeline stay as released, so the latency of 6 cycles,
the absence of bubbles and every cycle count of the testbench are
unchanged. Smaller repeaters make the broadcast slower, which only adds to
hold slack.

Before it was built, the measure was sized on the routed top of run r40.
The repeaters were resized on its extracted wires, without routing them
again, and the power was computed again at SS from the three testbench
activities. With a slack bound of 40 ps and the records included, that
gave 31.62 mW at partial load and 34.82 mW at full load (90.8%), and with
a bound of 150 ps 32.61 and 35.13 mW (92.8%).

As built (run r53), the rule gives 509 BUFx2, 1,704 BUFx3, 1,603 BUFx4,
3,067 BUFx5, 1,753 BUFx6f, 123 BUFx8, 960 BUFx10 and 3,503 BUFx12f. The
table gives the routed top by unit at SS, against run r40.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Unit, SS (mW)
     - Full r40
     - Full r53
     - Partial r40
     - Partial r53
     - pJ r40
     - pJ r53
   * - column trunk buffers and channel repeaters
     - 1.140
     - 0.846
     - 8.323
     - 6.445
     - 15.82
     - 12.25
   * - branch and feed repeaters
     - 0.216
     - 0.188
     - 1.643
     - 1.448
     - 3.12
     - 2.75
   * - band-crossing trunks
     - 0.154
     - 0.108
     - 0.322
     - 0.232
     - 0.61
     - 0.44
   * - window registers and ``win_active``
     - 0.428
     - 0.426
     - 1.088
     - 1.069
     - 2.07
     - 2.03
   * - record repeaters
     - 2.552
     - 2.564
     - 0.727
     - 0.729
     - 1.38
     - 1.39
   * - all other units
     - 31.326
     - 31.310
     - 22.803
     - 22.785
     - 43.35
     - 43.31
   * - total
     - 35.816
     - 35.442
     - 34.906
     - 32.708
     - 66.35
     - 62.17

The measure saves 2.2 mW at partial load (4.2 pJ of each primitive) and
0.37 mW at full load, so the partial share falls from 97.5% to 92.3%. Idle
falls from 2.57 to 2.49 mW. Against the budget above, the trunk buffers and
channel repeaters reach 12.3 pJ for a share of 3.5 pJ, and the branch,
feed and band-crossing cells 3.2 pJ for a share of 1.0 pJ. Most of what is
left is the switching of the wires themselves, which does not change with
the driver's size. The rest has to come from stopping the trunks of columns
without an active tile. The two savings overlap and do not add, because
sizing saves nothing on a trunk that isolation keeps still.

The measure is accepted on the routed top, built by the release's flow with
the rule in its ECO stage and measured as the release was: the flow's setup
and hold at SS and FF after the ECO at least 0 ps, no slew, capacitance or
fanout violation, no detailed-route violation, tile-flop insertion within
595 ps, flat timing in both modes, only repeaters, clock buffers and ties in
the channels, and a partial share below the release's with full load
measured the same way. Run r53 meets these (setup +6.9 ps, hold +2.5 ps,
insertion 437.6 ps). Its global route after the ECO overflows 93 tracks on
90 gcell edges, against 12 in run r40, all of them edges with free tracks
in the west strip beside tile column 0, and the detailed route closes with
no violation.

The rule does not hold over placement draws. With seed 3 the same flow
misses setup by 20.1 ps on a window path and the slew limit by 3.2 ps at a
trunk buffer's input, where the release's ECO passes on the same routed
database. The ECO's reroute is built on wires routed for the old sizes and
moves the slack and the far-end slew of the long band nets by more than the
bounds leave. Keeping the trunk buffers at BUFx12f moved the fault to the
branch nets' far ends (run r54). Sizing the repeaters before the first
route, so that the clock tree stage and both routes see the final cells,
was not tried. The records are in runs r50 to r54. With the floorplan's band
rule and the ECO's further rounds on extracted wires, the rule closed in
every draw of the measures together (runs r65 to r78, below).

Front-end slots
~~~~~~~~~~~~~~~

In the release a live primitive is written twice in the north band, into the
link register and then into the cull register C, and a primitive that meets a
stall is written a third time into a skid entry. The measure keeps one
672-bit copy. The link register, the two skid entries and C are replaced by
three slots, each loaded straight from ``tri_data`` at the edge that takes the
primitive. The primitive stays in its slot until the walker takes it or it
is dropped as degenerate. What moves from the link position through the
skid to C is the slot's number, and the walker reads C's slot through a
three-way select.

The slot to be written is the lowest free slot after the edge before the
take. It is held as a one-hot write select register, which is 0 in every cycle
where ``tri_ready`` is 0. Each slot's clock gate is enabled by ``tri_valid``
AND its write select bit, so ``tri_data`` reaches only the slots' data
inputs and ``tri_valid`` only one AND gate ahead of three gate enables, as
it reached the release's link register gate. Beyond these, ``tri_valid``
reaches only the flow control registers (``tri_ready``, the link position's
valid flag, the write select and the occupancy) through a few gates, as
``tri_ready`` was reached in the release. A slot is freed at the edge where
the walker takes it from C, or where it leaves the queue head as degenerate.
The degenerate test is made on each slot's contents, so the test's adder and
comparators switch only when their slot is written.

Three slots are enough. ``tri_ready`` is 1 in a cycle only when the link
position and the skid hold at most one primitive together, so at most two
primitives are in the front end before a take and at most three after it,
and a free slot exists at every take. The write select and the occupancy are
computed from registered state and from the frees of the same edge, which
come from ``hold``, the walker's take and the degenerate test.

The walker's row-start registers hold the first window of the current row,
not of the next one. A new row adds 8 b_k to each E_k of the row start and
eight y steps to each plane, and loads the sums into both the current window
and the row start. The walker's take
then copies the primitive's values without an adder, and it loads the
row-start registers only for a box of more than one window row, because a
one-row box never starts a new row.

The control is that of the release with slot numbers in place of data. The
link position's valid flag, the skid's count and pointers, C's valid flag,
``tri_ready``, the pop of a degenerate head whether or not C is free, and
C's load all change at the same edges as before, and the walker's windows
are the same sums, so the latency of 6 cycles, the absence of bubbles and
every cycle count are unchanged. This includes the two streams in which
a degenerate primitive meets a full front end, rows P1 and P2 of the design
review. In the first, live primitives PA, PB and PC, a degenerate PD and a
live PE are offered back to back with credits never short, so PD reaches the
head while C is full. In the second, a degenerate primitive is at the head at
an edge where ``hold`` is 1. In both the degenerate primitive is popped at
the first edge at which it is the head, whether or not C is free, and the
next live primitive issues at the edge that the rule of the section
Throughput and latency gives for the edge at which it was taken.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Registers
     - Release
     - Measure
   * - link register, skid entries and C, data
     - 2,688
     - 2,016
   * - their flags, pointers and slot numbers
     - 7
     - 23
   * - walker row-start registers
     - 273
     - 273
   * - 672-bit writes per live primitive without a stall
     - 2
     - 1

Size on paper
^^^^^^^^^^^^^

On the placed top of run r27 the link register, skid and C drew 2.86 mW and
the walker 1.75 mW at partial load, which is 5.4 pJ and 3.3 pJ for each
primitive (one every two cycles, 1.886 ns). Run r28 removed one 672-bit
write per primitive and saved 1.35 mW in the front end, and loading the
walker's row-start registers only for boxes of more than one row saved
0.39 mW. The measure removes the second write, C's clock branch, the head
select into C and the walker's three edge and three plane adders of the take
(273 adder bits), and 672 data flops. It adds the three-way read select,
whose outputs switch when C's slot changes as C's outputs did, two more
degenerate tests, which switch only when their slot is written, and 16
control flops. Run r28's figures would give about 1.7 mW at partial load.
The routed top of run r40 draws less in the front end, 1.55 mW (2.95 pJ a
primitive) in the link register, skid and C and 1.70 mW in the walker, and
one 672-bit write of about 1.3 pJ stays with each primitive. The saving is
therefore at most about 0.9 mW in the front end and 0.4 mW in the walker,
1.3 mW together (2.5 pJ a primitive), and under 0.1 mW at full load, where
the front end draws 0.26 mW. On run r40 this gives at least 33.6 mW of
35.8 mW, or 94%.

The timing risk lies in two paths. The walker's take path, which ended at
the row-start registers with 12.7 ps to spare on run r40 after a 42-bit
adder, becomes the read select and the take select with no adder. The new
row path adds 8 b_k to the row start ahead of the next-window select, which
has the shape of the column step path (11.4 ps on run r40). The ``tri_*``
paths keep their shape (235 ps to spare at the link register's data and
147 ps at its gate on run r40).

Acceptance
^^^^^^^^^^

The measure is kept only if all of the following hold:

* every run of the testbench passes with the release's cycle counts, and the
  directed streams of rows P1 and P2 meet the ideal schedule with credits
  never short, on the release first and then on the measure;
* a bound assertion module checks that a slot is never written while it is
  occupied, that the write select is one-hot exactly when ``tri_ready`` is
  1, and that C's slot is occupied while C is valid, and each of its checks
  is seen to fail on a mutant;
* on the placed top at SS, ``tri_data`` reaches only slot data inputs and
  ``tri_valid`` only the slots' gate enables through one gate and the flow
  control registers, with positive slack against the 380 ps budget;
* the routed top after the ECO has no setup or hold violation, no slew
  violation and no more global-route overflow than run r40, and insertion
  stays within 595 ps;
* partial-load power at SS falls as a share of full load, with full load
  measured as in run r40.

Result
~~~~~~

The four measures together reach 83.2% of full load at partial load on the
routed top (30.20 of 36.28 mW at SS, run r76), against 97.5% in the release.
The sign-off of run r76's layout found one slew pin over the limit on a test
net, which the flow's timer read at 246 ps under the functional case
analysis (run r79). With the test nets judged with the case lifted and the
length repair buffers sized by their wires (see "Test nets and length
repair"), three placement draws closed after the ECO and passed the
sign-off's slack and electrical items (runs r85 to r87), and the draw of run
r85 passed the whole sign-off at both levels (run r88). Partial load there
is 83.6% of full load (30.23 of 36.16 mW at SS), and 83.4% and 84.2% in the
other two draws.

Built alone, each measure gave the following on the routed top at SS, with
full load measured the same way:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 20 22

   * - Configuration
     - Run
     - Full, mW
     - Partial, mW (share)
     - Setup after the ECO, flow's figure
   * - release
     - r40
     - 35.82
     - 34.91 (97.5%)
     - +8.0 ps
   * - tile stage registers
     - r49
     - 35.35
     - 33.96 (96.1%)
     - -44.4 ps
   * - column heads
     - r55
     - 36.38
     - 33.37 (91.7%)
     - -63.9 ps
   * - repeater sizes
     - r53
     - 35.44
     - 32.71 (92.3%)
     - +6.9 ps
   * - front-end slots
     - r64
     - 35.97
     - 33.87 (94.2%)
     - +21.1 ps
   * - the four together
     - r76
     - 36.28
     - 30.20 (83.2%)
     - +6.7 ps

The budget of 30.6 pJ a primitive is not reached. The kept configuration
spends 57.4 pJ on a partial-load primitive (run r76):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Units
     - Run r76, pJ
     - Share, pJ
   * - tiles
     - 18.8
     - 11.0
   * - column trunks, channel repeaters, walker feeds and band crossings
     - 13.4
     - 4.5
   * - repair buffers
     - 7.8
     - 1.5
   * - window registers, walker and front end
     - 7.2
     - 3.8
   * - units that do not change with the primitive rate
     - 10.2
     - 9.7
   * - total
     - 57.4
     - 30.5

An exact tile still loads about 1,500 flops for each activation, 673 of them
with fresh operands, and every fresh operand bit of an active column still
charges its trunk and the walker feeds. These runs show what is left after
the four measures. They do not show that 45% is out of reach, because the
following known measures were not built or not tried, or did not lower it:

* Hold buffers removed at their cause. The clock tree stage of run r40 added
  11,032 hold buffers and its ECO 879 more. Grouped by name, these drew
  1.22 mW at partial load and 0.46 mW at full load (record of runs r55 to
  r58). All repair buffers together cost 7.8 pJ of
  each partial-load primitive and 5.16 mW of full load in run r76. A clock
  plan that gives the top's registers a longer path in common with the tile
  flops that they exchange data with leaves less of the two clock paths to
  be derated apart at hold, and could remove part of these buffers where
  they arise. It was not tried, and the share of the hold buffers on such
  paths was not counted.
* Column trunks stopped below the last active row. A column head loads when
  any tile of its column is active, and its trunk then switches through the
  repeater in every row channel down to row 0, also below the last row that
  the window's quads reach. The trunk buffers and channel repeaters cost
  6.6 pJ of each partial-load primitive in run r76, against a share of
  3.5 pJ. The measure was not sized or built.
* The edge test per quad at window issue (design review rows C1 and C4). Of
  the 1,160 activations of the partial run, 134 hand on no covered quad
  (run r41), so the test can save at most the tiles' energy net of idle for
  those activations, about 1.2 mW, against about 0.8 mW estimated for its
  own 6,000 cells. It was not built, because its net gain of about 0.4 mW
  is below the spread of one RTL between two layouts (1.4 mW at partial
  load between runs r55 and r56).
* Repeater sizing before the first route. The repeaters are sized in the
  ECO on wires routed for their placed sizes (runs r50 to r54). Sizing them
  before the clock tree stage, so that its repair and both routes see the
  final cells, was not tried.
* Length repair buffers sized by their wires. Built for the slew of the
  test nets (runs r84 to r87), not for power. Partial load stayed at 83.4
  to 84.2% of full load in the three draws, against 83.2% in run r76.

How far these would lower partial load was not estimated, except for the
edge test.

Credit link
-----------

The shader launch keeps a buffer of at least the ``CREDITS`` value (reset
value 8) for each lane and returns one ``lane_credit`` pulse for each quad it
has taken from that lane, at most one per lane per cycle, never more than it
has received. A credit may be returned from the cycle after the edge at
which the shader launch takes its quad. A lane never sends without a credit,
so the buffer never overflows. The shader launch empties its buffers while ``rst_n`` is low,
which is the only way the counts restart, and pulses before the counters are
loaded are ignored.

A lane that sends in every cycle needs as many credits as the round trip in
cycles. A group selected at edge s is on the lanes after s+1. If the shader
launch takes the quad into a register at s+2 and drives the credit from a
register after s+3, the block samples it at s+4 and counts it at s+5, so the
credit pays for a group selected at s+6. The round trip is six cycles, and
the reset value of 8 leaves two spare for a shader launch that frees its
buffer later. A count below six limits the lanes, and ``hold`` then appears
in runs that the throughput figure does not cover.

Lanes are used from lane 0 up, so lane 0 carries the most quads. ``lane_data``
of a lane whose ``lane_valid`` bit is 0 has no meaning and must be ignored.

Verification
------------

The reference model (``model/rast_model.py``) implements the arithmetic, the
walk, the packer and the ideal schedule of this document bit for bit. The
testbench's runs are named as below, and every run checks that each sent quad
appears exactly once, with windows in walk order, quads in packing order,
quad k of each group on lane k, and no ``lane_valid`` bit without a credit.
Where credits are never short, every group's edge follows the ideal schedule,
which includes the latency of 6 cycles from issue.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stream
     - Checked
   * - full
     - the full load, D of 1,000 or more
     - every group's edge by the ideal schedule, ``FIGURE throughput_pct``,
       activity for the full-load power
   * - partial
     - the partial load
     - every group's edge by the ideal schedule, ``FIGURE throughput_pct``,
       activity for the partial-load power
   * - idle
     - the idle load
     - no ``lane_valid``, activity for the idle power
   * - peak (``+shape=compact``, ``sliver``, ``row`` or ``diagonal``)
     - the peak load, 1,024 primitives offered back to back
     - every group's edge by the ideal schedule, the last group 8 + D edges
       after the first take, D of one cycle a primitive (two for diagonal),
       ``HOLDS`` as the windows need, every four-quad primitive taken at the
       edge it is offered, ``FIGURE throughput_pct``, activity for the peak
       power
   * - mixed
     - windows of 5, 9 and 13 sent quads, back to back, D of 1,000 or more
     - every group's edge, ``FIGURE throughput_pct``
   * - random (seeds 1 and 2)
     - random primitives with degenerate ones among them, a full window
       followed by a one-tile and a culled primitive, credits withheld and
       released at random
     - the scoreboard and the shader model's overflow check
   * - edges
     - the directed primitives in ``tests/cases/edges_prims.hex``
     - the lane stream in ``tests/cases/edges_lanes.hex`` exactly
   * - core_reset
     - core resets in mid-traffic with the lanes' buffers full, accesses
       during each reset and in the first cycle after it, a primitive offered
       on the link from the last cycles of the reset on, ``CREDITS``
       reprogrammed to 4, then traffic
     - the reset outcomes, ``CREDITS`` writes refused once loaded, the
       offered primitive waiting until ``CTRL.enable`` and then sent, no
       overflow
   * - apb_reset
     - APB resets in mid-traffic, accesses during each reset and in the first
       cycle after it, with primitives still offered on the link
     - traffic unchanged, the access outcomes
   * - apb
     - every register, with reads, writes, refused writes and unused
       addresses, and the counters against the stream
     - the register map
   * - schedule (its own bench, ``make bench-schedule``)
     - a degenerate primitive at the head of a queue backed up behind walks
       of one to four windows, the same behind held windows, a degenerate
       primitive offered at each of eleven edges around one and three held
       edges and followed by a live one, degenerate primitives first after
       reset, last, alone, in runs and between one-window primitives,
       160 random primitives with a third of them degenerate, credits never
       short, and traffic before and after 40 cycles of ``shift`` (and of
       ``test_mode`` alone at the rated clocks), left through both resets
     - in every cycle ``tri_ready``, ``win_active``, ``hold`` and the E
       operands at every tile's ports, and every lane, against the ideal
       schedule, with the data from the model; the counters after each
       stream; the front end's slot checks and the column heads' checks,
       bound into the RTL, over every stream
   * - tile resets (the tile's own bench, ``+resets``)
     - the tile alone, reset every 150 to 450 cycles for 2 to 20 cycles,
       with covered windows in the three cycles before each reset, at random
       through it and in the two cycles after it
     - the outcomes of the Interface document's "Tile reset" table, and every
       ``quad_early`` and record against the full-width model, in every cycle

The schedule bench runs an ideal machine beside the block. It holds the
link register and the skid as one queue in arrival order, then C, the walker
and the five stages from window issue to the record registers. At each edge
at most the oldest queued primitive leaves: a degenerate one is dropped,
with or without ``hold``, and a live one enters C at an edge without
``hold`` at which C is empty or its primitive moves to the walker. The
walker takes C's primitive at an edge without ``hold`` at which it is idle
or issues its last window. ``tri_ready`` then follows the rule of the
Interface document's table of meeting requests, with ``CTRL.enable`` taken
to act from the first cycle in which ``tri_ready`` is 1 after the write.
Hold, selection, credits and lanes follow the Hold, Packer and Credits
sections, and the bench checks that every live primitive's first window
issues at the unheld edge that the rule of Throughput and latency gives.

Both ``.hex`` files are generated by ``model/make_cases.py`` from
``tests/cases/edges.json``, which lists each directed primitive with the case
it covers. The first holds one primitive record per line in the order
offered. The second holds {``lane_valid[3:0]``, ``lane_data[1087:0]``} for each
group in the order sent, with idle lanes zero.
