.. ===========================================================================
.. r04_release.rst : release 1.0, run R04
.. ===========================================================================

====================
Run R04: Release 1.0
====================

1 Run
=====

Run R04 is the release run of commit 0d78fe4. It ran in a fresh clone with
an empty HOME, in one session, in the order below, except that ``make
handoff`` was started while the engine's ``--release`` run was still in
its DRC, since it reads only the layouts and the reports of ``make
signoff``. Other runs shared the machine for most of it, so its times are
long.

================================================= =============== ==========
Step                                              Time            Outcome
================================================= =============== ==========
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` 151 min         exit 2
sign-off with ``--release``, both levels at once  37 and 96 min   pass, pass
``make handoff THREADS=4``                        3 min           exit 0
================================================= =============== ==========

Both levels were rebuilt from the RTL, and both layouts equal those of runs
P07, E13 and R03 byte for byte (same DEF checksums). The record that the
sign-off command wrote equals the committed ``runs/signoff.csv``, so every
sign-off figure of run R03 stands for the release.

2 Sign-off
==========

The sign-off command passed both levels in ``make signoff``.

::

   SIGNOFF PASS pfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release`` both levels passed again, and each compared its figures
with the committed record (28 and 29 figures).

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Own Checks
============

Every own check of ``make signoff`` passed except the two stuck-cell
targets, which ended the run with exit status 2. The figures are listed
below.

=============================== ===================================================== ========
Check                           Figure                                                Result
=============================== ===================================================== ========
Floorplan, both levels          utilization, outline, channels, scan targets          pass
SLVT share                      0.1% partition, 0.7% engine                           pass
Chain flush and order load      16 chains at both levels, 0.61% and 0.69% spread      pass
Flush check's bad inputs        period, short map and rotated order refused           pass
Stuck cell, partition           44 to 46 and 43 to 44 stay (chain 11 position 44)     fail
Stuck cell, engine              12 of 14 runs exact, cell 81 of partition 4 open       fail
Four-state reset                both levels                                           pass
Flat timing, every mode         setup +65.2 ps, hold +9.3 ps, insertion 584.8 ps,     pass
                                skew 96.6 ps
Model test, faulty macro (RTL)  BENCH PASS                                            pass
March C- on the engine netlist  6,568 cycles, fail bit 26 with the stuck node bank    pass
=============================== ===================================================== ========

::

   PASS mbist    insertion margin (ps)                    10.2 >= 5
   PASS mbist    skew (ps)                                96.6 <= 100
   PASS  mbist-gate fault=early, stuck node bank model
   FAIL  chain 11: 3 candidates stay (44, 45, 46); injected chain 11 position 44 stuck at 0
   FAIL  chain 15: 11 candidates stay (844, 845, 846, 847, 848, 849, 850, 851, 852, 853, 854); injected chain 15 position 854 stuck at 0

The stuck-cell method was improved after the release commit (macro models
kept in the candidate runs at commit f8a0814, 128 loads at 9f20638). The
two targets of commit 9f20638 were run again on the release netlists, with
the outcome below (record D01).

=============================== ===================================================== ========
Target at commit 9f20638        Figure                                                Result
=============================== ===================================================== ========
``scan-locate-partition``       44 and 45 stay (stuck at 0), 43 and 44 (stuck at 1)   fail
``scan-locate-engine``          14 of 14 exact (6 by the bounds, 8 by candidates),    pass
                                3 bad inputs refused
=============================== ===================================================== ========

::

   PASS  located chain 15 position 854 (u_partition_4, g_lane[2].u_lane.compare_match_next[5]$_DFF_P_) stuck at 0, one candidate of 11 stays; injected chain 15 position 854 stuck at 0
   PASS  bad input, candidates without the injected cell, refused: chain 15: 0 candidates stay (); injected chain 15 position 854 stuck at 0
   scan_locate: 17 passed, 0 failed
   FAIL  chain 11: 2 candidates stay (44, 45); injected chain 11 position 44 stuck at 0
   FAIL  chain 11: 2 candidates stay (43, 44); injected chain 11 position 44 stuck at 1

4 Hand-off
==========

``make handoff`` wrote 34 views (342,930,015 bytes) from the signed-off
databases, with a manifest that names commit 0d78fe4 with a clean tree and
states for each level that sign-off passed on the same GDS. The scan order
check traced 2,655 links of the partition and 2,482 of the engine.
``make handoff-check`` read the views in a fresh timer session for each
level, mode and corner, with every endpoint constrained, and gave the
sign-off slacks exactly.

::

   commit  0d78fe4848bd6d1865efd5b0a7d0833027cd250b
   tree    clean
   signoff pfe_engine: verdict PASS, GDS equal to the one judged
   PASS pfe_partition setup at SS 152.738 ps, sign-off 152.738 ps, difference +0.000 ps, tolerance 5 ps
   PASS pfe_engine hold at FF 11.752 ps, sign-off 11.752 ps, difference +0.000 ps, tolerance 5 ps
   hand-off check: PASS

5 Open
======

The partition's stuck cell at chain 11 position 44 is left with two
candidates at either stuck value, and stays in the pending list. Its cause
is in record D01. ``make signoff`` therefore does not end with exit 0.
Skew is within its limit by 3.4 ps.
