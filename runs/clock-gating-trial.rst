Synthesis with inferred clock gates
===================================

The placed netlist holds about 20,700 AO32 cells, most of them the hold
multiplexers of registers with an enable, because the kit's flip-flops have no
enable pin. A trial synthesis of commit 4dec53e's RTL let synthesis turn every
enable of eight bits or more into a gate of the kit's ICG cell. It built 865
gates for 6,698 register bits and kept no multiplexer behind them (log lines in
``tools/logs/synthesis-trials.txt``).

====================  ==========  ================
synthesis             as built    inferred gates
====================  ==========  ================
cells                 89,535      80,960
area with macros      35,067 um2  34,377 um2
clock gates           38          903
====================  ==========  ================

The cell count falls by a tenth but the area by only 2%, because each gate
replaces a few multiplexers of small area, and the 865 new gates would each
be a branch of the clock tree to balance and to repair for hold. The gates
were not adopted. The cell count is set by the design's registers and its
byte-wide shifters, not by how enables are built.
