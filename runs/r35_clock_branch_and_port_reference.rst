=====================================================================
r35: the macro clock branch, exposed registers and the port reference
=====================================================================

What was read
=============

Run r32's sign-off reports (``build/signoff/ccl/timing``) and final
database, for the three open items of the clock class and the hold miss:

* Every path launched under the tree net ``clknet_1_1_1_clk_regs`` passes a
  stage of 0.992 ns at slow (``clkbuf_1_1_2_clk_regs``, whose input sees the
  far end of that net). The net carries 947 um of wire and 612 fF, because
  the macro clock branch hung the buffer of ``u_pe[1]``'s word A, 650 um
  away, directly on it; ``clknet_1_0_2_clk_regs`` likewise carries two
  macro buffers and 565 um. Every register below those nets was clocked up
  to 0.7 ns late, among them the register of ``s_axis_tready`` (3.734 ns
  against a mean of 3.169 ns, the port-skew miss) and ``frame_done``
  (3.719 ns, the capture side of the hold miss).
* The clock-pin slew miss (823.8 ps at typical on 13 pins) is on registers
  that the tree builder hung directly on level-5 nets: ``clknet_5_3_0``
  spans 565 um from PE0's channel to PE3's, across rows T1 and T2, and
  drives ``u_pe[0].u_pe.rb_rd_addr[1]`` and a PE3 register besides its leaf
  buffers.
* The hold miss ``m_axis_tready`` to ``u_format.frame_done`` reads
  -0.248 ns in sign-off and +0.039 ns in the ECO stage. The port budgets
  count from a reference register chosen by ``at_mean_arrival`` when the
  constraints are read. The flow read them before any parasitics; sign-off
  reads them after its extraction. r32's final database, timed both ways
  with the same extracted parasitics: constraints first, the reference is
  ``u_pe[2].u_pe.u_merge_queue.read_pointer[1]`` and the path reads
  +0.38 ns; parasitics first, the reference is
  ``u_tap[3].u_tap.grow_threshold[1]`` and the path reads -0.24 ns, as in
  sign-off. Every stage after the tree was affected.

Changes (flow/ccl/cts.tcl, global_route.tcl, eco.tcl, final.tcl, routed_sta.tcl)
=================================================================================

1. The macro branch is two buffers: one beside the driver of the chosen
   tree net, which keeps the branch's long wire off the tree, and one
   beside the macro's clock pins. The target arrival allows for the second
   buffer.
2. A clock net that drives other tree buffers and spans more than 120 um
   gets each register that hangs on it behind a buffer of its own, beside
   the register (62 registers in r35a).
3. The constraints are read after the parasitics: placement estimates in
   the tree and global route stages, the extracted wires in the ECO stage
   and in the final report.

Three further forms were tried and not kept:

* moving a port register more than 0.1 ns off the mean to a nearby leaf net
  with an earlier driver: no leaf had room under the fanout limit of 8,
  so nothing moved;
* r35b: moving each tree buffer whose sinks lie across a macro row to its
  sinks' centroid (34 buffers). On placement estimates the whole register
  tree came out 0.6 ns later; after global routing WNS was -2.180 ns and
  the port registers spread further (below);
* r36: a chain of repeaters for each clock sink more than 300 um from its
  driver, one beside the driver and one every 300 um on the straight line
  (137 sinks, 361 buffers), on r35a's tree stage (its global route stage
  still read the constraints first). The macros' advance came closer to the plan
  (0.63 to 1.13 ns), but on placement estimates the port registers spread
  0.738 ns, after the global route stage setup read -1.740 ns (TNS
  -463.1 ns, hold -0.337 ns, 74,889 cells), and on re-run global routes the
  port registers lay between 2.829 and 4.772 ns (``tap_data[16]``, 1.3 ns
  after the mean), because the chains made the far leaves later than the
  near ones that the tree builder had balanced them with. Its worst path
  ran inside merge engine 0 through a chain of ten ``rebuffer`` cells that
  the stage's setup repair had strung.

Runs
====

All from r23's placement database (same content stamps), at 3 threads, in
clones of their own, side by side with the release run. The control is the
flow of commit 7d8f396 on the same database at the same thread count,
because the repair stages do not give the same result at another thread
count (global route stage WNS and TNS: r23 at 7 threads -2.465 / -833 ns,
r33 at 6 threads -1.997 / -182 ns, the release run r34 at 12 threads
-2.105 / -1,386 ns).

======================================  ==========  ==========  ==========
After the clock tree stage (slow)       control     r35a        r35b
======================================  ==========  ==========  ==========
cells                                   73,037      72,965      73,539
setup WNS / TNS (ns)                    -0.544 /    -0.544 /    -0.544 /
                                        -10.16      -11.12      -12.45
hold WNS (ns)                           +0.019      +0.028      +0.018
port registers of clk, own check on     0.543       0.420       0.557
placement estimates (limit 0.300 ns)
======================================  ==========  ==========  ==========

======================================  ==========  ==========  ==========
After the global route stage (slow)     control     r35a        r35b
======================================  ==========  ==========  ==========
cells                                   74,373      74,451      74,436
setup WNS (ns)                          -2.214      -1.634      -2.180
setup TNS (ns)                          -653.9      -234.4      -262.4
hold WNS (ns)                           -0.113      -0.487      +0.005
overflow                                0           0           0
wire length (um)                        8,074,850   8,197,351   8,184,837
======================================  ==========  ==========  ==========

The macros' advance at slow after the tree stage is 0.48 to 1.04 ns in
r35a against 0.41 to 1.34 ns in r23 (plan: 0.7 ns), and the registers on
the macros' pins are clocked at 2.79 to 3.08 ns at slow on placement
estimates, against 3.30 to 3.45 ns in r23.

Port registers on global-route parasitics
-----------------------------------------

The tree stage's figure rests on placement estimates, which do not see a
wire go round a macro row. So each global route stage's database was routed
globally again (same layer settings, no repair) and timed on those routes
(clk at slow, in ns; 'mean' is the mean of all registers, which sign-off's
port-skew item uses, 'own' the mean of the 120 port registers, which the
project's own check uses):

=========  ========  ========  ======  ======  ==========================
Database   earliest  latest    own     mean    latest register
=========  ========  ========  ======  ======  ==========================
r23        3.285     4.696     3.449   3.622   ``s_axis_tready``
control    3.032     3.839     3.509   3.591   ``s_axis_tready``
r35a       3.083     3.796     3.243   3.486   ``s_axis_tready``
r35b       3.320     4.642     4.182   3.551   ``m_axis_tvalid``
r36        2.829     4.772     3.451   3.467   ``tap_data[16]``
=========  ========  ========  ======  ======  ==========================

r35a puts the latest port register 0.31 ns after the all-register mean
(sign-off's limit 0.5 ns) and 0.55 ns after the port registers' own mean
(the own check's limit 0.3 ns): sign-off's item would pass on these
estimates, the own check would not. The control is close to r35a here, so
on port skew the change is not shown to help; what it removes is the
0.99 ns stage that r32's extracted wires showed.

The ECO stage with the new reading order
----------------------------------------

The ECO stage's functional pass on r23's routed database (as in r30) with
the constraints read after the extracted parasitics: its hold repair now
finds ``u_format.frame_done`` at -0.249 ns at slow (75 endpoints with hold
misses in all), where the earlier reading order saw +0.039 ns and left it.

What is left (r35a, global route stage)
=======================================

The worst path is ``u_pe[1].u_pe.unlabeled_runs[6]`` to
``u_format.buffer_word1[8]``, -1.634 ns. Its launch clock arrives at
4.56 ns and the capture clock at 2.76 ns: the PE1 pipeline clock's gate
takes its clock from ``clkbuf_1_1_0_clk``, which drives seven sinks and
753 fF, over a wire of 0.619 ns with 1.249 ns of slew at the gate's input,
and the gated tree's first level adds a 0.432 ns wire. The launching flop's
output drives 487 fF with 3.06 ns of slew. The clock-gate tree's long
unbuffered wires are the next item in this class; the tree builder leaves
them because the gate tree has only ten sinks: its H-tree stops after one
level, with five gates on each half, as soon as no branch holds more than
the sink cluster size of 8. Setting the macro clustering to single sinks
within 60 um (``-macro_clustering_size 1 -macro_clustering_max_diameter
60``) left that unchanged (the tree stage's log of a trial from r35a's
placement, stopped there), so the gate tree needs buffering of its own.

Detailed routing of r35a
------------------------

r35a's global route stage was routed at 6 threads beside the release run:
50,921, 18,075 and 16,672 violations after iterations 0 to 2 (release run
r34: 52,763, 19,179, 17,432; r23: 51,103, 18,299, 17,072), 157 after
iteration 11 (r34: 236) and 0 after iteration 48, in 2 h 44 min. The first
antenna round found 32 nets over their ratio and put in 36 diodes, the
second found one more, and the third none, and the stage saved its routed
database with 0 violations after 3 h 43 min (r34 at 12 threads: 3 h 20 min
and 2 violations left). Its ECO stage and sign-off have not been run.

r37: a slew margin in the electrical repair
===========================================

The launching flop of r35a's worst path drives a net whose two loads in the
four-PE sum lie below row T1 while the flop and its other loads lie above it
(``unlabeled_runs[23]`` in r37: the flop at y 1,030 um, two XOR gates at
y 784 um). The placement estimate sees about 250 um and no need for a
buffer; the global route goes round the row, and the flop's output reaches
3 to 4 ns of slew at slow, over the Liberty limit of 2.5 ns, which the
stage's ``repair_design`` does not mend because it rebuilds a net on its
Steiner estimate. r37 ran r35a's flow with ``-slew_margin 50`` on every
``repair_design`` of the placement, tree and global route stages, from r23's
stitched database at 3 threads: 70,502 cells and -0.181 ns after
placement (r23: 70,153, -0.086 ns), -0.177 ns (TNS -0.9 ns) after the tree,
and -2.870 ns (TNS -197.2 ns, hold -0.244 ns, 74,582 cells) after the global
route stage, where the same net still reached 4.08 ns of slew on 650 fF. The
margin does not reach the detoured nets, so it was not kept. The ECO stage's
buffering of detoured drivers, which judges the extracted load, is what
mends them (20 drivers on r23's routes); the cause is the four-PE sum's place in the
middle band, on the far side of the macro rows from two of the PEs.

.. image:: r35_congestion.png

(global routing demand of r35a; 0 overflow.)

Sign-off of these changes needs a routed database; none was routed in this
run (detailed routing at 3 threads takes most of a day).
