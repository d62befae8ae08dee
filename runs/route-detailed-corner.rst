Detailed route stalled at the inner corner
==========================================

With the global route closed (see the global-route record), the first
detailed route ran from 50,070 violations after its first pass down to 6,313,
where the router stopped on its own after six rounds (5.5 minutes, 3.4 GB),
with 28 opens left. The flow then failed on them:

Excerpt 1 of ``tools/logs/route-detailed-corner.txt`` holds the log lines.

Binned over 23 um squares, 5,216 of the 6,285 listed violations lie in one
square, x = 161 to 184 um and y = 92 to 115 um. In 5 um squares the worst are
all between x = 160 and 175 um and y = 85 and 115 um: the mouth of the channel
between banks 1 and 3, just below the notch's corner, where the datapath also
sits. That box held 2,506 cells at 39% of its area, so it was short of tracks
for their pins rather than of room for the cells.

The 132 violations at the notch are between the candidate-link pins and the
notch obstruction, which stands 0.1 um off the notch's edges. No routing
setting reaches them, since the pins sit within the obstruction's spacing. They
need the pins or the obstruction moved in the floorplan.

The next run tried more room at the corner: the global-route hook padded every
cell in a box from 23 um west to 4 um east of the notch's corner and 40 um below
it with two free sites on each side, and legalized them before the global
route (3,135 cells, 342 um of movement, at most 1.2 um a cell). The cells had
room nearby, so their pins hardly spread, and the route came out worse:

Excerpt 2 of ``tools/logs/route-detailed-corner.txt`` holds the log lines.

===================================  ==============  ==============
figure                               no padding      padded corner
===================================  ==============  ==============
violations after the first pass      50,070          42,322
violations at the end                6,313           7,401
opens                                28              61
violations in the worst 23 um square 5,216           4,802
detailed route time                  5.5 min         5.0 min
===================================  ==============  ==============

The padding was taken out again. The corner needs fewer pins or more tracks,
which only the floorplan and the cell count can give: a taller strip between
the odd banks and the notch (30 um now), the east pair of odd banks nearer the
datapath, or the planned 50,000 cells in place of the 99,000 placed now.

The padding was replaced by two changes to the detailed route itself. The
router gets a time limit (20 minutes, in the tools' make include), under which
it starts again from its own wires while that still gains. That run went on
for eleven rounds and stopped at 8.5 minutes:

Excerpt 3 of ``tools/logs/route-detailed-corner.txt`` holds the log lines.

All six opens left were dead ends of one net (``_056788_``, near (158, 75) um).
The detailed-route hook (``flow/scripts/route_opens.tcl``) now reads the
router's report after the route, removes the wires of each net with an open or
a dead end, and routes again, up to three times.

===================================  ==============  ==============
figure                               one start       time limit
===================================  ==============  ==============
violations at the end                6,313           4,607
opens (dead ends)                    28              6 (one net)
detailed route time                  5.5 min         8.5 min
peak memory                          3.4 GB          3.5 GB
===================================  ==============  ==============

In the run with both changes the hook's three rounds each mended the open net
and broke another one at the corner, and the flow stopped again:

Excerpt 4 of ``tools/logs/route-detailed-corner.txt`` holds the log lines.

The detailed route then took 14.3 minutes and 3.8 GB. It does not close on this
floorplan, and no routing setting was found that gives the corner its tracks.
The time limit and the hook stay in the flow, since they cost nothing on a
route that closes.

