# Stirling-PFE

Stirling-PFE is the packet-filter engine of a 400GbE capture chip. It takes
one 64-byte packet header per cycle at 900 MHz on a 512-bit AXI4-Stream,
walks each header through a compiled decision diagram of 64-bit nodes, and
returns a 32-bit verdict record per packet, out of order. Eight walker
partitions (`pfe_partition`) of 16 walkers and eight SRAM macros each hold a
full copy of the diagram; the top level (`pfe_engine`) carries intake,
dispatch with credits, the broadcast spine, the result merge, an IEEE 1149.1
TAP for the March C- memory test, and full scan in 16 chains. The design is
built in ASAP7 and signed off at both levels. Release 1.1 adds the cause of
an error verdict to the rule field and moves the IDCODE version to 4'h2, as
an ECO on the signed-off release 1.0 layouts.

![Routed engine: eight partitions in two columns on either side of the spine](doc/images/pfe_engine.png)

The picture shows the routed engine of run R03 (commit 089f1f3), drawn by
`make pictures`: the header pins on the west edge, the broadcast on M7 over
the partitions' spine edges, and the verdict pins at the east column's
middle channel. Release 1.1 keeps this layout and adds 22 cells to it.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit it was made from.
Only a `SIGNOFF PASS` of the sign-off command at both levels signs the
design off. Run R06 is the release run of release 1.1: `make eco-signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit fa58a6c with
an empty HOME, which rebuilt the release 1.0 layouts (with R05's DEF
checksums), applied the patches, ran the ECO stages, signed off both ECO
configurations and ran the own checks on the ECO netlists. Run R05 is the
release run of release 1.0 (commit 60b5c54). Nothing is left in
`signoff/pending`.

| Target | Specification | Release 1.1, run R06, commit fa58a6c | Release 1.0, run R05, commit 60b5c54 | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen and goals among them); 30 with `--release` (record compared) | SIGNOFF PASS, 28 checks; 29 with `--release` | closed |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks (frozen, goals and levels among them); 31 with `--release` (record compared) | SIGNOFF PASS, 29 checks; 30 with `--release` | closed |
| ECO targets, partition | cells added 12, removed 0, moved 0, resized 0, nets rerouted 28 | 12, 0, 0, 0, 28 | -- | closed |
| ECO targets, top | cells added 10, removed 0, moved 0, resized 1, nets rerouted 20 | 10, 0, 0, 1, 20 | -- | closed |
| Error cause in the rule field | causes 0, 1 and 2 of the Interface Specification, section 4.3 | every run of the bench checks the 12-bit rule against the model; seven hand-written mutants that swap or drop a cause or keep the old version are killed | rule = node address | closed |
| Throughput, workload of 20-node paths | 1,000 packets per 1,000 cycles | 1,000 | 1,000 | closed |
| Memory test through the TAP | at most 40,000 cycles | 3,897 cycles from Update-DR to done (bench); 6,568 cycles from the instruction scan to the read that shows done, IDCODE 32'h2504_6001 (`mbist-gate` on the ECO engine netlist) | 3,897 and 6,568 cycles, IDCODE 32'h1504_6001 | closed |
| Setup at SS, hold at FF, every mode | no negative slack | partition +152.9 / +8.9 ps; top +74.0 / +11.8 ps | partition +152.7 / +8.9 ps; top +74.6 / +11.8 ps | closed at each level |
| Flat timing across the hierarchy | no negative slack | +65.2 ps at SS, +9.2 ps at FF | +65.2 ps at SS, +9.3 ps at FF | closed |
| Insertion delay, engine pin to every flop and macro | at most 595 ps, kept 5 ps below | 584.8 ps (10.2 ps margin) | 584.8 ps (10.2 ps margin) | closed |
| Skew, engine-wide | at most 100 ps | 96.6 ps | 96.6 ps | closed, thin |
| Port registers' insertion (neighbours built to 595 ps) | 565 to 595 ps, aimed at 565 to 590 ps | 570.1 to 584.8 ps (1,096 registers; the 31 scan-port registers are counted and listed outside the window) | 570.1 to 584.8 ps (1,096 registers) | closed |
| Static drop per rail (3% at 1.25 x workload) | partition 0.4%, top 2.0% | 0.162%, 1.66% | 0.162%, 1.66% | closed |
| SLVT share | at most 28% | partition 0.1%, engine 0.7% | partition 0.1%, engine 0.7% | closed |
| Partition outline | at most 11,750 um2, 54% routed utilization | 131.5 x 88.56 um, 11,645 um2, 54.5% | the same | closed |
| Engine outline | at most 119,500 um2 | 282.96 x 394.2 um, 111,543 um2 | the same | closed |
| Channels, spine and margins | at most 10 um | 9.99 um widest | the same | closed |
| Chain lengths | within 2% | 0.69% (1,447 to 1,457 flops); partition 0.61% | the same | closed |
| Chain integrity | flush of zeros, ones and a lone bit passes | 16 chains pass at both levels on the ECO netlists, every cell in the order file's place | the same on the release netlists | closed |
| Stuck-cell location | located to chain and position | not run again: the ECO keeps the chains and their order | partition chain 11 position 44 exact at both values; engine 14 of 14 exact | closed at release 1.0 |
| Four-state reset | no control output unknown after reset | known at both levels, on the resynthesized and the routed ECO netlists (scan_out a data output on the routed ones) | known at both levels (synthesized netlists) | closed |
| Mutants caught | 26 of 30, 14 of 20 control | engine 29 and 17, partition 29 and 19 | engine 29 and 17, partition 29 and 19 | closed |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | closed |
| CI duration | near 20 minutes | 14.9 minutes on an idle machine, 14 steps in three lanes (run C02, commit 0905b56) | about 20 minutes | closed |
| Cells | partition 22,000, top 13,000, engine about 190,000 (estimates) | 10,666 and 7,723 after resynthesis; 92,906 over all levels (the sign-off count of the synthesized netlists); the ECO adds 12 cells a partition and 10 at the top to the routed release 1.0 layouts | 10,661 and 7,719 after synthesis; 92,862 over all levels (the same count) | estimates corrected |

The engine's skew is within its target by only 3.4 ps, and hold at FF by
8.9 ps in the partition. Figures through the SRAM macros rest on their
typical-only model and are estimates.

## Release 1.1

Release 1.1 gives each error verdict its cause in rule bits 11:10: 0 for a
walk with no valid diagram, 1 for an inner node that breaks the word rule
and 2 for the 1,024-step limit. Where the 1,024th node read also breaks the
word rule, cause 1 wins, because the node is malformed whatever path led to
it. The IDCODE version moves from 4'h1 to 4'h2. The release 1.0 RTL,
tests and layout scripts are unchanged, and `make signoff` still rebuilds
release 1.0 (run R06 rebuilt its layouts with R05's DEF checksums,
partition 7d93bc7ea9bd1c3e829826c99a399462, engine
cae7e8d07f64705799994693a1f87f78).

The change is three patches in `eco/` (RTL, then the reference model and
benches), applied to a copy of the tree in `build/eco/tree` and
resynthesized. The ECO stages in `flow/eco/` start from the routed release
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

## Release 1.0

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
| `make mbist-gate` | March C- through the TAP on the routed engine netlist, clean and with a stuck node bank |
| `make xcheck-partition`, `make xcheck-engine` | four-state reset check |
| `make model-test`, `make mbist-fault` | reference model test and faulty-macro memory test |
| `make eco-signoff` | release 1.1: see the section above |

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
