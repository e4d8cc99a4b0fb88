=====================================================
r54: back-pressure on m_axis and the record buffers
=====================================================

Why
===

Baikal-CCL integration notes, Frame blanking, say that back-pressure on
``m_axis`` lengthens the fold by the cycles it holds. Since pass 3 streams
its records, a sink that held beats lengthened the end of frame by far
more. A frame of 256 single-pixel regions on line 0 ended in 2,222 cycles
with ``m_axis_tready`` high and in 3,062 cycles with it low in the first two
of every eight cycles, 340 of them held.

Cause
=====

When the formatter did not take an engine's record in the cycle in which
the next root's word A arrived, the engine dropped that word and the reads
in flight, stopped its scan until the record was taken, and read the
dropped labels again. The round trip from the take to the engine's next
record is nine cycles (read issued two cycles after the take, answers four
cycles later, word B a cycle after word A, the record a cycle after word
B). An engine whose scan had stopped offered its record only while both
formatter buffers were empty, so after each hold the port first sent the
two buffered records and then waited for the round trip.

Mend
====

An engine offers its record whenever it has one, and the formatter has a
ring of six record buffers (``ccl_format.sv``, ``ccl_merge.sv``,
``ccl_merge_engine.sv``, ``ccl_top.sv``, commit af7ef4a). When the sink takes beats again, a
buffer frees two cycles later and takes the waiting record, and the six
records in the formatter cover the nine-cycle round trip. The buffers cost
2,767 cells after synthesis (59,655 against 56,888) and 512 flops.

The depth was chosen from a sweep with a probe copy of the bench (not in
the tree) that held ``m_axis_tready`` low in fixed patterns counted from
the start of the run (1 of 2, 1 of 3, 1 of 4, 2 of 4, 1 of 8, 2 of 8, 3 of
8, 4 of 16, 8 of 16, 16 of 32) and at random for 1 to 300 cycles, on the 15
frames of the records case. The excess is the end of frame with the pattern
minus the end of frame with the ready high minus the cycles held, worst
over all frames and patterns:

=======================  ===================  ==========  ===================
Buffers, offer rule      Worst end of frame   Patterns    Worst excess
                         with ready high                  (cycles)
=======================  ===================  ==========  ===================
2, waiting engine only   3,768                4           907
  when both are empty
2, any engine            4,004 (fails the     4           486
                         back-to-back rule)
4, any engine            3,756                17          74
5, any engine            3,750                17          6
6, waiting engine only   3,768                17          392
  when all are empty
6, any engine            3,750                17          0
8, any engine            3,748                17          0
=======================  ===================  ==========  ===================

Test
====

The bench run ``records`` now plays the case ``back_pressure`` after the
case ``records``. Each of its frames is sent once with ``m_axis_tready``
high and then replayed with a planned sink, counted from the frame's last
accepted beat, and the run fails when a replay ends later than its frame
plus the cycles in which ``m_axis_tvalid`` was high and ``m_axis_tready``
low. The ready-high frames keep the budget of 6,144 cycles and the rule of
at most one idle cycle in 16 beats. ``tests/faults/record_buffers.patch``
plants the fault back for sign-off's faults check.

=========================  ======================  ==============  ==============
Frame                      ``m_axis_tready`` low   Before the      After the
                                                   mend (with,     mend (with,
                                                   held, limit)    held, limit)
=========================  ======================  ==============  ==============
70 three-pixel shapes      1 to 300 cycles at a    3,666, 3,288,   2,889, 2,570,
on four lines              time, 1 to 16 high      3,627           2,893
64 single pixels           1 of every 4            707, 38, 624    627, 43, 629
64 single pixels           4 of every 16           778, 42, 628    624, 40, 626
256 single pixels          2 of every 8            3,062, 340,     2,382, 170,
                                                   2,562           2,382
256 single pixels          4 of every 16           3,064, 172,     2,382, 170,
                                                   2,394           2,382
1,020 single pixels        2 of every 8            5,404, 925,     4,420, 680,
                                                   4,685           4,420
=========================  ======================  ==============  ==============

Before the mend the shapes frame also broke the back-to-back rule with the
ready high (20 idle cycles in 142 beats, at most 8); after it, 4. The
records case's frames with the ready high end in 3,644, 3,649, 3,681,
3,640, 3,750, 54, 586, 2,212, 2,724, 3,740, 53, 585, 2,211, 2,211 and 2,211
cycles (3,768 at most before).

Not checked
===========

The bound is measured on these frames and patterns, not proved for every
input. With several engines holding records, which engine restarts first
depends on the pattern, and five buffers already left a few cycles of
excess on one random pattern.
