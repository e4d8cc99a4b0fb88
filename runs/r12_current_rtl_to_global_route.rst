===============================================
r12: the current RTL to global route
===============================================

``make build/ccl/global_route.odb`` at 8 threads in a clean clone of commit
f7e5bce: the RTL with its three fixes (55,615 cells after synthesis, 9,617
flops), the crossbar logic between a PE and the merge unit held in the
merge region, lower routing reserves (55%, 20% and 5% on Metal2 to Metal4),
and a sizing round after the tree's hold repair.

==========================================  ===========  ===========
Figure (fitted wire values)                 r11          r12
==========================================  ===========  ===========
cells after synthesis                       50,202       55,615
merge region after scan                     38.0%        56.5%
cells after placement                       63,448       69,801
utilization after placement                 61.4%        64.6%
setup WNS after placement, ideal clocks     -0.089 ns    -0.049 ns
hold cells at the tree                      726          651
setup WNS after the tree                    -1.288 ns    -0.399 ns
setup TNS after the tree                    -11.7 ns     -1.4 ns
macro advance at slow                       0.36 to      0.46 to
                                            1.24 ns      1.24 ns
global route overflow                       127          63
global route wire length                    8.24 m       8.64 m
==========================================  ===========  ===========

The sizing round after the hold repair brought the tree's worst setup from
-1.288 to -0.399 ns. The scan stitch gives chains of 1,337 flops (seven on
``clk``) and 258 (on ``apb_clk``).

Global routing still stopped, on 63 of overflow (Metal5 46, Metal3 10),
and still where the middle band opens into the east column::

   Metal3    617291   361958   58.64%   3 / 0 / 10
   Metal5    916901   250813   27.35%   4 / 0 / 46
   Total    2469700   945781   38.30%   7 / 4 / 63

Of the 63, 54 lie in x = 1,600 to 1,900 um, y = 500 to 900 um, and 930 of
the nets named there are unnamed logic. The ownership rule of this run
gave a cell to the merge unit only when it fed the merge unit and exactly
one PE, and the order in which the cones were walked decided the rest, so
crossbar logic that feeds several PEs and the engines stayed free. It
settled in the middle band east of the row buffer, between the four PE
regions, and its wires to the engines ran east through the 274 um opening
between T1 and T2. The next run gives every cell that feeds the merge unit
and any PE to the merge unit. No detailed routing was started.
