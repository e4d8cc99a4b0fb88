=========================================
r41: the ECO stage with a load margin
=========================================

Why
===

Release 1.0 (run r34) and run r39 each failed sign-off's electrical check
on one SRAM read-data pin a few tenths of a femtofarad over the views'
64 fF (64.32 fF on a table word's ``A_DOUT[23]``, 64.8 fF on the row
buffer's ``B_DOUT[2]``), both passed by the ECO stage. On r39's final
database the flow's own extraction reads 64.5 to 64.8 fF on ``B_DOUT[2]``
too, and eleven more read-data nets between 58.7 and 62.9 fF: the ECO
stage judges loads right at the limit, and the routes that its rerouting
and the final stage leave can come out slightly heavier.

What was run
============

r41: the ECO stage of commit 8764b30 (macro outputs within 5% of the
views' limit on the extracted wires get a buffer beside their pin), the
final stage and ``make signoff`` on run r35a's routed database, in r39's
clone and build folder at 6 threads (not a clean checkout; the clone's
pending list and record are those of commit a8bc90c).

The ECO found 12 macro outputs over 60.8 fF at slow and buffered 17
drivers in all (r39: 11); 70 cells added, 413 resized, 974 nets routed
again, 0 router and 0 antenna violations.

==================================  ================  ================
Figure (sign-off)                   r39               r41
==================================  ================  ================
setup WNS, func, slow (ns)          -1.430 (623)      -1.413 (625)
setup TNS, func, slow (ns)          -250.3            -248.0
hold WNS, slow / fast (ns)          +0.158 / +0.031   +0.158 / +0.032
capacitance over its limit at slow  B_DOUT[2],        _53437_/X (a
                                    64.8 fF (64)      mux2), 300.3 fF
                                                      (300)
clock-pin slew at typical (ps)      168.7 (5 pins)    168.7 (5 pins)
port register skew, clk (ns)        0.501             0.501
==================================  ================  ================

Verdict SIGNOFF FAIL: electrical fails on ``_53437_/X``, a logic cell's
output, 0.1% over; slack, clocks and the record stay open. The read-data
pins all pass. On r39's final database the flow's extraction already read
300.30 fF on that pin, where r39's sign-off read it under the limit, so
the two extractions differ by a few tenths of a percent on single nets in
either direction.

So from commit e26ff06 the margin applies to every output: the ECO stage
lists each pin within 5% of its own limit at slow on the extracted wires
(OpenSTA's capacitance check, in fF) and buffers its net beside the
driver. Its run on the same routed database, r41b, found 22 such drivers
and buffered 26 drivers in all (79 cells added, 987 nets routed again); its
rerouting stood at 57 violations after its sixth iteration, at 20 minutes
an iteration, when this record was first written.

r41b and r41c: the rerouting ends one short
===========================================

r41b was taken up in the same clone at 6 threads (``make signoff``, which
restarted the ECO stage from the routed database). The functional pass's
first routing attempt came down to one violation after about an hour and
kept it through two more attempts, each of which took the wires off the
violating net and routed it again::

  violation type: Short
          srcs: net:VDD net:net19992
          bbox = (1497.5000, 1008.5800) - (1497.7000, 1010.5800) on Layer Metal5
  ECO NOT APPLIED: the router left 1 violations after three attempts,
  so eco_func.odb is detail_route.odb unchanged

``net19992`` is a net that the ECO did not change: a repeater's output
from (1690, 996) to a buffer at (1709, 1280) um, whose guides take it west
over the top edge of PE1's word B macro, where the macro grid's Metal5
supply stripe runs at y 1008.6 to 1010.6 um. The router ripped it up while
it placed the changed nets nearby and then found no clean crossing of the
stripe within its guides. The shift pass then buffered 11 drivers on the
unrepaired database. A sign-off of that result would judge r39's routes
without the functional repair, so the run was stopped there.

r41c repeated the functional pass with the ECO stage of commit b403701,
which takes the wires off every net whose guides come within 10 um of a
remaining violation before the second attempt, and within 30 um before
the third. The second attempt routed 33 nets again and the third 177;
each ended with the same short on ``net19992``, and the ECO was dropped
again. The change was reverted (commit 57b05e0). An incremental global
route of that net in the ECO session, tried on the database as it stood
before routing, gave the same 34 guides.

So the ECO stage can lose its whole functional repair to one net that it
did not touch. This is listed as a weakness of the flow. The load margin
itself is not yet judged by sign-off.

.. image:: r41_final.png

(the final layout of r41.)
