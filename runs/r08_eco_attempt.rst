=========================================
r08: timing ECO on the routed block (stopped)
=========================================

flow/ccl/eco.tcl on the routed database of r07 (before fill), at 6 threads.
It extracts the routed wires with the platform's rules, repairs setup by
sizing and pin swaps with 50 ps of margin and hold with 30 ps, legalizes only
the changed cells, takes the wires off every net of a changed or moved cell,
and routes those again.

=====================================  ===========  ============
Figure (slow corner, own extraction)   before       after repair
=====================================  ===========  ============
setup WNS                              -2.471 ns    -0.632 ns
setup TNS                              -684.8 ns    -115.0 ns
hold WNS                               -0.267 ns    -0.057 ns
cells resized / hold buffers           .            730 / 18
nets to route again                    .            2,482
=====================================  ===========  ============

Rebuffering was left out of the setup repair, because the resizer could not
build trees from the global routes restored from the database's guides::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_pe\[1\].u_pe.u_table.stage2_valid$_DFF_PN0_/Q'

The detailed router then stopped on its first iteration, on wires that the
incremental global route had restored from guides that no longer covered
every pin::

   [WARNING GRT-0304] Fail to restore routing segments from guides for net
   u_pe\[1\].u_pe.u_table.pending_b\[1\]. ...
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(104.765, 129.99)
   end=(102.72, 131.88), layer Metal2 on net net28367

So the repair figures above rest on the flow's own extraction only, and no
routed database or sign-off came out of this run. The script is kept beside
the flow and is not yet a stage of make. The next attempt should take the
wires off before the incremental global route starts, not after it, and add
electrical repair for the slew and load misses of r07.
