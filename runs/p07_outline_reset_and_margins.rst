.. ===========================================================================
.. p07_outline_reset_and_margins.rst : 54% outline, reset port, closing run
.. ===========================================================================

===============================================================
Runs P07, E12, E13 and R03: Outline, Reset Port and Closing Run
===============================================================

1 Partition Outline
===================

Run P06 reached SIGNOFF PASS on an outline of 134.3 x 90.2 um (12,111 um2)
at 51.9% routed utilization, below the specification's 54%. The outline was
derived again from the areas that P06 measured (6,191 um2 of cells, taps and
macros when routed), which gives a core of 11,460 um2 and a die of 131.5 x
88.56 um. The two macro bands and their 10-um channels still fit, with a
3.8-um strip between the bands, so their arrangement was kept.

Run P07 (commit 8803f16) built the partition on that outline. Global
routing used at most 22.7% of any layer, with one spot at 120% of what
detailed routing can fill, and detailed routing ended with no violation.

=========================== ==================== ===================
Figure                      Run P06              Run P07
=========================== ==================== ===================
Die                         134.3 x 90.2 um      131.5 x 88.56 um
Die area                    12,111 um2           11,645 um2
Routed utilization          51.9%                54.5%
Setup slack at SS           +190.7 ps            +152.7 ps
Hold slack at FF            +5.0 ps              +8.9 ps
Clock latency, skew         149 ps, 28 ps        146 ps, 34 ps
Static drop                 0.192%               0.162%
Power                       21.0 mW              21.3 mW
=========================== ==================== ===================

The floorplan check now holds routed utilization to 54% +/- 1 point and
judges a placed database by its used area grown by 5%. It fails on the P06
database (51.9%), on a placed copy with 650 um2 of spare cells (57.5%) and
on one with 700 um2 of logic taken out (45.7%).

2 Engine Reset Port and TAP Update Edge
=======================================

The flat timing of runs E09 and E11 failed at -8.1 ps at SS on the 188-ps
path from ``core_rst_n`` to ``hdr_tready``, where the pin gated the ready
register. The pin now feeds only the first register of the reset
pipeline, ``hdr_tready`` is the register's output, and the intake closes
from the registered reset stages (commit f76134d). A simulation of that
change alone showed a configuration beat taken at the first reset edge
writing four of its nodes at the edge on which the partitions enter reset,
so the intake's head is also hidden from dispatch while the reset travels.
The same commit moved the TAP's instruction and run registers to the
falling ``tck`` edge and made the IDCODE fields parameters.

Run E12 (old RTL on the P07 partition) and run E13 (commit 31a5716, with
the new RTL) were built to check the engine on the new partition. The
engine outline followed from the partition abstract: 282.96 x 394.2 um
(111,543 um2) against 288.6 x 400.7 um before.

3 Insertion Margin
==================

The latest port register sat at 594.1 ps in run E11, 0.9 ps under the
595-ps limit. The port-register branches now aim at 565 to 590 ps, and the
route stage's rounds on extracted wires continue until every port register
lies there (eight rounds at most). In run E13 four rounds brought the port
registers from 571.3 to 600.4 ps down to 570.1 to 584.8 ps.

4 Flat Timing
=============

The flat timing of run E13 passed in every mode.

=========================== ==================== ===================
Figure                      Run E11              Run E13
=========================== ==================== ===================
Setup slack at SS           -8.1 ps              +65.2 ps
Hold slack at FF            +5.4 ps              +9.3 ps
Insertion, latest sink      594.1 ps             584.8 ps
Insertion margin to 595 ps  0.9 ps               10.2 ps
Skew, engine-wide           84.7 ps              96.6 ps
Port registers              569.3 to 594.1 ps    570.1 to 584.8 ps
=========================== ==================== ===================

The skew rose because the denser partition's registers spread further
(earliest sink 488.2 ps in ``u_partition_5``). It is within the 100-ps
target by 3.4 ps, which is thin.

5 First Sign-off Runs and Fixes
===============================

The engine's sign-off on E13 failed its drop check because the committed
bump list still held the feed points of the old outline, which lay on no
M9 strap of the smaller engine. The list was written again from the new
floorplan (commit d00e797), and drop then read 1.66%. The bench, coverage,
mutants and gate-level checks failed there too, because the bench still
expected the pin-gated ready; the new bench followed (commit b15faa8).

The first fresh-clone run of ``make signoff`` (R02, commit 724a8c5)
stopped in the engine's ECO stage, whose fix for a list with no marker had
not been committed. The second (commit 74d9c60) rebuilt both layouts byte
for byte equal to P07 and E13, and the partition's gate-level simulation
failed the new faulty-macro run: the netlist simulation names the macro
``u_g_lane[2].u_node_bank.u_macro`` under a wrapper scope, which the
model's fault hook did not match. The hook now matches the parts of the
name in order (commit 089f1f3), and the gate-level runs of both levels
passed on the P07 and E13 netlists. That run was stopped.

6 Closing Run R03
=================

Run R03 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 089f1f3 with an empty HOME.

It rebuilt both levels in about eight minutes, with DEFs equal to those of
runs P07 and E13, and took 67 minutes in all. Both sign-off runs passed.

.. code-block:: text

   SIGNOFF PASS pfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable because the run renewed
``runs/signoff.csv``. The engine's figures: setup +74.6 ps at SS, hold
+11.8 ps at FF, drop 1.66%, 184.5 mW, clock latency 525 ps, skew 69 ps,
111,543 um2, and mutants 29 of 30 and 17 of 20. The partition's: setup
+152.7 ps, hold +8.9 ps, drop 0.162%, 21.3 mW, latency 146 ps, skew 34
ps, 11,645 um2, and mutants 29 of 30 and 19 of 20.

Of the own checks, the partition floorplan check, the SLVT share (0.1% and
0.7%), the chain flush of both levels (0.61% and 0.69%), both four-state
reset checks, the flat timing in every mode, the model test and both
faulty-macro memory tests passed. Two failed, so ``make signoff`` ended
with exit status 2:

.. code-block:: text

   FAIL  scan                could not be checked: chain 9 forks or stops after 0 items (0 successors)
   FAIL  chain 11: stuck cell between positions 38 and 47; injected chain 11 position 44 stuck at 0

The floorplan check's walk from a scan port crossed at most eight buffers,
and repair had strung nine on ``scan_in[9]`` of the engine. The limit is
now 32 (commit c0d94e6), and the check passes on the R03 database with
all 15 items. The stuck-cell location gives a range of ten positions on
this layout's chain order, which no capture of the diagnosis separates.
That miss stands in ``signoff/pending``. Stuck-at-1 was not run, because
the target stops at the first failure.

Not run in R03: the engine's stuck-cell location (no target yet), the
hand-off and its timing check, and the ``--release`` runs.
