.. ===========================================================================
.. x02_metal_eco.rst : release 2.1 metal-only ECO on the release 2.0 layouts
.. ===========================================================================

=====================================================
Run X02: Release 2.1 Metal-Only ECO on Release 2.0
=====================================================

1 Start
=======

Run X02 developed the metal-only ECO stages of release 2.1 (Stirling-PFE
Specification, section 16) on the release 2.0 layouts, which ``make
partition-final engine-final`` rebuilt from the working tree of commit
229ce96 with run R10's DEF checksums (partition
1e417f05b3b7be4d7f52ec44926c8ea9, engine 9615824a7600dab5dc8faed5b5e8a86f).
Each ECO stage with its final stage takes under a minute at either level,
so every decision below was judged on a routed and extracted layout, with
``flow/eco/changed_layers.py`` against the release DEF and the sign-off
command's ``frozen`` check.

2 Gates and Spares
==================

The change needs, in each lane, the term leaf & verdict == 4'hF ORed into
rule bits 10 and 11. The compare registers drive only QN, so the term is
a NOR3 of three inverted verdict bits and a NOR2 of the fourth and the
inverted leaf flag, meeting in the AND half of an AO21 for each bit: four
gates, which one cluster holds. The first stage took the nearest free
spare of each kind lane by lane. Lane 0 then took an AO21 of cluster 08,
which lane 3 needed, and lane 3's bit 11 got one of cluster 05, 33.6 um
from its register. Its input arrived 137 ps later at SS than in release
2.0, against 41 to 78 ps for the other bits. The stage now prices every
pair of gate and free spare by the wire ends that the gate needs and takes
the cheapest pair over all lanes first, so each lane uses one cluster
whole (01, 06, 05 and 08 for lanes 0 to 3), and the rule-bit inputs arrive
52 to 85 ps later at SS. The partition's nets rerouted went from 55 to 52,
because four clusters lose tie wiring instead of seven.

3 Route
=======

Every net that the change leaves alone is held for the route as special
wiring and gets its wire back afterwards. The tries below looked for a
route that keeps the change on M1 to M3, the layers of the tie nets.

======= =================================================== ======== ============
Try     Setting                                             Outcome  Layers
                                                                     changed
======= =================================================== ======== ============
1       routing layers M2 to M3 for the route               28 nets  M1 to M6,
                                                            routed   V1 to V5
                                                            anew
2       global routes kept to M2 and M3 (tracks above       clean    M1 to M6,
        taken), changed nets free in detail                          V1 to V5
3       the router's own layer range M2 to M3 on every      28 nets  M1 to M6,
        changed net                                         routed   V1 to V5
                                                            anew
4       wire of each net that gains a pin held as special   stopped  --
        wiring of that net                                  (no pin
                                                            access)
5       V3 blocked outside the existing cuts, cut spacing   45 left  --
        around each; V4 the same                            115 left
6       wires kept, tie, revision and new output nets held  clean    M1 to M6,
        to M2 and M3 (adopted)                                       V1 to V5
======= =================================================== ======== ============

The router routes anew every net whose wire lies above the range that it
is given, so tries 1 and 3 rerouted the 28 functional nets whole (the
verdict bit ``_00785_`` lost 19 shapes and gained 25), which redraws M4
to M6 by taking wire away. With the range left as released (try 2) the
router keeps a net's wire and adds a branch, but it joins the branch to
the nearest metal of the net, which for most compare outputs is a trunk on
M4 to M6. Holding that trunk as special wiring of the same net (try 4)
left the router without access to the pins under it:

::

   [ERROR DRT-0073] No access point for g_lane\[0\].u_lane.compare_last_byte\[2\]$_DFF_P_/SI

Blocking new cuts on V3 by obstructions (try 5) first stopped with
23,134 violations, where the held wires' own cuts stood under the
blockage; with holes of the cut spacing (34 nm) around every existing cut,
45 violations stayed, among them a spare output that had to climb on a
former rule input's cut (Cut Short on V3, ``_08442_`` and
``spare_c06_nor2_out``), and with V4 blocked instead 115 stayed. The
adopted stage (try 6) keeps every functional net's wire, and the router
takes back the piece of a former rule input that reached its register.
In its first form the tie nets were routed anew with the rest, and
``spare_c08_tie_1`` went up to M4, which the floorplan check refused
(``spare_tie_layers``). The tie nets, the revision bit nets and the
spares' new outputs are now held to M2 and M3 by the router's layer range,
which they can keep because none of them has wire above M3.

The change therefore redraws every metal and via mask of the partition
(M1 to M6, V1 to V5), and only M1 to M3 with V1 and V2 at the top level.
The figures below compare the two partition layouts of the run.

================================= =================== ===================
Figure                            First stage         Adopted stage
================================= =================== ===================
Clusters used                     7                   4
Nets rerouted                     55                  52
Functional nets above M3          --                  20 of 28
Tie nets rerouted, on M1 to M3    11 of 11            8 of 8
Latest rule-bit input, SS         +137.2 ps           +84.5 ps
Sign-off                          PASS, 30 checks     see record R11
================================= =================== ===================

4 Engine
========

The engine's stage moves revision bits 0 and 1 to their tie-low cells and
bit 2 to its tie-high cell, by swapping the output nets of the two cells
of each pair, so that each cell still drives a net of its own. Three nets
are rerouted on M1 to M3. The router's report of the engine lists 12
spacing markers on M4 between the engine's wires and the partitions'
abstracts beside their pins, the same with the release 2.0 partition
views, so they belong to the release layout; the stage now stops only on
a violation of a changed net. The first form of the stage swapped the two
cells' nets the wrong way round and left bit 0 on both cells of its pair,
which its log showed before any route.

5 Checks
========

The floorplan check now tells used spares from free ones: a gate in use
has no input left on a tie net and a loaded output, and a gate between
the two states fails (bad input ``damage_rewire``). It holds the reach of
section 15.4 to all spares as placed, and lists by kind the registers
that the free gates leave beyond it. March C- on the routed netlist
rewires revision bit 2 and expects the RTL's version with that bit
inverted, 32'h0504_6001 at release 2.1.

Not done in this run: the whole ``make eco-signoff`` from a clean
checkout, which is run R11.
