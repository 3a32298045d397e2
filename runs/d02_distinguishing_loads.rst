.. ===========================================================================
.. d02_distinguishing_loads.rst : loads that separate staying candidates
.. ===========================================================================

==========================================================
Run D02: Loads that Separate Staying Stuck-Cell Candidates
==========================================================

1 Miss
======

After run R04 the partition's stuck-cell location left two candidates at
either value of the cell injected at chain 11 position 44
(``u_walker_table.steps[12][7]``): positions 44 and 45 for stuck-at-0 and
43 and 44 for stuck-at-1 (records D01 and R04). The random loads of the
candidate comparison (128 loads of 16 capture cycles) gave no bit that
tells the neighbours apart, and record D01 took that for a limit of the
chain order without a search over all loads.

2 Method
========

Two kinds of load were added where two or more candidates stay after the
random loads (specification, section 8.2).

The first is searched by SAT (``tests/scan/scan_distinguish.py``). The
routed netlist is flattened to single-bit gates, flops and latches with
Yosys (cell models from the kit's Liberty, the macros as black boxes). For
each two neighbouring candidates, two copies of the design run K capture
cycles from one load. In each copy every cell behind its stuck cell is
loaded with the value that the stuck cell shifts out, and the stuck cell
holds its value in every cycle. Every signal has two rails (known 1, known
0), so that macro outputs, latches outside the clock gates and flops
outside the chains stay unknown, as in the simulator. The goal is one
unload bit that both copies know and that differs. Only flops that the
stuck cells can reach within K cycles are compared. z3 and ABC's Satoko
solve each problem side by side for at most 300 s, and K is tried at 1, 2,
4 and 8.

The second is a walk load (``tests/scan/scan_walk.py``), because the upper
bits of a step counter change only after many steps with known node data,
which the SAT model cannot give while the banks are unknown. The
configuration stage's held registers lie on the chains, so the load makes
it write node 0 (row 0 of bank 0) in the first capture, with both next
pointers at 0 and an operand that masks every header bit, so that a step
matches without the header copy. Every walker starts walking at pointer 0,
every other register is cleared, and 800 capture cycles follow with all
inputs low. Cells behind a stuck cell can hand a walker an unknown step in
the first cycles, and the unknown state then spreads through the arbiters.
Walks of 4, 8, 16, 32 and 64 cycles on the staying candidates' netlists
find the walkers that go unknown first, and those are left free in the
long walk.

The failing netlist and each staying candidate then run all these loads
(``scan_tb.sv`` reads them with ``+load_file``), and the candidate
comparison of ``scan_check.tcl`` is made again. Its bad input, the list
without the injected cell's run, must be refused.

3 Results
=========

Partition: ``make scan-locate-partition SCAN_LOCATE_JOBS=4`` on the routed
partition rebuilt on this machine from commit df0d1d5's flow (the design
scripts are unchanged since release commit 0d78fe4; DEF md5
7d93bc7ea9bd1c3e829826c99a399462, not compared with R04's, whose checksum
was not recorded). The bounds and the random candidate loads gave the same
ranges and staying candidates as in run R04. The solver's answers are
listed below.

============ ========== =========== ============= =========== ==================
Stuck value  Pair       Captures    Flops in cone Clauses     Answer
============ ========== =========== ============= =========== ==================
0            44 and 45  1           39            3,167       no load exists
0            44 and 45  2           407           184,131     load found
1            43 and 44  1           38            3,761       no load exists
1            43 and 44  2           371           186,728     no load exists
1            43 and 44  4           1,356         675,753     no load exists
1            43 and 44  8           1,518         1,750,490   undecided, 300 s
============ ========== =========== ============= =========== ==================

The walk load left walkers 1 (stuck-at-0) and 0 and 13 (stuck-at-1) free,
since the lane registers behind the stuck cell handed them unknown steps in
the first four cycles. With the loads of both kinds, one candidate stays at
each value, and ``scan-locate-partition`` passes (3 passed, 0 failed, at
commit 60b5c54).

::

   STAY  chain 11: 2 candidates stay (44, 45); injected chain 11 position 44 stuck at 0
         walk load of 800 captures, resting walkers: 1
         candidate position   44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_): 0 of 31684 bits differ
         candidate position   45 (segment 11, u_walker_table.steps[12][3]$_DFFE_PP_): 4 of 31684 bits differ
   PASS  located chain 11 position 44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_) stuck at 0, one candidate of 2 stays; injected chain 11 position 44 stuck at 0
   STAY  chain 11: 2 candidates stay (43, 44); injected chain 11 position 44 stuck at 1
         walk load of 800 captures, resting walkers: 0 13
         candidate position   43 (segment 11, u_walker_table.steps[12][6]$_DFFE_PP_): 1 of 29382 bits differ
         candidate position   44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_): 0 of 29383 bits differ
   PASS  located chain 11 position 44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_) stuck at 1, one candidate of 2 stays; injected chain 11 position 44 stuck at 1
   PASS  bad input, candidates under distinguishing loads without the injected cell, refused: chain 11: 0 candidates stay (); injected chain 11 position 44 stuck at 0

Before the walk load was kept, it was tried without resting walkers: the
unknown step of walker 0 spread through the arbiters to every walker, and
43 and 44 still stayed. A first version pointed each bank's node back to
itself, and the masked compare still left bits of the next pointer unknown
where a node's register bits lay behind the stuck cell, so every node now
points to node 0.

4 Cause
=======

Walker 12's step counter lies on chain 11 at positions 43 (bit 6), 44
(bit 7), 45 (bit 3) and 124 to 128 (bits 1, 0, 2, 4, 5), so bits 0 to 5
always lie behind the stuck cell and load with the alternating values that
it shifts out.

Stuck at 0: the counter loads as 6 in bits 0 to 3. With the cell at 44
stuck, bit 3 (position 45) is seen in the unload, and two steps of
walker 12 set it. A lane's compare and step registers hold a step's result
after the node read, so a load can give walker 12 two steps with known
results, which the solver found at two captures and the random loads did
not draw. D01's cause, that no capture sets these cells apart, was wrong
for this value.

Stuck at 1: the counter loads as 89 in bits 0 to 6 (bit 6 held at 1 by
the cell at 43), so bit 7 (position 44) changes only after 39 steps with
known results. With the cell at 44 stuck, bit 6 feeds only the carry into
bit 7 and the step-limit compare, both blocked by bit 7. Beyond the two
steps held in a lane's registers, each step needs a node from a bank row
that the test has written, which the SAT model does not hold, so no short
load exists there. In the walk load walker 12 stepped about 57 times in
800 cycles with known results on the candidate-43 netlist, and bit 7 was
set.

5 Not run
=========

The solver's "no load exists" holds for its model only (macro outputs
unknown, a multiplexer with an unknown select unknown) and for K capture
cycles. K = 8 was undecided for stuck-at-1. The walk load is built from the
partition's register names and releases every register named for a reset,
the engine's included, but it has not been run at the engine, since no
engine run needed it (14 of 14 located before that stage in run R05).
