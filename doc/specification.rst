.. ===========================================================================
.. specification.rst : engine plan, floorplan and clocking
.. ===========================================================================

============================
Stirling-PFE Specification
============================

1 Design
========

Stirling-PFE (``pfe_engine``) is the packet-filter engine of the 400GbE
capture chip, which carries one engine per port. It classifies each packet by
walking a compiled reduced decision diagram over the packet's first 64 bytes.
The engine takes one header per ``core_clk`` cycle from the parser, hands it
to one of eight walker partitions (``pfe_partition``) and returns one 32-bit
verdict record per packet to the packet buffer, out of order. Each partition
holds a full copy of the diagram in four node banks and walks up to 16
packets at once on four bank lanes. A bank lane is one node bank, one header
copy, a round-robin arbiter and the step pipeline between them.

The engine is built in ASAP7 at 900 MHz and is signed off at two levels. The
partition is hardened once and placed eight times as ``u_partition_0`` to
``u_partition_7``. The ports, formats, ordering rules and resets seen from
outside are those of the Stirling-PFE Interface Specification. This document
gives the structure behind them and derives the sizes and margins.

The main figures of the engine are listed below.

=============================== ================== =========================
Figure                          Value              Notes
=============================== ================== =========================
Core clock                      900 MHz (1.111 ns)
Rate                            1 packet per cycle paths of up to 20 nodes
Partitions                      8                  1 packet per 8 cycles each
Walkers per partition (W)       16                 12 to 16 accepted
Macros                          64                 32 node banks, 32 header
                                                   copies
Engine outline                  283.0 x 394.2 um   run E13, section 11.2
=============================== ================== =========================

The RTL was frozen at commit 60c831b. A later change of the RTL needs a
reason from a report, a review or a failing test. The engine reset port,
the TAP update edge and the IDCODE parameters changed at commit f76134d for
the reasons given in the Stirling-PFE Design Review, section 3. Release 1.0
is signed off and frozen. Release 1.1 adds the error cause to the rule
field and moves the IDCODE version to 4'h2, as an ECO on the release 1.0
layouts (section 14).

2 Levels, Clocks and Modes
==========================

The names below are used by the RTL, the constraints, the flow and the
sign-off limits, and must not change.

=============== ===================== ========================================
Item            Name                  Definition
=============== ===================== ========================================
Top level       ``pfe_engine``        intake, dispatch, spine, merge, TAP,
                                      reset pipeline, top scan segments
Partition level ``pfe_partition``     walkers, four bank lanes, result queue,
                                      memory-test controller
Engine clock    ``core_clk``          port ``core_clk``, 1.111 ns
Shift clock     ``shift_clk``         port ``core_clk``, 10 ns, shift only
Test clock      ``tck``               port ``tck``, 20 ns, asynchronous,
                                      top level only
=============== ===================== ========================================

Each mode has a set of constraints at each level. The mode is set by
the clock on the ``core_clk`` pin and the two test inputs.

=========== ============== =========== ============= =========================
Mode        Clock on pin   ``scan_en`` ``test_mode`` Use
=========== ============== =========== ============= =========================
``func``    ``core_clk``   0           0             traffic
``shift``   ``shift_clk``  1           1             scan load and unload
``capture`` ``core_clk``   0           1             launch and capture pulses
``mbist``   ``core_clk``   0           0             memory test through TAP
=========== ============== =========== ============= =========================

``tck`` runs in every mode. Clock gates take ``scan_en`` as their test
enable, so all gates are open in shift.

3 Data Flow
===========

3.1 Intake and Dispatch
-----------------------

The intake register takes each beat at the spine. Dispatch keeps one credit
counter per partition, which starts at W, falls by one for each header sent
and rises by one for each ``cr_release`` pulse.

A header is written into its partition as eight 64-bit words, one per cycle,
because the header copies have a single write port. A partition can
therefore take one header every 8 cycles. Dispatch sends a header only to a
partition that has a credit and whose header port has been free for 8
cycles, and takes the partitions in round-robin order. Eight partitions that
each take a header every 8 cycles give one header per cycle, which is the
full rate. No partition is spare, so full rate also needs each partition to
hold a credit when its turn comes (section 4.3).

3.2 Broadcast Spine
-------------------

The spine carries each beat from the intake register to all eight
partitions, with at most one pipeline stage between the intake register and
the partitions' input registers. ``bc_valid`` selects the partition for a
header. A configuration beat is sent to all partitions in the same cycle.

3.3 Header Write and Walk Start
-------------------------------

In a partition a header goes to a staging register and a configuration beat
to a holding register of its own, so that a header arriving in the next
cycle cannot overwrite a beat that is still being written (section 5). The
header is written into all four header copies at address
``{walker[3:0], word[2:0]}``, which fills the 128 rows with 16 headers. The
walk starts when the eighth word has been written, and reads the
diagram-valid bit at that time.

3.4 Step Pipeline
-----------------

A step reads one node and one header word and moves the walker to the next
node. Without a conflict it takes 4 cycles, as listed below.

===== ============ ===========================================================
Cycle Stage        Action
===== ============ ===========================================================
1     Grant        The lane's arbiter grants one requesting walker and drives
                   the node row (pointer bits 9:2) to the node bank.
2     Node read    The node arrives and the header address
                   ``{walker, offset[5:3]}`` is driven to the lane's header
                   copy.
3     Compare      The header word arrives. The field is selected by
                   ``offset[2:0]`` and width, masked and compared.
4     Write back   The next pointer, or the verdict of a leaf, is written to
                   the walker, which requests the next bank.
===== ============ ===========================================================

A step of up to 6 cycles would meet the requirements, but the residency
budget of section 4.3 holds only at 4. A fifth stage must be paid for by an
equal saving elsewhere in the walk. A configuration write has priority over
the grant in its cycle, and the lane's grant then waits one cycle. The
barrier of section 5 keeps the two apart in normal operation.

3.5 Result Queue and Merge
--------------------------

A finished walker waits for its partition's result queue (4 entries), which
takes one record per cycle from the finished walkers in round-robin order.
The walker and its credit are released when its record enters the queue.
Because only one record enters per cycle, at most one walker is freed and
one ``cr_release`` pulse sent per cycle, and no credit can be lost.

The merge takes one record per cycle from the eight result queues in
round-robin order and drives it to ``vrd_tdata``. The engine accepts at most
one header per cycle, so one record per cycle keeps pace. A nonempty queue
is served at least once in every 8 cycles. Backpressure on ``vrd_tready``
fills the queues, holds finished walkers and their credits, and so stops
dispatch.

4 Rate
======

4.1 Node Encoding
-----------------

The node fields are given in the Stirling-PFE Interface Specification,
section 4. The encoding fills the 64 bits with 1 leaf bit, two 10-bit
pointers, a 6-bit byte offset, a 2-bit width, a 3-bit ignore count and a
32-bit compare word. A full 32-bit mask beside a 32-bit value would need 32
more bits. One- and two-byte fields therefore carry a 16-bit mask and a
16-bit value, and three- and four-byte fields a value with a prefix mask
(up to 7 low bits ignored).

The header copies are 64 bits wide, so a step can read one 8-byte word. A
field that crosses a word boundary is split over two nodes by the diagram
compiler.

4.2 Bank Order Rule
-------------------

Full rate is guaranteed for diagrams that keep the strict bank order rule of
the Stirling-PFE Interface Specification, section 4.4. Every next pointer
of a node in bank ``b`` points into bank ``(b + 1) mod 4``, and the root is
in bank 0. Where a path skips a level, the compiler inserts a pass-through
node (an inner node whose two pointers are equal). Pass-through nodes count
towards the 20 nodes of a path. The reference model reports any diagram that
breaks the rule.

The rule gives full rate for the following reason. All walkers request the
banks in the same order 0, 1, 2, 3, 0 and so on, one step (4 cycles) apart.
A walker that requests lane 0 at cycle ``t`` requests lane ``b`` at cycles
``t + 4b + 16k``, so it holds one cycle slot out of 16 on each lane, and
the slot is set by ``t mod 16`` for all four lanes alike. Two walkers can
meet on a lane only if they hold the same slot. The arbiter then grants one,
and the other waits a cycle, which moves it to the next slot for the rest of
its walk. A delay only moves a walker to a later slot, so walkers in
different slots stay apart until one of them is delayed again. A lane
offers 16 slots and a partition has 16 walkers, so each walker can hold a
separate slot. At full rate about 10 walkers are stepping at once
(section 4.3), and conflicts start only when a new walk begins in a slot
that is already taken.

An earlier form of the rule only limited each bank to 5 nodes of any path.
It balanced the load on average, but paths could then visit the banks in
different orders. Two walkers one cycle apart could meet again at several
steps, and the walker that lost each time fell further behind and met
others. Such walkers travel as a convoy that loses a cycle at most steps,
and the mean residency passed 128 cycles although the rule was kept.

A diagram that breaks the rule is walked correctly at a lower rate, as the
Stirling-PFE Interface Specification states in section 4.4.

4.3 Walker Residency and Lane Load
----------------------------------

A partition that takes one packet every 8 cycles with W = 16 walkers can
hold each walker for at most 16 x 8 = 128 cycles on average, since the mean
number of busy walkers is the residency divided by 8. The budget for a walk
on a 20-node path is listed below.

================================= ======== =====================================
Part of the walk                  Cycles   Notes
================================= ======== =====================================
Header write                      8        eight words, one per cycle
Steps                             80       20 steps of 4 cycles
Waiting for a lane                17       allowance
Finishing                         6        leaf to result queue, release
Total                             111      limit 128, margin 17
================================= ======== =====================================

Under the strict rule the waiting is expected to stay well below the
allowance, because walkers wait only to find a slot. The workload run
reports the mean and worst residency against 128 cycles. A five-cycle step
would give 131 cycles and 0.977 packets per cycle.

Each packet makes 20 steps, 5 on each lane. At one packet per 8 cycles a
lane serves 5 grants in 8 cycles, a load of 62.5%. A walk steps for about
80 of its cycles, so about 80 / 8 = 10 walkers are stepping at once, and 10
of the 16 slots on each lane are in use.

A partition sends one record every 8 cycles on average, and the merge serves
each nonempty queue at least once in 8 cycles. The 4 entries of the queue
hold the records of walkers that finish close together. A walker that finds
the queue full waits, and the wait is counted in its finishing time.

5 Configuration
===============

The configuration beat, the valid flag and the barrier are specified in the
Stirling-PFE Interface Specification, sections 5.1 to 5.3. Dispatch holds a
barrier beat until all credit counters are back at W. The barrier costs one
drain, about one residency (111 cycles) for 20-node paths, or more than
4,096 cycles where a cyclic diagram runs to the 1,024-step limit.

A beat writes up to 7 nodes at consecutive addresses, and the bank of a node
is ``address[1:0]``. Seven consecutive addresses place at most 2 nodes in any
bank, so a beat needs two bank-write cycles. Beats are taken at most one
every 2 cycles, and the holding register is free again when the next beat
arrives. A full load of 1,024 nodes takes 147 beats, or 294 cycles after the
drain.

Every beat writes its valid flag to the diagram-valid bit once its nodes are
written. A beat with the flag clear therefore has a defined effect, and a
reload of several beats sends 0 in all but the last.

6 Resets
========

``core_rst_n`` is registered at the pin and reaches every register with a
reset through three register stages. The stage 1 register is the only load
of the pin. All registers with a reset enter and leave reset on the same
edge, at the top and in the partitions alike. The stages are placed as
follows.

===== ================================== ======================================
Stage Placement                          Copies
===== ================================== ======================================
1     west edge, beside ``hdr_tready``   1
2     spine                              one per partition and one for the top
3     partition pins and top             one per partition and one for the top
===== ================================== ======================================

The depth is equal at the top and in the partitions because a partition that
left reset one edge after the top could send a ``cr_release`` from its old
state to a freshly reset credit counter, which would then exceed W.

``hdr_tready`` is the output of the intake's ready register, which is
closed by the three stages alone. Stage 1 sees the pin one edge late, so a
beat can still be taken on the edge at which the pin first reads low and on
the next. From the edge after those two, the ready register is closed until
one edge after the last stage releases, and no beat is taken on an edge at
which any register is in reset.

A configuration beat enters the intake head on the edge at which it is
taken, reaches the spine one edge later at the earliest and sets the
partition's first write cycle on the edge after that. The node bank takes
the write on the third edge after the beat was taken. For a beat taken on
the edge at which the pin first reads low, that is the first edge of the
reset, and the bank, which has no reset, would still take the write. The
intake therefore withholds its head from dispatch while any stage is low.
Nothing leaves the intake from the edge after the pin first reads low until
the reset ends, so the beats taken on those two edges write no node. A beat
taken earlier can still write some or all of its nodes, but its valid flag
is lost with the diagram-valid bit.

The edge numbering and the behaviour of each reset alone and together are
given in the Stirling-PFE Interface Specification, section 8.

Registers with a reset use a synchronous reset and sample it on each
``core_clk`` edge. A single low sample at the pin travels down the pipeline
as a one-cycle pulse and resets all of them on the same edge. This
is why one ``core_clk`` cycle is enough as the minimum length of
``core_rst_n``. Registers without a reset hold data that is qualified by a
valid bit that has one. The ``run`` synchronizer into ``core_clk`` is reset
with the core and samples ``run`` again two cycles after reset ends.

``trst_n`` clears the TAP and its ``tck`` registers asynchronously and is
released on ``tck``. Its minimum length of one ``tck`` period covers the
asynchronous clear, and its release is timed like any ``tck`` input on the
rising-edge registers. The instruction register and ``run`` are updated on
the falling edge of ``tck``, where IEEE 1149.1 places Update-IR and
Update-DR, and ``tdo`` changes on the falling edge too. A release that lands
on a falling edge cannot change these three, because the TAP is then in
Test-Logic-Reset, where each of them loads its reset value. A TAP reset
clears ``run``, which reaches ``core_clk`` through the synchronizer and
stops a test as a written ``run = 0`` would.

The two domains meet only at the ``run`` and done synchronizers. A core
reset clears done and sets all fail bits on the same edge, but done reaches
the TAP through a two-flop synchronizer on ``tck`` and can still read 1 for
up to two ``tck`` edges. The fail bits read 1 by then, so such a read shows
a failed test and not a false pass. A core reset alone leaves the
synchronizer in ``tck`` to settle from the new value, and a TAP reset alone
leaves the core to sample ``run = 0``. Both resets together leave both
sides at their reset values, whatever their overlap.

7 Memory Test
=============

Each partition has a March C- controller that tests its eight macros in
parallel. The TAP instruction, the data register and the sequence seen at
the ports are specified in the Stirling-PFE Interface Specification,
sections 7.1 and 7.2. The controller makes one operation per cycle on each
of 256 rows, and the header copies take part on their 128 rows of each
sweep. March C- has 10 operations per row in six elements, so a test takes
2,560 cycles of operations.

The fail bits are set after reset and when a test starts. Each is cleared
only after its macro has passed, before done rises, and done rises 64
``core_clk`` cycles later (71 ns, more than 3 ``tck`` periods). Only done is
synchronized into ``tck``. The fail bits are static when done reads 1 and
are read without a synchronizer.

The test starts only when the engine is idle, with configuration beats in
flight counted, and the diagram-valid bit is held clear while the test runs.
A beat that marks the diagram valid therefore cannot slip in behind the
test's clear.

The table below counts one test from a TAP reset to the read of the result,
with ``tck`` at 50 MHz (18 ``core_clk`` cycles per ``tck``).

========================================= ======= ================ ===========
Step                                      tck     ``core_clk``     Notes
========================================= ======= ================ ===========
IR scan to the memory-test instruction    11      198
DR scan writing ``run = 1`` (66 bits)     71      1,278
``run`` synchronizer                              3
Drain and idle check                              4 to 260         note 1
March C-, 10 operations x 256 rows                2,560
Last compare and fail bits                        4
Done delay                                        64
Done synchronizer into ``tck``            3       54
DR scan reading done and fail bits        71      1,278
Total                                             about 5,440 to
                                                  5,700
========================================= ======= ================ ===========

Note 1: 4 cycles from an idle engine, and up to about 260 with 20-node walks
in flight and ``vrd_tready`` held at 1.

The specification's limit is 40,000 cycles in simulation of the final
netlist, so the test uses about 14% of it. A testbench that polls done
spends 1,278 cycles on each further read of the data register and can make
about 26 of them within the limit.

8 Scan Test
===========

8.1 Chains
----------

Scan is muxed-D with synchronous reset. The engine has 16 chains. Chain
``i`` runs from ``scan_in[i]`` through a head segment of top flops west of
the spine axis, then through all eight partitions in the order 0 to 7, which
climbs the west column and descends the east column (section 11.2), and
last through a tail segment of top flops east of the axis to
``scan_out[i]``. Each partition holds 16 balanced segments, one per chain. A
lockup latch at the end of each segment, in the top and the partitions
alike, keeps hold across the change of clock branch and adds no shift cycle.
Chain order within a segment follows placement. The TAP's flops, all on
``tck``, are left out of the chains because they control test.

About 38,000 scan flops are expected, an estimate that gives about 2,400 per
chain. The specification's limit keeps chain lengths within 2% of one
another, about 48 flops. The partition segments are the same in all eight
partitions and differ from one another by at most one flop, so the
partitions make the chains differ by at most 8 flops. The top's head and
tail segments are cut to even out the rest. A load or unload of 2,400 bits
takes 24 us at 100 MHz.

8.2 Chain Integrity Test
------------------------

The chain test follows the flush test of the reference on scan-chain fault
diagnosis [2], section 3.3. All zeros, all ones and a lone opposite bit are
shifted through each chain. A chain of length L passes when each pattern
leaves ``scan_out`` unchanged and the lone bit appears after L
shifts, which also checks the length and the order given in the scan chain
order file.

A chain that fails holds a stuck cell, which is located by the method of the
same section. The reference loads all cells of the chain in parallel with
the value opposite to the stuck value and shifts the chain out. The correct
bits that leave ``scan_out`` before the stuck value appears count the cells
between the fault and ``scan_out``. Here the parallel load is a capture
cycle. The failing chain is loaded with the flush value that matches the
stuck value, so that every other cell holds what it would hold without the
fault, and the other chains and the inputs take random values. After each of
32 captures, the last bit that breaks the final run of the stuck value gives
a lower bound on the cell's distance from ``scan_out``, and the first bit
that differs from the fault-free unload gives an upper bound. The cell is
located when the two bounds meet. A cell whose register keeps its value in
every capture (an enable held low, as in the walker table) is bounded only
to a range of positions. A cell that captures its stuck value in every
capture gives no difference at all, and the lower bound alone leaves the
range from the chain's first cell; such a range goes on as the others do
where it spans at most 64 cells, and is a miss where it spans more. The
spine's broadcast registers at the head of chain 15 are of that kind: each
is loaded from a header register on the same chain at the same parity, so
that one capture after the diagnosis load repeats the value it holds. Macro outputs are taken as unknown in the
bounding captures, as in pattern generation, because no load sets the
macros' rows. Each cell of such a
range is then taken in turn as the stuck cell of a simulated netlist, and
that netlist and the failing one get 128 loads of 16 capture cycles each,
with new random inputs in every cycle and the macro models kept, whose rows
are unknown until written. A candidate stays when no known bit of its
unloads differs from the failing netlist's, and the cell is located when
one candidate stays. Where two or more stay, a SAT solver looks for one load
and the inputs of 1, 2, 4 or 8 capture cycles under which the unloads
expected with the stuck cell at each two neighbouring candidates differ in a
bit that both know, with every macro output unknown. A walk load follows,
because the upper bits of a step counter change only after many steps with
known node data. The configuration stage writes node 0 in the first
capture, with both next pointers at 0 and an operand that masks every
header bit, every walker starts walking at pointer 0, and 800 capture
cycles with all inputs low follow, so that each walker steps about once in
15 cycles. Walkers that the cells behind a candidate's stuck cell leave
unknown in a simulated walk are left free in the next one. The failing
netlist and each staying candidate then run these loads, and the
comparison is made again. A stuck cell injected in simulation must be reported with its
chain and its position in the order file, and a range or more than one
candidate is a miss.

8.3 Launch-on-Capture
---------------------

Transition faults are tested by launch-on-capture, the broadside method of
the reference on transition-fault test [3], slides 10 to 14. A pattern is
shifted in with ``shift_clk``. ``scan_en`` then falls, and ``core_clk``
gives two pulses 1.111 ns apart. The first launches the transition from the
circuit's response and the second captures it. ``scan_en`` changes only
at shift speed, at least one ``shift_clk`` period before the next edge, so
it is not timed at 900 MHz. The ``capture`` mode times the functional paths
at 1.111 ns with ``test_mode = 1``. These paths include the scan
multiplexers on the data inputs and the load of the chain wiring on the flop
outputs, which the chain order sets.

9 Clocks
========

9.1 Targets
-----------

The clock targets apply at SS (0.63 V, 100 C) with a 5% OCV derate, and
hold timing is also checked at FF. They are listed below.

============================== ========== =====================================
Target                         Value      Applies to
============================== ========== =====================================
Insertion delay                595 ps     engine pin to every flop and macro,
                                          every mode
Skew                           100 ps     whole engine
Skew, design target            90 ps      whole engine, every corner and
                                          mode, from release 2.0
Setup uncertainty              33 ps      every clock
Hold uncertainty               8 ps       every clock
============================== ========== =====================================

Macro timing rests on a typical-only Liberty model with a 10% derate, so
slacks through a macro are estimates.

9.2 Insertion Budget
--------------------

``core_clk`` enters at the south end of the spine and runs up a trunk to the
centre of the engine, then out to the eight partition clock pins and to the
top's registers. ``shift_clk`` uses the same pin and tree. ``tck`` has a
small separate tree at the south edge.

The insertion delay is split into 240 ps at the top and 280 ps in the
partition. The sum of 520 ps is 546 ps with the 5% late derate, which leaves
49 ps below 595 ps. A routed partition that measures 40 ps later than its
clock-tree abstract then still reaches only 588 ps. The top's tree is
balanced to the routed partition's timing views and not to an abstract.

9.3 Port Registers
------------------

The MAC and the packet buffer are built to 595 ps of insertion delay at SS,
the same target as the engine. The port budgets of section 10 count from the
mean clock arrival at the engine's port registers. If those registers were
clocked much earlier than the neighbours', the neighbours' data would arrive
later than the budgets assume.

The engine's port registers (the ``core_rst_n`` pin register, the intake
register, the ``hdr_tready`` register and the verdict output registers)
therefore get an insertion delay of 565 to 595 ps at SS. The difference to
the neighbours stays within the 5% of the period (55.5 ps) that the sign-off
clock check allows on ASAP7.
The top's tree delays these branches into the window, later than its
other registers. The flat timing script checks the window.

The port registers are the latest sinks of the engine, so they set its
insertion delay. Their branches are therefore aimed at 565 to 590 ps, so
that the latest flop or macro keeps at least 5 ps below the 595 ps target
at SS for the extraction differences between the flow and sign-off. The
flow aims 5 ps inside that range on the placement, where estimated wires
read the branches about 15 ps late, and brings every port register into
it on extracted wires after the first detailed route. The flat timing
script checks the 5 ps margin beside the 595 ps target. The router's own
extraction, which the flow and the flat timing script read, gives the
top's clock arrivals 3.5 to 10.0 ps earlier than sign-off's extraction of
the same layout (runs S01, S02 and S03). The router's extractor reads
5.3% more capacitance in all and 10.9% more on the clock nets than
sign-off's, and no setting of the flow changes that (run S04). On
sign-off's extraction the latest sink of release 2.0 stands at 593.5 ps,
inside the 595-ps target but 3.5 ps over the 590 ps aimed at; the margin
of 5 ps is held on the router's extraction alone. Aiming the window lower
by that difference (run E20), and running the rounds on sign-off's
extraction (run E21), did not settle, and the integration datasheet gives
the figures on sign-off's extraction.

9.4 Skew
--------

In release 1.0 the engine-wide skew was 96.6 ps, 3.4 ps inside the 100-ps
limit (run E13). Its earliest sink was a lane register of
``u_partition_5`` at 488.2 ps and its latest a port register at 584.8 ps.
Two things set the minimum: the partition's own tree, left free of a skew
bound, spread its registers over 56 ps, and the top's tree reached the
partitions of the middle rows (1, 2, 5 and 6) 15 to 20 ps before those of
the outer rows, which placed wires do not show. From release 2.0 the
partition's tree is bounded to 20 ps of skew, and on global routes each
partition clock pin that the clock reaches more than 6 ps before the
latest gets a delay stage of its own, sized round by round, ahead of the
hold repair. A leaf of other registers that comes later than the port
registers' window gets a faster size on extracted wires. The design target
is 90 ps at every corner and mode, which the flat timing check holds.

10 Port Budgets
===============

The port budgets count from the mean clock arrival at the engine's port
registers (section 9.3). The engine's constraints take the register nearest
the mean over the engine's own registers, with the partitions as blocks,
which is what the sign-off command's port budgets count from. That mean lies
below the port registers' mean by the top's other registers, within the
55.5 ps that the sign-off clock check allows. The flat timing script links the
partitions' netlists in and counts from the register nearest the port
registers' mean, as stated above. The budgets are listed below.

======================== ============= ========= ========= =====================
Ports                    Clock         Input     Output    Basis
======================== ============= ========= ========= =====================
``hdr_*``                ``core_clk``  445 ps    445 ps    parser abuts
``vrd_*``                ``core_clk``  555 ps    555 ps    packet buffer across
                                                           the spine
``core_rst_n``           ``core_clk``  445 ps              reset register beside
                                                           the parser
``tms``, ``tdi``,        ``tck`` rise  10 ns               50% of ``tck``
``trst_n``
``tdo``                  ``tck`` fall            10 ns     50% of ``tck``
``scan_in``, ``scan_en`` ``shift_clk`` 5 ns                50% of ``shift_clk``
``scan_out``             ``shift_clk``           5 ns      50% of ``shift_clk``
                         fall
``test_mode``                                              constant in each mode
======================== ============= ========= ========= =====================

``scan_en`` is timed only in the ``shift`` mode and is a constant 0 in the
other modes' constraints.

The header budget applies to ``hdr_tready`` as an output and the verdict
budget to ``vrd_tready`` as an input, because each neighbour uses the same
wires in both directions. With 33 ps of setup uncertainty, an input path
from the west pins to the intake register at the spine has 633 ps, and the
path from the merge registers to the east pins has 523 ps.

``core_rst_n`` feeds only the first register of the reset pipeline, placed
at the west edge beside the pin, and ``hdr_tready`` is the output of a
register. No path runs from one port to another, so chip integration times
each engine port against its own register only.

``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires, and
so do the instruction and the run bit in Update-IR and Update-DR (their
paths from the rising-edge shift registers get half a ``tck`` period).
``scan_out`` changes after the falling edge of ``shift_clk``, because every
chain ends in the lockup latch of its tail segment. Both budgets therefore
count from the falling edge. Counted from the rising edge they would leave
no time at all. The constraints give this reason beside each exception.

11 Floorplan
============

11.1 Partition
--------------

The partition is sized to reach 54% utilization when routed, with the scan
flops, the hold buffers at the macro inputs and the clock tree in. The
areas below are estimates, and the first placed run measures them.

========================================= ========= ===================
Item                                      um2       Share of 15,000 um2
========================================= ========= ===================
Logic cells after synthesis (22,000)      3,150     21.0%
Scan conversion and lockup latches        360       2.4%
Hold buffers at the macro inputs          195       1.3%
Clock tree                                100       0.7%
Growth in placement and routing (10%)     380       2.5%
Standard cells, routed                    4,185     27.9%
Node banks, 4 x 16.72 x 42.0 um           2,809     18.7%
Header copies, 4 x 8.36 x 33.6 um         1,124     7.5%
Total                                     8,118     54.1%
========================================= ========= ===================

A growth of 8% to 24% in placement and routing moves the total between 53.6%
and 57.7%, which is why the outline is measured again after the first placed
run and the flow takes its outline from that run. At 54% the estimate needs
about 15,000 um2, and a rectangle of 1.5:1 gives about 150 x 100 um.

The first synthesis of the partition (run P01) gave 10,671 cells, half the
estimate, with W already at 16. The size was therefore corrected to the
measured logic, and nothing was added. The table below repeats the sizing
with the measured figures of the first placed run.

========================================= ========= ===================
Item                                      um2       Share of 12,017 um2
========================================= ========= ===================
Placed cells with scan (run P02)          1,935     16.1%
Growth to routing (20%)                   387       3.2%
Hold buffers at the node-bank inputs      131       1.1%
Taps                                      103       0.9%
Macros                                    3,933     32.7%
Total                                     6,489     54.0%
========================================= ========= ===================

The partition was first built at 134.3 x 90.2 um and reached 51.9% when
routed (run P06). Its outline is therefore taken from the measured areas of
that run, as the table below shows.

========================================= ========= ===================
Item                                      um2       Share of 11,460 um2
========================================= ========= ===================
Standard cells, routed (run P06)          2,155     18.8%
Taps                                      103       0.9%
Macros                                    3,933     34.3%
Total                                     6,191     54.0%
========================================= ========= ===================

The core is 326 rows (88.02 um) by 130.2 um, and the die with its margins
of one row and four sites (twenty on the pin edge) is 131.5 x 88.56 um, or
11,646 um2 at 1.48:1. The routed partition reached 54.5% (run P07) with
6,250 um2, since the denser placement took a few more repair buffers. The
floorplan check holds the routed utilization to 54% +/- 1 point, and judges
a placed database by its used area grown by 5% (the growth from placement to
routing was 4.2% in run P06 and 5.3% in run P07). The spine edge is one of
the 88.6-um edges.

Release 2.0 adds the spare cells of section 15 and repairs hold with 14 ps
of margin instead of 10 ps. The routed partition of run R09 holds them as
listed below.

========================================= ========= ===================
Item                                      um2       Share of 11,460 um2
========================================= ========= ===================
Standard cells, routed, spares aside      2,199     19.2%
Spare cells, 13 clusters of 16            18        0.2%
Taps                                      103       0.9%
Macros                                    3,933     34.3%
Total                                     6,253     54.6%
========================================= ========= ===================

All 611 partition pins lie on the spine edge: 530 broadcast, 1 credit, 34
result, 10 memory-test, 34 scan and 2 clock and reset pins. This is one pin
every 144 nm over 88 um, all on M4. The staging and holding registers and
the result queue sit at the pin edge.

The macros stand along the far edge in two bands, lanes 0 and 1 in the
south half and lanes 3 and 2 in the north half. A macro's signal pins all
lie on one long edge (42.0 um for a node bank, 33.6 um for a header copy),
and every macro is mirrored so that this edge faces the logic at the spine
edge. In a band the node bank and header copy of one lane are followed by
those of the next, each with a channel of 10 um on its pin side for the
hold buffers and the pin wiring. A band is 2 x (16.72 + 8.36) + 4 x 10 =
90.2 um deep, and the two bands of 42.0 um take 84.2 um of the 88.0 um of
core height, which leaves a 3.8-um strip between them. The bands and their
10-um channels still fit at this outline, so the arrangement of the first
outline is kept. The global route of run P07 used at most 22.7% of any
layer, with one spot at 120% of what detailed routing can fill, which
detailed routing cleared. The walker table and the lane logic lie between
the macro field and the pin edge.

11.2 Engine
-----------

The engine is two columns of four partitions on either side of a central
spine. The east column is mirrored so that all pin edges face the spine.
The partitions are placed as follows.

================= ========== ===================================
Partition         Column     Position
================= ========== ===================================
``u_partition_0`` west       south row
``u_partition_1`` west       second row
``u_partition_2`` west       third row
``u_partition_3`` west       north row
``u_partition_4`` east       north row
``u_partition_5`` east       third row
``u_partition_6`` east       second row
``u_partition_7`` east       south row
================= ========== ===================================

Every gap between partitions, the spine included, and the margin to the
outline are at most 10 um. The spine and the row channels are 10 um wide and
the edge margins 5 um, less the snap to the routing grid. The outline
follows from the partition size. The plan's estimate and the measured
partitions of runs E02 and E13 give the sizes below.

========= ========================================= =========== =========== ===========
Direction Sum                                       Estimate    Run E02     Run E13
========= ========================================= =========== =========== ===========
Width     margin + 2 partitions + spine + margin    320 um      288.6 um    283.0 um
Height    margin + 4 partitions + 3 channels        440 um      398.5 um    394.2 um
          + margin
========= ========================================= =========== =========== ===========

Run E13 is built on the partition of 131.5 x 88.56 um (section 11.1), and
its outline of 111,543 um2 lies within the goal of 119,500 um2. It leaves
about 18,400 um2 beside the partitions for the top's cells, which stand in
the spine and the channels.

The broadcast carries 530 nets. At the M7 pitch of 64 nm they need 34 um of
tracks at full use, more than three times the width of the spine. The
broadcast therefore runs north and south on M7 over the partitions'
pin-side strips, which the partitions leave free above M6, and reaches each
row's pins through the row channels and the spine.

The header pins sit on the west edge in five bands (the south margin, the
three channels of the west column and the north margin), and each group
runs east in its band to the intake register. These bands offer about 2,570
horizontal tracks on M2, M4 and M6, so the 532 west pins (header and
``core_rst_n``) use about 21% of them. The verdict pins leave the merge
through the middle channel of the east column. The TAP, the scan pins and
``core_clk`` are on the south edge at the spine.

11.3 Routing Layers
-------------------

The layers are used as listed below.

============= ================= ======================================
Level         Layers            Use
============= ================= ======================================
Partition     M1 to M6          signals and power, supply pins on M6
                                over the whole partition
Top           M1 to M7          signals, the broadcast on M7
Top           M8 and M9         power grid
============= ================= ======================================

12 Power and IR Drop
====================

The static drop limit is 3% per rail at 1.25 times the workload power, the
power of back-to-back 64-byte packets on 20-node paths. Drop scales with
current, so the limit at the workload power is 3% / 1.25 = 2.4%. Drops at
the two levels add, and the limit is shared as below.

=============== ====================== ===========================
Level           At workload power      At 1.25 x workload power
=============== ====================== ===========================
Partition       0.4%                   0.5%
Top             2.0%                   2.5%
Engine          2.4%                   3.0%
=============== ====================== ===========================

The partition takes the small share because all of it lies under
its M6 supply pins, and the top carries the current of the whole engine
from the bumps down to those pins.

In power and drop analysis each macro draws the specification's figure in
place of the placeholder clock-pin power of the platform's Liberty. A
run-time copy of each macro's Liberty without the clock-pin internal power
is used, and the figures below are added per macro. The clock-pin
placeholder alone would roughly triple the macros' power and break the limit
before any standard cell is counted.

=================== ============== ============== ==============
Macro               Per macro      Per partition  Engine
=================== ============== ============== ==============
Node bank           2.2 mW         8.8 mW         70.4 mW
Header copy         1.4 mW         5.6 mW         44.8 mW
Total                              14.4 mW        115.2 mW
=================== ============== ============== ==============

The engine is supplied through bumps on a 50 um grid, 6 columns by 8 rows
over the outline, with VDD and VSS alternating (24 of each). Each bump
feeds the M9 straps under a pad of 16 um, and the M8 and M9 grid is sized
to a computed drop before it is drawn. The runs table gives the measured
workload power.

13 Cells and Threshold Voltages
===============================

LVT is the primary threshold voltage, and SLVT is held to 28% of the cells
at each level. The plan's estimates and the counts after synthesis are
listed below. The measured counts replace the estimates.

=============== ================= ================ ================
Level           Cells, estimate   Synthesis        Ceiling
=============== ================= ================ ================
Partition       22,000            10,671 (P01)     44,000
Top             13,000            7,732 (E02)      26,000
Engine          about 190,000     93,100           none
=============== ================= ================ ================

The synthesized counts hold no spare cell, since the flow adds the spares
after placement (section 15.3). In release 2.0 (run R09) the routed
partition holds 14,634 cells, 208 of them spares, and the routed top 18,701,
256 of them spares, buffers, clock tree and scan included and fill and
decap aside.

The walker count W sets the partition's size. The header copies hold 16
headers, and more than 16 walkers would need more header storage and more
than 64 macros. W is therefore 12 to 16, and a partition that falls short of
its estimate at W = 16 has its estimate corrected and is not padded.

14 Error Cause
==============

14.1 Change
-----------

In release 1.0 every error verdict 4'hF of an inner node carries the
node's address as its rule, so the diagram compiler cannot tell a node
that breaks the word rule from a cyclic diagram. Release 1.1 puts the
cause into rule bits 11:10, above the 10-bit address (Stirling-PFE
Interface Specification, section 4.3). Cause 1 marks a broken word rule
and cause 2 the step limit. No valid diagram keeps rule 0, which is cause
0. Where the 1,024th node read also breaks the word rule, cause 1 wins,
because the node is malformed whatever path led to it. The lane decides
the cause from the node alone (``compare_break``), and the walker table,
which applies the step limit, takes the lane's rule as it stands.

The change is visible to software, so the IDCODE version moved from 4'h1
to 4'h2 (IEEE Std 1149.1, device identification register). Leaf verdicts,
timing, ports and every other register were unchanged. Release 2.0 keeps
the function of release 1.1 and moves the version to 4'h3 (section 15.5).

14.2 Releases 1.0 and 1.1
-------------------------

Release 1.1 was made as an all-layer ECO on the routed release 1.0
layouts, with the placement kept: three patches against the release 1.0
sources, twelve cells added in each partition (an inverter and two AO21 a
lane) and ten at the top (a NOR3, an AND5 and a NAND2 beside the TAP's
state and instruction registers, a buffer and three repeaters up the spine,
and an inverter, an AND2 and an OR2 beside IDCODE bits 28 and 29), each
level signed off by a configuration of its own with a ``[frozen]`` table
from the release 1.0 DEF. From release 2.0 on the change stands in the RTL,
model and benches, and the patches, ECO stages and ECO configurations are
retired from the head; commit fa58a6c keeps them, and ``make eco-signoff``
there rebuilds release 1.1. The hand-written mutants of the error cause
and the IDCODE version stay as mutants of the bench (``make
cause-mutants``).

15 Spare Cells and Revision Field
=================================

15.1 Purpose
------------

Release 2.0 is a new base layout of the release 1.1 function, on every
mask, that can take a late change in metal alone. Each level carries spare
gates in clusters among its registers, and the IDCODE version comes from a
revision field that a metal change can set. A metal-only change reuses
these cells by rewiring on the routing layers, and the base layers
(diffusion, gate, contacts and the cells' own M1) stay as released. The
spares serve no function until such a change, and they are no padding:
they are named, counted and checked as spares (sections 15.3 and 15.4),
and the cell counts and utilization give them apart.

15.2 Expected Late Changes
--------------------------

The spare mix follows the changes that the units can be expected to take
after masks are made, and what the release 1.1 change needed (section
14). They are listed below.

=================== ============================== ===========================
Unit                Expected change                Cells it needs
=================== ============================== ===========================
Lane                a verdict, rule or cause       inverter, AO21, AND2, OR2
                    field decoded anew, as in
                    release 1.1 (three cells)
Walker table        a step or residency limit      NAND2, NOR2, XOR2, AOI22
                    compared against another
                    constant
Result queue, merge a flag or a ready term gated   AND2, OR2, NAND2, inverter
                    by one more condition
Spine, dispatch     a late path or slow wire cut   buffers and repeaters
                    by a repeater
TAP, test control   a decode of the state and      NOR3, AND5, NAND2, AND2,
                    instruction registers, as in   OR2, inverter, buffers
                    release 1.1 (ten cells)
IDCODE version      a new version                  revision field (15.5),
                                                   no gate
=================== ============================== ===========================

15.3 Spare Gates
----------------

Every cluster holds the same fourteen gates and two tie-low cells, listed
below. The cells are LVT, the primary threshold voltage.

=============== ===== =====================================================
Cell            Count Use
=============== ===== =====================================================
INVx1           2     inversions, as the release 1.1 change needed in each
                      lane and in the TAP
BUFx4           1     buffer on a new net
BUFx6f          1     driver or repeater on a long new wire, the size that
                      the release 1.1 change used up the spine
NAND2x1         1     decode
NOR2x1          1     decode
AND2x2          1     gating of a flag
OR2x2           1     merging of a flag
AO21x1          2     a field bit that keeps its cone and ORs a new term,
                      as in the release 1.1 lanes
AOI22x1         1     a two-way select
NOR3x1          1     a three-input decode, as in the release 1.1 TAP
AND5x1          1     a wide decode, as in the release 1.1 TAP
XOR2x1          1     a compare or a parity term
TIELOx1         2     the tie-off of the gate inputs, one for each half
                      of the cluster
=============== ===== =====================================================

One cluster holds every gate of the release 1.1 lane change five times
over, and the decode and the last three gates of its TAP change. A change
that runs a wire far, as the release 1.1 TAP change did over 300 um of the
spine, takes its repeaters from the clusters along the way.

The count is set by the reach of section 15.4: each level gets as few
clusters as keep every register within reach of a spare of each kind. The
share is given against the cells after synthesis and against the routed
cells (buffers, clock tree and scan included), as listed below.

=============== ========= ========= =================== ===================
Level           Clusters  Cells     Share of synthesis  Share of routed
=============== ========= ========= =================== ===================
Partition       13        208       2.0% of 10,666      1.4% of 14,634
Top             16        256       3.3% of 7,723       1.4% of 18,701
=============== ========= ========= =================== ===================

The top's registers lie along the spine and in the five header bands
(section 11.2), 130 um long each, so that its reach needs more clusters
for its cells than the partition's compact logic does. The engine holds
8 x 208 + 256 = 1,920 spare cells. The routed counts include the clock
tree, buffers, fill and decap aside. The synthesized netlist, whose cells
section 13 and the sign-off cell count give, holds none of them, since the
flow adds them after the first global placement; the routed counts and the
utilization include them. The spares add 18 um2 to each partition, 0.16
points of its utilization.

No spare flip-flop is placed. The changes of section 15.2 are
combinational, and a change that needs a new register needs all layers.
A spare flip-flop would cost more than its place: it is a clock sink, so
it adds load and skew to a tree held to 90 ps (section 9.1), and the tree
builder can't take a sink that is kept from repair, so it could not be
fixed in place as the gates are; stitched into a chain it would be one
more cell of the committed chain order, and left out of the chains it
would be a cell that the scan test can't reach.

15.4 Placement, Tie-offs and Names
----------------------------------

The flow places the clusters after placement and its repair, in the gaps
that the legal placement leaves, so that the registers stand where they
stay. It first chooses the targets: at the top one beside the TAP's state
and instruction registers and one beside the test controller; then, while
a register lies beyond the reach radius (24 um in the partition, 36 um at
the top) of every target, it takes the register farthest from all targets
and puts the next target at the register near it that brings the most
registers still out of reach within the radius. For each target it queries
the rows and the sites that no placed cell, macro, partition, tap or
placement blockage covers, and places the cluster in two halves of about
2.6 um, each in the run of free sites nearest to the target, so that a
cluster also fits beside the clock trunk's corridor on the spine. The
spares are then fixed and kept from repair and resizing, and the later
stages move the logic around them.

The inputs of every spare gate are tied low by the tie cell of its half,
which stands at the end of the same run, so that each tie net is a few
microns long on M1 to M3 and a metal change can cut it. Outputs stay
unconnected. Every spare instance and tie net has a name that begins with
``spare_c`` and the cluster's number, followed by the cell
(``spare_c03_and5``), so that a ``[frozen]`` table of a later change can
except them by ``spare_c*``. (The merge's ``u_merge.spare_data`` register
is a functional register and no spare.)

The largest distance from any register to the nearest spare of each kind
(Manhattan, between cell centres) is listed below. The floorplan check of
the placed and the routed layout holds it, with the count and mix, the
tie-offs, the open outputs, the fixed placement and the tie nets' layers.

=============== ================ ================================ =========
Level           Largest distance Register and kind (run R09)      Limit
=============== ================ ================================ =========
Partition       32.9 um          a lane's ``compare_match_next``  35 um
                                 to the nearest XOR2
Top             46.8 um          a scan-head lockup latch at the  50 um
                                 south edge to the nearest XOR2
=============== ================ ================================ =========

The kit has no antenna rules, so the sign-off command judges no antenna on
a long wire that a later change adds; such a change is checked for slew
and for its timing like any other net. The spares' leakage counts in the
power figures.

15.5 Revision Field
-------------------

The four bits of the IDCODE version (IDCODE bits 31:28) come from the
revision field ``u_tap.u_revision``. Each bit has a tie-high and a tie-low
cell of its own, and the bit's net is wired to one of them. Synthesis keeps
both cells and their nets, and the flow places each pair beside the
capture gate of the identification register that reads the bit, and keeps
the cells and the bit nets from repair. Release 2.0 wires the field to
4'h3 (IDCODE 32'h3504_6001). The floorplan check of the routed engine
reads the value back from the wiring (one driving tie cell a bit), holds it
equal to the RTL's ``IDCODE_VERSION``, holds each pair within 10 um of its
loads and the bit nets on M1 to M3.

A metal revision moves the version by cutting each changed bit's net from
its tie cell and wiring it to the other cell of the pair on M1 to M3. No
gate is added. The four-state and equivalence checks see each bit as the
constant of its tie cell, so the change comes with its RTL: the new
``IDCODE_VERSION`` as a patch in ``eco/`` of that change, against which
the equivalence check proves the new layout. The revision field stands in
the engine alone, so a metal change in a partition also rewires the
engine's field and is signed off at both levels.

15.6 A Later Metal-Only Change
------------------------------

A later change on release 2.0 is an ECO with its patches in ``eco/`` and a
sign-off configuration of its own for each level that it touches, with the
same locked limits. Its ``[frozen]`` table keeps ports, placement,
clock_tree, pins, pin_order, outline and base_layers (the same cells in the
same places, fill too), and the wires of every layer except those of the
nets that it rewires (section 16.5). Its own targets are zero cells added,
removed, moved and resized, and the nets that it reroutes. A
threshold-voltage swap, such as the SLVT cell of the same footprint that
release 1.1 used for a slew, changes the base layers, so a slew fix in a
metal-only change uses a spare buffer instead.

16 Release 2.1 Metal-Only Change
================================

16.1 Change
-----------

Release 2.1 tells a leaf of verdict 4'hF from an error. Such a leaf
returns verdict 4'hF with cause 3 in rule bits 11:10 and its own rule bits
9:0 (Stirling-PFE Interface Specification, section 4.3). Errors, causes 0
to 2, and leaves of every other verdict are unchanged, so software reads
cause 3 as a leaf's verdict and causes 0 to 2 as errors. A leaf read as
the 1,024th node still ends its walk at the leaf, and so also gives cause
3 when its verdict is 4'hF. The IDCODE version moves from 4'h3 to 4'h4
(IDCODE 32'h4504_6001).

The change is made on the signed-off release 2.0 layouts in metal alone.
The release 2.0 RTL, model, benches and layout scripts stay as they are,
and ``make signoff`` still rebuilds release 2.0. The change is five
patches in ``eco/``: the RTL, the IDCODE version, the model with the
benches and hand-written mutants, the interface document and the
integration datasheet. ``make eco-tree`` applies them to a copy of the
tree in ``build/eco/tree``.

16.2 Gates
----------

In each lane the new term is a leaf whose verdict is 4'hF, taken from the
compare stage registers ``compare_leaf`` and ``compare_operand[15:12]``,
and each of rule bits 10 and 11 ORs it into its release 2.0 input. The
compare registers drive only their inverted output (QN), so the term is
the NOR of the inverted leaf flag and verdict bits, split into a NOR3 and
a NOR2 whose outputs meet in the AND half of an AO21 for each rule bit.

::

   upper   = NOR3(QN verdict[13], QN verdict[14], QN verdict[15])
   lower   = NOR2(QN verdict[12], QN compare_leaf)
   rule[b] = AO21(upper, lower, release input of rule[b]),  b = 10, 11

The gates per lane are listed below, each taken from the clusters of
section 15.3 by ``flow/eco/partition.tcl``. The script finds the lane's
registers by their RTL names and the free spares by query (a spare gate
is free while its inputs hang on its cluster's tie nets and its output is
open). It prices each pair of a gate and a free spare of its cell by the
Manhattan distances from the spare to the points that the gate wires to:
the lane's seven registers for the NOR3 and the NOR2, the rule register
and the lane's NOR pair for an AO21. The cheapest pair over all lanes is
taken first, and so on until every gate has a spare, so that no lane's
order decides which gets a spare that two could use. Each lane then takes
the four gates of one cluster.

======= ================ ================ ================== ==================
Lane    NOR3             NOR2             AO21, bit 10       AO21, bit 11
======= ================ ================ ================== ==================
0       spare_c01_nor3   spare_c01_nor2   spare_c01_ao21_1   spare_c01_ao21_0
1       spare_c06_nor3   spare_c06_nor2   spare_c06_ao21_1   spare_c06_ao21_0
2       spare_c05_nor3   spare_c05_nor2   spare_c05_ao21_0   spare_c05_ao21_1
3       spare_c08_nor3   spare_c08_nor2   spare_c08_ao21_0   spare_c08_ao21_1
======= ================ ================ ================== ==================

The partition uses 16 of its 182 spare gates, in clusters 01, 05, 06 and
08. The 166 free gates are listed below by kind.

=============== ====== ====== =================================================
Cell            Used   Free   Note
=============== ====== ====== =================================================
NOR3x1          4      9      clusters 01, 05, 06 and 08 used
NOR2x1          4      9      clusters 01, 05, 06 and 08 used
AO21x1          8      18     both of clusters 01, 05, 06 and 08 used
Other gates     0      130    inverters, buffers, NAND2, AND2, OR2, AOI22,
                              AND5, XOR2
=============== ====== ====== =================================================

The placed reach of section 15.4 still holds (32.9 um to every kind). The
free gates alone leave some registers beyond 35 um of a gate of the three
kinds used, as listed below, in lanes 1 to 3 and beside them. A later
change there takes such a gate from the next cluster, or builds a NOR from
an AOI22 or a NAND2 and an inverter. The floorplan check of the routed
partition gives these figures.

=============== ========== ===================== ===================================
Kind            Registers  Farthest              Register
=============== ========== ===================== ===================================
AO21            99         51.4 um               lane 3 ``compare_miss_next[0]``
NOR2            95         52.9 um               lane 3 ``compare_miss_next[2]``
NOR3            106        52.7 um               lane 3 ``compare_miss_next[0]``
=============== ========== ===================== ===================================

The engine uses no gate. Revision bits 0, 1 and 2 move to the other cell
of their pair (4'h3 to 4'h4), and bit 3 stays on its tie-low cell.

16.3 Route and Masks
--------------------

The ECO stage holds every wire of every other net in place while the
router works, and routes only the nets that gain or lose a pin. A
functional net that gains a spare input keeps its wire and gets a branch,
and a rule register's former input keeps its wire except the piece that
reached the register. The spares' tie nets, their new outputs and the
revision bit nets are kept to M2 and M3, with their vias and the pins'
own M1. No cell is added, removed, moved or resized, and fill and decap
stay where they are.

``flow/eco/changed_layers.py`` compares the routed DEF with the release
2.0 DEF and lists each net whose wiring differs and the layers of every
shape added or taken away, counting a via on its cut and both of its
metals. It fails on any cell that was added, removed, moved or resized.
The nets and layers are listed below.

=========== ===== ================================================= ===========
Level       Nets  Nets by kind                                      Layers
=========== ===== ================================================= ===========
Partition   52    16 spare outputs, 8 tie nets, 20 compare register M1 to M6,
                  outputs that gain a branch, 8 former rule inputs  V1 to V5
Engine      3     revision bits 0, 1 and 2                          M1 to M3,
                                                                    V1, V2
=========== ===== ================================================= ===========

The spares' own wiring needs M1 to M3 and V1 and V2, five masks. The
router joins the branch of a compare register's output to the nearest
metal of that net, and a former rule input gives back its piece to the
register on the layers that it used. For 20 of the 28 functional nets
that wiring reaches M4 or above (6 reach M4, 6 M5 and 8 M6 at most), so
the partition's change redraws every one of its 11 metal and via masks,
and the engine, whose GDS holds the partitions, redraws the same 11. M7
to M9 and V6 to V8 stay as released. The router has no way to keep a
net's new branch below the net's existing wire without routing the whole
net anew, which redraws more of the upper layers, and the tries that
bounded the branches are listed in record ``runs/x02_metal_eco.rst``. A
later metal change that must stay below M4 needs a branch route of that
kind, or spares wired to nets that lie on M1 to M3 alone.

16.4 Timing
-----------

The new paths run from the compare registers through a NOR3 or NOR2 and
an AO21 into rule bits 10 and 11, one cycle at 900 MHz. The latest input
of each rule bit still comes from ``compare_leaf`` through the release
path, which now runs through the AO21 as well. On the router's extraction
of the ECO partition the eight rule-bit inputs arrive 52 to 85 ps later at
SS and 13 to 28 ps later at FF than in release 2.0, as listed below. The
worst of them keeps +642.9 ps of setup slack at SS and +47.9 ps of hold
slack at FF, and each compare register's output gains one gate input and
its branch.

====== ===== =============== =============== =============== ===============
Lane   Bit   Setup slack SS  Later at SS     Hold slack FF   Later at FF
====== ===== =============== =============== =============== ===============
0      10    +769.8 ps       +76.0 ps        +51.5 ps        +27.7 ps
0      11    +642.9 ps       +84.5 ps        +56.1 ps        +26.1 ps
1      10    +720.9 ps       +61.5 ps        +64.5 ps        +15.9 ps
1      11    +716.1 ps       +65.5 ps        +63.5 ps        +25.2 ps
2      10    +708.0 ps       +54.6 ps        +52.2 ps        +20.0 ps
2      11    +706.2 ps       +52.3 ps        +47.9 ps        +20.2 ps
3      10    +666.8 ps       +65.2 ps        +57.8 ps        +13.3 ps
3      11    +678.8 ps       +73.7 ps        +52.9 ps        +16.1 ps
====== ===== =============== =============== =============== ===============

16.5 Sign-Off
-------------

Each level has a sign-off configuration of its own
(``signoff/pfe_partition_eco.toml``, ``signoff/pfe_engine_eco.toml``),
with the locked limits, the patched RTL and benches, and a ``[frozen]``
table that starts from the routed release 2.0 DEF and keeps ports, pins,
pin order, outline, placement, clock tree and base layers. The sign-off
command's ``layers`` holds the wires, vias and fill of the layers that it
names, and ``except`` names what may change there. Each configuration
therefore names every routing and cut layer of its level and excepts
exactly the nets of the table in section 16.3, so that the check proves
every other wire unchanged. The spare cells are not listed, because the
check finds no change in them: their places and sizes stay, and only
their pins' nets change. The goals are 0 cells added, removed, moved and
resized, and 52 nets rerouted at the partition and 3 at the engine.

The engine reads the ECO partition through new abstract and timing views.
A slew or timing fix of a metal-only change takes another spare buffer
(section 15.6), and this change needed none.

17 References
==============

1. IEEE Standard for Test Access Port and Boundary-Scan Architecture,
   IEEE Std 1149.1.
2. Scan chain fault diagnosis, section 3.3 of chapter 3 of a thesis on
   IDDQ testing, Kyushu University Institutional Repository (in Japanese).
3. Yumoto, Control point insertion for test pattern reduction of transition
   faults, master's thesis presentation, Graduate School of Industrial
   Technology, Nihon University, 2010 (in Japanese). Slides 10 to 14, test
   method for transition faults (broadside method).
