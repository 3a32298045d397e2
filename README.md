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
design off. Run R03 is `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a
fresh clone of commit 089f1f3 with an empty HOME. It rebuilt both levels
(layouts equal to those of runs P07 and E13 byte for byte), ran the
sign-off command on each and then the project's own checks, and ended with
SIGNOFF PASS at both levels (28 checks for the partition and 29 for the engine, lock and goals included; the record was written rather than compared, since the run renewed it). Two own checks failed, so the run ended with exit status 2: the engine floorplan check stopped tracing scan chain 9 behind nine repair buffers (its walk gave up at eight; fixed after the run at commit c0d94e6 and passing on the R03 database), and the stuck-cell location placed the injected cell only within a range (listed in `signoff/pending`). The design is therefore signed off at both levels by the sign-off command, and `make signoff` has not yet ended with exit 0. The record it wrote is `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R03, 089f1f3 | closed |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R03, 089f1f3 | closed |
| Throughput, workload of 20-node paths | 1,000 packets per 1,000 cycles | 1,000 | R03 bench, 089f1f3 | closed |
| Memory test through the TAP | at most 40,000 cycles | 3,897 cycles (bench on RTL and on the routed netlists) | R03, 089f1f3 | closed |
| Setup at SS, hold at FF, every mode | no negative slack | partition +152.7 / +8.9 ps; top +74.6 / +11.8 ps | R03, 089f1f3 | closed at each level |
| Flat timing across the hierarchy | no negative slack | setup +65.2 ps at SS, hold +9.3 ps at FF | R03 flat timing, 089f1f3 | closed |
| Insertion delay, engine pin to every flop and macro | at most 595 ps, kept 5 ps below | 584.8 ps (10.2 ps margin) | R03 flat timing, 089f1f3 | closed |
| Skew, engine-wide | at most 100 ps | 96.6 ps | R03 flat timing, 089f1f3 | closed, thin |
| Port registers' insertion (neighbours built to 595 ps) | 565 to 595 ps, aimed at 565 to 590 ps | 570.1 to 584.8 ps | R03 flat timing, 089f1f3 | closed |
| Static drop per rail (3% at 1.25 x workload) | partition 0.4%, top 2.0% | 0.162%, 1.66% | R03, 089f1f3 | closed |
| SLVT share | at most 28% | partition 0.1%, engine 0.7% | R03 check-vt, 089f1f3 | closed |
| Partition outline | at most 11,750 um2, 54% routed utilization | 131.5 x 88.56 um, 11,645 um2, 54.5% | R03, floorplan check on the routed partition | closed |
| Engine outline | at most 119,500 um2 | 282.96 x 394.2 um, 111,543 um2 | R03, 089f1f3 | closed |
| Channels, spine and margins | at most 10 um | 9.99 um widest | floorplan check on the routed engine, R03 | closed |
| Chain lengths | within 2% | 0.69% (1,447 to 1,457 flops); partition 0.61% | scan flush of the routed R03 netlists | closed |
| Chain integrity | flush of zeros, ones and a lone bit passes | 16 chains pass at both levels | scan flush of the routed R03 netlists | closed |
| Stuck-cell location | located to chain and position | stuck-at-0 at chain 11 position 44 placed within positions 38 to 47 only; stuck-at-1 not run | scan locate, routed R03 partition | open |
| Four-state reset | no control output unknown after reset | known at both levels | xcheck in R03 | closed |
| Mutants caught | 26 of 30, 14 of 20 control | engine 29 and 17, partition 29 and 19 (bench of commit b15faa8) | R03, 089f1f3 | closed |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | R03, 089f1f3 | closed |
| Cells | partition 22,000, top 13,000, engine about 190,000 (estimates) | 10,661 and 7,719 after synthesis; 92,862 in the engine when routed | R03 | estimates corrected |

The stuck-cell location gives a range wherever no capture tells the stuck
cell from its neighbour in the chain. The engine's skew is within its
target by only 3.4 ps, and hold at FF by 8.9 ps in the partition and 11.8
ps at the top. Figures through the SRAM macros rest on their typical-only
model and are estimates.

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
| `make scan-sim-partition`, `make scan-sim-engine`, `make scan-locate-partition` | chain flush and stuck-cell location |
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
