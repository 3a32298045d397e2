.. ===========================================================================
.. r06_release_1_1.rst : release 1.1, run R06
.. ===========================================================================

====================
Run R06: Release 1.1
====================

1 Run
=====

Run R06 is the release run of release 1.1 at commit fa58a6c. It ran
``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty HOME, on an otherwise idle machine, and ended with exit status 0
after 81 minutes. ``make eco-handoff`` and ``make eco-handoff-check``
followed in the same clone. Later commits change documents, the run
table and the sign-off record only.

The steps and their outcomes are listed below.

============================================= ============== ===============
Step                                          Outcome        Figure
============================================= ============== ===============
release 1.0 layouts, both levels              rebuilt        R05's DEF
                                                             checksums
patched tree, resynthesis                     done           10,666 and
                                                             7,723 cells
ECO stages and final stages, both levels      done           no routing
                                                             violation
sign-off, ``pfe_partition_eco``               SIGNOFF PASS   29 checks
sign-off, ``pfe_engine_eco``                  SIGNOFF PASS   30 checks
own checks on the ECO netlists                all passed     section 3
============================================= ============== ===============

The release 1.0 layouts rebuilt by the same rules as in ``make signoff``
have the DEF checksums of run R05 (partition
7d93bc7ea9bd1c3e829826c99a399462, engine cae7e8d07f64705799994693a1f87f78).
The whole ``make signoff`` of release 1.0 was not run again. The ECO
layouts equal those of run X01 (partition 3ba87256dfc6590511658a1fe48b827f,
engine 1b1b814768091f8674cc21f50cd11e9c).

2 Sign-off
==========

Both ECO configurations passed, with the lock, the frozen keeps, the
change's targets and, at the engine, the levels check on the ECO
partition's run.

::

   SIGNOFF PASS pfe_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       8 of 8 items passed, 166 s
           note: netlist: frozen.except allows 13 changes
   PASS  drc          3 of 3 items passed, 2725 s

The sign-off command with ``--release`` then passed both levels in the
same clone, each with its figures compared with the record that R06 wrote
(commit 2d4e450 carries that record). The engine's run took 67 minutes
beside a CI dry run and the partition's run.

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pfe_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pfe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures against release 1.0 are listed below.

============================ ==================== ====================
Figure                       Release 1.1, R06     Release 1.0, R05
============================ ==================== ====================
Partition setup at SS        +152.9 ps            +152.7 ps
Partition hold at FF         +8.9 ps              +8.9 ps
Engine setup at SS           +74.0 ps             +74.6 ps
Engine hold at FF            +11.8 ps             +11.8 ps
Engine mean latency          525.3 ps             525.1 ps
Static drop                  0.162%, 1.66%        0.162%, 1.66%
Mutants, partition           29 and 19            29 and 19
Mutants, engine              29 and 17            29 and 17
Coverage                     100%, 100%           100%, 100%
Cells added, partition       12                   --
Cells added, engine          10, 1 resized        --
Nets rerouted                28 and 20            --
============================ ==================== ====================

Neither random mutant draw fell on the changed lines. The seven
hand-written mutants of the change (``make eco-mutants``) were all killed
and the comment-only patch was reported as a survivor. The survivors of
the draws are those of release 1.0 (record B01).

3 Own Checks
============

Every own check passed on the ECO netlists in the patched tree.

=============================== ===================================================== ========
Check                           Figure                                                Result
=============================== ===================================================== ========
Floorplan, both levels          54.5% routed, 1.48:1, widest gap 9.99 um, scan        pass
                                targets and order file
SLVT share                      0.1% partition, 0.7% engine (918 of 137,140)          pass
Chain flush and order load      16 chains at both levels, 0.61% and 0.69% spread      pass
Four-state reset                both levels, resynthesized and routed netlists        pass
Flat timing, every mode         setup +65.2 ps, hold +9.2 ps, insertion 584.8 ps,     pass
                                skew 96.6 ps, port registers 570.1 to 584.8 ps
Model test, faulty macro (RTL)  BENCH PASS                                            pass
March C- on the engine netlist  6,568 cycles, IDCODE 32'h2504_6001, stuck node bank   pass
                                found, bad input refused
Mutants of the change           7 of 7 killed, bad input refused                      pass
=============================== ===================================================== ========

4 Hand-off
==========

``make eco-handoff`` wrote the 34 views of both levels and the manifest to
``build/eco/handoff`` from the ECO layouts. The manifest names commit
fa58a6c with one path changed, the sign-off record that the run renewed,
and states that both GDS equal the ones that sign-off judged. The
stand-alone constraints name the release 1.0 reference registers
(``u_spine.bc_data[346]``, now at 517.6 ps at SS against 517.5 ps).
``make eco-handoff-check`` read the views in a fresh timer with every
endpoint constrained and gave the sign-off slacks exactly.

::

   signoff pfe_partition: verdict PASS, GDS equal to the one judged
   signoff pfe_engine: verdict PASS, GDS equal to the one judged
   pfe_partition  setup at SS    152.910   152.910     +0.000
   pfe_partition  hold at FF       8.865     8.865     +0.000
   pfe_engine     setup at SS     74.030    74.030     +0.000
   pfe_engine     hold at FF      11.752    11.752     +0.000
   hand-off check: PASS

5 Not Run and Open
==================

The whole ``make signoff`` of release 1.0 was not repeated (its layouts
were). The stuck-cell location was not run on the
ECO netlists, because the ECO keeps the chains and their order. The
engine-wide skew is within its limit by 3.4 ps and the partition's hold at
FF by 8.9 ps, as in release 1.0.
