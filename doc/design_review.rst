.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

============================
Stirling-PFE Design Review
============================

1 Review
========

The architecture plan was reviewed before design work by working concrete
cases through ordinary operation, errors and mode changes, and the budgets.
Only faults that could be shown with a failing case were kept. That review gave findings 1 to 15. A second review of the revised plan
gave cases R1 to R4. The plan was fixed after each review, and the
Stirling-PFE Specification and the Stirling-PFE Interface Specification
(the Specification and the Interface Specification below) carry the fixes.

A serious fault breaks function, rate or a sign-off limit in ordinary
operation. A moderate fault needs a rare sequence of events or removes a
margin that the plan relied on.

2 Findings
==========

Each finding is listed below with its failing case, its severity, the fix
and the test or run that covers it. The last column gives the result of
that test at commit acf8684 (bench runs and the partition's run P04) and of
the top's first whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 14 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A reload rewrites node 0 while a packet is in mid-walk. The packet
       ends on a mix of old and new nodes with a verdict that neither
       diagram gives.
     - serious
     - A configuration beat is a barrier. Dispatch holds it until all walks
       have ended, and the beats of one update follow without a further
       wait (Specification, section 5).
     - reconfiguration run
     - passes (bench run config)
   * - 2
     - A seven-node beat needs two bank-write cycles. A header sent to one
       partition in the next cycle overwrote the beat in that partition's
       input register, and its last nodes were lost there only.
     - serious
     - Configuration beats go to a holding register of their own in each
       partition (Specification, section 3.3).
     - reconfiguration run, a header to each partition right behind a beat
     - passes (bench run config)
   * - 3
     - A path with 9 of its 20 nodes in one bank needs 9 reads of one
       single-port bank per 8 cycles, and the engine falls to 8/9 of a
       packet per cycle.
     - serious
     - A bank placement rule for paths, made strict after case R1. The
       lower rate of a diagram that breaks it is stated (Interface
       Specification, section 4.4).
     - workload run, unbalanced path run
     - passes (bench runs workload, 1,000 per 1,000 cycles, and unbalanced, 572 against a bound of 571 per 1,000)
   * - 4
     - With a five-cycle step a walk on a 20-node path lasts 131 cycles,
       against the 128 that 16 walkers allow at one header per 8 cycles.
       The rate falls to 0.977 packets per cycle.
     - serious
     - The step is fixed at four cycles, and a fifth stage needs an equal
       saving elsewhere (Specification, sections 3.4 and 4.3).
     - workload run with residency report, step-length assertion
     - passes (bench run workload, step assertion)
   * - 5
     - A chain of 70 port rules compiles to 71 steps. A 64-step limit gave
       the packets of the last rule the error verdict.
     - serious
     - The step limit is 1,024, more than the node count, so only a cyclic
       diagram reaches it.
     - long chain and cyclic diagram run
     - passes (bench run long_walks)
   * - 6
     - Two lanes finish in one cycle and free two walkers, but the one-bit
       credit return carries one. After 16 such losses the partition gets
       no more headers.
     - serious
     - The result queue takes one record per cycle, so at most one credit
       returns per cycle (Specification, section 3.5).
     - random run with the credit assertion, leaves on all four lanes in
       one cycle
     - passes (bench run fields, leaves on all four lanes)
   * - 7
     - ``core_rst_n`` falls while ``hdr_tvalid`` and ``hdr_tready`` are 1.
       The parser retires the beat on the next edge while the intake
       register is reset, and the handle gets no verdict.
     - serious
     - ``hdr_tready`` is gated by ``core_rst_n`` at the pin, and
       ``core_rst_n`` moves to the west edge beside it.
     - engine reset run
     - passes (bench run engine_reset)
   * - 8
     - A one-cycle reset clears the top's credit counters one edge before
       the partitions. An old credit return is counted, a counter reaches
       W + 1 and the extra header overwrites a busy walker.
     - serious
     - One reset pipeline of equal depth reaches every register of the
       engine (Specification, section 6).
     - engine reset run at the minimum length, with the credit assertion
     - passes (bench run engine_reset)
   * - 9
     - ``tdo`` is launched on the falling edge, and a 10 ns output delay
       counted to the next rising edge leaves no time in any mode.
     - serious
     - The falling-edge launch that IEEE 1149.1 requires is kept, and the
       10 ns budget counts from that edge, with the reason beside the
       constraint (Specification, section 10).
     - sign-off timing of ``tdo``
     - passes (top sign-off slack in every mode)
   * - 10
     - A fault at the last address of the last read element sets its fail
       bit as done rises. With a synchronizer on each, done can reach
       ``tck`` first and the TAP reads done = 1 with fail = 0.
     - moderate
     - Only done is synchronized. It rises 64 cycles after the fail bits
       settle, and they are read as static data (Specification, section 7).
     - faulty-macro memory-test run
     - passes (faulty-macro runs)
   * - 11
     - A beat that marks the diagram valid arrives after the memory test
       has cleared the flag. Every packet then walks the test pattern to
       the step limit.
     - moderate
     - The idle check counts configuration beats in flight, and the flag
       is held clear while the test runs.
     - memory test through the TAP, started right after a valid-marking
       beat
     - passes (bench run mbist)
   * - 12
     - The platform's macro Liberty charges a placeholder energy on every
       clock edge, about 2.4 mW per clock pin. Added to the specified macro
       power it triples the macros' power and breaks the drop limit before
       any standard cell is counted.
     - serious
     - Power and drop analysis use a copy of the macro Liberty without
       clock-pin power plus the specified figures. The limit is shared
       0.4% and 2.0%, and bumps alternate on a 50 um grid (Specification,
       section 12).
     - sign-off power and drop at both levels
     - passes (drop 0.186% partition, run P04; 1.57% top, top sign-off)
   * - 13
     - A partition sized to 54% from synthesized area reaches 58% to 62%
       once scan flops, hold buffers and routing growth are added.
     - serious
     - The partition is sized for 54% when routed, about 150 x 100 um, and
       measured again at the first placed run (Specification, section
       11.1).
     - floorplan check of utilization
     - passes (52.1% routed, run P04)
   * - 14
     - A 325 um outline with 142 um partitions leaves 21 um or more between
       the columns, twice the channel limit.
     - serious
     - Every gap, the spine included, is at most 10 um. The broadcast runs
       on M7 over the partitions, and the outline is about 320 x 440 um
       (Specification, section 11.2).
     - floorplan check of gaps, the top's global route
     - gaps pass (widest 9.99 um, run E02); the top's route is clean since the partitions' scan pins moved to M4 (run E06)
   * - 15
     - A split of 250 ps top and 300 ps partition is 577 ps derated. A
       routed partition 40 ps later than its abstract gives 619 ps against
       595 ps.
     - moderate
     - 240 ps top and 280 ps partition, 546 ps derated, with the top
       balanced to the routed partition's views (Specification, section
       9.2).
     - flat timing of insertion and skew
     - passes (flat timing: 594.4 ps insertion, 86.5 ps skew)
   * - R1
     - The rule of at most 5 nodes of a path per bank is kept, but paths
       visit the banks in different orders. Walkers that lose one conflict
       meet again later and travel as a convoy, and the rate falls.
     - serious
     - Every next pointer of a node in bank b points into bank (b + 1) mod
       4, with pass-through nodes where a path skips a level
       (Specification, section 4.2).
     - workload run, unbalanced path run
     - passes (bench runs workload and unbalanced)
   * - R2
     - A core reset clears done and the fail bits together. done still
       reads 1 at the TAP for up to two ``tck`` edges while the fail bits
       read 0, so a failed test reads as a pass.
     - moderate
     - Fail bits are 1 after reset and when a test starts, and each is
       cleared only after its macro passed, before done rises
       (Interface Specification, sections 7.2 and 8.1).
     - TAP and both resets run, reset during result read, faulty-macro
       memory-test run
     - passes (bench run mbist_reset)
   * - R3
     - Port budgets count from the mean clock arrival at the port
       registers. Registers clocked well before the neighbours' 595 ps
       take the neighbours' data later than the budgets assume.
     - serious
     - The neighbours' latency is stated, and the engine's port registers
       get 565 to 595 ps of insertion at SS (Specification, section 9.3).
     - flat timing of insertion and skew, with the window check
     - port registers 569.3 to 594.1 ps in the flat timing of run E09
   * - R4
     - A configuration beat with the valid flag clear had no defined
       effect on the diagram-valid bit.
     - moderate
     - Every configuration beat writes its flag to the valid bit
       (Interface Specification, section 5.2).
     - reconfiguration run
     - passes (bench run config)

3 Closure Findings
==================

The first sign-off of both levels left four items that the later closure
work took up. Each is listed below in the same form as section 2, with the
result of its covering check on the layouts of runs P07 and E13.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 14 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The partition outline of 134.3 x 90.2 um reached 51.9% when routed
       (run P06) against the specification's 54%, which spends about 450
       um2 of every partition and 3,600 um2 of the engine on empty rows.
     - moderate
     - The outline is taken from the measured areas of run P06 (131.5 x
       88.56 um, Specification, section 11.1), and the floorplan check
       holds routed utilization to 54% +/- 1 point, failing an outline
       that is too large as well as one that is too small.
     - floorplan check on the routed partition, its bad inputs (too full,
       too sparse, the P06 database)
     - passes (54.5% routed, run P07)
   * - C2
     - ``core_rst_n`` gated ``hdr_tready`` at the pin. The 188-ps
       port-to-port path failed flat timing by 8.1 ps at SS (runs E09 and
       E11), and chip integration would have to time it across the parser.
     - serious
     - ``core_rst_n`` feeds only the pin register and ``hdr_tready`` is a
       register output, closed from the registered reset stages. Beats
       offered at the first two edges of a reset may be taken and are
       discarded, and the intake's head is hidden from dispatch while the
       reset travels, so that no such beat writes a node bank (Interface
       Specification, sections 3.1 and 8.1).
     - flat timing in every mode, bench runs of each reset alone and
       together, at minimum length and in mid-traffic
     - flat timing passes (setup +65.2 ps at SS, run E13)
   * - C3
     - The TAP updated the instruction and the run bit on the rising
       ``tck`` edge that leaves Update-IR and Update-DR. A chip TAP
       controller or tester that follows IEEE Std 1149.1 expects them at
       the falling edge in those states.
     - moderate
     - The instruction and run registers move to the falling edge, also in
       Test-Logic-Reset, and their ``trst_n`` recovery exception carries
       the proof (Interface Specification, section 7.1).
     - bench check that the run bit acts at the falling edge in Update-DR
     - passes (bench run mbist, hdr_tready 3.4 to 4.3 ns after the
       falling edge, run R03)
   * - C4
     - The latest port register sat at 594.1 ps against the 595-ps
       insertion limit (run E11), with no room for the extraction
       differences between the flow and sign-off.
     - moderate
     - Port-register branches are aimed at 565 to 590 ps, and the flat
       timing script checks a 5-ps margin (Specification, section 9.3).
     - flat timing of insertion and the port window
     - passes (584.8 ps, margin 10.2 ps, run E13)

4 Release 2.0 Plan Review
=========================

The plan for the spare cells and the revision field of release 2.0
(Specification, section 15, in its first form) was reviewed against the
requirements and the specification before the layout work, by a review
that had no part in the plan. It read the plan, the flow and check
scripts, and measured the reach of the planned clusters on the placed
development partition (run P08) and on cluster targets computed for a
routed engine. It ran no layout. Each finding is listed below in the same
form as section 2, with the result of its covering check on the release
2.0 layouts (run R09).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 14 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A grid of 4 x 3 clusters over the middle 96% of the partition's
       registers left 9 to 24 registers a kind beyond the planned 30 um
       (largest 34.3 um, lane 0's ``compare_operand`` in the first macro
       channel and the result queue at the pin edge's south corner).
     - serious
     - Clusters are placed after detailed placement in the gaps of the
       legal placement, at targets chosen to reach every register within
       24 um (farthest register first, then the target that reaches the
       most registers still out of reach); the specification and the check
       hold 35 um to each kind on the routed layout (section 15.4).
     - floorplan check ``spare_reach`` on the placed and routed partition
     - passes (32.9 um, 13 clusters, run R09)
   * - S2
     - At the top, 8 clusters on the spine axis and 2 beside the TAP and
       test controller left 1,705 of 2,420 registers beyond 40 um (up to
       119 um): the intake, spine, merge and dispatch registers lie in the
       five header bands, 130 um long. The density-limited trunk corridor
       was taken as a full blockage, and the TAP's centre lay far from its
       state register.
     - serious
     - The top's clusters are chosen by the same reach rule over its own
       registers, seeded beside the TAP's state and instruction registers
       and the test controller; a cluster stands in two halves, so that it
       fits beside the trunk corridor, which stays a blockage.
     - floorplan check ``spare_reach`` on the placed and routed engine
       (``make signoff``)
     - passes at 50 um (46.8 um, 16 clusters, run R09); the first plan's
       40 um is not met
   * - S3
     - The specification's release 1.1 section and the committed CI still
       described and ran the release 1.1 patches, which no longer apply
       once the change stands in the RTL.
     - serious
     - Section 14 gives release 1.1 as history and says how it is rebuilt
       from its own commit; the patches, ECO stages, configurations and
       CI steps are retired; release 2.0 is a new base on every mask
       (section 15.1).
     - CI, ``make signoff`` from a clean checkout
     - CI passes (run C04); see run R09
   * - S4
     - The sign-off of a later metal-only change on release 2.0 was not
       planned beyond the names of the spares.
     - moderate
     - Section 15.6 gives the change's configuration: ``[frozen]`` keeps
       ports, placement, clock tree, pins, pin order, outline and base
       layers, excepting the ``spare_c*`` cells used, and its targets; a
       threshold-voltage swap breaks the base layers, so slew fixes use a
       spare buffer.
     - no run: no metal-only change has been made on release 2.0
     - open
   * - S5
     - One BUFx4 a cluster is weaker than the BUFx6f driver and repeaters
       of the release 1.1 TAP change, and a repeat of that change could
       not find its buffers.
     - moderate
     - Each cluster holds a BUFx4 and a BUFx6f; a long wire takes its
       repeaters from the clusters along the way (section 15.3).
     - floorplan check ``spare_count`` (mix per cluster)
     - passes (run R09)
   * - S6
     - The reason for no spare flip-flop cited a 90-ps skew target that
       section 9.1 did not hold, and the chain-order argument did not
       hold for a new base layout.
     - moderate
     - Section 9.1 holds the 90-ps design target; section 15.3 rests the
       decision on the combinational changes expected, on the tree
       builder's refusal of a sink kept from repair, and on the load and
       skew that a clock sink adds.
     - flat timing skew at 90 ps in every mode
     - passes (72.2 ps, run R09)
   * - S7
     - The revision field was kept in synthesis only: its bit nets were
       not kept from repair in layout, their layers were not held, and no
       check read the value back from the layout.
     - moderate
     - The flow keeps the tie cells and their bit nets from repair; the
       floorplan check reads the version from the wiring (one driving tie
       cell a bit) against the RTL's ``IDCODE_VERSION``, within 10 um of
       its loads, and holds the bit nets to M1 to M3 once routed. March
       C- through the TAP on the routed engine netlist reads IDCODE
       32'h3504_6001.
     - floorplan check ``revision`` and ``spare_tie_layers`` on the routed
       engine, ``mbist-gate``
     - passes (4'h3 from the wiring; the rewired copy reads 32'h7504_6001;
       run R09)
   * - S8
     - The plan said that the cell counts of section 13 include the spares,
       but they are the synthesized counts, which hold none; the
       utilization table had no spares row.
     - note
     - Sections 11.1, 13 and 15.3 give the spares apart: none in the
       synthesized netlist, counted in the routed cells and utilization.
     - floorplan check ``utilization`` and ``spare_count``
     - passes (54.6% routed, run R09)
   * - S9
     - Tie-offs: no entry is needed in the sign-off checks, and
       electrical passes a tie cell with 31 loads, but the tie nets' layers
       were not enforced by the flow and the kit has no antenna rules.
     - note
     - Each half-cluster has its own tie cell in its run, so each tie net
       stays within a few microns; the check holds tie nets to M1 to M3;
       section 15.4 says that antennas are not judged on this kit.
     - floorplan check ``spare_tie_layers`` and ``spare_ties``, sign-off
       electrical
     - passes (run R09)
   * - S10
     - Five partition clusters stood in the 10-um macro channels that hold
       the hold buffers and the pin wiring.
     - note
     - Clusters now go in the gaps that the legal placement leaves, after
       the hold buffers' placement is legal; routing is judged on the
       routed partition.
     - sign-off routing and drc of the partition
     - passes (run R09)
   * - S11
     - The merge's functional registers ``u_merge.spare_data`` and
       ``spare_empty`` also hold the word spare.
     - note
     - Spare cells are named ``spare_c`` and the cluster's number; a later
       ``[frozen]`` table excepts ``spare_c*`` (section 15.4).
     - floorplan check ``spare_count`` and ``spare_ties`` (names; a spare
       whose name is also a net's fails, after run R07 failed sign-off on
       a tie cell and its net of one name)
     - passes (run R09)
   * - S12
     - The requirements ask that every cell serve the function and rule
       out logic added to reach a size; the plan gave no reason for cells
       without a function.
     - note
     - Section 15.1 gives the reason: the spares serve a metal-only change
       and are named, counted and checked apart from the logic.
     - review of the text
     - closed

5 Release 2.1 Change Review
===========================

The release 2.1 change (Specification, section 16, in its first form) was
reviewed before the release run by a review that had no part in it. It
read the specification and interface text, the patches, the ECO and
sign-off scripts and the development layouts of run X02, evaluated the
gate cone of each lane's rule bits 10 and 11 in the routed ECO netlist
over every value of the leaf flag, the word-rule flag and the verdict and
rule bits (no difference from the RTL, and exactly the 16 expected leaf
4'hF differences on the release 2.0 netlist), diffed both netlists
against release 2.0 (68 pin changes in the partition, 6 in the engine),
timed the rule bits, ran the floorplan check and the router's DRC on both
partition layouts, and ran the RTL bench with a monitor of each lane. It
did not run the sign-off command, gate-level simulation or the four-state
check. It worked these cases through the change: a leaf 4'hF whose rule
bits 11:10 are already 3, and one whose bits are 0, a leaf of verdict
4'hE, each error cause, the 1,024th read as a leaf 4'hF and as an inner
node, a walk with no valid diagram and the first walk after a
configuration beat. Each gave the release 2.1 rule. Its findings are
listed below, with the result of the covering check on the release 2.1
layouts (run R11).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 14 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - The text named only NOR2 and NOR3 as short of reach after the
       change. Counted over the free gates, 34 registers of lane 3 were
       also beyond 35 um of a free AO21 (41.3 um), and the check printed 6
       of 235 register and kind pairs.
     - moderate
     - The floorplan check lists the registers beyond reach of a free gate
       by kind, with count, lanes and the farthest; section 16.2 gives the
       figures of each kind.
     - floorplan check of the routed ECO partition
     - closed
   * - T2
     - Spares were taken lane by lane, so lane 0 took an AO21 of cluster
       08 that lane 3 needed; lane 3's bit 11 then came 137.2 ps later at
       SS than in release 2.0, against the 58 ps that section 16.4 gave
       for every bit.
     - minor
     - The stage takes the cheapest pair of gate and free spare over all
       lanes, priced by the gate's wire ends; each lane uses one cluster,
       and the bits arrive 52 to 85 ps later, as section 16.4 lists.
     - ``5_eco_spares.txt`` and the timing of the rule bits (run X02)
     - closed
   * - T3
     - No bench run sent a leaf of verdict 4'hF through lane 1 of
       partition 0, and lane 3 only by chance, so the gate-level runs,
       which look at that partition, never exercised lane 1's spares.
     - moderate
     - ``fields`` puts leaves of every verdict and every value of rule
       bits 11:10 in all four banks, and ``long_walks`` ends step-limit
       chains at leaves 4'hF in banks 1 and 3; every lane of every
       partition reads one, and a mutant that drops cause 3 in lane 1
       alone is killed.
     - sign-off bench and gate simulation of both ECO configurations
     - closed
   * - T4
     - The integration datasheet of the patched tree still gave IDCODE
       32'h3504_6001 and version 4'h3, said that the spares carry no
       function and had no release 2.1 section.
     - moderate
     - A fifth patch gives the datasheet release 2.1's IDCODE, revision
       wiring, spare use and figures.
     - ``make eco-tree``
     - closed
   * - T5
     - Section 16.3 cited a record of the route tries that did not exist.
     - minor
     - Record ``runs/x02_metal_eco.rst`` gives the tries and their
       outcomes.
     - --
     - closed
