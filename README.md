# Stirling-PFE

Stirling-PFE is the packet-filter engine of a 400GbE capture chip. It takes
one 64-byte packet header per cycle at 900 MHz on a 512-bit AXI4-Stream,
walks each header through a compiled decision diagram of 64-bit nodes, and
returns a 32-bit verdict record per packet, out of order. Eight walker
partitions (`pfe_partition`) of 16 walkers and eight SRAM macros each hold a
full copy of the diagram; the top level (`pfe_engine`) carries intake,
dispatch with credits, the broadcast spine, the result merge, an IEEE 1149.1
TAP for the March C- memory test, and full scan in 16 chains. The design is
built in ASAP7 and signed off at both levels. Release 2.1 is a metal-only
change of release 2.0: a leaf of verdict 4'hF now returns cause 3 in rule
bits 11:10, so that software tells it from an error, built in each lane
from spare gates that release 2.0 placed, and the IDCODE version moves to
4'h4 by rewiring the metal-programmable revision field. Every cell, fill
and decap of release 2.0 stays where it stands.

![Routed engine of release 2.0: eight partitions in two columns on either side of the spine, spare clusters marked yellow, the revision field red](doc/images/pfe_engine.png)

The picture shows the routed engine of release 2.0 (run R09, commit
74cca1f, whose layouts run R10 made again), whose base layers release 2.1
keeps, drawn by `make pictures`: the
header pins on the west edge, the broadcast on M7 over the partitions'
spine edges, and the verdict pins at the east column's middle channel. The top's 16 spare clusters are marked in
yellow and the revision field beside the TAP's identification register in
red; each partition holds 13 clusters more, which the picture does not
mark.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit it was made from.
Only a `SIGNOFF PASS` of the sign-off command at both levels signs the
design off. Run R11 is the release run of release 2.1: `make eco-signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit 3cc12a5 with
an empty HOME, which builds the release 2.0 layouts, the patched tree, the
ECO of both levels, the sign-off command on both ECO configurations and
the own checks, then the sign-off command with `--release` at both levels,
`make eco-handoff` and `make eco-handoff-check` (record
`runs/r11_release_2_1.rst`). Run X02 developed the ECO (record
`runs/x02_metal_eco.rst`). Run R10 is the release run of release 2.0
(commit 6e38cca), R06 that of release 1.1 (commit fa58a6c) and R05 that of
release 1.0 (commit 60b5c54). Nothing is left in `signoff/pending`.

| Target | Specification | Release 2.1, run R11, commit 3cc12a5 | Release 2.0, run R10, commit 6e38cca | Release 1.1, run R06, commit fa58a6c | Release 1.0, run R05, commit 60b5c54 | State |
|---|---|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks (frozen and goals among them); 29 with `--release` (record compared) | SIGNOFF PASS, 28 checks; 29 with `--release` (record compared) | SIGNOFF PASS, 29 checks (frozen and goals among them); 30 with `--release` | SIGNOFF PASS, 28 checks; 29 with `--release` | closed |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen, goals and levels among them); 30 with `--release` (record compared) | SIGNOFF PASS, 29 checks (levels among them); 30 with `--release` (record compared) | SIGNOFF PASS, 30 checks (frozen, goals and levels among them); 31 with `--release` | SIGNOFF PASS, 29 checks; 30 with `--release` | closed |
| Spare cells | about 1 to 2% of each level's cells, every register within reach (specification, section 15) | partition 16 gates in use (a NOR3, a NOR2 and two AO21 a lane, clusters 01, 05, 06, 08), 166 of 182 free; placed reach 32.9 um, free gates up to 52.9 um (listed by the floorplan check); top none used | partition 13 clusters, 208 cells (2.0% of 10,666 synthesized, 1.4% of 14,634 routed), largest distance 32.9 um (at most 35); top 16 clusters, 256 cells (3.3% of 7,723 synthesized, 1.4% of 18,701 routed), 46.8 um (at most 50); 1,920 in the engine | none | none | closed; the top's share is over 2%, for its reach |
| Metal-programmable revision | IDCODE version from tie cells a metal change can rewire | 4'h4 from the wiring (bits 0 to 2 moved to the other cell of their pair); March C- on the routed netlist reads 32'h4504_6001, and 32'h0504_6001 with bit 2 rewired | 4'h3 read back from the wiring of `u_tap.u_revision`; March C- on the routed netlist reads 32'h3504_6001, and 32'h7504_6001 with bit 2 rewired | -- | -- | closed |
| Error cause in the rule field | causes 0, 1 and 2 of the Interface Specification, section 4.3 | cause 3 for a leaf of verdict 4'hF; 14 hand-written mutants of the change and the causes killed (`make eco-mutants`) | in the RTL; eight hand-written mutants of the cause and the version killed (`make cause-mutants`) | the ECO; seven hand-written mutants killed | rule = node address | closed |
| ECO targets, partition and top | release 1.1 only | 0, 0, 0, 0, 52 and 0, 0, 0, 0, 3 (cells added, removed, moved, resized; nets rerouted); base layers kept | -- | 12, 0, 0, 0, 28 and 10, 0, 0, 1, 20 | -- | closed at release 1.1 |
| Throughput, workload of 20-node paths | 1,000 packets per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | closed |
| Memory test through the TAP | at most 40,000 cycles | 3,897 and 6,568 cycles, IDCODE 32'h4504_6001 | 3,897 cycles from Update-DR to done (bench); 6,568 cycles from the instruction scan to the read that shows done, IDCODE 32'h3504_6001 (`mbist-gate` on the routed engine netlist) | 3,897 and 6,568 cycles, IDCODE 32'h2504_6001 | 3,897 and 6,568 cycles, IDCODE 32'h1504_6001 | closed |
| Setup at SS, hold at FF, every mode | no negative slack; partition hold at least +8.9 ps | partition +158.9 / +12.8 ps; top +89.2 / +9.7 ps | partition +158.9 / +13.1 ps; top +89.2 / +9.7 ps | partition +152.9 / +8.9 ps; top +74.0 / +11.8 ps | partition +152.7 / +8.9 ps; top +74.6 / +11.8 ps | closed at each level |
| Flat timing across the hierarchy | no negative slack | +82.8 ps at SS, +10.4 ps at FF | +82.8 ps at SS, +10.4 ps at FF | +65.2 ps at SS, +9.2 ps at FF | +65.2 ps at SS, +9.3 ps at FF | closed |
| Insertion delay, engine pin to every flop and macro | at most 595 ps, kept 5 ps below | 585.7 ps (9.3 ps margin) | 585.7 ps (9.3 ps margin) | 584.8 ps (10.2 ps margin) | 584.8 ps (10.2 ps margin) | closed on the router's extraction, which the flow and the flat check read; open on sign-off's extraction: 593.5 ps (runs S02 and S03), inside 595 ps but 3.5 ps over the 590 ps aimed at (rounds on sign-off's extraction did not settle, run E21) |
| Skew, engine-wide | at most 100 ps; design target 90 ps from release 2.0 | 72.2 ps | 72.2 ps (earliest a lane register of `u_partition_7` at 513.5 ps) | 96.6 ps | 96.6 ps | closed |
| Port registers' insertion (neighbours built to 595 ps) | 565 to 595 ps, aimed at 565 to 590 ps | 569.7 to 585.7 ps | 569.7 to 585.7 ps (1,096 registers; the 31 scan-port registers are counted and listed outside the window) | 570.1 to 584.8 ps | 570.1 to 584.8 ps | closed |
| Flat against engine-level clock arrivals | cause found, fixed or stated | as release 2.0 (clock tree and its wires unchanged) | the router's extraction reads the top's arrivals 4.1 to 8.0 ps early (run S01), 3.5 to 10.0 ps (mean 6.5 ps) on the release layout (runs S02 and S03); its extractor reads 5.3% more capacitance than sign-off's whatever the flow sets (run S04); stated in the integration datasheet, section 13 | about 7.7 ps, cause not found | -- | stated, not fixed (run E20) |
| Static drop per rail (3% at 1.25 x workload) | partition 0.4%, top 2.0% | 0.171%, 1.65% | 0.171%, 1.65% | 0.162%, 1.66% | 0.162%, 1.66% | closed |
| Power at the workload | estimate | 183.3 mW (partition 21.2 mW) | 183.2 mW (partition 21.2 mW) | 184.6 mW | 184.5 mW | estimate |
| SLVT share | at most 28% | partition 0.4%, engine 1.0% | partition 0.4%, engine 1.0% | partition 0.1%, engine 0.7% | partition 0.1%, engine 0.7% | closed |
| Partition outline | at most 11,750 um2, 54% routed utilization | the same, 54.6% | 131.5 x 88.56 um, 11,645 um2, 54.6% with the spares | 54.5% | 54.5% | closed |
| Engine outline | at most 119,500 um2 | the same | 282.96 x 394.2 um, 111,543 um2 | the same | the same | closed |
| Chain lengths | within 2% | 0.69%; partition 0.61% | 0.69% (1,447 to 1,457 flops); partition 0.61% (163 to 164) | 0.69%; partition 0.61% | the same | closed |
| Chain integrity | flush of zeros, ones and a lone bit passes | 16 chains pass at both levels on the routed ECO netlists | 16 chains pass at both levels on the routed netlists, every cell in the order file's place | 16 chains pass at both levels | the same | closed |
| Stuck-cell location | located to chain and position | not run again (chains and scan paths unchanged) | partition 6 of 6 (chain 11 position 44 exact at stuck-at-0, one candidate of 6 at stuck-at-1, four bad inputs refused); engine 18 of 18: all 14 cases located, the first cell of chain 15 (`u_spine.bc_data[492]`) at both stuck values one candidate of 3 (no capture differs after one capture; the candidate runs tell it apart), four bad inputs refused; run R09 missed that cell (15 of 17) | not run again | partition chain 11 position 44 exact; engine 14 of 14 exact | closed |
| Four-state reset | no control output unknown after reset | known at both levels (resynthesized and routed ECO netlists) | known at both levels (synthesized netlists, revision bits as tie-cell constants) | known at both levels | known at both levels | closed |
| Mutants caught | 26 of 30, 14 of 20 control | engine 29 and 17, partition 30 and 19 (the lane-order check of run B02) | engine 29 and 17, partition 29 and 19 | engine 29 and 17, partition 29 and 19 | the same | closed |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% at both levels | 100% and 100% | 100% and 100% | closed |
| CI duration | near 20 minutes | 24.1 minutes, 15 steps in three lanes, with four jobs beside the release run R11 (run C07, commit c3a8e38) | 12.5 minutes, 11 steps in three lanes, on an idle machine (run C06, commit fada428); 18.0 minutes with four jobs beside a release run (run C05, commit 6e38cca) | 14.9 minutes on an idle machine (run C02) | about 20 minutes | four steps longer from release 2.1; not timed on an idle machine (C07 ran beside R11) |
| Cells | partition 22,000, top 13,000, engine about 190,000 (estimates) | 10,710 and 7,723 after synthesis of the patched RTL; 93,250 over all levels; routed as release 2.0 | 10,666 and 7,723 after synthesis; 92,898 over all levels (the sign-off count of the synthesized netlists, which hold no spares); routed 14,634 and 18,701 with 208 and 256 spares | 10,666 and 7,723; 92,906 over all levels | 10,661 and 7,719; 92,862 | estimates corrected |

`make eco-signoff` of run R11 ended with status 0 in 86 minutes: SIGNOFF
PASS on both ECO configurations (28 checks at the partition and 29 at the
engine, the frozen keeps and the goals among them, the sign-off record
renewed; the lock check had no locked limits to compare in the release
clone, and passed in run C07) and every own check passing on the ECO
netlists. It rebuilt the release 2.0
layouts with run R10's DEF checksums first. The sign-off command then
passed both ECO configurations with `--release` (29 and 30 checks), each
comparing its figures with `runs/signoff.csv`. `make eco-handoff` wrote
the 34 views of release 2.1 with a manifest naming release 2.1 and commit
3cc12a5, and `make eco-handoff-check` gave the engine's sign-off slacks
exactly and the partition's within 0.8 ps (record
`runs/r11_release_2_1.rst`). Figures
through the SRAM macros rest on their typical-only model and are
estimates.

## Release 2.1

Release 2.1 gives a leaf of verdict 4'hF cause 3 in rule bits 11:10, with
the leaf's own rule bits 9:0, so that software tells it from an error
(Stirling-PFE Interface Specification, section 4.3, as patched), and
moves the IDCODE version to 4'h4 (IDCODE 32'h4504_6001). Errors and
leaves of every other verdict are unchanged. It is a metal-only ECO on the
release 2.0 layouts (Stirling-PFE Specification, section 16). The release
2.0 RTL, tests and layout scripts stand unchanged at the head, and `make
signoff` still rebuilds release 2.0 with run R10's DEF checksums.

The change is five patches in `eco/` (RTL, IDCODE version, model with
benches and mutants, interface document, integration datasheet), which
`make eco-tree` applies to a copy of the tree in `build/eco/tree`. The ECO
stages in `flow/eco/` start from the routed release 2.0 databases. In each
lane of the partition `partition.tcl` finds the compare and rule
registers by name and the free spares by query, and wires a NOR3, a NOR2
and two AO21 of one cluster into rule bits 10 and 11; at the top
`engine.tcl` moves revision bits 0 to 2 to the other cell of their pair.
No cell is added, removed, moved or resized, fill included; every other
wire is held; the spares' tie nets, their new outputs and the revision bit
nets stay on M1 to M3. The router joins 20 of the 28 functional nets'
branches to their wire on M4 to M6, so the partition's change redraws all
its 11 metal and via masks (M1 to M6, V1 to V5), and the top's own wiring
M1 to M3 with V1 and V2; M7 to M9 stay as released. The tries that sought
fewer masks are in record `runs/x02_metal_eco.rst`.

Each level has its own sign-off configuration (`signoff/pfe_partition_eco.toml`,
`signoff/pfe_engine_eco.toml`) with the locked limits and a `[frozen]`
table from the release 2.0 DEF that keeps ports, pins, pin order, outline,
placement, clock tree and base layers, and the wires of every layer but
those of the 52 and 3 nets that the change rewires
(`flow/eco/changed_layers.py` derives them). The floorplan check now tells
spare gates in use from free ones and lists the registers that the free
gates leave beyond reach. A change review is section 5 of
`doc/design_review.rst`.

| Command | Result |
|---|---|
| `make eco-tree` | the patched copy of the tree and the ECO design descriptions |
| `make eco-layouts` | release 2.0 layouts, synthesis of the patched RTL (reference of equivalence), the ECO stages and views of both levels |
| `make eco-signoff` | the above, the sign-off command on both ECO configurations and the own checks on the ECO netlists |
| `make eco-checks` | the own checks alone, in the patched tree |
| `make eco-mutants` | the hand-written mutants of the change against the patched bench |
| `make eco-handoff`, `make eco-handoff-check` | the hand-off views of release 2.1 in `build/eco/handoff`, and their check in a fresh timer |

## Earlier Releases

Each signed-off release is rebuilt from its own commit in a fresh clone,
with the tools of `tools/README.rst`, as listed below. Releases 2.0 and
2.1 are also rebuilt at the head, by `make signoff` and `make
eco-signoff`. Their figures and runs stay in the table above and in
`runs/runs.rst`.

| Release | Commit | Rebuilt by | Run | Record |
|---|---|---|---|---|
| 1.0 | 60b5c54 | `make signoff` | R05 | `runs/r05_release.rst` |
| 1.1 | fa58a6c | `make eco-signoff`: the release 1.0 layouts, the patches of `eco/`, the ECO stages and both ECO sign-off configurations | R06 | `runs/r06_release_1_1.rst` |
| 2.0 | 6e38cca | `make signoff` | R10 (run R09 made the same layouts at 74cca1f) | `runs/r10_release_2_0.rst`, `runs/r09_release_2_0.rst` |
| 2.1 | 3cc12a5 | `make eco-signoff`: the release 2.0 layouts, the patches of `eco/`, the metal-only ECO stages and both ECO sign-off configurations | R11 | `runs/r11_release_2_1.rst`, `runs/x02_metal_eco.rst` |

### Release 2.0 (commit 6e38cca)

Release 2.0 keeps the function of release 1.1 and moves the IDCODE
version to 4'h3 (IDCODE 32'h3504_6001). The release 1.1 change, which was
three patches on the release 1.0 layouts, now stands in the RTL, the model
and the benches, and its hand-written mutants of the error cause and the
version are mutants of the mainline bench (`make cause-mutants`). The
patches, ECO stages, ECO configurations and their CI steps are retired at
the head; commit fa58a6c keeps them.

Each level carries spare gates for metal-only changes (Stirling-PFE
Specification, section 15): clusters of fourteen gates (inverters, a
buffer and a repeater, NAND2, NOR2, AND2, OR2, AO21, AOI22, NOR3, AND5,
XOR2) and two tie-low cells, placed by `flow/lib/spares.tcl` in the gaps
of the legal placement where they reach every register. The partition
holds 13 clusters (208 cells) and the top 16 (256 cells), 1,920 spare cells
in the engine; their inputs are tied on M1 to M3, their outputs open, and
their names begin with `spare_c`. No spare flip-flop is placed. The IDCODE
version bits come from `u_tap.u_revision`, a tie-high and a tie-low cell
for each bit beside the capture gate that reads it, so that a metal
revision moves the version by rewiring. The floorplan and scan check holds
the spare count, mix, tie-offs, layers and reach, and reads the version
back from the wiring; March C- through the TAP on the routed netlist reads
IDCODE 32'h3504_6001 and, with one revision bit rewired, 32'h7504_6001.

The engine-wide skew, 96.6 ps in release 1.0, is now held to a design
target of 90 ps: the partition's tree is bounded to 20 ps of skew, the
partitions' clock pins are aligned on global routes, and late leaves are
resized on extracted wires (specification, section 9.4). The flat timing
check reads the router's extraction, which gives the top's clock arrivals
4.1 to 8.0 ps earlier than sign-off's extraction (run S01,
`make clock-correlation`); the integration datasheet, section 13, gives
the figures. A plan review of the spare cells and the revision field is
section 4 of `doc/design_review.rst`, and the development runs are in
`runs/s01_spares_and_clock.rst`.

`make signoff` of run R10 ended with status 0 in 159 minutes: SIGNOFF
PASS at both levels (28 and 29 checks, the sign-off record renewed with
equal figures) and every own check passing. The stuck-cell location of
the engine, which missed the first cell of chain 15 in run R09, now hands
a range in which no capture differs on to its candidate runs, whose loads
of 16 captures tell that cell from the next two (run S05 and record
`runs/r10_release_2_0.rst`, section 3). The sign-off command passed both
levels with `--release` too. `make handoff` wrote the views with a
manifest naming release 2.0 and commit 6e38cca, and `make handoff-check`
gave the engine's sign-off slacks exactly and the partition's within 0.8
ps. Run R09 (commit 74cca1f) had made the same layouts and missed only
that location.
Figures through the SRAM macros
rest on their typical-only model and are estimates. The top's spares take 3.3% of its synthesized cells, over the
usual 1 to 2%, because its registers spread along the spine and five
header bands; the reach target sets the count (specification, section
15.3).


### Release 1.1 (commit fa58a6c)

Release 1.1 gives each error verdict its cause in rule bits 11:10: 0 for a
walk with no valid diagram, 1 for an inner node that breaks the word rule
and 2 for the 1,024-step limit. Where the 1,024th node read also breaks the
word rule, cause 1 wins, because the node is malformed whatever path led to
it. The IDCODE version moves from 4'h1 to 4'h2. At commit fa58a6c the
release 1.0 RTL, tests and layout scripts are unchanged, and `make
signoff` there still rebuilds release 1.0 (run R06 rebuilt its layouts with R05's DEF checksums,
partition 7d93bc7ea9bd1c3e829826c99a399462, engine
cae7e8d07f64705799994693a1f87f78).

The change is three patches in `eco/` of that commit (RTL, then the
reference model and benches), applied to a copy of the tree in
`build/eco/tree` and resynthesized. The ECO stages in `flow/eco/` start from the routed release
1.0 databases, find the lanes' rule registers and the TAP's identification
capture by name, add the gates beside them on sites of removed fill, route
only the changed nets while every other wire is held as it is, and then
extract, time every corner and write GDS and views. The release layouts
hold no spare cells, so this is an all-layer ECO with the placement kept.
The engine reads the ECO partition through its new abstract and timing
views. Each level has its own sign-off configuration
(`signoff/pfe_partition_eco.toml`, `signoff/pfe_engine_eco.toml`) with the
locked limits, a `[frozen]` table that starts from the release 1.0 DEF, and
the change's own targets derived from the change (Stirling-PFE
Specification, section 14). Record `runs/x01_eco_development.rst` gives the
decisions, and `runs/r06_release_1_1.rst` the release run.

The commands below exist at commit fa58a6c.

| Command | Result |
|---|---|
| `make eco-tree` | the patched copy of the tree |
| `make eco-layouts` | release 1.0 layouts, resynthesis of the patched RTL, the ECO stages and views of both levels |
| `make eco-signoff` | the above, the sign-off command on both ECO configurations and the own checks on the ECO netlists |
| `make eco-checks` | the own checks alone, in the patched tree |
| `make eco-mutants` | the hand-written mutants of the change against the bench |
| `make eco-handoff`, `make eco-handoff-check` | the hand-off views of release 1.1 in `build/eco/handoff`, and their check in a fresh timer |

Run R06 took 81 minutes on 8 threads and ended with exit status 0: SIGNOFF
PASS at both levels and every own check passing on the ECO netlists. The
ECO layouts equal those of the development run X01 (DEF checksums
partition 3ba87256dfc6590511658a1fe48b827f, engine
1b1b814768091f8674cc21f50cd11e9c). Its sign-off figures are in
`runs/signoff.csv` under `pfe_partition_eco` and `pfe_engine_eco`.
`make eco-handoff` then wrote the 34 views of release 1.1 with a manifest
that finds both GDS equal to the ones judged, and `make eco-handoff-check`
gave the sign-off slacks exactly in a fresh timer. The sign-off command
with `--release` passed both ECO configurations in the same clone (30 and
31 checks, each comparing its figures with `runs/signoff.csv`). The whole
`make signoff` of release 1.0 was not repeated (its layouts were), and the
stuck-cell location was not rerun (see the table).

### Release 1.0 (commit 60b5c54)

Release 1.0 is commit 60b5c54, built and signed off by run R05 (record
`runs/r05_release.rst`). `make signoff` passed in one piece from the
clean checkout: SIGNOFF PASS at both levels, every own check passing, exit
status 0. The sign-off command then passed both levels with `--release`
(29 checks for the partition and 30 for the engine, each comparing its
figures with `runs/signoff.csv`). `make handoff` wrote the 34 hand-off
views of both levels with a manifest of commit 60b5c54 (clean tree), and
`make handoff-check` read them in a fresh timer with every endpoint
constrained and the sign-off slacks exactly. The flat timing check now
counts the 31 scan-port registers beside the 1,096 held to the window, as
the sign-off clock check does, and gives the release 1.0 figures unchanged.

## Building

The flow is driven by make and rebuilds every result from this checkout and
the installed tools. `build/` holds all results and is never committed.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks (the test command) |
| `make partition-place`, `make engine-place` | synthesis, floorplan, scan and placement of a level |
| `make partition-final`, `make engine-final` | clock tree, routing, extraction and GDS of a level |
| `make partition-views`, `make engine-views` | LEF and timing views of a level |
| `make signoff` | every level to GDS, the sign-off command on each, and the checks below |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF per corner, stand-alone SDC per mode, checked scan chain order and a manifest of both levels |
| `make handoff-check`, `make handoff-check-selftest` | a fresh timer on the hand-off views against the sign-off figures, and its bad inputs |
| `make check-flat-timing`, `make check-vt` | flat timing across the hierarchy, SLVT share |
| `make check-floorplan-partition`, `make check-floorplan-engine` | floorplan and scan targets |
| `make scan-sim-partition`, `make scan-sim-engine`, `make scan-check-selftest` | chain flush and order load at 100 MHz, and the flush check's bad inputs |
| `make scan-locate-partition`, `make scan-locate-engine` | stuck-cell location at both stuck values, with SAT-searched and walk loads where candidates stay, and the check's bad inputs (needs Yosys, ABC and z3) |
| `make mbist-gate` | March C- through the TAP on the routed engine netlist, clean, with a stuck node bank, and with a revision bit rewired |
| `make xcheck-partition`, `make xcheck-engine` | four-state reset check |
| `make model-test`, `make mbist-fault` | reference model test and faulty-macro memory test |
| `make cause-mutants` | the hand-written mutants of the error cause and the IDCODE version against the bench, and a comment-only bad input |
| `make clock-correlation` | the table of engine clock arrivals at the engine level of sign-off against the flat check, one change at a time (about ten minutes) |
| `make pictures` | the README picture of the routed engine, spare clusters and revision field marked |

The tools that each step needs, with their versions, are listed in
`tools/README.rst`. Sign-off is the machine's `signoff` command, configured
in `signoff/`; its pending list is `signoff/pending`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking and budgets |
| `doc/interface.rst` | ports, registers, formats and ordering rules |
| `doc/integration.rst` | datasheet for chip integration |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `runs/runs.rst` | table of runs and their records |
