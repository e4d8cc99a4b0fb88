==================================================
r10: regions, macro clock branch and tie sharing
==================================================

A trial of the new floorplan from the r07 netlist, taken through placement,
the clock tree and global routing at 8 threads. It changed four things at
once, each from a cause read in r07 and r09:

* the PE regions and the middle stack of the plan, section Floorplan, which
  keep PE k and its table controller along row Tk's pin edge;
* the macros taken off the clock net during tree building and hung on a
  branch of their own, 1.0 ns ahead of their registers at slow;
* tie cells within 40 um merged up to the fanout limit;
* the wire values of r09 in place of the platform's, and hold repair with
  ``scan_en`` and ``test_mode`` released, so that the scan data pins are
  repaired too.

The regions held at global placement. The floorplan check gave every PE's
flops between one pair of macro rows, where on r07's placement all four PEs
failed it (PE1 with 426 flops in the middle band)::

   PASS PE 1 flops between one pair of macro rows (bands from the south, with flop counts: 3 1531)
   FAIL PE 1 flops between one pair of macro rows (bands from the south, with flop counts: 3 1092 2 426 1 13)

The legalizer's group handling ran for over ten minutes on each pass with
the regions' groups in place, so the groups are now dissolved after global
placement.

========================================  ===========  ===========
Figure                                    r07          r10
========================================  ===========  ===========
tie cells                                 8,514        1,636
cells after placement                     67,933       61,952
setup WNS after placement (ideal clocks)  -0.013 ns    -0.068 ns
hold cells at the tree                    2,697        831
setup WNS after the tree                  -0.139 ns    -1.295 ns
global route overflow                     0            296
global route wire length                  6.68 m       7.79 m
========================================  ===========  ===========

Setup after the tree is not comparable between the two runs, because r10
reads the fitted wire values, under which r07's own tree reads -1.07 ns.
The setup repair at the tree met timing in its first round (+0.002 ns) and
the removal of its rebuffer chains put back 0.83 ns, which the sizing
round could not recover; the removal now runs only when the first round
leaves more than 0.2 ns.

The macro branch missed its advance. Taps were chosen by their arrival
before the branch's own wire and load were added, and the macros at the
west ends of the rows ended 0.13 to 0.59 ns ahead instead of 1.0, so the
branch is now measured and moved in up to three rounds.

Global routing stopped with overflow::

   Metal3    529504   282028   53.26%   4 / 0 / 45
   Metal5    916901   267846   29.21%   5 / 0 / 170
   Total    2293960   837487   36.51%   9 / 4 / 296
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 296, 199 lie in the strip x = 1,600 to 1,800 um, y = 500 to 1,000
um, where the middle band opens into the east column. The regions reached
150 um into the east column above and below that strip, and at a placement
density of 0.80 the merge engines packed into it, with the crossbar's and
the band's wires passing through. The next run reaches 100 um with the
regions and places at a density of 0.70. No detailed routing was started.
