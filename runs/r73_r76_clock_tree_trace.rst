Clock tree growth between runs r73 and r76 (r80t to r83t)
==========================================================

In run r76 every walker feed buffer of the column heads is a BUFx6f instead
of the BUFx4f of run r73, and the root's output net has another name. The
RTL, the constraints, the synthesis, the tile and the clock tree stage are
the same at commits 1e04354 and 1d10e4a. The ECO may take a third round
since commit 27e4aa6, and both runs needed two. The BUFx6f feed buffers take
8 rows above the column heads instead of 7, so global placement draws a new
layout of the whole top.

Both tops were built again from the same tile and synthesized netlist: r73 at
commit 1e04354 through the port buffers, and r76 at commit 1d10e4a (the
current flow, with the renamed net). Each gives its recorded figures: setup
+5.6 and +6.7 ps after the ECO, r76 routed at -81.4 ps before it. The power
check and its split by unit were run again on both routed tops, and the
insertion check on both. The draws with seeds 2 and 3 of each configuration
(r74, r75, r77 and r78) were built again through the clock tree stage.

How the tree is counted
-----------------------

The power split puts a cell into its clock tree unit by name: the root,
trunk, H-tree and band taps of the clock tree stage, the delay buffers in
front of the gates and taps, the tree builder's buffers and the clock gates.
It reads the routed top after the port buffers (``8_ports``), so 784 and
1,105 are counts of the final routed top. A count by the same names with a
query of the layout databases (not kept in the project) gives the same two
figures on the clock tree stage's database, so neither the ECO nor the port
buffers add a cell to the unit. The buffers of those two stages have names
of their own and count as repair buffers.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Routed top, SS
     - r73
     - r76
   * - clock tree unit, cells (power split)
     - 784
     - 1,105
   * - tree builder's buffers
     - 626
     - 967
   * - delay buffers (BUFx2) in front of gates and taps
     - 95
     - 75
   * - hand-placed root, trunk, H-tree and taps, and clock gates
     - 27 and 36
     - 27 and 36
   * - clock tree at full load
     - 2.574 mW
     - 3.097 mW
   * - repair buffers, cells and full load
     - 22,994, 4.702 mW
     - 24,949, 5.161 mW
   * - hold buffers on the routed top, of them added at the clock tree stage
       and in the ECO
     - 10,743, 9,226 and 1,509
     - 12,302, 7,851 and 4,445
   * - full load, partial load, idle load
     - 35.225, 29.171, 2.413 mW
     - 36.282, 30.204, 2.469 mW
   * - mean arrival at the tile clock pins, estimated wires
     - 319.4 ps
     - 319.0 ps
   * - balanced branches, mean arrival, estimated wires
     - 467.2 to 563.7 ps
     - 466.3 to 545.3 ps
   * - latest tile flop, routed (insertion check)
     - 439.3 ps
     - 437.4 ps

The split's lines for the clock tree unit, at SS::

        unit                                cells      full   partial      idle partial/full   pJ/primitive
   r73  clock tree (buffers and gates)        784     2.574     2.048     0.873        79.6%           3.89
   r76  clock tree (buffers and gates)       1105     3.097     2.416     0.906        78.0%           4.59

Where the cells were added
--------------------------

The unit grew by 321 cells, with 341 more tree builder's buffers and 20
fewer delay buffers. All but two of the added buffers are below the clock gates,
and those two below the south band's taps. The hand-placed tree to the
sixteen tile clock pins did not change.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - Trees below the gates (flops)
     - Added
     - r73 buffers, levels, latency
     - r76 buffers, levels, latency
   * - column heads 0 to 3 (673 each)
     - 133
     - 110, 3 to 5, 108 to 156 ps
     - 243, 3 to 7, 124 to 178 ps
   * - packer slots, lanes and group (3,005)
     - 66
     - 191, 3 to 4, 108 to 187 ps
     - 257, 3 to 5, 130 to 183 ps
   * - walker (1,020)
     - 60
     - 83, 3 to 5, 130 to 162 ps
     - 143, 5 to 6, 158 to 195 ps
   * - configuration counters and response (194)
     - 39
     - 13, 1 to 3, 55 to 105 ps
     - 52, 2 to 4, 67 to 124 ps
   * - skid slots (about 672 each)
     - 30
     - 142, 4 to 5, 153 to 168 ps
     - 172, 5 to 6, 177 to 201 ps
   * - sideband, APB and band taps
     - 13
     - 87
     - 100

The north band holds 628 builder's buffers against 376, most of the 252 added
over tile columns 0, 2 and 3 (72, 61 and 69) and in the channels and strip
beside them. The south band holds 331 against 247, added over columns 0 and 3
and in the strips, and the APB band 8 against 3. The latency in the table is
the builder's own, from the gate's output. The head flops and their gates
stand within 2 um of the same places in both layouts. The skid's, walker's
and packer's registers spread wider in r76 (the skid's span 222 um of the
band's width against 173 um).

The leaves of the grown trees drive fewer flops. Under the head gates of
columns 0, 2 and 3, 52 leaves of 10 to 15 flops each replace 22 leaves of
about 30, and under counter 0's gate seven leaves of four or five flops
replace one leaf of 32. Over the 39 trees, the median of the largest slew at a
register is 22.0 ps in r76 against 32.5 ps in r73, near the builder's aim of
37.5 ps. The builder's own latency grew by up to 68 ps, so the balance needed
20 fewer delay buffers. That latency costs far more cells than the balance
would. A BUFx2 in front of a gate adds about 25 ps (six of them took r73's head of column 0 from 344.9 to 487.7 ps),
while the tree of the same head in r76 gained 68 ps with 43 more buffers.

Placement draws
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 14 14 14

   * - Draw
     - Feed cell
     - Placed WNS, TNS and failing ends
     - Builder's buffers
     - Delay buffers
     - Unit cells
   * - r73
     - BUFx4f
     - -49.0 ps, -143.0 ps, 9
     - 626
     - 95
     - 784
   * - r74, seed 2
     - BUFx4f
     - -31.0 ps, -317.7 ps, 40
     - 664
     - 94
     - 821
   * - r75, seed 3
     - BUFx4f
     - -38.9 ps, -344.8 ps, 22
     - 607
     - 90
     - 760
   * - r76
     - BUFx6f
     - -58.2 ps, -816.6 ps, 41
     - 967
     - 75
     - 1,105
   * - r77, seed 2
     - BUFx6f
     - -21.7 ps, -38.9 ps, 5
     - 628
     - 107
     - 798
   * - r78, seed 3
     - BUFx6f
     - -44.0 ps, -302.6 ps, 18
     - 604
     - 92
     - 759

The placed figures are those of the placement's last repair, on ideal
clocks. The counts of r74, r75, r77 and r78 are taken at the clock tree
stage. The recorded clock tree figures of r76 and r77 (-53.4 and -21.1 ps)
came out again.

Cause
-----

The tree builder times the data paths while it builds. On the same two
placements, with a scratch copy of the clock tree stage that builds without
looking at the data paths, it makes 621 buffers for r73's placement and 626
for r76's (runs r82t and r83t). With only its waits for hold turned off, which
let a tree end later so that paths into a later tree need fewer hold cells,
it makes 621 and 898 (runs r80t and r81t). Timing thus adds 5 buffers on
r73's placement and 341 on r76's. About 70 of these are waits, mostly on the
heads of columns 0 and 3, and the rest are the lighter leaves. The wider
spread of the front end's registers adds no buffer when timing is left out.

The BUFx6f feed buffers are not the cause by themselves. The other two draws
with them have 798 and 759 cells, and the three draws with BUFx4f 760 to 821.
The feed buffers moved the placement into a new draw, and in that draw the
builder's timing built the deeper trees. r76's placement left the largest
setup deficit of the six draws on ideal clocks, but it was not shown that
this is what the builder responds to.

The lighter tree did not save hold buffers on the routed top. At the clock
tree stage r76 added 7,851 hold buffers, against 9,930 with the builder blind
to data paths. The ECO's first round then started at a hold slack of -5.6 ps
(r73: +3.9 ps) and added 4,445 hold buffers against r73's 1,509. Of the 1,955
more repair buffers on r76's routed top, 1,559 are hold buffers, and the
split does not part the unit's rise from 4.70 to 5.16 mW among them. Why the
routed hold of r76 was worse was not traced.

The tree builder's lines for the head gates, counter 0 and the walker in
these runs are kept in tools/.

Counting a routed draw
----------------------

The clock tree's cells and power of any routed top come from the power split
in a worktree whose ``build/rast_top`` holds that draw's ``8_ports.v`` and
``8_ports.spef``, and ``build/rast_tile`` the routed tile::

   make check-power-rast_top
   make report-power-units-rast_top

The first line of the split gives the clock tree's cells and its power at
full, partial and idle load, at SS and TT. The partial-load target is open
(signoff/pending), so the first target ends with an error once its figures
are printed, and the second still runs on its dumps. A draw built with
``TOP`` pointed at another folder is read after its two files are copied
into ``build/rast_top``. The sessions' thread count is set in tools/.

Not checked
-----------

The rule inside the tree builder that chose the lighter leaves was not found.
The draws with seeds 2 and 3 were not routed again, so their counts on the
routed top rest on the ECO adding no cell to the unit, as in r73 and r76.
Their power was not measured. No fix was tried, since the scratch runs only
trace the cause and the flow scripts are unchanged, and the sign-off was not
run on any of these layouts.
