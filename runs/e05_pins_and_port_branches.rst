.. ===========================================================================
.. e05_pins_and_port_branches.rst : partition scan pins and port branch ECO
.. ===========================================================================

=====================================================
Runs P06 and E05 to E09: Scan Pins and Port Branches
=====================================================

1 Scan Pins on M4
=================

The routing markers of runs E03 and E04 (268 Lef58EolKeepOut on M6) all
lay at the partitions' M6 scan pins. The abstract draws the partition's own
stub of metal at each pin as an obstruction, 5 nm longer than the pin, so a
top wire that ends on the pin meets foreign metal at its end-of-line
corners. The 579 M4 pins of each partition, whose obstructions reach past
the pin in the same way, drew no marker. The scan pins therefore moved to
M4, each placed among the other pins at its segment's stripe.

Run P06 rebuilt the partition on that floorplan (flow at commit 68b7bda)
and gave SIGNOFF PASS, recorded at commit d6d07c4.

=========================== ==================== ===================
Figure                      Run P05              Run P06
=========================== ==================== ===================
Setup slack at SS           +149 ps              +190.7 ps
Hold slack at FF            +9.7 ps              +5.0 ps
Clock latency, skew         149 ps, 23 ps        149 ps, 28 ps
Utilization                 52.1%                51.9%
Static drop                 0.186%               0.192%
Power                       21.2 mW              21.0 mW
=========================== ==================== ===================

The sign-off routing check on the engine built from these views (run E06,
commit 68f5421) found no marker, so the pending row was removed.

The routed P06 netlist also places both stuck values of the injected scan
cell (chain 11, position 44) exactly; on the P05 netlist stuck-at-1 was
placed only within positions 43 to 44. The method still gives a range
wherever no capture tells a cell from its neighbour in the chain, so a
different cell or netlist can fall back to a range. The P06 netlist uses
a clock gate size (ICGx4_ASAP7_75t_SL) that had no model, and the scan
simulation now generates models for every clock gate of the kit.

2 Port Register Branches
========================

The port registers must be clocked at 565 to 595 ps at SS (Specification,
section 9.3). The branches are set on the placement and again on extracted
wires after the detailed route.

===== ========== ====================================== ======================
Run   Commit     Branch rounds after the detailed route Port registers (ps)
===== ========== ====================================== ======================
E05   1fd9f41    3, each routing the whole design again 570.3 to 604.3
E06   68f5421    3, as E05, with late branches losing   569.8 to 605.1
                 their own buffer
E07   87c6122    5, as E06, with a late branch moved by 568.3 to 599.5
                 as many sizes as it is late by steps
E08   30bf218    5, by ECO, only the touched nets       569.1 to 589.3
                 routed again
E09   a75bc9c    5, by ECO                              569.3 to 594.1
===== ========== ====================================== ======================

Each round that routed the whole design again moved branches by up to
10 ps, so the rounds of E05 to E07 chased their own noise. An ECO round
routes only the nets of new, resized, moved or rewired cells (31 to 403
nets a round in E08). A single ECO round on E07's routed design brought it
from 568.3-599.5 to 568.3-593.9 ps.

E08 also held the nets of the core_rst_n to hdr_tready feed-through during
hold repair. Hold repair padded that path ahead of the fork all the same,
so the hold was taken out again for E09. The flow's timer derates the
reference register's clock path apart at the launch and the capture of
that path and reads -6.0 ps of setup there; the sign-off command gives the
common path its credit and read +64.2 ps on it (E08).

3 Engine Sign-off and Flat Timing
=================================

The sign-off run of E08 (commit 30bf218) passed 29 items, among them
routing, slack (+64.2 ps setup at SS, +5.5 ps hold at FF), clocks, drc,
lvs, levels and goals. It failed only record, because the figures of E04
stood in runs/signoff.csv (cell area 2,122 against 2,185.8 um2, wire
length 408,120 against 396,820 um).

::

   PASS  slack        96 of 96 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       27 of 29 items passed
   SIGNOFF FAIL pfe_engine (not signed off): 29 passed; failed: record

The flat timing across the hierarchy of E09 gave the figures below.

================================== ================ ==================
Figure                             Limit            Run E09
================================== ================ ==================
Insertion delay, engine pin to     at most 595 ps   594.1 ps
every flop and macro (SS)
Skew                               at most 100 ps   84.8 ps
Port registers' insertion (SS)     565 to 595 ps    569.3 to 594.1 ps
Setup slack at SS, flat            0                -8.1 ps
Hold slack at FF, flat             0                +5.4 ps
================================== ================ ==================

The port budgets now count from the register nearest the port registers'
mean arrival (543.8 ps at SS, midway between early and late), as section
10 of the specification says. The header-input hold of E03 (-8.0 ps)
came from a reference among the partitions' registers and is gone.

The one setup miss of the flat timing is the core_rst_n to hdr_tready
feed-through, in the three modes that time it (-8.1 ps at SS), for the
reason given in section 2: the flat script runs on the flow's timer. It
stays listed in signoff/pending. The rest of the flat timing passes in
every mode.

4 Release Run from a Clean Checkout
===================================

Run R01 ran ``make signoff`` in a fresh clone of commit dbd6ee6 with an
empty home folder. It rebuilt both levels from the RTL to GDS in 40
minutes, and its DEF files equal those of runs P06 and E09 byte for byte,
so the flow repeats exactly at its fixed thread counts. The partition's
sign-off in R01 gave SIGNOFF PASS with 28 checks, the lock comparison
included.

The engine's sign-off in R01 was stopped and run again on the same layout
with its figures recorded (run E10), because runs/signoff.csv still held
the figures of E04. E10 passed 28 checks and failed drc on one marker:

::

   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between
         two M3 : 20nm' at (149.46, 269.22) in pfe_engine
   SIGNOFF FAIL pfe_engine (not signed off): 28 passed; failed: drc

The router's rules do not carry that spacing. A stage after the detailed
route (stage_eco.tcl) now blocks the marker's box on M3 and routes the five
nets with pins within 0.3 um of it again, and the final stage reads its
database.

The project's own checks ran in the same clone on R01's netlists and
databases. The floorplan check failed on the routed databases, where it
had never run before: it counted fill and decap in the partition's
utilization (88.7%), and it stopped on the engine before its first item.
Both faults were fixed in commit 71888a2. The check then passed every item
on the same routed partition (utilization 51.9%) and on the routed engines
of E08 and E11 (widest gap 9.99 um).

=========================== ================================================
Check                       Run R01
=========================== ================================================
SLVT share                  partition 0.5%, engine 0.8%
Chain flush                 16 chains pass at both levels, lengths 163 to
                            164 and 1,447 to 1,457 (0.61% and 0.69%)
Stuck-cell location         both values at chain 11 position 44, exact
Four-state reset            every control output known at both levels
Flat timing                 fails on the feed-through only (section 3)
Model test, faulty macros   pass
=========================== ================================================

5 Engine Sign-off E11
=====================

Run E11 rebuilt the engine in the clone of run R01 at commit f6340aa, with
the ECO stage between route and final, and ran the sign-off command with
its figures recorded. The stage found five pins within 0.3 um of the E10
marker and routed their nets again. The port registers kept their window
(569.3 to 594.1 ps), since no clock net was touched.

::

   PASS  slack        96 of 96 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfe_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

================================== ================ ==================
Figure                             Limit            Run E11
================================== ================ ==================
Setup slack at SS, every mode      0                +64.2 ps
Hold slack at FF, every mode       0                +5.8 ps
Clock latency, skew (top's own)    --               537 ps, 54 ps
Static drop at the top             2.0%             1.56%
Power at the workload              --               181.7 mW
Cells, all levels                  --               92,862
================================== ================ ==================

The project's own checks on E11's layout pass, apart from the flat timing
on the feed-through (section 3): floorplan at both levels, SLVT share, the
engine's chain flush (1,447 to 1,457 flops, 0.69%) and its four-state reset
check. The hold slack of both levels (+5.0 ps and +5.8 ps at FF) is thin.
