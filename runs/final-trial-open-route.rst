Final steps on a route that did not close
=========================================

The route does not close on this floorplan (see the detailed-route record), so
``make final`` has no routed database to start from. To try the final steps
once, a scratch run outside the Makefile repeated the global and detailed
route with the same settings, but saved the routed database in place of the
open-net rounds. It then ran the flow's fill, final report and GDS merge, the
same steps that ``make final`` calls.

The detailed route ended as before, at 4,607 violations with one net open, in
7.5 minutes. Its wiring:

===============  ==============
layer            wire (um)
===============  ==============
M2               172,870
M3               298,290
M4               266,797
M5               242,545
M6               263,978
M7               115,778
M8 and M9        0
total            1,360,261
vias             1,411,433
===============  ==============

Filler placement, the final DEF, ODB and netlist were written. The extraction
in the final report then refused the layout, so the report stopped before the
supply-drop analysis and no timing after routing exists:

Excerpt 1 of ``tools/logs/final-trial-open-route.txt`` holds the log lines.

The GDS merge from that DEF ran in 14 s and 1.1 GB, with the SRAM views left
empty by the flow's empty-cell setting:

::

   [WARNING] LEF Cell 'fakeram7_256x256' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

ASAP7's layer map writes pins on datatype 251, so no pin copy to another
datatype was needed. The M8 and M9 resistance of the final hook was not
reached, since the extraction stopped first. DEF, GDS and netlist of this run
stand under build/ only and are not a result: the layout has 1,416 shorts.

The sign-off groups slack, electrical and clocks were run once on that DEF and
GDS, from a copy of the configuration under build/ with ``def`` and ``gds`` in
``[files]``. Its own extraction read the layout, so these are the only timing
figures after routing, on wires that still break the rules:

===========================  ==============  ==============  ==============
functional mode              SS              FF              TT
===========================  ==============  ==============  ==============
worst setup slack            +5.2 ps         +218.0 ps       +166.0 ps
worst hold slack             +9.0 ps         +6.1 ps         +7.2 ps
===========================  ==============  ==============  ==============

Slack passed all 36 items of its own (the one failure is a pending row that no
longer has anything under it). Electrical failed the slew limit at 11 pins,
the worst two being hold buffers:

::

   fail slew/func/SS: 11 pins over; worst hold29930/Y 0.4049 ns (at most 0.32), hold29927/Y 0.4022 ns

The clocks group had not finished after 25 minutes and was stopped by the
run's time limit, so clock slew and the port-register skew were not judged.

