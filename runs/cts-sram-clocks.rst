Clock tree with the SRAMs on the register tree
==============================================

The first clock tree run on the current RTL (99,109 placed logic cells, 15,914
scan flops) built both trees from the placed database. Before the tree, the
twelve SRAM clock pins (``clk`` of the eight window banks, ``rclk`` and
``wclk`` of the two hash banks) are taken off ``core_clk``, so that the tree
builder balances the registers alone. Once it is built, each pin joins the leaf
net whose driver stands nearest, the constraints are read again with the tree
in place, and setup and hold are repaired at both corners with a hold margin of
10 ps. Clock wires are estimated with M5's values throughout.

The tree builder reported the trees before repair:

::

   Clock net "core_clk"  Sinks 15826  Leaf buffers 810  Path depth 6 - 7
   Latency 242.9 - 262.3 ps, skew 19.4 ps, largest slew at a register 32.4 ps, wire 25512 um
   Clock net "apb_clk"   Sinks 88  Leaf buffers 5  Path depth 2 - 2
   Latency 66.7 - 67.3 ps, skew 0.6 ps, largest slew at a register 18.2 ps, wire 104 um

Most SRAM pins found a leaf driver within 20 um and arrive 280 to 316 ps after
the clock edge. Window banks 0 and 2, at the top of the even channel, found no
leaf nearer than 86 and 46 um and arrive at 389 and 359 ps. Their read paths
still meet setup, and the late clock shows only as 169 ps of hold skew from the
copy registers into bank 0, which the hold repair covers.

The setup repair after the tree sized most of the netlist again and took
SLVT from 21.7% down to 14.8% of the cells, so the share limit (22% here) had
nothing to return. It also moved some register clocks as useful skew: the
earliest register now sees the clock at 130 ps.

====================================  ==============  ==============
figure                                placement       after the tree
====================================  ==============  ==============
setup WNS / TNS, slow                 +20.1 / 0 ps    +14.5 / 0 ps
hold WNS / TNS, slow                  (ideal clocks)  +15.8 / 0 ps
hold WNS / TNS, fast                  (ideal clocks)  +10.0 / 0 ps
core_clk register latency             (ideal)         130 to 262 ps
SRAM clock arrival                    (ideal)         279 to 389 ps
hold buffers                          0               2,133
SLVT share                            21.7%           14.5%
cells (taps excluded)                 99,109          101,576
====================================  ==============  ==============

Figures are from placement estimates with propagated clocks, in the stage's
own report (``4_cts_report.txt``). The step took 46 s at eight threads and
2.3 GB. The SRAM views are typical only, so all SRAM timing is an estimate.
