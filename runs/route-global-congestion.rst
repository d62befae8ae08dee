Global route short of tracks at the odd banks
=============================================

The first global route of the clock-tree database failed after its thirty
extra rounds, with the platform's reserve of 25% of the tracks on every layer
(M2 to M7):

Excerpt 1 of ``tools/logs/route-global-congestion.txt`` holds the log lines.

Binned over 23 um squares, the congestion report's 12,382 entries all lie in
the bottom band between x = 138 and 276 um, around the channel of banks 1 and 3
and over bank 3. Four fifths of them are horizontal. The east pair of odd banks
(5 and 7) sends about 2,300 nets west to the datapath at the inner corner. At
x = 212 um that traffic has the 30 um strip above the band on M2, M4 and M6, and
bank 3 below it, which leaves M6 as the only horizontal layer. The notch closes
everything above y = 115 um.

Three trial global routes on the same database, each in its own session,
compared the reserve:

==========================  ==============================  ==========================
reserve (M2 to M7)          after 30 rounds                 worst spot for detailed
                                                            routing
==========================  ==============================  ==========================
0.25 (platform)             81 edges short of tracks, fail  146%
0.15 on M2 and M3, 0.05     967 tracks over the reserve,    136%
above                       none over the tracks
0.10                        979 tracks over the reserve     132%
0.0                         none                            135%
==========================  ==============================  ==========================

The global route now counts every track (``flow/scripts/grt_setup.tcl``, the
global-route hook), and the hot spots are left to the detailed router. With it
the flow's global route ended without overflow on every layer, before and
after its repair:

Excerpt 2 of ``tools/logs/route-global-congestion.txt`` holds the log lines.

The cause itself is in the floorplan and the cell count: the east pair's
wiring has one horizontal layer over bank 3, and the placed netlist is about
twice the planned 50,000 cells. The floorplan and placement were kept as they
are for this run. A wider strip between the odd banks and the notch, or the
east pair moved nearer the corner, would give the cut its tracks back.

Total global-route wire length was 1,661,642 um before repair. On global
routes setup fell from +14.5 ps after the tree to -126.3 ps (TNS -23,727 ps,
912 ends), and hold to -33.6 ps at the hash banks' write data. The repair ended
at +19.6 ps of setup with 3,238 more hold buffers and SLVT at 16.6%.
