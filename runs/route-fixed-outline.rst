Detailed route closed on the fixed outline
==========================================

The outline grew from 345 x 230 um to 382.8 x 255.2 um, where cell, tap and
macro area on the frozen netlist comes to 51.8% of the L-shaped core after
placement. The strip between the odd banks and the notch is now 41 um tall in
place of 30 um, and the odd group reaches 23 um into the left leg in place of
40 um. Each run below went from placement to detailed route with everything
else as in the previous row, at 8 threads except where noted.

First route on the new outline
------------------------------

With the placement density at 0.60 the global route had no overflow, but
detailed routing stopped at 1,186 violations. Binned over 10 um squares they
fell in three groups:

===============================================  ==========  ====================================
place                                            violations  cause
===============================================  ==========  ====================================
x 180 to 190 um, y 180 to 254 um                 691         the hash macros' pins, 0.024 um from
                                                             their own M4 supply rails
x 190 to 200 um, y 120 to 131 um                 122         candidate pins on the notch's south
                                                             edge, off the M5 tracks
y 0 to 15 um, x 160 to 210 um                    307         nets from the channel of banks 1
                                                             and 3 to the south-west, over bank 1
===============================================  ==========  ====================================

The router also counted 66 violations between candidate pins and the notch:

::

   [WARNING DRT-9950] 66 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: cand_data[0]). No wire mends them.

The notch counts as wide metal, which needs 0.072 um of space, and the pins
then stood 0.06 um inside it. The hash macro's view obstructs M4 only from
0.1 um inside its pin edge, while its supply rails start at 0.048 um, so the
router landed vias and line ends in the strip between pin and rail. At the
bottom, the placer had packed logic of the banks 1 and 3 channel to 60%
density against the south edge, and its nets to the south-west crossed bank 1
on M6, the only horizontal layer over the macro (136% of capacity near
(179, 9) um at global route).

Fixes, in one run
-----------------

- Placement density 0.45 in place of 0.60. A run with only this change
  (4 threads) ended at 981 violations with none left in the bottom strip.
- The candidate pins stand 0.1 um inside the notch, centred on the M4 and M5
  tracks.
- The layout reads a copy of the hash macro's view whose M4 obstruction starts
  at the pin edge, as the window macro's view does. The copy is written by
  ``flow/platform/make_tech.py`` and named under ``[[macro]]`` for sign-off.

That run ended with 7 violations. Four were between banks 3 and 5, which stood
0.014 um apart, and three were wires on the first pin of a stacked macro,
0.048 um above the obstruction of the macro below. Macros that meet now keep a
gap of 0.48 um (a multiple of the M4 pitch), and the next run routed with no
violation.

======================================  ============  ============  ============
figure                                  density 0.60  density 0.45  density 0.45,
                                        first route   all fixes     all fixes and
                                                                    macro gaps
======================================  ============  ============  ============
violations after detailed route         1,186         7             0
setup WNS, slow, extracted (ps)         not extracted not kept      +38.8
hold WNS, fast, extracted (ps)          not extracted not kept      +8.6
cells                                   99,403 at     not kept      103,048
                                        the tree
======================================  ============  ============  ============

A run at density 0.60 with all the fixes (4 threads) also routed with no
violation, at +11.4 ps of setup and +2.5 ps of hold and 100,767 cells. The
flow keeps 0.45 for the larger setup and hold margins.

Hold buffers over the slew limit
--------------------------------

The whole sign-off run on the clean route (see the sign-off record) failed
the slew limit at 25 hold buffers, 0.387 to 0.399 ns against 0.32 ns, each
driving the four way copies of one write-data bit of a hash bank (about
22 fF). The flow's hold repair runs after its design repair. The global-route
hook now repairs slew with a 25% margin and then hold, twice, so that the last
delay cells stand ahead of the larger ones on light loads. It also puts back a
buffer on any port that lost its own to the repair (``new_tvalid``) and adds
one on each scan output. With one round of the two repairs, the route stayed
clean but hold at the fast corner fell to -12.1 ps at the same pins, because
the upsized cells were faster.

Not checked in these runs: the sign-off decks, which ran only on the layout
with the macro gaps (see the sign-off record).
