Equivalence of the source store's netlist
=========================================

Question
--------

``make ci`` on commit 43f31d6 (source store at commit 89d667e) stopped at
``make equiv``: the equivalence check of the placed netlist with the RTL gave
no answer. It spent its 1,800 s budget, found no relation between the
registers, and left 95,729 compare points undecided. A second run on an idle
machine gave the same. The release 1.0 netlist passes the same check in
about a minute. The check runs with free registers, so synthesis may merge
or drop registers; a run with registers paired one to one stopped on the
registers that synthesis merges or drops (in the rehash fill counter and the
match row pair), as expected.

Cause
-----

Synthesis warns of four indexed reads that can pass the end of their array.
Three are in release 1.0 too (token scan ring, token command queue, the
planner's mark slot). The fourth is new with the store: each port's
``store_data[source_store_entry[port]]`` reads ten entries by a 4-bit
number. Past the tenth entry the RTL gives x and the netlist some value.
The check takes an x of the RTL as a free value, so the netlist must match
it for every value unless the check first proves that entry numbers 10 to 15
never reach the read while the store is selected. That proof needs an
invariant over the planner's registers, which the search did not find.

Runs
----

Each run used the job file of ``tools/equiv.sh`` with the inputs of the
failing ``make ci`` run (placed netlist of commit 43f31d6), four threads and
a 2,400 s budget, changing one key:

=====================================================  ========================================
run                                                    verdict
=====================================================  ========================================
x of the RTL taken as any value that serves            equivalent, in under a minute
registers that no reset sets chosen after the reset    no answer; stopped after about 200 s, once
                                                       the first run had shown the cause
=====================================================  ========================================

The first run shows that the x of the out-of-range read was what blocked the
check (the second was the checker's own suggestion). Neither key is used,
since both weaken the claim. The RTL was changed
instead (commit cb7df46): each port reads its entry as an AND-OR over the
ten entries, so that numbers 10 to 15 read zero in the RTL and the netlist
alike. The planner selects only entries 0 to 9, so no selected value changes;
the copy engine's unit bench (all targets) and ``make bench`` (12 of 12 runs,
lowest held figure 16.07, as before) pass on it.

On commit cb7df46, with the project's own job file unchanged:

- the synthesized netlist (134,899 cells) is equivalent to the RTL in about a
  minute (``tools/equiv.sh`` on ``build/flow/synth``);
- ``make equiv`` on the placed netlist of ``make final NUM_CORES=14`` on
  commit 75b8f39 (the same RTL) is equivalent in 70 s.

The three older out-of-range reads still stand. They do not stop the check,
which settles them within its search, but they are listed in the design
review (SS-19) so that a later change does not lean on them.
