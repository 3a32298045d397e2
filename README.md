# Stirling-PFE

Stirling-PFE is the packet-filter engine of a 400GbE capture chip. It takes
one 64-byte packet header per cycle at 900 MHz on a 512-bit AXI4-Stream,
walks each header through a compiled decision diagram of 64-bit nodes, and
returns a 32-bit verdict record per packet, out of order. Eight walker
partitions (`pfe_partition`) of 16 walkers and eight SRAM macros each hold a
full copy of the diagram; the top level (`pfe_engine`) carries intake,
dispatch with credits, the broadcast spine, the result merge, an IEEE 1149.1
TAP for the March C- memory test, and full scan in 16 chains. The design is
built in ASAP7 and signed off at both levels.

![Routed engine: eight partitions in two columns on either side of the spine](doc/images/pfe_engine.png)

The picture shows the routed engine of run R03 (commit 089f1f3), drawn by
`make pictures`: the header pins on the west edge, the broadcast on M7 over
the partitions' spine edges, and the verdict pins at the east column's
middle channel.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit it was made from.
Only a `SIGNOFF PASS` of the sign-off command at both levels signs the
design off. Run R05 is the release run (section "Release 1.0"): `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit
60b5c54 with an empty HOME, then the sign-off command with `--release` on
both levels, then `make handoff`. Its layouts have the same DEF checksums
as those rebuilt for run D02, the design scripts are unchanged since
commit 0d78fe4 (runs R03 and R04), and its sign-off record equals
`runs/signoff.csv`, so the sign-off figures of R03, R04 and R05 are one and
the same. Both levels reached SIGNOFF PASS in `make signoff` and again
with `--release`, every own check passed, and `make signoff` ended with
exit status 0. Nothing is left in `signoff/pending`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` (record compared) | R05, 60b5c54 | closed |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release` (record compared) | R05, 60b5c54 | closed |
| Throughput, workload of 20-node paths | 1,000 packets per 1,000 cycles | 1,000 | R03 and R05 bench, 089f1f3 and 60b5c54 | closed |
| Memory test through the TAP | at most 40,000 cycles | 3,897 cycles from Update-DR to done (bench on RTL and on the routed netlists); 6,568 cycles from the instruction scan to the read that shows done, fail bit 26 with a stuck node bank (`mbist-gate` on the routed engine netlist) | R05, 60b5c54 | closed |
| Setup at SS, hold at FF, every mode | no negative slack | partition +152.7 / +8.9 ps; top +74.6 / +11.8 ps | R03 and R05, 089f1f3 and 60b5c54 | closed at each level |
| Flat timing across the hierarchy | no negative slack | setup +65.2 ps at SS, hold +9.3 ps at FF | R03 and R05 flat timing, 089f1f3 and 60b5c54 | closed |
| Insertion delay, engine pin to every flop and macro | at most 595 ps, kept 5 ps below | 584.8 ps (10.2 ps margin) | R03 and R05 flat timing, 089f1f3 and 60b5c54 | closed |
| Skew, engine-wide | at most 100 ps | 96.6 ps | R03 and R05 flat timing, 089f1f3 and 60b5c54 | closed, thin |
| Port registers' insertion (neighbours built to 595 ps) | 565 to 595 ps, aimed at 565 to 590 ps | 570.1 to 584.8 ps | R03 and R05 flat timing, 089f1f3 and 60b5c54 | closed |
| Static drop per rail (3% at 1.25 x workload) | partition 0.4%, top 2.0% | 0.162%, 1.66% | R03 and R05, 089f1f3 and 60b5c54 | closed |
| SLVT share | at most 28% | partition 0.1%, engine 0.7% | R03 and R05 check-vt, 089f1f3 and 60b5c54 | closed |
| Partition outline | at most 11,750 um2, 54% routed utilization | 131.5 x 88.56 um, 11,645 um2, 54.5% | R03 and R05, floorplan check on the routed partition | closed |
| Engine outline | at most 119,500 um2 | 282.96 x 394.2 um, 111,543 um2 | R03 and R05, 089f1f3 and 60b5c54 | closed |
| Channels, spine and margins | at most 10 um | 9.99 um widest | floorplan check on the routed engine, R03 and R05 | closed |
| Chain lengths | within 2% | 0.69% (1,447 to 1,457 flops); partition 0.61% | scan flush of the routed R03 and R05 netlists | closed |
| Chain integrity | flush of zeros, ones and a lone bit passes | 16 chains pass at both levels, shift clock 100 MHz, every cell in the order file's place | scan flush of the routed R05 netlists, 60b5c54 | closed |
| Stuck-cell location | located to chain and position | partition, chain 11 position 44: located exactly at both values (a SAT-searched load for stuck-at-0, the walk load for stuck-at-1); engine: 14 of 14 runs (seven cells, both values) located exactly | scan locate of commit 60b5c54 in R05, record D02 | closed |
| Four-state reset | no control output unknown after reset | known at both levels | xcheck in R03 and R05 | closed |
| Mutants caught | 26 of 30, 14 of 20 control | engine 29 and 17, partition 29 and 19 (bench of commit b15faa8) | R03 and R05, 089f1f3 and 60b5c54 | closed |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R03 and R05, 089f1f3 and 60b5c54 | closed |
| Cells | partition 22,000, top 13,000, engine about 190,000 (estimates) | 10,661 and 7,719 after synthesis; 92,862 in the engine when routed | R03 | estimates corrected |

Where the bounds of the stuck-cell location leave a range, candidate cells
are compared by simulation, and where two still stay, loads found by a SAT
solver and a walk load of the walkers' step counters are added (record
D02). The engine's skew is within its
target by only 3.4 ps, and hold at FF by 8.9 ps in the partition and 11.8
ps at the top. Figures through the SRAM macros rest on their typical-only
model and are estimates.

## Release 1.0

Release 1.0 is commit 60b5c54, built and signed off by run R05 (record
`runs/r05_release.rst`). `make signoff` passed in one piece from the
clean checkout: SIGNOFF PASS at both levels, every own check passing, exit
status 0. The sign-off command then passed both levels with `--release`
(29 checks for the partition and 30 for the engine, each comparing its
figures with `runs/signoff.csv`). `make handoff` wrote the 34 hand-off
views of both levels with a manifest of commit 60b5c54 (clean tree), and
`make handoff-check` read them in a fresh timer with every endpoint
constrained and the sign-off slacks exactly.

An earlier release run, R04 at commit 0d78fe4, built the same layouts and
passed sign-off at both levels, but its stuck-cell location left two
candidate positions in the partition, so that run did not end with exit 0.
The engine-wide skew is within its limit by only 3.4 ps. Later commits
change documents and comments only, and the released design builds from
them unchanged.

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
