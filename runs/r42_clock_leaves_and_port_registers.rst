===================================================
r42: split clock leaves and port register branches
===================================================

Why
===

Run r39 missed two clock limits by small amounts. Five clock pins of the
register file saw 168.7 ps of slew at typical (limit 150 ps), all on the
leaf net ``clknet_3_4__leaf_u_regs.gated_clk``, whose six registers
spread over 512 um. And ``u_sequencer.tap_valid`` was clocked 0.501 ns
ahead of the mean of the 120 port registers of ``clk`` at slow (limit
0.5 ns). Reading r39's final database, 148 leaf nets span more than
150 um against the clustering diameter of 60 um, most of them in the
tables' gated trees and up to 512 um in the register file's and the
formatter's.

Fix
===

Two rules were added to the clock tree stage, after the tree is built and
before timing repair (commit 5252688, then 9509aa6):

* A leaf net whose loads are all registers and spread over more than
  150 um has its registers grouped by position within 60 um, and each
  group gets a ``sg13g2_buf_4`` at its centre.
* A port register of ``clk`` whose arrival at slow lies more than 0.3 ns
  from the port registers' mean is hung on a branch of its own from the
  ungated tree, with the same two-buffer branch and correction rounds as
  a macro clock pin. Registers behind a clock gate keep their place.

The port register search moved out of the clock skew check into a file
that both use. The check gives the same figures as before on r39's final
database (clk spread 0.862 ns at slow and 0.604 ns at fast with the slow
SPEF on both corners, by the old and the new script).

The first form (5252688) left the group beside the driver on the driver.
The exposed-register rule that follows then found the leaf driving
buffers and registers over more than 120 um and gave each of those
registers a buffer of its own: 813 buffers against 62 in the control. In
9509aa6 every group gets its buffer, so every register of a split leaf
lies one level deeper, and the exposed-register rule added 56.

What was run
============

A clean clone of 7849290 was built to placement at 12 threads, then taken
to 5252688 and 9509aa6 in turn (no stage before the tree changed) and run
to the global route stage. The control is run r40's at 6 threads (the
flow before the crossbar region, 8c0291d) and r40b, so the thread counts
differ and the comparison is approximate.

=========================================  ===========  ============  ============
After the global route stage, slow         r40 control  5252688       9509aa6
=========================================  ===========  ============  ============
setup WNS (ns)                             -2.082       -1.809        -2.856 (clk
                                                                      -1.72)
setup TNS (ns)                             -499.8       -420.2        -220.3
hold WNS (ns)                              -0.390       -0.255        -0.292
overflow                                   0            0             0
wire length (um)                           8,168,443    8,390,224     8,348,090
leaf buffers / exposed-register buffers    0 / 62       299 / 813     470 / 56
port register spread, clk, slow (ns)       0.405        0.287         0.286
port register spread, clk, fast (ns)       0.284        0.225         0.227
=========================================  ===========  ============  ============

The spreads are from ``tests/clock_skew.tcl`` on the global route
database with placement-estimated wires, so they are estimates; the
routed figures come from sign-off. Two port registers were re-hung in
both forms (``u_format.frame_done`` at 2.813 ns and
``u_sequencer.tap_last`` at 2.848 ns, mean 3.198 ns).

The worst path of 9509aa6 at this stage is an APB read
(``apb_paddr[4]`` to ``u_regs.apb_prdata[6]``, 20 ns budget) through an
``a22oi_1`` driving 0.516 pF with 6.6 ns of slew, a long net that the
stage's repair left; the ECO stage repairs load and slew on the extracted
wires. On ``clk`` the worst is -1.72 ns, a table response tag of PE1 to
merge engine 0, the path class of the structural limit.

With the clock pins estimated on placement wires at slow, the worst
register clock pin reads 0.104 ns against 0.115 ns in the control. The
nine clock gates' clock pins read 0.26 to 0.57 ns in both; r39's sign-off
passed them at typical on routed wires.

Detailed routing
================

Detailed routing started from this database at 12 threads as part of a
``make signoff SIGNOFF_FLAGS=--record`` run in the same clone, with the
ECO stage of commit 57b05e0 (the same as 3d6a24c's). For its first two
and a half hours it shared the machine with the 6-thread ECO runs r41b and
r41c. Violations after each iteration:

==========  =======  ======  ======  =====  =====  =====  =====  =====
Iteration   0        1       2       5      8      10     12     14
==========  =======  ======  ======  =====  =====  =====  =====  =====
Violations  55,387   19,882  18,075  1,251  767    478    216    121
==========  =======  ======  ======  =====  =====  =====  =====  =====

Of the 121 left after iteration 14, 104 lie between x 1,500 and 1,600 um
and y 800 and 1,000 um, mostly Metal4 shorts: the east end of PE1's word B
macro in row T1 and the band below it, the place of r41b's ECO short. In
iteration 15 one worker stayed on that area, with the load average at 1.0,
for over an hour (at 116 violations and 70% of the iteration) before this
record was written. The run was stopped there, so it has no routed
result, and detailed routing and the stages after it must run again.

.. image:: r42_place.png

(the placement of r42.)
