.. ===========================================================================
.. x01_eco_development.rst : release 1.1 ECO stages on the release layouts
.. ===========================================================================

==============================================
Run X01: Release 1.1 ECO on the Release Layouts
==============================================

1 Start
=======

Run X01 developed the ECO stages of release 1.1 (Stirling-PFE
Specification, section 14) on a copy of the release 1.0 layouts of run
R05, whose DEF checksums it kept (partition
7d93bc7ea9bd1c3e829826c99a399462, engine cae7e8d07f64705799994693a1f87f78).
The patches were applied to a copy of the tree and resynthesized for both
levels (10,674 and 7,731 cells, against 10,669 and 7,727 for release 1.0).
Each ECO stage with its final stage takes under two minutes at either
level, so each decision below was judged on a routed, extracted layout.
The sign-off command was run with ``--only`` on the groups named, and the
whole command was left to run R06.

2 Partition
===========

Each lane gained an inverter and two AO21 gates beside its rule
registers, 12 cells in all. The first route, with the router free to move
other wires, already rerouted only the 28 nets that the change touches,
and detailed routing ended with no violation. Sign-off of the logic,
layout, deck and timing groups and the goals passed all 23 checks run
(commit 3d46399).

::

   PASS  frozen       6 of 6 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 238 s
   PASS  slack        72 of 72 items passed, 238 s
   PASS  drc          3 of 3 items passed, 744 s
   SIGNOFF PARTIAL pfe_partition_eco (not signed off): 23 passed; not applicable: antenna

Setup slack at SS was +152.9 ps and hold slack at FF +8.9 ps, the release's
+152.7 ps and +8.9 ps.

3 Engine
========

The engine's change needs the TAP's state and instruction registers, which
stand at the south end of the spine, and bits 28 and 29 of the
identification register, 235 um further up. Each step below was a cause
found in the layout or the sign-off report, and its fix went into the next
run.

============================================= ====== ======== ================
Engine ECO                                    Cells  Nets     Outcome
                                                     rerouted
============================================= ====== ======== ================
decode beside bits 28 and 29, router free     5      1,297    8 long nets up
                                                              the spine
decode beside the state registers, router     6      110      one long net
free
the same, without timing in the route         6      242      worse
router held to the changed nets               6      16       insertion +4.9 ps
decode wire kept off M6 and M7                6      16       far-end slew
                                                              1.4 ns
buffer on the decode wire                     7      17       slew 1.0 ns
one repeater halfway                          8      18       slew 0.45 ns
buffer and three repeaters                    10     20       rebuffer5787/A
                                                              0.3201 ns
SLVT twin for the driver of rebuffer5787/A    10 + 1 20       frozen, goals
                                              resized         and electrical
                                                              pass
============================================= ====== ======== ================

The router moves wires that are in its way, and along the spine every new
wire made it reroute a hundred or more other nets, which the frozen target
on rerouted nets does not allow. Every other routed net is now held as
special wiring of its own shapes during the ECO route, so the router
cannot move it, and gets its regular wire back afterwards. The whole
layout is then checked again for routing violations, antennas and open
wiring. The partition was rebuilt the same way, with the same 28 nets.

With the router held, the decode wire ran 177 um on M7 beside the
``core_clk`` trunk, added 4.5 fF to ``clknet_0_clock_trunk_17231`` and
raised the flat insertion delay from 584.8 ps to 589.7 ps, leaving 5.3 ps
of the 5 ps margin. Kept to M2 to M5, it left the trunk as it was, and flat
timing read the release figures again (584.8 ps, skew 96.6 ps). Its 300 um
then gave a far-end slew of 1.4 ns from the NAND2, 1.0 ns from a buffer and
0.45 ns with one repeater, because the narrow M3 and M4 wires of the
crowded spine are resistive. A buffer and three repeaters on M4 and M5
brought every new pin under the 0.32 ns limit.

::

   fail slew/func/SS: 3 pins over; worst eco_idcode_capture/A 1.445 ns (at most 0.32)
   fail slew/func/SS: 1 pins over; worst rebuffer5787/A 0.3201 ns (at most 0.32)
   PASS  electrical   25 of 25 items passed, 174 s
   PASS  frozen       8 of 8 items passed, 107 s
           note: netlist: frozen.except allows 13 changes

The last pin over its limit was not an ECO pin. ``rebuffer5787/A`` was
release 1.0's worst slew at exactly 0.32 ns in sign-off, and the release's
own final report lists it at 335.7 ps in the flow's extraction. A new wire
nearby added 0.1 ps. The ECO stage now reads the release's final report
and gives the driver of each pin listed over its slew limit the SLVT cell of
the same footprint, which needs no new wiring. That is one cell in the
engine (``rebuffer868``) and none in the partition, and the engine's target
on resized cells allows exactly that one.

4 Checks Not Run Here
=====================

The function checks (bench, gate-level simulation, coverage, mutants), the
levels check and the engine's deck, power and drop checks were not run in
X01. They run in the whole sign-off of run R06. The own checks ran on the
layouts of commit 02c1b07 in the patched tree. Floorplan, scan, SLVT, flat
timing and the model test passed there, the four-state reset check failed
on the routed netlists only because ``scan_out`` carries the last cell of
a chain (it is now a data output there, and the check also runs on the
resynthesized netlists, as at release 1.0), and the faulty-macro and
March C- tests failed on the IDCODE, because the release 1.0 bench still
expected 32'h1504_6001 before patch 03 was written.
