Floorplan check on a rotated macro
==================================

The floorplan check (``scripts/check_floorplan.py``) was run on a copy of the
placed DEF in which window bank 3 was turned from R0 (``N``) to R180 (``S``),
an orientation that the plan does not allow because its pins would leave the
vertical edge facing the channel. The check failed on that item alone and
returned 1:

::

   PASS  keep-outs        0 cells within 2 x 2 um of a macro, 0 macro overlaps
   FAIL  macros           10 macros, R0 and MY only, pins facing the channels; u_window.g_bank[3].u_bank.u_macro is S
   PASS  pin sides        467 signal pins by the plan
   check_floorplan: failed: macros

On the unchanged DEF every item passed. Its first run on the placed layout had
also failed, on the scan chains, because the check did not follow the chains
through the buffers that placement puts at the ports and on long shift nets.
The check now follows every single-input cell between a flop's QN and the next
SI, and the chains were then found whole:

===========================  ======================  ======================
item                         first run               after the fix
===========================  ======================  ======================
scan chains found            0 of 8                  8 of 8
chain lengths                none                    6 x 2,437, 2,434 and 88
scan flops left out          17,015                  0
===========================  ======================  ======================

No other bad input was tried; the notch, keep-out and pin-side items have been
seen to pass only.
