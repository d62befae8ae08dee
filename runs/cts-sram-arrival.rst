SRAM clocks attached by arrival
===============================

On the first freeze's routed layout the SRAM clock pins arrived 279 to 389 ps
after the edge and the registers at 130 to 262 ps, because each pin joined the
leaf whose driver stood nearest. Banks 0 and 2 found no leaf within 86 and
46 um. A late SRAM clock adds hold time at every address and write-data pin
(the macros ask for 50 ps) and takes the same time from the read paths. That
layout carried about 5,800 hold delay cells and kept 2.3 ps of hold at FF.

``flow/scripts/post_cts.tcl`` now gives each SRAM clock pin a branch of its own
after the tree is built: a buffer beside the pin, one beside the tap's driver
where it stands farther than 20 um, and a repeater halfway on a way longer than
200 um. It tries the taps whose rough arrival lies nearest the aim, times each
branch with the placement estimate and keeps the one that lands within 5 ps of
the aim with the least delay of its own. The aim is 10 ps ahead of the mean
arrival of the registers that drive the macro's inputs, inside a window of 0 to
30 ps ahead, and the stage stops if a pin falls outside that window. The hold
repair aims at 14 ps, because with 10 ps the routed flow read 5.7 ps and
sign-off 2.3 ps.

The first larger outline (403.2 x 268.8 um) left window bank 0 5.9 ps late
with BUFx8 branches and taps within 300 um. BUFx12f branches and taps up to
500 um away brought every pin 8 to 14 ps ahead after the tree.

First freeze's RTL and outline, platform RC values (``signoff run ... --only
slack,electrical,clocks``, all three pass):

==========================  ===================  ===================
figure                      nearest leaf         by arrival
==========================  ===================  ===================
setup, func SS              +43.0 ps             +19.0 ps
hold, func FF               +2.3 ps              +11.1 ps
==========================  ===================  ===================

Changed RTL on the 403.2 x 268.8 um outline, fitted RC table, the flow's own
final report (``make final``, 6_final_report.txt):

============  ============  ===============  =============  ===========
SRAM pin      arrival       to input regs    input hold     read setup
============  ============  ===============  =============  ===========
hash 0 wclk   258.6 ps      20.4 ps ahead    23.3 ps        none
hash 0 rclk   260.6 ps      17.6 ps ahead    21.4 ps        526.4 ps
hash 1 wclk   262.1 ps      16.5 ps ahead    24.1 ps        none
hash 1 rclk   260.9 ps      17.2 ps ahead    21.4 ps        517.9 ps
window 0      252.8 ps      30.9 ps ahead    75.0 ps        90.9 ps
window 1      275.2 ps      8.5 ps ahead     14.6 ps        173.6 ps
window 2      273.1 ps      10.6 ps ahead    61.9 ps        61.5 ps
window 3      269.8 ps      13.9 ps ahead    23.2 ps        177.8 ps
window 4      265.8 ps      17.9 ps ahead    61.0 ps        154.7 ps
window 5      267.6 ps      16.1 ps ahead    39.9 ps        189.7 ps
window 6      261.9 ps      21.8 ps ahead    51.8 ps        166.6 ps
window 7      270.0 ps      13.8 ps ahead    33.0 ps        179.7 ps
============  ============  ===============  =============  ===========

The routed layout read the pins 0 to 14 ps earlier than the tree stage aimed,
and window bank 0 ended 0.9 ps outside the 30 ps window. The window macros'
input pins need no hold buffer any more, but the whole block now carries
10,211 hold buffers and 12,168 delay cells in all (against about 5,800 on the
first freeze), most of them on register-to-register paths of the larger
changed netlist under the 14 ps hold target. Hold at FF in the flow's final
report is +8.7 ps; sign-off's figure is in the sign-off run record.

Not checked: the arrival of each pin at TT, and whether a smaller hold target
would keep 6 ps at sign-off with fewer delay cells.
