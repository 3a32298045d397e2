.. ===========================================================================
.. b01_mutants.rst : mutant survivors and the tests that followed
.. ===========================================================================

======================================
Run B01: Mutant Survivors of the Bench
======================================

The first mutant run of the sign-off command on the testbench of commit
dd9e26f left the engine's draw one short of its bar. The survivors were
read one by one, and a test was added for each that the ports can show.
The design and the draw were not changed.

=============== ======================= ======================= =============
Draw            Before (dd9e26f)        After (acf8684)         Bar
=============== ======================= ======================= =============
Engine, all     25 of 30                29 of 30                26 of 30
Engine, control 14 of 20                17 of 20                14 of 20
Partition, all  26 of 30                28 of 30                26 of 30
Partition, ctrl 18 of 20                18 of 20                14 of 20
=============== ======================= ======================= =============

The new tests are a run of walking-one field compares on every lane with
leaves on all four lanes in one cycle (review finding 6), a bound on how
far a record can be overtaken that follows from round-robin arbitration, a
ring walk that holds every walker so that a wrong step count shows at the
step limit, a walk over all 32 arcs of the TAP controller, traffic in test
mode, and the latency of done from an idle engine. The twelve runs take
9.9 s together.

The survivors below remain. Each is listed with the reason that no test at
the ports shows it.

=========================================== =====================================
Survivor                                    Reason
=========================================== =====================================
Engine: memory test starts 2 cycles early   done arrives 2.2 ns sooner, within
(idle count compared with 1, not 3)         the specification's budget
Engine: walker state update taken for any   a step result arrives only for a
state (case match stuck at 1)               walking walker, so no input differs
Engine: header-copy read enable and lane    extra macro reads whose data no
bank request held at 1                      output uses (power only)
Partition: request 13 lost in the plain     needs walkers 13 and 14 requesting
grant of a lane arbiter                     one lane alone right after walker
                                            15, which no run produced; a real
                                            fault, not reached
Partition: one extra turn for walker 14     starvation-free, only cycle timing
                                            changes, and record order is free
Partition: memory-test write held at 1      with fault-free macros March C-
                                            ends in the same state; the
                                            faulty-macro bench shows it, but
                                            the sign-off bench uses the
                                            fault-free model
Partition: bank request held after the      idle macro reads only (power only)
last memory-test operation
=========================================== =====================================

The partition's lost-request survivor is a weakness of the bench, not a
proof of the design: the arbiter fault it models is real and is not
reached by any run yet.

Run B02: the Lane Arbiter's Order
=================================

The partition's draw of the release 2.0 bench (commit 229ce96) left one
real-fault survivor that record R10 lists: bit 14 of a lane arbiter's
priority mask held at 1 (``rtl/pfe_rr_arbiter.sv``, line 20), which holds
bit 15 too through the prefix. It keeps the 15-cycle grant bound of the
Stirling-PFE Interface Specification, section 6: a granted walker requests
again only after 3 cycles, so a waiting walker still sees every other
walker granted at most once (a random model of the arbiter gave a worst
wait of 14 cycles with and without the fault, over 300 patterns). It only
changes the order: after walker 15's grant the lane goes to walker 14
instead of the lowest requester, walker 13. A grant-bound check therefore
cannot show it, and a check of the order at the ports can.

The lane meeting of ``+test=unbalanced`` now sends walkers 13 and 14 onto
one 64-node chain, a cycle apart, right after walker 15's grant on that
lane. Round-robin order gives the lane to walker 13 first, the two never
meet again, and each finishes with an empty result queue, so walker 13's
record must leave its partition first. A hang is caught
8 + 19 x (8 + 64) + 6 + 178 = 1,560 cycles after the verdict port opens.
The check runs inside ``+test=unbalanced``, because the sign-off command
takes at most 12 bench runs and the list holds 12; ``+test=lane_order``
runs it alone. On the unmutated RTL every lane passes, with 116 cycles
between the last filler record and the first chain record.

::

   BENCH FAIL lane 1 meeting: walker 14 (handle 15053) left at edge 37684, ahead of walker 13 (handle 15045) at edge 37692

=================================== ================== ==================
Partition draw (sign-off mutants)   Before (229ce96)   After (lane order)
=================================== ================== ==================
All                                 28 of 30           30 of 30
Control                             19 of 20           19 of 20
Bit 14 of the priority mask at 1    survived           caught (unbalanced)
Request 13 lost in the plain grant  caught             caught
=================================== ================== ==================

The request-13 fault of run B01 was caught by the bench before this
change, in the draw of that commit. The before column's second miss,
``finish[13]`` held at 1, is a mutant whose proof of equivalence gave no
answer in its time on a loaded machine; earlier draws proved it
equivalent. The control draw's survivor stays: the bank request held after
the last memory-test operation, for the reason above. The engine's draw
was not run again.
