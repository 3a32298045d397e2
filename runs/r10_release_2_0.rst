.. ===========================================================================
.. r10_release_2_0.rst : release 2.0 again, runs S03 to S05, E21, C05 and R10
.. ===========================================================================

=====================================================
Runs S03 to S05, E21, C05 and R10: Release 2.0 Again
=====================================================

1 Start
=======

Run R09 (commit 74cca1f) passed the sign-off command at both levels, and
``make signoff`` ended with status 2 on one own check: the engine's
stuck-cell location missed both stuck values at chain 15 position 0
(``u_spine.bc_data[492]``). These runs give that check a better test,
repeat the release run with it, and make the clock correlation table on
the release layout itself. The design, the flow and the layouts are
unchanged.

2 Runs
======

====== ========= =============================================================
Run    Commit    Outcome
====== ========= =============================================================
S03    74cca1f   ``make clock-correlation`` on the layouts of run R09 (in the
                 clone of that run), 9.6 minutes on four threads; section 4
S04    74cca1f   the router's extraction of run R09's routed engine, in three
                 variants, against sign-off's SPEF of the same layout;
                 section 4
S05    6e38cca   stuck-cell location of case ``15:head:0`` alone, on run
                 R09's routed netlists, with the check of commit 6e38cca:
                 3 of 3 (both stuck values located, the candidates' bad
                 input refused), 24 minutes on four jobs; section 3
E21    6e38cca+  the engine's route stage from run R09's clock tree, with
                 the port-register rounds on sign-off's extraction; did not
                 settle (section 4); the working tree's change is
                 ``runs/e21_signoff_extraction.patch``
C05    6e38cca   CI dry run: ``.ci/run`` in a fresh clone with an empty HOME,
                 four jobs and three a lane, beside run R10: 11 of 11 steps
                 passed in 18.0 minutes
R10    6e38cca   release run, section 5
====== ========= =============================================================

3 Stuck-Cell Location
=====================

The stuck-cell location (``tests/scan/scan_check.tcl``, after "Scan chain
fault diagnosis", chapter 3 of a thesis on IDDQ testing, section 3.3)
loads the failing chain with the flush value that matches its stuck cell,
captures once, and compares the unload with a fault-free run. The cells
behind the stuck cell then hold the same values with and without the
fault, so only the stuck cell can capture differently, and the first step
that differs bounds its place from above; the constant tail bounds it from
below.

At chain 15 of the engine, positions 0 to 2 are the spine's broadcast
registers ``u_spine.bc_data[492]``, ``[472]`` and ``[489]``. Each is loaded
in every cycle from ``u_intake.head_data`` of the same bit, and those three
registers lie on chain 15 too, at positions 10, 113 and 8: at the same
parity, so that the diagnosis load gives each source the value that its
broadcast register already holds. One capture therefore never changes
positions 0 to 2, no capture differs, and the check failed with the range
0 to 2 before it could compare candidates.

Where no capture differs, the check now hands the range on to the
candidate runs when it spans at most 64 cells (``-range-limit``), as it
did for a range between two bounds. The candidate runs take 128 loads of
16 captures each, in which ``head_data`` takes new header bits, and
compare the faulty netlist bit for bit with a bench for each cell of the
range. On run R09's routed netlists (run S05):

========================= ================= ================= =================
Case                      position 0        position 1        position 2
========================= ================= ================= =================
stuck at 0                0 bits differ     431 of 2,578,659  511 of 2,578,652
stuck at 1                0 bits differ     508 of 2,579,517  509 of 2,579,517
========================= ================= ================= =================

Both cases are located at position 0, one candidate of three staying. The
check refuses a new bad input: the faulty trace as its own reference, with
a limit of one cell, is refused and writes no range (seen on run R09's
case ``7:head:60``: refused with the limit 1, handed on as 0 to 60 with the
limit 100). ``make scan-locate-engine`` and ``make
scan-locate-partition`` run it in their bad inputs.

4 Correlation on the Release Layout
===================================

Run S03 made the clock correlation table on the layouts of run R09. Its
figures equal those of run S02 (layout of run R07) to 0.1 ps: against the
engine level as sign-off times it (A), the flat check's set-up (C) reads
the top's 2,306 registers 6.3 ps early on average at SS (3.5 to 9.8 ps)
and 6.1 ps at FF, and the reference register ``u_spine.bc_data[346]``
4.2 ps early (570.8 against 575.0 ps). With both levels extracted as
sign-off extracts them (D) the flat set-up matches A to 0.2 ps, and the
latest sink, the port register ``u_intake.skid_data[49]``, stands at
593.5 ps (593.3 ps at A) against 585.7 ps in the flat check.

::

   core_clk rising edge at SS: late arrival in ps (excerpt)
                                             A       C      D
   reference        u_spine.bc_data[346]   575.0   570.8  575.2
   top, earliest    u_spine.bc_data[115]   536.9   528.4  537.1
   top, latest      u_intake.skid_data[49] 593.3   585.7  593.5
   port, earliest   u_intake.head_data[328] 574.0  569.7  574.2

Run S04 took the router's extraction of run R09's routed engine in three
variants and compared each net's total capacitance and resistance with
sign-off's SPEF of the same layout: as the flow runs it, with sign-off's
process corner defined, and with sign-off's cut resistances set as well.
The three SPEFs are equal byte for byte; each reads 5.3% more capacitance
than sign-off's over the 19,541 nets, 10.9% more over the 403 clock nets,
and 1.3% and 2.0% less resistance. Extracted from the DEF with the LEF's
own cut resistances, the capacitance is the same. The difference is thus
the router's extractor itself, which no setting of the flow changes; the
specification, section 9.4, and the integration datasheet, section 13,
give its size.

Run E21 tried the other way round: the route stage's port-register rounds
read sign-off's extraction of the routed DEF (taken on the open-source
extractor that sign-off uses, with its cut resistances and process
corner), so that the window of 565 to 590 ps would hold on sign-off's
extraction. Started from run R09's clock tree, the first round read the
port registers at 586.3 to 611.8 ps (581.6 to 606.5 ps on the router's
extraction). In nine rounds with the branch method unchanged, and in
thirteen with late branches on a tree leaf given the leaf's next faster
size, the port registers ended each round between 559.4 and 603.1 ps: the
late end moved by up to 11 ps from round to round as the touched nets were
routed again, and in the last round ten branches on BUFx8 tree leaves
stayed at 563.8 to 569.9 ps, under the aimed 570 ps and two of them under
the window's 565 ps, out of reach: an own delay buffer would take their
latest register over the aim, and the method gives a tree leaf no slower
size. The run was stopped, and the flow keeps the router's extraction.
The first run of E21 and its repeat briefly shared one build folder, so
only the first nine rounds of the first are counted here.

5 Release Run R10
=================

Run R10 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 6e38cca with an empty HOME. It ended with status 0 in 159
minutes: SIGNOFF PASS at both levels (28 and 29 checks), every own check
passing, and the sign-off record ``runs/signoff.csv`` written again with
the same content. The layouts are those of run R09: DEF checksums
1e417f05b3b7be4d7f52ec44926c8ea9 (partition) and
9615824a7600dab5dc8faed5b5e8a86f (engine), and GDS equal to run R09's
once the library and structure dates of the GDS headers are left out.
The sign-off figures and the flat timing figures are therefore those of
run R09 (record ``runs/r09_release_2_0.rst``, section 4).

::

   SIGNOFF PASS pfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan_locate: 6 passed, 0 failed        (partition)
   scan_locate: 18 passed, 0 failed       (engine)
   PASS func     insertion max (ps)        585.7 <= 595
   PASS func     skew (ps)                  72.2 <= 90
   PASS func     port registers (ps)   569.7-585.7 565-595

================================= ========= =====================================
Own check                         Outcome   Figures
================================= ========= =====================================
floorplan and scan, partition     pass      54.6% routed; 208 spares, reach
                                            32.9 um (at most 35)
floorplan and scan, engine        pass      256 spares, reach 46.8 um (at most
                                            50); revision 4'h3 from the wiring
SLVT share                        pass      partition 0.4%, engine 1.0%
chain flush, both levels          pass      16 chains each; 0.61% and 0.69%
flush check's bad inputs          pass      period, map and order refused
stuck-cell location, partition    pass      6 of 6: chain 11 position 44 at
                                            both values, four bad inputs
stuck-cell location, engine       pass      18 of 18: 14 cases, chain 15
                                            position 0 at both values one
                                            candidate of 3; four bad inputs
four-state reset, both levels     pass      control outputs known
flat timing, every mode           pass      setup +82.8 ps, hold +10.4 ps;
                                            585.7 ps (9.3 ps margin); skew
                                            72.2 ps; ports 569.7 to 585.7 ps
reference model                   pass      BENCH PASS
faulty macro, RTL                 pass      early and late
March C- on the routed engine     pass      IDCODE 32'h3504_6001; the copy with
                                            revision bit 2 rewired reads
                                            32'h7504_6001 and is refused
================================= ========= =====================================

The sign-off command then passed both levels with ``--release`` in the
same clone, each comparing its figures with that record (partition 35
minutes with 4 jobs, beside the own checks; engine 63 minutes with 6
jobs):

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS pfe_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS pfe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote the 34 views of both levels with a manifest that
names release 2.0 and commit 6e38cca with a clean tree, and finds both GDS
equal to the ones judged (2 minutes). ``make handoff-check`` passed in a
fresh timer (5 minutes): the engine at the sign-off slacks exactly
(+89.172 ps and +9.696 ps), the partition within 0.8 ps (+158.137 against
+158.863 ps at SS, +12.708 against +13.055 ps at FF), inside the 5-ps
tolerance, with every endpoint constrained in each mode and corner.

The draws of the sign-off command's mutant check met their bars (engine
29 of 30 and 17 of 20 control mutants caught, partition 29 of 30 and 19
of 20) and left these survivors. At the engine: the memory
test starting two cycles early, the walker state update taken for any
state, and the header-copy read enable and a lane bank request held at 1,
which record B01 lists with the reason that no test at the ports shows
them. At the partition: the bank request held after the last memory-test
operation, also in record B01, and one bit of a lane arbiter's priority
mask held at 1 (``rtl/pfe_rr_arbiter.sv``, line 20), which lets the
requesters from that bit up go ahead of the round-robin order; no run of
the bench showed a different output for it. No better test was written
for these survivors in this run; the arbiter's order is a weakness of the
bench, as record B01 says of its lost-request survivor.

6 Not Done
==========

- On sign-off's extraction the latest sink stands at 593.5 ps: inside the
  595-ps limit, but 3.5 ps over the 590 ps that the specification aims
  at, so the 5-ps margin holds on the router's extraction alone. Run E21
  did not settle with the rounds on sign-off's extraction.
- The survivors of the mutant draws (section 5) have no better test yet;
  the lane arbiter's priority mask is one the bench does not see.
- No metal-only change has been made on release 2.0.
