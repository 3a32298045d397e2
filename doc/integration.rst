.. ===========================================================================
.. integration.rst : datasheet for placing the engine in the chip
.. ===========================================================================

=====================================
Stirling-PFE Integration Datasheet
=====================================

1 Engine
========

Stirling-PFE (``pfe_engine``) is the packet-filter engine of the 400GbE
capture chip, placed once per port. It takes one 64-byte header per
``core_clk`` cycle from the parser and returns one 32-bit verdict record per
packet to the packet buffer, out of order, at 900 MHz in ASAP7. The engine
is a hard block that contains eight instances of one hardened walker
partition (``pfe_partition``) and 64 SRAM macros. The ports and their rules
are given in the Stirling-PFE Interface Specification, and the structure,
clocking and budgets in the Stirling-PFE Specification.

Each figure of this datasheet names the run that measured it
(Stirling-PFE Runs, section 1). Run R03 built and signed off both levels in
their present form, and runs R04 and R05 built the same layouts with the
same DEF checksums. R05 is the release run (release 1.0, commit 60b5c54).
The figures of every section come from the layouts and sign-off reports of
R03, its flat timing and scan flush, and the hand-off views written from
those layouts. The memory-test count of the TAP testbench in section 7
comes from run R04. Figures that
rest on the SRAMs' typical-only model are marked as estimates (section 10).

The main figures of the engine are listed below.

================================= ========================== =========
Figure                            Value                      Run
================================= ========================== =========
Clock                             900 MHz (1.111 ns)
Outline                           283.0 x 394.2 um           R03
Partition outline                 131.5 x 88.56 um           R03
Cells, engine with partitions     92,862                     R03
Setup slack at SS, all modes      +74.6 ps                   R03
Hold slack at FF, all modes       +11.8 ps                   R03
Insertion delay at SS             584.8 ps, limit 595 ps     R03
Power at the workload             184.5 mW, estimate         R03
================================= ========================== =========

2 Pins and Layers
=================

All signal pins lie on three edges of the outline. The table below gives
each group with its edge, layer and the position of the pin centres, in um
from the engine's lower-left corner (routed DEF of run R03, outline 282.96 x
394.2 um).

=========== ====== ===== ===== ================== ===============================
Group       Edge   Layer Count Position           Pins
=========== ====== ===== ===== ================== ===============================
Header      west   M4    403   y 1.5 to 392.7     ``hdr_tdata``, ``hdr_tuser``,
                                                  ``hdr_tvalid``, ``hdr_tready``
Header      west   M6    128   y 291.6 to 299.7   part of ``hdr_tdata``
Reset       west   M4    1     y 196.8            ``core_rst_n``, beside
                                                  ``hdr_tready``
Verdict     east   M4    34    y 196.1 to 197.7   ``vrd_tvalid``, ``vrd_tready``,
                                                  ``vrd_tdata``
Clock       south  M5    1     x 141.5            ``core_clk``, on the spine axis
TAP         south  M5    5     x 138.7 to 140.6   ``tck``, ``tms``, ``tdi``,
                                                  ``tdo``, ``trst_n``
Scan        south  M5    33    x 137.0 to 145.9   ``scan_in`` (x 137.0 to 137.7),
                                                  ``scan_en`` (x 141.4),
                                                  ``scan_out`` (x 145.2 to 145.9)
Test        south  M5    1     x 140.7            ``test_mode``
Supply      over   M9    --    under the bumps    ``VDD``, ``VSS`` straps
                                                  (section 9)
=========== ====== ===== ===== ================== ===============================

The header pins run in five bands, the south margin, the three channels of
the west column and the north margin, so that each group reaches the intake
register at the spine in its own band. The verdict pins leave through the
middle channel of the east column.

In run R03 the partitions route signals and supply on M1 to M6. The top
routes its signals on M2 to M7 and its supply grid on M8 and M9, with M1 and
M2 rails, M5 straps and M7 straps down to the partitions' M6 supply pins.
No metal layer is left free above the engine, and chip wiring must route
around its outline.

3 Clocks
========

The engine has two clock pins. ``core_clk`` carries the 900 MHz engine
clock, and in scan shift the 100 MHz ``shift_clk`` on the same pin. ``tck``
carries the 50 MHz test clock, asynchronous to ``core_clk``. The mode is set
by the clock on the ``core_clk`` pin and the two test inputs, as listed
below.

=========== ============== =========== ============= ===========================
Mode        Clock on pin   ``scan_en`` ``test_mode`` Use
=========== ============== =========== ============= ===========================
``func``    ``core_clk``   0           0             traffic
``shift``   ``shift_clk``  1           1             scan load and unload
``capture`` ``core_clk``   0           1             launch and capture pulses
``mbist``   ``core_clk``   0           0             memory test through the TAP
=========== ============== =========== ============= ===========================

``core_clk`` enters at the south end of the spine and runs up a trunk to
the centre of the engine, then out to the eight partition clock pins and the
top's registers. ``tck`` has a small separate tree at the south edge. The
chip's clock controller selects the shift clock and gives the two at-speed
pulses of launch-on-capture on the same pin (section 8).

The clock figures at SS are listed below. The flat timing links the
partitions' netlists into the engine's and gives late arrivals with the 5%
derate. The engine's sign-off reads the partitions as timing views and
reports a mean arrival as the latency, and its figures are not comparable
with the flat ones.

=============================================== ==================== ==================
Figure                                          Value                Run
=============================================== ==================== ==================
Insertion delay, pin to the latest flop or      584.8 ps, limit      R03, flat timing
macro                                           595 ps
Earliest flop or macro (``u_partition_5``)      488.2 ps             R03, flat timing
Skew, engine-wide                               96.6 ps, limit       R03, flat timing
                                                100 ps
Insertion at the 1,096 port registers of the     570.1 to 584.8 ps    R03, flat timing
header, reset and verdict ports
``core_clk`` mean latency, top's own registers  525.1 ps             R03, sign-off
``core_clk`` budget reference                   517.5 ps             R03, hand-off SDC
(``u_spine.bc_data[346]``)
Clock skew                                      69.4 ps              R03, sign-off
Port registers, largest distance from the       33.9 ps              R03, sign-off
latency
``tck`` latency                                 187.3 ps             R03, sign-off
Clock slew, worst pin at TT                     24.3 ps              R03, sign-off
=============================================== ==================== ==================

The port registers are the ``core_rst_n`` pin register, the intake
register, the ``hdr_tready`` register and the verdict output registers.
They must lie in a window of 565 to 595 ps at SS, because the MAC and the
packet buffer are built to the engine's insertion target of 595 ps
(Stirling-PFE Specification, section 9.3). Their branches are aimed at 565
to 590 ps, so that the latest sink keeps at least 5 ps below the target. In
run R03 the latest sink lies 10.2 ps below it. The budgets of section 4 assume
neighbours built to that target. A neighbour whose registers are clocked
later than the engine's port registers loses the difference on the paths
that it launches and gains it on those that it captures.

The flat timing and the sign-off clock check also count the registers of
the scan ports as port registers, 1,127 in all in the ``func``, ``capture``
and ``mbist`` modes and 2,322 in ``shift``. Besides the 1,096 above, these
are the 15 chain-head flops on ``scan_in[1]`` to ``scan_in[15]`` (the head
of chain 0 is an intake register) and the 16 tail lockup latches on
``scan_out``. They lie between 512 and 539 ps at SS and are not held to the
window, because the chip's scan controller uses these ports only in shift,
at 100 MHz with 5 ns budgets. The flat timing fails on any other register
of the engine clock on a port path.

4 Port Budgets
==============

Each budget is the share of the cycle that the neighbour takes outside the
engine, counted from the mean clock arrival at the engine's registers. The
budgets below are those of the Stirling-PFE Specification, section 10, and
the stand-alone constraints written from the layouts of run R03 carry
exactly these values.

============================== ============== ======== ======== ======================
Ports                          Clock          Input    Output   Neighbour
============================== ============== ======== ======== ======================
``hdr_*``                      ``core_clk``   445 ps   445 ps   parser, abutting
``vrd_*``                      ``core_clk``   555 ps   555 ps   packet buffer, across
                                                                the spine
``core_rst_n``                 ``core_clk``   445 ps            reset register beside
                                                                the parser
``tms``, ``tdi``, ``trst_n``   ``tck`` rise   10 ns             chip TAP controller
``tdo``                        ``tck`` fall            10 ns    chip TAP controller
``scan_in``, ``scan_en``       ``shift_clk``  5 ns              chip scan controller
``scan_out``                   ``shift_clk``           5 ns     chip scan controller
                               fall
``test_mode``                  constant                         chip test controller
============================== ============== ======== ======== ======================

The header budget applies to ``hdr_tready`` as an output and the verdict
budget to ``vrd_tready`` as an input, because each neighbour uses the same
wires in both directions. The budgets assume a driver of the strength of
the kit's ``BUFx4_ASAP7_75t_L`` on each input and a load of 4 fF on each
output. ``scan_en`` is timed only in the ``shift`` mode and is a constant 0
in the other modes. In the ``func``, ``capture`` and ``mbist`` modes the
constraints give ``scan_in`` and ``scan_out`` half a ``core_clk`` period
(555.5 ps) in place of 5 ns. ``tdo`` and ``scan_out`` change after the
falling edge of their clock, and their budgets count from that edge.

Each ``core_clk`` budget counts from the clock arrival at one reference
register, ``u_spine.bc_data[346]$_DFF_P_``. On the layouts of run R03 this
arrival is 517.5 ps at SS, 391.0 ps at TT and 318.3 ps at FF (the middle of
the early and late edge). The register is the flop nearest the mean arrival
over the top's own registers at every corner. That mean is the sign-off
latency of section 3, 525.1 ps at SS. No flop lies nearer to it than
7.6 ps, because the port registers are clocked about 50 ps later than the
rest of the top and leave a gap around the mean. Sign-off timed the port
paths from this register, and the stand-alone constraints name it with
``-reference_pin``. Chip timing must therefore count the budgets from this
register, 517.5 ps at SS, and not from the mean latency.

The engine's port registers are clocked about 33 ps later than the
reference register at SS. A neighbour whose registers are clocked like the
engine's port registers therefore has about 33 ps less than the budget on
the paths that it launches into the engine, and about 33 ps more on the
paths that it captures. The flat timing of run R03 counts from the port
register nearest the port registers' mean, ``u_intake.skid_data[199]``
(542.7 ps at SS), and its port slacks are not those of the stand-alone
constraints.

``core_rst_n`` feeds only the first register of the reset pipeline, placed
at the west edge beside the pin, and ``hdr_tready`` is the output of a
register. No path runs from one engine port to another, and each port is
timed against its own register only.

5 Resets
========

``core_rst_n`` is active low and is sampled on the rising edge of
``core_clk`` by a single register at the pin. It should come from a
``core_clk`` register of the chip's reset controller near the west edge.
Its minimum length is one ``core_clk`` cycle, that is one rising edge at
which it is sampled 0. It reaches each register of the engine with a reset
through three register stages, and all of them enter and leave reset on
the same edge. If ``core_rst_n`` is first sampled 0 at edge ``E`` and stays 0
for ``N`` edges, the registers are reset at edges ``E+3`` to ``E+N+2``.

The header port behaves as in the table below (Stirling-PFE Interface
Specification, section 8.1).

===================== ============== ==========================================
Edges                 ``hdr_tready`` A beat offered there
===================== ============== ==========================================
``E``, ``E+1``        0 or 1         may be accepted, and is then discarded
``E+2`` to ``E+N+3``  0              is not accepted
``E+N+4``             1              is accepted
===================== ============== ==========================================

A beat accepted at ``E`` or ``E+1`` is discarded without a verdict, and a
configuration beat accepted there writes no node. A core reset also
discards walks in flight and records not yet transferred, and clears the
diagram-valid bit, so the diagram must be loaded again before packets
receive real verdicts. A record transferred on the verdict port at edges
``E`` to ``E+3`` is complete and correct.

``trst_n`` resets the TAP and its ``tck`` registers asynchronously and must
be released synchronously to ``tck``. Its minimum length is one ``tck``
period. A TAP reset alone stops a memory test in progress and leaves
traffic alone. The two resets may overlap in any way (Stirling-PFE
Interface Specification, sections 8.2 and 8.3). At power-up both must be
applied, ``core_rst_n`` while ``core_clk`` runs.

6 TAP
=====

The engine's TAP follows IEEE Standard for Test Access Port and
Boundary-Scan Architecture, IEEE Std 1149.1, with a 4-bit instruction
register that captures 4'b0101. Test-Logic-Reset, entered by ``trst_n`` or
by five ``tck`` cycles with ``tms`` = 1, selects IDCODE. A shifted
instruction takes effect on the falling edge of ``tck`` in Update-IR, and
the run bit on the falling edge in Update-DR, where the standard places the
update. The instructions are listed below.

=============== ========= ====================================================
Instruction     Code      Data register
=============== ========= ====================================================
IDCODE          4'b0010   32 bits, 32'h3504_6001 by default
MBIST           4'b1000   66 bits: run (bit 0), done (bit 1), fail[63:0]
                          (bits 65:2), with fail[8p + m] for macro m of
                          partition p
BYPASS          4'b1111   1 bit, also selected by every unlisted code
=============== ========= ====================================================

The IDCODE fields are parameters of ``pfe_engine``, listed below with their
defaults.

=========== ====================== ========= ===========================
Bits        Field                  Default   Parameter
=========== ====================== ========= ===========================
31:28       version                4'h3      ``IDCODE_VERSION``
27:12       part number            16'h5046  ``IDCODE_PART``
11:1        manufacturer identity  11'h000   ``IDCODE_MANUFACTURER``
0           fixed                  1
=========== ====================== ========= ===========================

The version is 4'h3 from release 2.0, 4'h2 in release 1.1 and 4'h1 in
release 1.0 (sections 12 and 13). Chip integration sets
``IDCODE_MANUFACTURER`` to the chip maker's identity code before the
engine is built for the chip. The default 11'h000 is a placeholder and not
a manufacturer's code.

From release 2.0 the version field is metal-programmable. Each of its four
bits comes from the revision field ``u_tap.u_revision`` of the engine: a
tie-high and a tie-low cell for each bit (``g_bit[b].u_tie_high``,
``g_bit[b].u_tie_low``), placed beside the identification register's
capture gate that reads the bit, with the bit's net wired to one of them
on M1 to M3. A metal revision moves the version by cutting a changed bit's
net from its tie cell and wiring it to the other cell of the pair, with no
gate added and the base layers unchanged. Release 2.0 wires 4'h3: bits 0
and 1 to their tie-high cells, bits 2 and 3 to their tie-low cells. Such a
change comes with the RTL's new ``IDCODE_VERSION``, so that the sign-off
equivalence check proves the new layout, and the hand-off views are
written again (Stirling-PFE Specification, section 15.5).

The engine has no boundary-scan register and no EXTEST or SAMPLE/PRELOAD
instruction, because it has no chip pins. These stay with the chip's TAP
controller. The engines can be placed in series on the chip's TAP path,
sharing ``tck``, ``tms`` and ``trst_n``, and each adds 4 bits to the
instruction path and 1 bit to the data path in BYPASS. Where the chip must
show a single compliant TAP at its pins, the engines sit behind a selection
register of the chip's controller.

``tdo`` is driven at all times, is 0 outside Shift-IR and Shift-DR and
changes on the falling edge of ``tck``. It can drive the next TAP's ``tdi``
directly but must not share a wire with another ``tdo``. The output enable
of the chip's ``tdo`` pad comes from the chip's TAP controller.

7 Memory Test
=============

A memory test runs March C- in all partitions at once, on the eight
macros of each in parallel, with 10 operations on each of 256 rows. ``test_mode`` must be 0 during the test, and the packet
buffer must keep taking records, because the engine drains its walks before
the test starts. The steps of one test from a TAP reset to the read of the
result are listed below, with ``tck`` at 50 MHz (Stirling-PFE Specification,
section 7).

========================================= ======= ================ ===========
Step                                      tck     ``core_clk``     Notes
========================================= ======= ================ ===========
IR scan to MBIST                          11      198
DR scan writing run = 1 (66 bits)         71      1,278
Run synchronizer                                  3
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

From an idle engine, done reads 1 at every Capture-DR that follows the
Update-DR writing run = 1 by at least 2,635 ``core_clk`` cycles and 3 ``tck``
periods. The fail bits are static once done reads 1, and a fail bit of 1
means failed or not yet passed. The measured figures are listed below. The
specification's limit for the cycle counts is 40,000 cycles.

============================================ ============== =========================
Figure                                       Value          Run
============================================ ============== =========================
Update-DR writing run = 1 to done, idle      2,970 ns       R03, bench on the RTL and
                                                            the routed netlists
Update-DR to reading done                    3,897 cycles   R03, bench on the RTL and
                                                            the routed netlists
IR scan to the read that shows done, TAP     6,568 cycles,  R04, on the routed
testbench reading every 71 ``tck`` cycles    365 ``tck``    netlists (and T01)
============================================ ============== =========================

The TAP testbench (runs T01 and R04) sees done only at its fourth read, so its count
is set by the read period and not by the rise of done (Run T01: Scan and
Memory Tests on the Routed Netlists, section 4).

Writing run = 0 ends the test and lets headers in again. March C-
overwrites every node and the diagram-valid bit stays 0, so the diagram
must be reloaded after the test.

8 Scan
======

Scan is muxed-D in 16 chains. Chain ``i`` runs from ``scan_in[i]`` through
a head segment of top flops, the partitions ``u_partition_0`` to
``u_partition_7`` in that order and a tail segment of top flops to
``scan_out[i]``. Each segment ends in a lockup latch. The chains and their
use are summarized below.

============================= ===============================================
Item                          Value
============================= ===============================================
Ports                         ``scan_in[15:0]``, ``scan_out[15:0]``,
                              ``scan_en``, ``test_mode``
Chain length (run R03)        1,447 to 1,457 flops and 10 lockup latches
Shift clock                   100 MHz on the ``core_clk`` pin
Load or unload                1,457 shift cycles, 14.6 us
Shift                         ``scan_en`` = 1, ``test_mode`` = 1
Capture                       ``scan_en`` = 0, ``test_mode`` = 1
============================= ===============================================

All flops capture on the rising edge of the clock at the engine pin, and
all lockup latches are open while that clock is low. ``scan_out`` therefore
changes after the falling edge of ``shift_clk``, and a chip flop after
``scan_out`` needs no lockup latch. The first cell after ``scan_in`` is a
flop, so a chip flop that drives ``scan_in`` from another clock branch needs
a lockup latch. Each flop shifts out of its inverted output, and the data
inverts at each flop. ``scan_en`` is buffered inside the engine. With
``test_mode`` = 1 and ``scan_en`` = 1 all macro accesses are blocked, and a
shift never writes a macro. ``test_mode`` = 1 also blocks the memory-test
request.

Transition faults are tested by launch-on-capture, the broadside method
described in Yumoto, Control point insertion for test pattern reduction of
transition faults, slides 10 to 14, test method for transition faults
(broadside method). A pattern is shifted in with ``shift_clk``, ``scan_en`` falls, and
``core_clk`` gives two pulses 1.111 ns apart. The first launches the
transition from the circuit's response and the second captures it.
``scan_en`` changes only at shift speed, at least one ``shift_clk`` period
before the next edge, so it is not timed at 900 MHz. The ``capture`` mode
of the constraints times these paths.

The flush of zeros, ones and a lone bit passed on all 16 chains at both
levels in run R03. The engine's chains spread by 0.69% and the partition's
(163 to 164 flops) by 0.61%, against the limit of 2%.

A stuck chain cell is located to its chain and position by the method of
the Stirling-PFE Specification, section 8.2. In run R05 a cell injected in
the partition (both stuck values) and seven cells injected along the
engine's chains (both values each) were all located exactly.

The two engines of the chip give 32 chains, which the chip's scan
controller connects as it needs.

9 Power
=======

The power at the workload (back-to-back 64-byte packets on 20-node paths)
and the static drop are listed below by level. The power takes each macro
at the specification's figure (2.2 mW a node bank, 1.4 mW a header copy),
so it is an estimate.

=============== ================== ============= =========================== =====
Level           Power at workload  Static drop   Drop limit at workload      Run
                                                 (at 1.25 x workload)
=============== ================== ============= =========================== =====
Partition       21.3 mW, estimate  0.162%        0.4% (0.5%)                 R03
Top             --                 1.66%         2.0% (2.5%)                 R03
Engine          184.5 mW, estimate --            2.4% (3.0%)                 R03
=============== ================== ============= =========================== =====

The drop limit of 3% per rail at 1.25 times the workload power is shared
between the levels as the table shows (Stirling-PFE Specification,
section 12). The drop is counted from the bumps to the cells. The worst
rail is ``VDD`` in the partition and ``VSS`` at the top, and the two levels
add up to 1.82% against the engine's 2.4%. The package and the chip's
supply network up to the bumps are outside this budget.

The engine takes its supply only through bumps over its outline, on the
grid below (floorplan of run R03). The grid is centred on the outline. Each
bump lands on two M9 straps of its own rail under a pad of 16 um, and the
chip's bump map must keep these positions.

=================== ===========================================================
Item                Value
=================== ===========================================================
Pitch               50 um in both directions
Columns             6, at x = 16.48 + 50k um (k = 0 to 5)
Rows                8, at y = 22.1 + 50j um (j = 0 to 7)
Nets                24 ``VDD`` and 24 ``VSS``, alternating in both directions,
                    with ``VDD`` at x = 16.48, y = 22.1
=================== ===========================================================

10 Macro Models
===============

The SRAM macros (``fakeram_256x64`` node banks and ``fakeregfile_128x64``
header copies) have a typical-only Liberty model. The constraints derate
their own delays by 10% early and late, twice the derate of the cells.
Slacks through a macro are estimates. The partition's worst setup path ends
at a node bank (``g_lane[1].u_node_bank.u_macro``), which makes its setup
slack (+152.7 ps at SS, run R03) an estimate.

The kit's macro models charge a placeholder energy on each clock edge,
which would roughly triple the macros' power. Power and drop analysis take
the per-macro figures of section 9 instead. The macros have no layout in
the kit. The GDS leaves their cells empty, and their LEF gives the outline,
pins and obstructions.

11 Hand-off Views
=================

``make handoff`` writes the views of both levels to ``build/handoff`` from
their routed databases. It takes each level's GDS as it stands and stops
where a GDS is older than its routed DEF. The files are listed below, for
``LEVEL`` = ``pfe_engine`` and ``pfe_partition``.

=================================== ===========================================
File                                Content
=================================== ===========================================
``LEVEL/LEVEL.gds``                 layout, the engine's merged with the
                                    partitions'
``LEVEL/LEVEL.lef``                 outline, pins and obstructions
``LEVEL/LEVEL_CORNER.lib``          timing model at SS, TT and FF (``CORNER``
                                    is ``slow``, ``typical`` or ``fast``),
                                    each written in a session of its own
``LEVEL/LEVEL.v``                   gate-level netlist, in which the engine
                                    instantiates ``pfe_partition``
``LEVEL/LEVEL_pg.v``                netlist with supply pins for LVS, fill
                                    cells left out
``LEVEL/LEVEL_CORNER.spef``         parasitics of each corner
``LEVEL/LEVEL_MODE.sdc``            stand-alone constraints of each mode
                                    (``func``, ``shift``, ``capture``,
                                    ``mbist``)
``LEVEL/LEVEL_scan_order.txt``      scan chain order
``macros/``                         the kit's Liberty and LEF of both macros
``manifest.txt``                    commit, whether the tree was clean, and
                                    the sha256 of every file
=================================== ===========================================

The engine's timing model contains the partitions, and a chip timed with
the engine as a block needs only the engine's views. For timing through the
hierarchy, the partition's netlist and parasitics are linked in under each
``u_partition_N`` instance of the engine's netlist. The
manifest states whether each level's GDS equals the one that the level's
last sign-off run judged.

The hand-off of the layouts of run R03 was written at commit 089f1f3. Its
manifest lists 34 views (343 MB) and one path changed from the commit, the
run record that run R03 renewed, and states that both GDS equal the ones
that sign-off judged. The sizes of the views are listed below.

=================================== ================= =================
File                                ``pfe_engine``    ``pfe_partition``
=================================== ================= =================
``LEVEL/LEVEL.gds``                 69.8 MB           23.8 MB
``LEVEL/LEVEL.lef``                 1.6 MB            0.33 MB
``LEVEL/LEVEL_CORNER.lib``          1.7 MB each       1.6 MB each
``LEVEL/LEVEL.v``                   2.0 MB            1.8 MB
``LEVEL/LEVEL_pg.v``                6.2 MB            3.5 MB
``LEVEL/LEVEL_CORNER.spef``         47.2 MB each      25.9 MB each
``LEVEL/LEVEL_MODE.sdc``            0.28 MB each      0.29 MB each
``LEVEL/LEVEL_scan_order.txt``      2.0 MB            0.19 MB
=================================== ================= =================

The SPEF files are extracted from the routed DEF with the kit's rules and
the flow's via resistances, as sign-off extracts them. ASAP7 has one set of
rules, and the three files of a level hold the same parasitics.

Each SDC stands alone. It sources no file, computes nothing while it is
read, and gives the clocks with propagated latency, the case analysis of the
mode, the derates, loads and drivers, the port budgets and the exceptions,
each exception with its reason as a comment. Times are in ps and
capacitances in fF. A port budget counts from the clock arrival at a
reference register, written as ``-reference_pin``, which is the register
nearest the mean arrival over the level's own registers. The header of each
SDC names that register and its arrival at SS, TT and FF. On the layout of
run R03 the engine's ``core_clk`` reference is ``u_spine.bc_data[346]$_DFF_P_``
at 517.5 ps at SS, 7.6 ps below the mean of 525.1 ps, its ``tck`` reference
``u_tap.dr_shift[65]$_DFFE_PP_`` at 186.6 ps, and the partition's reference
``u_walker_table.pointer[12][7]$_DFFE_PP_`` at 146.6 ps.

The scan chain order file gives one line per cell from ``scan_in[i]`` to
``scan_out[i]``, with the chain, the position (0 next to ``scan_in``), the
instance with its full path through the partitions, the cell, the kind
(flop or latch) and the clock (the capture edge of a flop, the open phase of
a lockup latch). Its header lines describe the columns and state how many
links of the chains were checked on the netlist. On the layouts of run R03
every link was found, 2,482 of the top and 2,655 of the partition.

``make handoff-check`` reads the views in a fresh timer, one session for
each level and mode at SS and at FF, with the cell Liberty of the kit and the macro
and partition views of the hand-off. It fails on any warning or error while
the views are read, on any endpoint that ``check_setup`` names, and where a
level's worst setup slack at SS or hold slack at FF differs by more than
5 ps from its sign-off figure. On the views of the layouts of run R03 all 16
sessions read cleanly with every endpoint constrained, and the worst slacks
are those of sign-off, as listed below.

===================== ============= ============= ============= ===========
Level                 Figure        Hand-off      Sign-off      Difference
===================== ============= ============= ============= ===========
``pfe_partition``     setup at SS   +152.738 ps   +152.738 ps   0.000 ps
``pfe_partition``     hold at FF    +8.939 ps     +8.939 ps     0.000 ps
``pfe_engine``        setup at SS   +74.607 ps    +74.607 ps    0.000 ps
``pfe_engine``        hold at FF    +11.752 ps    +11.752 ps    0.000 ps
===================== ============= ============= ============= ===========

Mode by mode, the only difference is the partition's ``shift`` setup at SS,
0.16 ps below the sign-off figure. ``make handoff-check-selftest`` gives the
check two bad inputs. The engine's ``func`` constraints without the ``tck``
clock fail on the missing clock and on 83 unconstrained endpoints, and a
partition chain file with two flops swapped fails the scan order check.

12 Release 1.1
==============

Release 1.1 adds the error cause to the rule field of the verdict record
and moves the IDCODE version to 4'h2. Pins, outline, clocks, port budgets,
power and the stand-alone constraints are unchanged. The change was made
as an ECO on the release 1.0 layouts (Stirling-PFE Specification, section
14), and ``make eco-handoff`` writes the views of both levels to
``build/eco/handoff`` in the form of section 11.

An error verdict 4'hF now carries its cause in rule bits 11:10, as listed
below (Stirling-PFE Interface Specification, section 4.3). Release 1.0
gives cause 0 in every error case, so software that reads only bits 9:0
sees the same node address in both releases.

============================================= ===== ===================
Case                                          Cause Rule bits 9:0
============================================= ===== ===================
no diagram marked valid when the walk starts  0     0
inner node breaks the word rule               1     node address
1,024th node read is an inner node that       2     node address
keeps the word rule
1,024th node read breaks the word rule        1     node address
============================================= ===== ===================

The ECO added 12 cells to the partition and 10 to the engine, and gave
one engine buffer its SLVT cell of the same footprint. No placed cell
moved. The figures of release 1.1 are listed below against those of
release 1.0.

================================= ==================== ====================
Figure                            Release 1.1, R06     Release 1.0, R03
================================= ==================== ====================
Setup slack at SS, partition      +152.9 ps            +152.7 ps
Hold slack at FF, partition       +8.9 ps              +8.9 ps
Setup slack at SS, engine         +74.0 ps             +74.6 ps
Hold slack at FF, engine          +11.8 ps             +11.8 ps
Insertion delay at SS (flat)      584.8 ps             584.8 ps
Skew, engine-wide (flat)          96.6 ps              96.6 ps
Port registers (flat)             570.1 to 584.8 ps    570.1 to 584.8 ps
``core_clk`` mean latency         525.3 ps             525.1 ps
Static drop, partition and top    0.162%, 1.66%        0.162%, 1.66%
Power at the workload             184.6 mW, estimate   184.5 mW, estimate
IDCODE                            32'h2504_6001        32'h1504_6001
================================= ==================== ====================

The stand-alone constraints of release 1.1 name the same reference
registers as release 1.0 (``u_spine.bc_data[346]`` at 517.6 ps at SS).
On the views of run R06 the hand-off check gave the sign-off slacks
exactly: partition +152.910 and +8.865 ps, engine +74.030 and +11.752 ps.

13 Release 2.0
==============

Release 2.0 is a new base layout of the release 1.1 function on every
mask, with the IDCODE version at 4'h3 (IDCODE 32'h3504_6001, section 6).
Pins, pin layers, outline, clocks, modes, port budgets and the stand-alone
constraints are those of release 1.1; the layouts, netlists, parasitics
and views are new and replace those of releases 1.0 and 1.1 in full.

Each level holds spare gates for metal-only changes (Stirling-PFE
Specification, section 15): 13 clusters of 16 cells in each partition and
16 at the top, 1,920 spare cells in the engine, each cluster fourteen gates
and two tie-low cells, with their inputs tied low on M1 to M3 and their
outputs open. Their names begin with ``spare_c``. They carry no function,
hold no flip-flop and are not on the scan chains, and their leakage counts
in the power figures. A metal-only change on release 2.0 is made by the
block owner as an ECO with its own sign-off; chip integration then takes
the new views of the level or levels that it touched.

The figures of release 2.0 are listed below against those of release 1.1.

================================= ==================== ====================
Figure                            Release 2.0, R09     Release 1.1, R06
================================= ==================== ====================
Setup slack at SS, partition      +158.9 ps            +152.9 ps
Hold slack at FF, partition       +13.1 ps             +8.9 ps
Setup slack at SS, engine         +89.2 ps             +74.0 ps
Hold slack at FF, engine          +9.7 ps              +11.8 ps
Insertion delay at SS (flat)      585.7 ps             584.8 ps
Skew, engine-wide (flat)          72.2 ps              96.6 ps
Port registers (flat)             569.7 to 585.7 ps    570.1 to 584.8 ps
``core_clk`` mean latency, top    536.5 ps             525.3 ps
Static drop, partition and top    0.171%, 1.65%        0.162%, 1.66%
Power at the workload             183.2 mW, estimate   184.6 mW, estimate
Spare cells, partition and top    208 and 256          none
IDCODE                            32'h3504_6001        32'h2504_6001
================================= ==================== ====================

The figures of the engine level come from sign-off's own extraction of the
layout. The flat timing check reads the router's extraction, which gives
the top's clock arrivals earlier than sign-off's: 3.5 to 10.0 ps, 6.5 ps
on average over the top's 2,306 registers and 4.2 ps at the reference
register ``u_spine.bc_data[346]``, on the release 2.0 layout (run S03,
made by ``make clock-correlation``; run S02 gave the same figures on the
layout of run R07, and run S01 4.1 to 8.0 ps on a development layout).
The cause is the extractor alone: the partition's timing views, the timer
and the sessions agree with the flat netlists to 0.2 ps, and the router's
extractor reads 5.3% more capacitance in all and 10.9% more on the clock
nets than sign-off's, whatever the flow sets (run S04). On sign-off's
extraction the flat engine's sinks span 525.3 to 593.5 ps (skew 68.2 ps),
against 513.5 to 585.7 ps (72.2 ps) in the flat check, so the latest sink
stands 1.5 ps inside the 595-ps insertion limit rather than the 5 ps that
the specification keeps. Chip integration
should take the engine-level figures, the hand-off parasitics (which are
extracted as sign-off extracts them) and the reference register's arrival
in the stand-alone constraints.

14 References
==============

1. IEEE Standard for Test Access Port and Boundary-Scan Architecture,
   IEEE Std 1149.1.
2. Yumoto, Control point insertion for test pattern reduction of transition
   faults, master's thesis presentation, Graduate School of Industrial
   Technology, Nihon University, 2010 (in Japanese). Slides 10 to 14, test
   method for transition faults (broadside method).
