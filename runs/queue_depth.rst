=======================
Merge queue depth
=======================

The requirements ask for about 31,000 cells and let ``MERGE_QUEUE_DEPTH`` go
from 8 to 32. The first synthesis (r01) already had 36,357 cells at depth 16,
so the depth was set to the smallest value that the drain allows.

We ran the bench with the pipelined merge unit of commit 0f3b29e at each
depth. The workload offers a line every 640 cycles, so any stall shows as a
line_cycles figure above 640.

=====  ============  ==================  ==================
Depth  line_cycles   queue high water    workload run
=====  ============  ==================  ==================
8      640.09        6 / 7 / 7 / 6       fails the 640 bound
9      640.00        7 / 8 / 8 / 7       passes
10     640.00        8 / 9 / 9 / 8       passes
12     640.00        10 / 11 / 11 / 10   passes
16     640.00        14 / 15 / 15 / 14   passes
=====  ============  ==================  ==================

High-water figures are from the comb run, which fills the queues on purpose.
Depth 10 was chosen: one entry above the smallest depth at which the workload
never stalls, for about 90 cells. Against depth 16 it saves about 1,000
cells. With the earlier one-merge-at-a-time engines depth 8 read 640.05, so
the limit does not come from the engine change.

Even at depth 8 the design stays well above 31,000 cells (see r03): the
record pipelines of the table controllers and the fold's four walks per
engine cost about 13,000 cells, which the queue depth cannot recover.

The high-water marks above sit one below the depth at every depth because
the stall's count took the room for merges still in the PE out of the depth
instead of adding it (mended in commit e810599, record
``r50_rtl_faults_and_new_layout.rst``). With the mend the queues hold four
entries beyond the depth, and at depth 10 the workload reads
``QUEUE_HIGH_WATER`` 5, 3, 3 and 3 with no stall, as depth 8 now does too, so
the margin argument above no longer sets the depth. The depth stays at 10,
the specification's value.
