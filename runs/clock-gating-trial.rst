Synthesis with inferred clock gates
===================================

The placed netlist holds about 20,700 AO32 cells, most of them the hold
multiplexers of registers with an enable, because the kit's flip-flops have no
enable pin. A trial synthesis of commit 4dec53e's RTL let synthesis turn every
enable of eight bits or more into a gate of the kit's ICG cell:

::

   SEQ-011 module lz4_append_engine: 865 clock gates for 6698 bits, of which 0 keep a multiplexer
   FLOW-040 80960 cells, 15914 of them registers, area 34376.8; the clock of 909 ps is missed by 5 ps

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
