Release 1.2
===========

Release 1.2 is to be the first release signed off at the peak load. This
record holds the history since release 1.1, the figures recorded for the
release's layout, and, once made, the release call.

History since release 1.1
-------------------------

Release 1.1 (commit d534729, release 1.1 record) was signed off with its
power and static drop taken at full load, the large-triangle stream, which
covers every quad of every window but issues one window in four cycles.

*Peak load as the workload (runs r103 to r106).* The locked testbench now
holds a peak load, one primitive of four quads in every cycle, in three
shapes, and the peak run over its load window is the sign-off's power
workload at both levels: the row in the tile, and at the top the shape that
drops more on its grid. From then on the signed-off static drop is the one
at peak load, and the full-load drop is only a figure. On release 1.1's
layout with the clock tree stage that no longer rebuilds logic (runs r95 to
r98), the tile passed whole at its peak (8.665 mW, drop 0.33%, run r103),
and the top failed only the drop: 6.63% on ``VDD`` and 6.04% on ``VSS`` with
the row and every tile counted at its own peak (run r105), against a share
of 2%, worst at the walker's feed taps in the north band.

*The third grid (runs r107 to r122).* Two grids drawn by strap pitch met the
share or came near it but cost the ECO's tracks (runs r94 and r99). The
third attempt lowered the current per rail first: the cells that switch with
every window in every second row, the records' repeaters below the gaps
spread, M8 every 5.4 um and two M7 stubs of each net per span over the tile
columns in both bands. It brought the top to 1.817% and 1.746% with the row
(run r121), but its flow did not close three draws: the final grid's draw
left a rebuilt cell in the centre channel (run r120) and a seed draw of the
north band's grid missed the sign-off's setup by 3.0 ps (run r118).

*Closure (runs r123 to r135).* The rebuilt cell had landed by its inputs'
repeaters outside every band and so joined no fence; every cell that a
repair creates now joins its band's fence, and the stages stop if one
stands outside (K1). The timer gap lay in the router's extraction, which
gave the channels' long nets less wire delay than the sign-off's; the flow
now extracts as the sign-off does, and its timer reads within 0.33 ps of
the sign-off's setup (K2). Three draws of that flow pass the sign-off's
slack, electrical and drop items, and the flow's draw is the release's
layout (run record of runs r123 to r135).
