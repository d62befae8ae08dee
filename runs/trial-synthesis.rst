Trial synthesis and the hash lane count
=======================================

The first synthesis of the whole RTL at 0.909 ns, with eight hash lanes, gave
103,313 cells, 17,143 of them registers, and 37,003 um2 with the macros, and
its layout estimate missed the clock by 12 ps (log lines in
``tools/logs/synthesis-trials.txt``). That is twice the planned 50,000 cells. By unit the parser (44,000 cells alone), the
copy engine and window (34,000) and the match finder (18,400) carried most of
it, and the rehash unit took 6,160 with eight lanes and 3,608 with four.
``HASH_LANES`` moves size the most of the settings the plan allows, and four
lanes is the setting nearest the plan. With four lanes a random 64 KB rehash
takes 14,979 cycles in the bench, within the limit of 18,000.

After the parser and copy-engine changes the same synthesis gave 89,535 cells
(15,914 registers, 35,067 um2 with 22,906 um2 of macros) on commit 2215b20, and
placement 99,109 cells. The size is still about twice the plan, and the
outline will be fixed at the RTL freeze for 52% over the L from the frozen
netlist.

=====================  ===========  ============
figure                 8 lanes      4 lanes
=====================  ===========  ============
cells after synthesis  103,313      89,535 [1]_
rehash cycles          13,870       14,979
=====================  ===========  ============

.. [1] also after the parser and copy-engine area changes, so the difference
   is not the lane count alone.
