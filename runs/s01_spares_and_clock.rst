.. ===========================================================================
.. s01_spares_and_clock.rst : release 2.0 development, spares, skew and correlation
.. ===========================================================================

=====================================================================
Runs P08 to P12, E14 to E20 and S01: Spare Cells, Skew and Correlation
=====================================================================

1 Start
=======

These runs developed release 2.0 (Stirling-PFE Specification, sections
9.4 and 15) from the mainline RTL of commit 2334db3, which holds the
release 1.1 change and the revision field, and the synthesis keep of
commit d8644e5. Both levels were resynthesized (10,674 and 7,731 cells).
Each run took the flow of the working tree of the time to GDS; the flow
takes about two minutes for the partition and twelve to twenty-five for
the engine, so each decision was judged on a routed, extracted layout.
The working trees lie between commits d8644e5 and cda160f; the table names
what each run changed. The sign-off command was run on the partition with
``--only slack,clocks,electrical``; the whole command was left to the
release run R09.

2 Runs
======

The runs are listed below with their outcome. Slack is the flow's own at
the final stage unless sign-off is named; the skew and insertion are those
of the flat timing check at SS.

====== ======================================== ==============================================
Run    Change                                   Outcome
====== ======================================== ==============================================
P08    spares on a 4 x 3 grid over the middle   setup +180.4 ps, hold +7.4 ps; sign-off hold
       96% of the registers, after the first    +6.8 ps at FF, below release 1.0's +8.9 ps;
       global placement; partition tree         largest register-to-spare distance 35.3 um
       bounded to 20 ps                         on the placement
E14    engine on P08, spares along the spine    flat skew 53.5 ps (531.3 to 584.8 ps), setup
                                                +76.1 ps, hold +8.9 ps; spine clusters below
                                                the middle pushed up to 41.5 um off target by
                                                the clock trunk's corridor
P09    targets by farthest register and         setup +163.3 ps, hold +10.8 ps, sign-off hold
       minimax moves, 12 clusters; hold         +10.7 ps at FF; 54.5% routed; reach 32.6 um
       margin 14 ps                             routed, over the 30 um first planned
E15    engine on P09, corridor taken as free    stopped at the placement check: 32 fixed
                                                spares under the corridor's partial blockage
P10    targets by reach radius 24 um, after     reach 38.9 um routed: the registers moved up
       the first global placement               to 15 um after the clusters were set; 54.9%
P11    clusters after detailed placement, in    reach 27.1 um, 13 clusters; two tie nets
       two halves, one tie cell a cluster       routed on M4 across the halves
P12    one tie cell for each half               every floorplan check passes: 208 spares,
                                                reach 32.9 um, 54.6% routed; setup +159.2 ps,
                                                hold +11.9 ps
E16    engine on P12, top spares at a reach     18 clusters, reach 46.8 um; flat skew 105.8
       radius of 32 um                          ps and insertion 596.7 ps (a BUFx4 leaf of
                                                five merge registers); partitions of the
                                                middle rows 15 to 20 ps earlier than the outer
                                                rows (earliest 490.9 against 510.6 ps)
E17    a smaller trunk stage of about 20 ps     stopped in routing: the top's own registers
       raising every sink                       reached 594.8 ps behind BUFx12f leaves
E18    reach radius 36 um; partition pins       16 clusters; the pins stood within 5 ps on
       compared on placed wires                 placed wires, so none moved; the port
                                                branches did not settle in 8 rounds on
                                                extracted wires (563.9 to 595.7 ps)
E19    partition pins aligned on global routes  pins from 382.2 to 403.7 ps to within 11.7
       (delay stage of its own, sized), late    ps; port registers 569.8 to 585.7 ps after 6
       leaves resized, up to 16 port rounds,    rounds; flat skew 72.2 ps, insertion 585.7
       from E18's clock tree                    ps (margin 9.3 ps), setup +83.5 ps, hold
                                                +10.4 ps at FF, in every mode
E20    port window aimed 6 ps lower on the      stopped after 13 rounds: branches too early
       router's extraction                      to slow (558.4 to 589.6 ps), 17 out of reach
====== ======================================== ==============================================

The release flow is that of run E19 (commit cda160f). The partition's
skew bound and pin alignment are what cut the skew: in release 1.0 the
earliest sink was a lane register of ``u_partition_5`` at 488.2 ps (run
E13), set by the partition's own spread of 56 ps and by the middle rows'
early pins. In run E19 the earliest sink is a lane register of
``u_partition_7`` at 513.5 ps and the latest a port register at 585.7 ps.

3 Correlation
=============

Run S01 timed the engine clock at the same registers and pins in the
engine-level set-up of sign-off and in the flat set-up of the flat timing
check, changing one thing at a time (``make clock-correlation``, script
``checks/clock_correlation.tcl``), on a copy of the layouts of runs P08 and
E14. Its extraction repeats sign-off's on the timer that sign-off uses, and
its engine-level session gave sign-off's own partition clock latencies at
2,623 registers within 0.0005 ps. The contributions at SS (late) over the
2,306 top registers are listed below.

============================================== ============================
Change                                         Shift of the arrival
============================================== ============================
Router's extraction against sign-off's         -5.6 ps mean, -8.0 to -4.1
(the flow's 6_final.spef)                      ps (-5.7 at FF)
Partition views against partition netlists     within 0.1 ps
Flat check's timer against sign-off's          0.0 ps
One corner a session against both corners      0.0 ps
Extraction settings on the same tool           0.0 ps
============================================== ============================

The cause is the extractor: the router's extraction of the top reads 5%
more capacitance in all (53% more to ground, 22% less coupling) but 5 to 6%
less on the four M7 trunk nets, whose stages then come out 6.9 ps faster,
while the rest of the tree comes out 1.3 ps slower. At the reference
register ``u_spine.bc_data[346]`` the late arrival is 551.5 ps at the
engine level against 545.9 ps flat (5.6 ps); the release 1.1 note gave
7.7 ps on its own layout, which was not rebuilt here. With both levels
extracted as sign-off extracts them, the flat check matches the engine
level to 0.1 ps at every top register, and read the latest sink of E14 at
589.8 ps instead of 584.8 ps.

Run E20 tried to aim the port window 6 ps lower on the router's
extraction, so that the flat check could read sign-off's extraction with
its 5 ps margin; the branches did not settle. The flat check therefore
still reads the router's extraction, whose 5 ps insertion margin is the
allowance for this difference, and the integration datasheet gives the
size (section 13).

4 Not Done
==========

- The correlation table was made on the layouts of runs P08 and E14, not
  on the release layout.
- Run E19's route stage started from the clock tree of run E18, whose
  scripts differed only in a comparison of the partition pins on placed
  wires that changed nothing; the release run builds the tree afresh.
- No spare was used; no metal-only change has been made on release 2.0.
