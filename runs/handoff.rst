Hand-off views of runs r25 and r18 (h1)
=======================================

The hand-off views were built by ``make handoff`` from the routed databases
of run r25 (top, ``8_ports``) and of the tile's layout of run r18, signed off
again in run r26 (``5_2_route``), and read back by ``make -j4 handoff-check``.
The databases, streams, views, stage keys and stamps were copied from the
layout folders of those runs. The tile's folder predates its ECO stage, so
its ``5_2_detail`` files were set to the routed files, which the ECO stage
passes on unchanged on this layout (run r26), and their stamps were written
by the flow's own stamp rule. With that, no stage of either level ran again,
and ``make handoff`` only wrote the views and ran the power check.

Parasitics
----------

The first extraction used the router's own extractor with the kit's via
resistances. Read back, the tile's setup at SS was 21.8 ps against the
sign-off's 28.1 ps. The nets of the worst path carried about 2% more
capacitance than in the sign-off's extraction (6.47 fF against 6.32 fF at the
first flop's output). The parasitics are now extracted with OpenROAD from the
DEF, with the kit's rules and via resistances, and that file equals the
sign-off's own extraction of the top byte for byte in size (228,604,614
bytes) and gives the tile's setup to within 0.01 ps.

Read-back
---------

Static timing in OpenSTA reads each level's netlist, SPEF and hand-off SDC of
each mode at SS and FF, the top with the tile's Liberty of the same corner.
The check judges the sign-off's setup at SS in ``func`` and its worst hold of
both modes at SS and at FF, within 2 ps, and only where the sign-off report
judged the same DEF (by its hash).

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Read back
     - Difference
   * - top setup, SS, func
     - -140.9 ps
     - -140.9 ps
     - 0.00 ps
   * - top hold, SS
     - -11.4 ps
     - -11.4 ps
     - 0.00 ps
   * - top hold, FF
     - -10.0 ps
     - -10.0 ps
     - 0.00 ps
   * - tile setup, SS, func
     - 28.1 ps
     - 28.1 ps
     - 0.00 ps
   * - tile hold, SS
     - 22.3 ps
     - 21.7 ps
     - -0.54 ps
   * - tile hold, FF
     - 11.2 ps
     - 11.2 ps
     - 0.00 ps

The other figures of each mode are printed as notes and are not judged:

.. code-block:: text

   note: rast_top setup_slack_func_FF: 210.3 ps read back, 248.1 ps in the sign-off, -37.71 ps
   note: rast_top setup_slack_shift_SS: 234.3 ps read back, 44.7 ps in the sign-off, +189.64 ps
   note: rast_top hold_slack_shift_SS: 0.2 ps read back, -11.4 ps in the sign-off, +11.60 ps
   note: rast_top hold_slack_shift_FF: 8.5 ps read back, -10.0 ps in the sign-off, +18.57 ps
   note: rast_tile setup_slack_func_FF: 243.7 ps read back, 261.2 ps in the sign-off, -17.51 ps
   note: rast_tile hold_slack_shift_SS: 26.2 ps read back, 22.3 ps in the sign-off, +3.96 ps

The tile's difference at FF is on the output ``scan_out[1]``. The sign-off
counts an output delay from a reference register, which earns the path the
reconvergence credit of the clock path that it shares with the launching
register, and a numeric output delay cannot carry it. The top's difference at
FF in ``func`` is on the crossing from ``u_apb.request_address[6]`` to
``u_regs.response_data[11]`` and was not traced. In ``shift``, OpenSTA found
no path into a scan input of the tile (``u_depth.base_s1[36]``), neither with
the hand-off SDC nor with the project's own shift SDC, while the sign-off's
worst shift hold ends there, so shift figures from OpenSTA are not used.

KLayout opened each LEF (with the kit's layer map) and stream and found equal
outlines (59.076 x 59.130 um and 316.440 x 372.600 um), the same pin names
(922 and 1,875) and the same pin shapes and labels on every layer.

The check was seen to fail on a damaged copy of the views
(``HANDOFF_DIR=build/handoff_damaged``), in which the tile's LEF lost the
pin ``quad_early`` and the top's functional SDC at SS had a clock period of
900 ps:

.. code-block:: text

   FAIL: rast_top setup_slack_func_SS: -183.9 ps read back, -140.9 ps in the sign-off, -43.00 ps, at most 2
   FAIL: rast_tile: 921 pins in the LEF, 922 in the stream, 0 only in the LEF, 1 only in the stream
   FAIL: rast_tile: layer 30 holds 564 pin shapes and 564 labels in the LEF, 565 and 565 in the stream
   make: *** [flow/handoff.mk:108: handoff-check] Error 1

Power
-----

The power check ran again on the routed netlists and gave the figures of run
r25: 35.707 mW full, 32.093 mW partial (89.9%, a miss) and 2.567 mW idle
(7.2%) at SS, and 43.167, 38.851 and 1.804 mW at TT, from the testbench runs
``full``, ``partial`` and ``idle``, seed 1.

Not done
--------

* The views were not read back at TT, and the shift figures are not judged.
* No LVS was run on the netlist with supply pins, and no simulation was run
  on it.
* The Liberty models were not compared with the netlist's timing.
* The sign-off reports used by the check were copied beside the build from
  the runs' own sign-off folders. The sign-off was not run again.

Views of the release's layout
-----------------------------

``make handoff`` and ``make -j4 handoff-check`` ran again in the clean
checkout of the release commit 7e082f5, after its ``make signoff``, on the
layout that this call rebuilt (that of run r40) and with its own sign-off
reports; both ended with exit status 0. Both levels read back within the
tolerance:

.. code-block:: text

   pass: rast_top setup_slack_func_SS: 17.2 ps read back, 17.2 ps in the sign-off, +0.00 ps, at most 2
   pass: rast_top hold_slack_SS: 16.3 ps read back, 16.4 ps in the sign-off, -0.14 ps, at most 2
   pass: rast_top hold_slack_FF: 14.5 ps read back, 14.5 ps in the sign-off, +0.00 ps, at most 2
   pass: rast_top: outline 317.304 x 372.600 um in the LEF, 317.304 x 372.600 um in the stream
   pass: rast_top: 1875 pins in the LEF, 1875 in the stream, 0 only in the LEF, 0 only in the stream
   power: full 35.816 mW, partial 34.906 mW (97.5%), idle 2.574 mW (7.2%) at SS

The notes not judged stay as before: setup at FF in ``func`` reads 19.8 ps
below the sign-off's, and the ``shift`` setup figures differ by up to 195 ps,
since OpenSTA finds no path into the scan inputs from the netlist.

Setup at FF in the release's views
----------------------------------

Read back from the release's views, the top's setup at FF in ``func`` was
238.2 ps against the sign-off's 258.0 ps, and the tile's 243.7 ps against
261.2 ps. Both worst paths end at an output (``lane_data[998]`` and
``scan_out[1]``), and the sign-off gives ``lane_data[998]`` 273.3 ps. The
difference is in the output delay alone:

.. code-block:: text

   hand-off SDC, FF   set_output_delay 237.8753 -clock [get_clocks {clk}] -max ... [get_ports {lane_data[998]}]
   clock arrival at u_issue.g_pair[0].u_window.win_bary[8]$_DFF_P_/CLK, 232.1247 early and 267.5640 late
   read back          -237.88  677.12   output external delay          238.20   slack (MET)
   reference pin      267.59 1210.59   clock network delay (propagated)
                      -470.00  712.59   output external delay          273.66   slack (MET)

The sign-off's constraints count each output budget from the clock arrival
at a reference register, and its timer takes the late arrival there for a
setup check and the early one for a hold check, with no reconvergence
credit on this path. The view had taken the early arrival for an output's
setup and the late one for its hold, so its output paths lost the whole
spread of the reference register's arrival (35.4 ps at FF on the core
clock, 62.2 ps at SS). The integration notes gave a reconvergence credit as
the cause, which was wrong. Extraction and the tile's model play no part:
with the reference pins written out, the same netlist, parasitics and tile
Liberty give the sign-off's figures.

For an output, the sign-off's reading counts the outside register's clock
as late for setup and early for hold, which is the optimistic side. The
router's timer reads the same constraints with the early arrival and its
reconvergence credit (241.2 ps at ``lane_data[998]`` in the flat check). The
view now follows the sign-off, because its purpose is to give the chip team
the timing that the block was signed off with, and the integration notes
state the convention. Taken the other way, the outputs would still meet:
their worst sign-off slacks (144.7 ps of setup and 76.8 ps of hold at SS,
273.3 and 47.1 ps at FF) exceed the spread at each corner.

.. list-table::
   :header-rows: 1

   * - Setup at FF, func (ps)
     - Sign-off
     - Release view
     - Fixed view
   * - top, worst
     - 258.0
     - 238.2
     - 258.0
   * - top, ``lane_data[998]``
     - 273.3
     - 238.2
     - 273.7
   * - tile, worst
     - 261.2
     - 243.7
     - 261.3

The APB to core crossing that the views of run r25 read back 37.7 ps below
the sign-off reads the same as the sign-off on the release's layout, in
both views (417.2 ps at ``u_regs.response_data[24]``, under a bound that
ignores clock latency and holds no port delay). It was not looked into
further.

Shift timing of the views
-------------------------

In ``shift`` OpenSTA found no path into the scan inputs of the flops
behind a clock gate, on the tile and on the top, with the hand-off SDC:

.. code-block:: text

   report_checks -to u_depth.base_s1[36]$_SDFF_PP0_/SI     No paths found.
   report_arrival u_edge2.emin_s2[38]$_DFF_P_/CLK           (clk v) r ---:--- f 5138.68:5172.07
   report_edges -from u_cg_root.u_icg/CLK
     CLK -> GCLK combinational   Disabled by constant   ^ -> ^ 27.34:31.44   v -> v 27.45:31.45
     CLK -> GCLK combinational   Condition: ENA+(!ENA*SE)   v -> v 27.45:31.45

The kit's clock gate has default arcs from ``CLK`` to ``GCLK`` for both
edges and a falling arc conditioned on ``ENA + !ENA * SE``. The shift SDC
holds ``test_mode``, which drives the gates' ``SE``, at 1, so the condition
is true, and OpenSTA then disables the default arcs. Only the falling clock
edge passes the gate. The flops behind it (99.4% of the flops, by the
gated-flops check) launch and capture nothing on the rising edge, and the
only paths left were those of the ungated flops and of the gate enables.
The sign-off times the gates' default arcs and the router's timer kept
them, so neither showed this. Clock definitions and the input delays on
``scan_in`` and ``scan_en`` were not the cause.

On the tile ``test_mode`` reaches the ``SE`` pins of five clock gates and
nothing else. On the top it reaches 35 gates, the sixteen tiles'
``test_mode`` pins and the bypass gates of the two reset synchronizers (two
AND2 and two OA21 inputs). The hand-off SDC of ``shift`` now puts the
constant on those other loads instead of the port, leaves the gates' test
enables free and declares the paths from ``test_mode`` to them false, since
the port holds still during shift. A gate passes the clock either way. The
``func`` SDC is unchanged. The read-back now judges every setup and hold
figure of both modes at SS and FF.

.. code-block:: text

   u_depth.base_s1[36]/SI (tile)   max from u_edge2.emin_s2[38]: 9821.55 ps, sign-off 9821.55 ps
   u_walker.edge_b[31]/SI (top)    min from u_cull.primitive_data[52]: 36.84 ps, sign-off 36.84 ps
   u_packer.g_lane[3].data[174]/SI max from scan_in[0]: 6587.10 ps, sign-off 6586.89 ps

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Sign-off
     - Release view
     - Fixed view
   * - top setup, SS, shift
     - 57.5
     - 252.7
     - 57.5
   * - top setup, FF, shift
     - 417.2
     - 556.5
     - 417.2
   * - top hold, SS, shift
     - 16.4
     - 16.3
     - 16.3
   * - top hold, FF, shift
     - 14.5
     - 19.2
     - 14.5
   * - tile setup, SS, shift
     - 6576.6
     - 6576.2
     - 6576.2
   * - tile hold, SS, shift
     - 22.3
     - 26.2
     - 21.7
   * - tile hold, FF, shift
     - 11.2
     - 15.2
     - 11.2

``make handoff`` and ``make -j4 handoff-check`` ran on a copy of the release
build with both fixes, and the check passed at both levels (every figure
within 0.54 ps). On the release's views the same check fails:

.. code-block:: text

   FAIL: rast_top setup_slack_func_FF: 238.2 ps read back, 258.0 ps in the sign-off, -19.81 ps, at most 2
   FAIL: rast_top setup_slack_shift_SS: 252.7 ps read back, 57.5 ps in the sign-off, +195.21 ps, at most 2
   FAIL: rast_top setup_slack_shift_FF: 556.5 ps read back, 417.2 ps in the sign-off, +139.29 ps, at most 2
   FAIL: rast_top hold_slack_shift_FF: 19.2 ps read back, 14.5 ps in the sign-off, +4.68 ps, at most 2
   FAIL: rast_tile hold_slack_shift_SS: 26.2 ps read back, 22.3 ps in the sign-off, +3.96 ps, at most 2

The tile's hold at SS stays 0.54 ps below the sign-off's in both modes, at
``u_edge0.e_s1[9]`` from ``win_e0[9]``, and was not traced. The project's
own ``shift`` constraints, read in OpenSTA with the kit's Liberty, lose the
gated flops in the same way; the sign-off and the router's timer do not, so
they were left as they are. The views were not read back at TT, and the
sign-off was not run again.

Views of run r88
----------------

``make -j4 handoff`` and ``make -j4 handoff-check`` ran on the layout of run
r88 (the top of run r85 and the tile of run r49t) after its sign-off, and
the check passed at both levels. The check now also requires, in the
``shift`` views, that every scan input (``*/SI``) ends a setup and a hold
path. The tile's views pass it with 1,896 of 1,896 scan inputs. With
``test_mode`` held at the port in a copy of the tile's shift constraints,
2 of 1,896 end a path and the check exits 1, which is the failure that the
case of the clock gates' test enables would give. The read-back figures of
this run were not kept in the repository.
