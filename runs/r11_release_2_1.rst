.. ===========================================================================
.. r11_release_2_1.rst : release run of release 2.1
.. ===========================================================================

================================
Run R11: Release 2.1 Release Run
================================

1 Run
=====

Run R11 ran ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 3cc12a5 with an empty HOME. It ended with status 0
in 86 minutes. The release 2.0 layouts came first, with run R10's DEF
checksums (partition 1e417f05b3b7be4d7f52ec44926c8ea9, engine
9615824a7600dab5dc8faed5b5e8a86f), then the patched tree, the ECO stages
of both levels, the sign-off command on both ECO configurations and the
own checks on the ECO netlists. The ECO layouts equal those of the
development run X02 (DEF checksums partition
96c4997bc5bcb523a9ebf8472dbcf68e, engine d0c733721636c0b57817a3f510e2e27d).

::

   SIGNOFF PASS pfe_partition_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone stood outside the project's own folder, where the sign-off
command finds no locked limits to compare, so its lock check had nothing
to judge; the locked limits are included unchanged by both configurations,
and the lock check passed on the same configurations in the working tree
(runs X02 and C07). The sign-off record of both ECO configurations
(``runs/signoff.csv``) was written again: its ``pfe_partition_eco`` and
``pfe_engine_eco`` rows held release 1.1's figures, which commit fa58a6c
keeps.

2 Sign-Off and Own Checks
=========================

Both levels met the ``[frozen]`` keeps and the goals exactly: no cell
added, removed, moved or resized, fill included, the wires of every layer
unchanged but those of the 52 nets at the partition and 3 at the engine.

::

   PASS  frozen       19 of 19 items passed        (partition)
   PASS  frozen       25 of 25 items passed        (engine)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=52
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The figures of release 2.1 are listed below against those of release 2.0
(run R10).

================================= =================== ===================
Figure                            Release 2.1, R11    Release 2.0, R10
================================= =================== ===================
Setup at SS, partition            +158.9 ps           +158.9 ps
Hold at FF, partition             +12.8 ps            +13.1 ps
Setup at SS, engine               +89.2 ps            +89.2 ps
Hold at FF, engine                +9.7 ps             +9.7 ps
Flat setup at SS, hold at FF      +82.8 ps, +10.4 ps  +82.8 ps, +10.4 ps
Insertion, flat                   585.7 ps            585.7 ps
Skew, engine-wide, flat           72.2 ps             72.2 ps
Port registers, flat              569.7 to 585.7 ps   569.7 to 585.7 ps
Static drop, partition and top    0.171%, 1.65%       0.171%, 1.65%
Power at the workload             183.3 mW            183.2 mW
Partition power                   21.16 mW            21.2 mW
Cells after synthesis             10,710 and 7,723    10,666 and 7,723
Cells placed, partition and top   14,916 and 18,742   the same
Spare gates in use, partition     16 of 182           none
Spare gates in use, top           none                none
Nets rerouted                     52 and 3            --
Layers redrawn, partition         M1 to M6, V1 to V5  --
Layers redrawn, top               M1 to M3, V1, V2    --
IDCODE (March C- on the netlist)  32'h4504_6001       32'h3504_6001
================================= =================== ===================

The cells after synthesis are those of the patched RTL, the reference of
the equivalence checks; the layouts hold release 2.0's cells. The
partition's hold slack moved by 0.3 ps because the rule registers' inputs
now pass an AO21 (Stirling-PFE Specification, section 16.4). Power,
drop and the slacks through the SRAM macros rest on their typical-only
model and are estimates.

Every own check passed on the ECO netlists:

============================= ========= ====================================
Own check                     Outcome   Figures
============================= ========= ====================================
floorplan and scan, partition pass      16 spare gates in use, 0 faults;
                                        placed reach 32.9 um; free gates
                                        leave 99, 95 and 106 registers
                                        beyond 35 um of an AO21, a NOR2 and
                                        a NOR3 (farthest 52.9 um)
floorplan and scan, engine    pass      revision 4'h4 from the wiring,
                                        reach 46.8 um
four-state reset              pass      synthesized and routed netlists,
                                        both levels
SLVT share                    pass      partition 0.4%, engine 1.0%
chain flush                   pass      0.61% and 0.69%
flat timing, every mode       pass      as above
reference model               pass      BENCH PASS
faulty macro, RTL             pass      early and late
March C- on the routed engine pass      6,568 cycles; IDCODE 32'h4504_6001;
                                        bit 2 rewired reads 32'h0504_6001
                                        and is refused
mutants of the change         pass      14 of 14 killed, comment-only
                                        patch reported
============================= ========= ====================================

The stuck-cell location was not run again: the ECO leaves the chains, the
scan path and every register as they are.

3 Release Checks and Hand-Off
=============================

The sign-off command then passed both ECO configurations with
``--release`` in the same clone, each comparing its figures with the
record that the run had just written (partition 20 minutes, engine 50
minutes, 8 jobs each):

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pfe_partition_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pfe_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

``make eco-handoff`` wrote the 34 views of release 2.1 into
``build/eco/handoff`` with a manifest that names release 2.1 and commit
3cc12a5, lists ``runs/signoff.csv`` as the one path that differs from
the commit (the record that the run renewed, committed afterwards), and
finds both GDS equal to the ones judged. ``make eco-handoff-check`` read
them in a fresh timer with every endpoint constrained in each mode and
corner:

::

   pfe_partition  setup at SS    158.137   158.863     -0.726
   pfe_partition  hold at FF      12.708    12.787     -0.079
   pfe_engine     setup at SS     89.172    89.172     +0.000
   pfe_engine     hold at FF       9.696     9.696     +0.000
   hand-off check: PASS

4 Not Done
==========

- The change redraws all 11 metal and via masks of the partition, not the
  five that the spares' own wiring needs, because the router joins a new
  branch to a net's existing wire on M4 to M6 (record X02).
- The free spare gates leave registers of lanes 1 to 3 beyond 35 um of a
  NOR2, a NOR3 or an AO21; the placed reach holds.
- CI took 24.1 minutes beside this run (run C07); release 2.1's steps were
  not timed on an idle machine.
