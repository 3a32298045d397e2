.. ===========================================================================
.. d01_stuck_cell_diagnosis.rst : stuck-cell location beyond the bounds
.. ===========================================================================

==============================================
Run D01: Stuck-Cell Location beyond the Bounds
==============================================

1 Miss
======

In run R03 the stuck-at-0 cell injected at chain 11 position 44 of the
routed partition (``u_walker_table.steps[12][7]``) was placed only within
positions 38 to 47. The bounds of the specification's method (section 8.2)
meet only where the stuck cell and its neighbour both capture something
other than the diagnosis load in some capture. Positions 39 to 46 are bits
of walker step counters, which change only when their walker is reloaded or
steps with every lower bit at 1. All runs below are on the routed partition
of run R03 (commit 089f1f3).

2 Attempts
==========

Three changes were tried, each for a stated cause. The first two were run
from scratch copies of the testbench, and the third is the method that was
committed (0d78fe4, with the macro models kept from commit f8a0814 on
and 128 loads after that).

The first gave the bounds more chances: 256 loads in place of 32, since a
counter's enable was expected about once in ten random captures. The range
narrowed to positions 42 to 47 only.

The second compared candidates in place of bounds. For each cell of the
range, a netlist with that cell stuck runs the same loads, and a candidate
stays when none of its unload bits differs from the failing netlist's.
Several capture cycles a load let the registers behind an enable change.
The staying candidates of the stuck-at-0 case are listed below.

=============== ============ ========================
Capture cycles  Loads        Candidates that stay
=============== ============ ========================
1               32           38 to 47
4               32           38 to 45
8               32           44 to 46
8               128          44 to 46
16              64           44 and 45
32              128          44 and 45
=============== ============ ========================

The third loaded the failing chain with random bits as well, since the cells
ahead of a stuck cell can take any value. With 1 and 4 capture cycles of 32
loads it left 38 to 47 and 38 to 45, no better than the second.

The committed method runs the bounds first and compares candidates only
over their range, with 64 loads of 16 capture cycles. On the partition it
leaves positions 44 to 46 for stuck-at-0 and 43 and 44 for stuck-at-1,
with the macros' outputs unknown and with the macro models kept alike.

With 128 loads (commit 9f20638) on the release netlist of run R04, whose
layout equals that of run R03, positions 44 and 45 stay for stuck-at-0 and
43 and 44 for stuck-at-1.

::

   RANGE chain 11: stuck cell only within positions 38 to 47 (segment 11), 10 cells; injected chain 11 position 44 stuck at 0
         candidate position   43 (segment 11, u_walker_table.steps[12][6]$_DFFE_PP_): 2 of 162804 bits differ
         candidate position   44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_): 0 of 162819 bits differ
         candidate position   45 (segment 11, u_walker_table.steps[12][3]$_DFFE_PP_): 0 of 162819 bits differ
   FAIL  chain 11: 3 candidates stay (44, 45, 46); injected chain 11 position 44 stuck at 0
   FAIL  chain 11: 2 candidates stay (43, 44); injected chain 11 position 44 stuck at 1

3 Cause
=======

Bits 0 to 2 of walker 12's step counter lie at positions 124 to 126 of the
same chain, behind the stuck cell. Every load gives them the values that
the stuck cell shifts out, which alternate from cell to cell, so they never
read 111 and bit 3 (position 45) can never be set by a step. A reload
writes only zeros. Bit 7 (position 44) changes only on a reload, for the
same reason. With the node banks' data unknown after the shift or written by
the test itself, walker 12 is seldom reloaded and never walks far, and no
capture sets these cells apart. The stuck cell and its neighbours then give
the same unloads in every run, which is a limit of this chain order and
not of the number of patterns. The chain order comes from the placement
(specification, section 8.1), and it was not changed.

4 Engine
========

On the routed engine of run R03, ``scan-locate-engine`` injects seven cells
at both values. The bounds alone place six runs exactly and leave ranges
for the other eight. The candidate runs of commit 0d78fe4 (macro outputs
unknown, 64 loads) locate six of those eight exactly.

The two left were both values of cell 81 of partition 4 on chain 15
(position 854, ``g_lane[2].u_lane.compare_match_next[5]``), where all 11
candidates stayed. Positions 844 to 854 are step-pipeline registers of lane
2 (``step_next``, ``compare_miss_next``, ``compare_match_next``), which
capture the node bank's read data and compares on it, so with the macro
outputs unknown they captured nothing known. With the macro models kept
(commit f8a0814), stuck-at-1 was located exactly and stuck-at-0 left 853
and 854, the nearest candidates differing in only one or two bits. With
128 loads both values were located exactly, so 128 loads became the
default.

========================== ============ ============ ============
Cell 81 of partition 4     Bounds       64 loads     128 loads
========================== ============ ============ ============
Stuck at 0                 844 to 854   853, 854     854
Stuck at 1                 844 to 854   854          854
========================== ============ ============ ============

With commit 9f20638 on the release netlists of run R04, all 14 engine runs
were located exactly, six by the bounds and eight by the candidates, and
the check refused its three bad inputs (record of run R04).

5 Unchecked
===========

No test generator was used, and no proof was run that the staying
candidates respond alike to every possible pattern. The statement in
section 3 is reasoned from the chain order and the counter's logic.

Record D02 later searched the loads with a SAT solver and added a walk
load. It showed the cause of section 3 wrong for stuck-at-0 (two captures
separate positions 44 and 45) and located the cell at both values.
