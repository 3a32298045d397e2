.. ===========================================================================
.. r05_release.rst : release 1.0, run R05
.. ===========================================================================

====================
Run R05: Release 1.0
====================

1 Run
=====

Run R05 is the release run of commit 60b5c54. It ran in a fresh clone with
an empty HOME, in one session. The sign-off command with ``--release`` was
started on each level as soon as ``make signoff`` had finished that level's
own sign-off run, so both ran beside the own checks of ``make signoff``.
Each reads only the finished layouts and reports. ``make handoff`` and its
check followed once everything else had ended. A CI dry run of the same
commit (10 passed, 0 failed) shared the machine during the first 40
minutes, so the times are long.

The steps, their times and their outcomes are listed below.

================================================= =============== ==========
Step                                              Time            Outcome
================================================= =============== ==========
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` 151 min         exit 0
sign-off with ``--release``, partition (-j 6)     25 min          pass
sign-off with ``--release``, engine (-j 6)        60 min          pass
``make handoff THREADS=4``                        2 min           exit 0
``make handoff-check``                            about 8 min     pass
================================================= =============== ==========

Both levels were rebuilt from the RTL. The DEF checksums equal those of
the layouts rebuilt for run D02 (partition 7d93bc7ea9bd1c3e829826c99a399462,
engine cae7e8d07f64705799994693a1f87f78). The record that the sign-off
command wrote equals the committed ``runs/signoff.csv`` (the clone's tree
stayed clean), so every sign-off figure of runs R03 and R04 stands for this
release.

2 Sign-off
==========

The sign-off command passed both levels in ``make signoff``, and again with
``--release``, where each level compared its figures with the committed
record.

::

   SIGNOFF PASS pfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Own Checks
============

Every own check of ``make signoff`` passed, and the run ended with exit
status 0. The figures are listed below.

=============================== ===================================================== ========
Check                           Figure                                                Result
=============================== ===================================================== ========
Floorplan, both levels          54.5% routed, 1.48:1, widest gap 9.99 um, scan        pass
                                targets
SLVT share                      0.1% partition, 0.7% engine                           pass
Chain flush and order load      16 chains at both levels, 0.61% and 0.69% spread      pass
Flush check's bad inputs        period, short map and rotated order refused           pass
Stuck cell, partition           chain 11 position 44 exact at both values, 3 passed   pass
Stuck cell, engine              14 of 14 runs exact, 3 bad inputs refused,            pass
                                17 passed
Four-state reset                both levels                                           pass
Flat timing, every mode         setup +65.2 ps, hold +9.3 ps, insertion 584.8 ps,     pass
                                skew 96.6 ps
Model test, faulty macro (RTL)  BENCH PASS                                            pass
March C- on the engine netlist  6,568 cycles, fail bit 26 with the stuck node bank    pass
=============================== ===================================================== ========

::

   PASS  located chain 11 position 44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_) stuck at 0, one candidate of 2 stays; injected chain 11 position 44 stuck at 0
   PASS  located chain 11 position 44 (segment 11, u_walker_table.steps[12][7]$_DFFE_PP_) stuck at 1, one candidate of 2 stays; injected chain 11 position 44 stuck at 1
   scan_locate: 3 passed, 0 failed
   scan_locate: 17 passed, 0 failed
   PASS func     insertion margin (ps)                    10.2 >= 5
   PASS func     skew (ps)                                96.6 <= 100
         mbist_cycles 6568 core_clk, 365 tck, 4 reads, limit 40000 core_clk

4 Hand-off
==========

``make handoff`` wrote 34 views and the manifest (342,934,130 bytes in
all) from the signed-off databases. The manifest names commit 60b5c54 with
a clean tree and states for each level that sign-off passed on the same
GDS. ``make handoff-check`` read the views in a fresh timer session for
each level, mode and corner, with every endpoint constrained, and gave the
sign-off slacks exactly.

::

   commit  60b5c5446b9ea8eddea4c3aa7fe13fb447e6c00e
   tree    clean
   signoff pfe_partition: verdict PASS, GDS equal to the one judged
   signoff pfe_engine: verdict PASS, GDS equal to the one judged
   PASS pfe_partition setup at SS 152.738 ps, sign-off 152.738 ps, difference +0.000 ps, tolerance 5 ps
   PASS pfe_engine hold at FF 11.752 ps, sign-off 11.752 ps, difference +0.000 ps, tolerance 5 ps
   hand-off check: PASS

5 Open
======

Nothing is left in ``signoff/pending``. The engine-wide skew is within its
limit by 3.4 ps, and hold at FF by 8.9 ps in the partition and 11.8 ps at
the top.
