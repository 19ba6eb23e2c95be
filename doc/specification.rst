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
   * - link register, skid
     - north band
     - The link register takes ``tri_data`` at every edge where ``tri_valid``
       and ``tri_ready`` are both 1. The two-entry skid is written only when
       the cull register cannot take the primitive, so at partial load
       primitives pass through one register. ``tri_ready`` is registered.
   * - cull, cull register C
     - north band
     - The edge sum and the box check are made on each primitive on its way
       into C. A degenerate primitive is counted in ``CULLED`` and never
       enters C.
   * - walker
     - north band
     - Holds the current primitive and steps from window to window by adding
       8 a_k, 8 b_k and eight times each plane step, keeping the values at
       the start of the window row.
   * - window registers
     - north band
     - One copy of the broadcast operands for each tile pair, loaded only when
       a tile of that pair is active, and one ``win_active`` flop for each
       tile.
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
     - The reset synchronizers and the first reset register stage.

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
     - link register
     -
   * - n+1
     - cull register C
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
band and one in each tile. ``test_mode`` bypasses the synchronizers for scan.
Each reset must be held low for at least three periods of ``apb_pclk`` (15 ns)
so that the other domain's synchronizer sees it. Either reset clears the
handshake state of both sides, the other domain's reset arriving through a
synchronizer, so that no request survives a reset on either side.

A core reset alone drops ``tri_ready`` and ``lane_valid``, ignores
``lane_credit``, loses every primitive and quad inside the block, and returns
the registers and counters to their reset values with ``enable`` at 0 and the
credit counters unloaded. Software sets ``CREDITS`` and ``enable`` again
before traffic resumes. The shader launch empties its lane buffers while
``rst_n`` is low, so both ends of the credit link restart together. From the
time the APB side sees the core reset through its synchronizer until it sees
the reset end, every access ends with ``apb_pslverr`` and no effect, an access
already waiting for the core included. An access in the first cycle after the
core reset ends meets the same error if the APB side has not yet seen the end
(two to three ``apb_pclk`` cycles), and is carried out otherwise. Software
waits for an access without error before it programs the block.

An APB reset alone holds ``apb_pready`` at 0, returns the APB interface to
idle and drops an access in progress. A write in progress has taken effect
if the core side had already taken it and not otherwise, and either outcome
is correct. The core's registers, counters and traffic are unchanged. An
access in the first cycle after the APB reset ends is carried out normally,
because the core side releases its handshake state about two core cycles
after the reset ends, well before a new request crosses.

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
     - 1,645 (south band, east)
     - 4 (tiles (3,2), (3,3))
     - 5
     - 5,637
   * - 2 to 5
     - ``clk``
     - 856 (north band)
     - 5 each (tile rows 0 to 2)
     - 6
     - 5,846
   * - 6
     - ``clk``
     - 1,855 (north band, east end)
     - 4 (tiles (0,2), (0,3))
     - 5
     - 5,847
   * - 7
     - ``apb_pclk``
     - 57 (APB block)
     - none
     - 0
     - 57

A full load or unload takes 5,847 shift cycles, 58.5 us at 10 ns. The
lengths are those of run r25, traced by ``make check-scan-rast_top``; the
counters of sent quads and held cycles moved to the south band in that run.

Floorplan
---------

The data flow runs north to south. Operands leave the north band, cross the
array to the tiles and return as records to the south band, where the lanes
leave the die. The sizes below were first derived from the expected cell
counts (22,000 for a tile, 20,000 for the top). The figures of the built
floorplan follow them under As built.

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

A tile of 22,000 cells, at an average of 0.155 um2 per cell with its flops
already replaced by scan flops, has about 3,410 um2 of cells. At 58%
utilization its core is 5,880 um2, a square of 76.95 um (285 rows of 0.27
um). A margin of 1.35 um on every side for pin access and row ends makes the
outline 79.65 um square, aspect 1.0.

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
     - Reached straight down from the pair's bus on M7 over the tiles above.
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
their supply pins on M6.

Array, bands and die
~~~~~~~~~~~~~~~~~~~~

Channels between tiles are 11.88 um, the widest multiple of two cell rows
within the 12 um limit, and hold only repeaters, clock buffers and tie
cells. The top logic lies outside the array.

Routing capacity is counted on the layers that the top uses, with the
router's derate of a quarter. Vertical wires run on M3 (36 nm pitch), M5 (48
nm) and M7 (64 nm), which give 48.2 derated tracks per um where no tile
blocks them. Horizontal wires run on M2, M4 and M6, which give as many, and
the bands' heights are derived from them.
Over a tile only M7 is free. Its 1,245 tracks over a 79.65 um tile lose 6.5%
to the supply straps (0.288 um wide, a pair every 10.8 um) and a quarter to
the derate, which leaves 873.

Each pair's window register drives one copy of the 673-bit bus over each of
the pair's two tile columns. A single copy would need every bit to cross the
pair channel in every row channel (673 horizontal wires against 325 derated
tracks), because the mirrored columns place a bit's two pins on opposite
sides of the channel. A bus copy drops into the north pins of each tile in
its column and ends at row 3. The records of rows 2 and 3 leave straight down
on M7. The records of rows 0 and 1 move sideways in the row channel below
them, in the outer columns into the strip and in the inner columns into the
pair channel, because the M7 tracks over rows 1 and 2 are mostly taken by the
bus. The worst cuts run through the tile rows, where the tiles block every
layer but M7. For the west pair (the east pair is its mirror image):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Cut through
     - M7 over column 0
     - M7 over column 1
     - pair channel
     - west strip
   * - row 0
     - 673
     - 673
     - 15
     - 0
   * - row 1
     - 673
     - 673
     - 249
     - 234
   * - row 2
     - 673
     - 673
     - 483
     - 468
   * - row 3
     - 234
     - 234
     - 483
     - 468
   * - derated tracks
     - 873
     - 873
     - 572
     - 963
   * - worst use
     - 77%
     - 77%
     - 84%
     - 49%

The pair channel's 15 other wires are the ``win_active`` bits, the hold tree,
the reset and the scan nets. The records' sideways moves take 234 of the 325
derated horizontal tracks of a row channel (72%). Each channel end is
budgeted the same way. The south end of a pair channel takes 483 wires
against 572 tracks, the south end of a strip 468 against 963, and the north
ends take only the control wires. The sixteen records reach the south band as
8 x 234 = 1,872 wires for each pair. Without the sideband the records would
be 272 bits, and row 2 would need 2 x 272 = 544 wires in the pair channel
against 572 tracks, with almost no margin.

The strips are 20 um. The records of the outer column's rows 0 and 1 need 9.7
um of tracks, and the rest holds repeater rows. The width also keeps the
die's aspect well within 1.2.

The north band is 35 um. At each pair channel's line about 673 wires cross
horizontally from the pair's window register to its two bus copies, and as
many cross the die's middle from the walker to the two window registers.
They take 25 um of M4 and M6, and about 10 um of cell rows hold the link
register, skid, C, the walker and the window registers (about 5,500 flops).

The south band is 60 um. The final merge carries at least 1,088 wires across
its middle, 40 um of M4 and M6, and each pair-packer gathers its eight tiles'
records to its four slot multiplexers, about 930 wires across the pair's
middle. The cell rows of the selection and lane registers (2,176 flops) and of
the credit and hold logic take the rest.

The die, with a core margin of 1.08 um, is then

* width 2 x 1.08 + 2 x 20 + 4 x 79.65 + 3 x 11.88 = 396.4 um,
* height 2 x 1.08 + 35 + 4 x 79.65 + 3 x 11.88 + 60 = 451.4 um,

an aspect of 1.14. A global route of the top with tile abstracts must show no
overflow before this floorplan is accepted, and the run is recorded in runs/.

As built
~~~~~~~~

The first synthesis gave 10,563 cells for the tile, about half the estimate,
so the tile is 58.212 x 58.320 um and every count above that rests on a
79.65 um tile is too generous. The floorplan script derives the sizes from
the tile's abstract, the pin counts and the bands' cell area:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Item
     - Size
     - Derivation
   * - channels
     - 11.88 um
     - the widest multiple of two cell rows within 12 um
   * - array
     - 268.5 x 268.9 um
     - four tiles and three channels each way
   * - strips
     - 21.6 um
     - worst cut of a pair, 2 x 673 + 6 x 234 = 2,750 wires, against
       2 x 668 M7 tracks over the tiles and 1.5 channels, at 85% use
   * - north band
     - 46.98 um
     - 2 x 673 wires at a pair's axis, at 60% use of the horizontal tracks
   * - south band
     - 51.30 um
     - 4 x 234 + 1,088 / 2 = 1,480 wires, at 60% use
   * - die
     - 313.8 x 369.4 um
     - aspect 1.18, core margin 1.08 um

Over the smaller tile M7 has 909 tracks, 668 after the straps and a quarter's
derate, fewer than the 673 wires of one column's bus. The records of tile
rows 0 and 1 therefore leave sideways through repeaters, the outer columns'
into the strips and the inner columns' into the pair and centre channels. The
global router rounds each cell's tracks down after the derate, and M7 has
fewer than nine tracks a cell, so the global route is run with M7 derated by
0.2, which removes about 23% of its tracks. At a nominal 0.25 the route
overflows by about 25,000 tracks. The floorplan therefore rests on a derate
slightly below the quarter that the plan assumed, and detailed routing over
the tiles is the main risk (runs r09 to r14). A wider tile within the 1.2
aspect limit gives M7 more tracks but shortens nothing in the row channels
that the sideways records cross, and in one trial it overflowed more.

Supply
~~~~~~

The top's grid is a mesh on M8 and M9 with M7 straps down to the tiles' M6
supply pins and to the bands' rails. M7 straps take at most 6.5% of the M7
tracks over a tile, as counted above. The static drop limit of 3% per rail is
shared out as 1% inside a tile and 2% in the top, because the drops of the
two levels add.

Clock tree
~~~~~~~~~~

The clock enters at the north edge, runs as a trunk to the die's centre and
is distributed by a balanced H-tree through the channels to the sixteen tile
clock pins and to the bands. The planned insertion is 250 to 300 ps to a tile
pin and 150 to 200 ps inside the tile, against the limit of 595 ps at any
tile flop. The top's registers that exchange data with tiles are balanced to
the arrival at the tile flops (pin plus tile insertion), not to the tile
pins, so that hold at FF holds on the broadcast and the records. The port
registers (the link register, ``tri_ready``, the lane registers and the
credit return registers) are balanced to within 5% of the period of their
clock's mean arrival.

As built (runs r19 and r25): a root buffer and three BUFx12f trunk stages
run from the north clk pin down the centre channel, and the H-tree below
them halves the tile pins along the longer side of their bounding box at
each node, with every node standing in a channel. Each band has two taps, one for its clock gates and one for its
registers without a gate, fed from the root (north band) or from the
trunk's end (south band). The tree builder builds the tree below each tap
and each gate, with a skew bound of 20 ps so that it does not spend skew on
data paths. Each gate and each register tap is then delayed by BUFx2 cells
until its registers' mean arrival at SS meets the tile pins' mean arrival
plus the tile's own insertion of 157 ps.

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Run r19
     - Run r25
   * - mean arrival at the tile clock pins
     - 319.1 ps
     - 319.4 ps
   * - mark for the band registers (pins plus 157 ps)
     - 476.1 ps
     - 476.4 ps
   * - band branches after balancing (33 gates and two taps)
     - 466.9 to 502.8 ps mean arrival
     - 466.6 to 552.9 ps mean arrival
   * - delay buffers
     - 104
     - 123
   * - hold buffers (most on scan links)
     - 6,272
     - 10,127

A branch that the tree builder makes later than the mark cannot be pulled
back by delay buffers; in run r25 the lane registers' branches arrive up to
77 ps late.

The tile pins are not yet balanced among themselves: tile (3,3) is reached
at 268 ps, 51 ps before the mean, and single registers of a branch arrive up
to 40 ps after its mean. Both cost setup on the broadcast (see the record of
run r19 in runs/).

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
setup and 5% OCV. They are replaced by the figures of the first placed top.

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

Operand isolation sits on the broadcast. Each pair's window register loads
only when a tile of that pair is active, so the other pair's bus, which runs
the height of the array, stays still. Each tile's input register loads only
when its quad is in the box (``win_active``), and every operand input of the
tile is forced to zero while ``win_active`` is low, so that the tiles of an
active pair that take no window see no toggles behind their input pins. The
skid is written only on a stall.

SLVT is aimed at 10% of cells or less, well inside the limit of 25%, because
leakage counts in idle. The three power figures are judged at SS, the
targets' corner, and also reported at TT. A first estimate of the full and
partial loads is made on the first placed netlist, before the floorplan is
settled.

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

Idle power must be at most 15% of full-load power and partial-load power at
most 45%, both counted for the standard cells.

Credit link
-----------

The shader launch keeps a buffer of at least the ``CREDITS`` value (reset
value 8) for each lane and returns one ``lane_credit`` pulse for each quad it
has taken from that lane, at most one per lane per cycle, never more than it
has received. A lane never sends without a credit, so the buffer never
overflows. The shader launch empties its buffers while ``rst_n`` is low,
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
       during each reset and in the first cycle after it, ``CREDITS``
       reprogrammed to 4, then traffic
     - the reset outcomes, ``CREDITS`` writes refused once loaded, no
       overflow
   * - apb_reset
     - APB resets in mid-traffic, accesses during each reset and in the first
       cycle after it
     - traffic unchanged, the access outcomes
   * - apb
     - every register, with reads, writes, refused writes and unused
       addresses, and the counters against the stream
     - the register map

Both ``.hex`` files are generated by ``model/make_cases.py`` from
``tests/cases/edges.json``, which lists each directed primitive with the case
it covers. The first holds one primitive record per line in the order
offered. The second holds {``lane_valid[3:0]``, ``lane_data[1087:0]``} for each
group in the order sent, with idle lanes zero.
