Static drop at the hash macros
==============================

Question
--------

Sign-off's IR check on the layout of commit 89d667e (``make signoff`` on
d19f9e3) read 2.60% of drop on VDD, against 1.33% on release 1.0's layout
(outline 412.8 x 275.2 um). Both worst nodes were the upper hash macro, and
the standard cells around it stood at about 1.2%.

Cause
-----

The hash macros stand flush against the notch's west edge, so their place
follows the outline: x = 196.884 um on the 412.8 um outline and x = 199.908
um on the 418.8 um one (8.36 um wide). The power grid's M7 pairs stand every
10.8 um at a fixed offset of 2.0 um from the core's edge, a VSS strap on the
offset and its VDD strap 0.864 um east of it. On the 412.8 um outline the VDD
strap at x = 198.344 um lay 1.46 um inside the macros; on the 418.8 um
outline it lay 1.56 um west of them, and the next pair, at x = 208.28 um,
falls past the upper leg's core edge (208.278 um). The macros' current then
reached M7 only along the M6 straps. The window macros, 33.25 um wide, always
have three pairs over them.

Change
------

``flow/scripts/pdn.tcl`` (commit f39b7c2) takes the M7 pairs' offset from
the hash macros' west edge, so that the VSS strap lies 1.5 um inside it and
the VDD strap 2.364 um inside it: offset 5.928 um on this outline, with
straps at x = 201.408 and 202.272 um. The floorplan's own check and the
macro places are unchanged.

Floorplan trial
---------------

Before the whole flow, the drop of the two floorplans was compared with only
the ten macros drawing power (8 mW each, as sign-off's power figures give
them), the grid fed over its M9 pins, and the layer resistances of sign-off's
IR check (a script in the router's own drop analysis, not committed):

===============================  ==================  =====================
floorplan                        worst node          drop on VDD
===============================  ==================  =====================
M7 offset 2.0 um (commit 75b8f39)  upper hash macro    26.9 mV (3.85%)
M7 offset from the macros        upper hash macro    16.3 mV (2.33%)
===============================  ==================  =====================

The window macros' nodes stood at 1.7 to 2.8 mV in both. This trial is a
comparison only: with every cell drawing power and the sources that sign-off
uses, the figures differ.

Sign-off
--------

Sign-off's IR check on the final layout of this floorplan (``make signoff``
on commit f2f26d2, layout of f39b7c2 with the ECO of 94a6026) reads:

===========  =============================  =============================
rail         layout of 89d667e              this layout
===========  =============================  =============================
VDD          2.60% (18.2 mV), hash bank 1   1.12% (7.8 mV), hash bank 1
VSS          1.29% (9.0 mV), hash banks     1.29% (9.1 mV), hash banks
===========  =============================  =============================

The VSS drop at the hash macros does not follow the M7 straps. It read 1.61%
on release 1.0's layout, where the VSS strap lay 0.6 um inside the macros,
1.29% on the layout of 89d667e, where it lay 2.4 um west of them, and 1.29%
now, with both straps over them. Its cause was not examined, and it stands
within the 3% limit.
