.. ===========================================================================
.. r09_release_2_0.rst : release 2.0, runs R07 to R09 and S02
.. ===========================================================================

=============================
Runs R07 to R09: Release 2.0
=============================

1 Runs
======

Each release run ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a fresh clone with an empty HOME. The first two failed and are kept here
with their causes.

====== ========= =============================================================
Run    Commit    Outcome
====== ========= =============================================================
R07    8c40f6e   partition SIGNOFF FAIL: each half-cluster's tie cell and its
                 net shared one name (``spare_c00_tie_0``), which the sign-off
                 command's netlist reader refuses, so equiv, rtl, structure,
                 crossings, gatesim, power and ir could not run, and the
                 parasitics check found the tie nets without parasitics; the
                 run was stopped in the engine's sign-off. The tie cells were
                 renamed ``spare_cNN_tielo_K`` (commit 755096c), and the
                 floorplan check now fails a spare whose name is also a net's.
R08    755096c   partition SIGNOFF PASS (28 checks, and 29 with
                 ``--release``); engine SIGNOFF FAIL on electrical alone:
                 ``rebuffer7863/A`` at 354.5 ps of slew against 320 ps, behind
                 a BUFx8 on a long spine net, which the flow's own final report
                 also listed (366.9 ps). The engine's ECO stage now resizes
                 such drivers on the routed database (commit 74cca1f). The own
                 checks that ran before the run was stopped passed (floorplan
                 and scan targets with the spare checks at both levels, SLVT
                 share, chain flush, the partition's stuck-cell location).
R09    74cca1f   SIGNOFF PASS at both levels (28 and 29 checks), and with
                 ``--release`` (29 and 30 checks, record compared); ``make
                 signoff`` ended with status 2 on one own check, the engine's
                 stuck-cell location (15 of 17, section 3); 148 minutes
====== ========= =============================================================

The partition's layout is the same in runs R08 and R09 (DEF checksum
1e417f05b3b7be4d7f52ec44926c8ea9). The engine's layout of R09 has DEF
checksum 9615824a7600dab5dc8faed5b5e8a86f; its ECO stage resized two
drivers in two rounds (``rebuffer7861`` BUFx8 to BUFx12, ``rebuffer8166``
BUFx10 to BUFx12f) and rerouted 14 nets.

2 Sign-off
==========

The sign-off command passed both levels in ``make signoff`` (with
``--record``, which renewed ``runs/signoff.csv``), and again with
``--release`` in the same clone, where each level compared its figures
with that record (partition 36 minutes with 4 jobs, engine 65 minutes
with 6 jobs, beside the own checks). The lock check compared the project
with the locked limits.

::

   SIGNOFF PASS pfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Own Checks
============

The own checks of ``make signoff`` and their outcomes are listed below.

================================= ========= =====================================
Check                             Outcome   Figures
================================= ========= =====================================
floorplan and scan, partition     pass      23 of 23; 54.6% routed; 208 spares,
                                            reach 32.9 um (at most 35)
floorplan and scan, engine        pass      20 of 20; 256 spares, reach 46.8 um
                                            (at most 50); revision 4'h3 from the
                                            wiring, loads within 1.5 um; tie and
                                            revision nets on M1 to M3
SLVT share                        pass      partition 0.4%, engine 1.0%
chain flush, both levels          pass      16 chains each; 0.61% and 0.69%
flush check's bad inputs          pass      period, map and order refused
stuck-cell location, partition    pass      5 of 5
stuck-cell location, engine       **fail**  15 of 17: both stuck values at
                                            chain 15 position 0
                                            (``u_spine.bc_data[492]``) leave
                                            positions 0 to 2 apart by no capture
four-state reset, both levels     pass      control outputs known
flat timing, every mode           pass      setup +82.8 ps, hold +10.4 ps; 585.7
                                            ps (9.3 ps margin); skew 72.2 ps;
                                            ports 569.7 to 585.7 ps
reference model                   pass      BENCH PASS
faulty macro, RTL                 pass      early and late
March C- on the routed engine     pass      6,568 cycles, IDCODE 32'h3504_6001;
                                            stuck node bank found; the copy with
                                            revision bit 2 rewired reads
                                            32'h7504_6001 and is refused
================================= ========= =====================================

The location miss is new with the chain order of release 2.0: in release
1.0 all 14 engine cases were exact. The three cells at the head of chain
15 are broadcast registers of the spine, whose loads lie in the
partitions, and the capture patterns of the check give no difference
between a stuck cell at positions 0, 1 or 2. The check stays as it is and
the miss is open; a better test (loads that separate these cells) was not
written in this run.

Hand-off
--------

``make handoff`` then wrote the 34 views of both levels with a manifest
that names release 2.0 and commit 74cca1f (the tree differs from it in
``runs/signoff.csv`` alone, renewed by the run) and finds both GDS equal to
the ones judged. ``make handoff-check`` passed in a fresh timer: the engine
at the sign-off slacks exactly (+89.172 ps and +9.696 ps), the partition
within 0.8 ps (+158.137 against +158.863 ps at SS, +12.708 against
+13.055 ps at FF), inside the 5-ps tolerance.

4 Release 2.0 Against Release 1.1
=================================

The figures of release 2.0 (run R09) are listed below against those of
release 1.1 (run R06). Slack, power and drop are the sign-off command's;
insertion, skew and the port registers are the flat timing check's, on
the router's extraction.

============================= ========================= =========================
Figure                        Release 2.0, R09          Release 1.1, R06
============================= ========================= =========================
Cells after synthesis         10,666 and 7,723; 92,898  10,666 and 7,723; 92,906
(partition, top; all levels)
Spare cells                   208 a partition, 256 top  none
Routed cells (fill aside)     14,634 and 18,701         --
Partition utilization         54.6%                     54.5%
Setup at SS, partition        +158.9 ps                 +152.9 ps
Hold at FF, partition         +13.1 ps                  +8.9 ps
Setup at SS, engine           +89.2 ps                  +74.0 ps
Hold at FF, engine            +9.7 ps                   +11.8 ps
Insertion (flat)              585.7 ps                  584.8 ps
Skew (flat)                   72.2 ps                   96.6 ps
Skew, top's own (sign-off)    70.9 ps                   --
Power at the workload         183.2 mW                  184.6 mW
Static drop, partition, top   0.171%, 1.65%             0.162%, 1.66%
IDCODE                        32'h3504_6001             32'h2504_6001
============================= ========================= =========================

The engine's hold at FF fell from +11.8 to +9.7 ps; no limit binds it
above zero, and the partition's, which the release keeps at least at
+8.9 ps, rose to +13.1 ps.

5 Correlation on the Release Layout
===================================

Run S02 made the clock correlation table (``make clock-correlation``) on
the engine of run R07, whose clock tree, placement and routing run R09
repeats apart from the tie cells' names and the 14 nets of its slew ECO.
Against the engine level of sign-off (A), the flat set-up of the flat
timing check (C) reads the top's 2,306 registers 6.3 ps early on average
at SS (3.5 to 9.8 ps) and 6.1 ps early at FF, and the reference register
``u_spine.bc_data[346]`` 4.3 ps early (575.1 against 570.8 ps, late). With
both levels extracted as sign-off extracts them (D), the flat set-up
matches the engine level to 0.2 ps, and the flat sinks span 525.3 to
593.5 ps (skew 68.2 ps) against 513.5 to 585.7 ps (72.2 ps). The latest
sink is thus 1.5 ps inside the 595-ps limit on sign-off's extraction; the
5 ps margin holds on the router's extraction alone. The table was not made
again on the layout of run R09.

6 Not Done
==========

- The engine's stuck-cell location misses chain 15 position 0 (section 3).
- The clock correlation table was made on the layout of run R07, not of
  run R09 (section 5).
- On sign-off's extraction the latest sink stands 1.5 ps inside the
  595-ps limit; the 5-ps margin holds on the router's extraction only.
- The last CI dry run is C04 on commit 8c40f6e; the later commits change
  the spare tie cells' names, the engine's ECO stage, make targets and
  documents, and were not run through CI before landing.
- No metal-only change has been made on release 2.0.
