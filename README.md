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

The picture shows the routed engine of run E11 (commit f6340aa), drawn by
`make pictures`: the header pins on the west edge, the broadcast on M7 over
the partitions' spine edges, and the verdict pins at the east column's
middle channel.

## Targets and measured results

Figures name the run (see `runs/runs.rst`) and the commit it was made from.
Only a `SIGNOFF PASS` of the sign-off command at both levels signs the
design off. Both levels are signed off: the partition in run R01, which
rebuilt both levels from a clean checkout at commit dbd6ee6 with `make
signoff` (its layouts equal those of runs P06 and E09 byte for byte), and
the engine in run E11, the same checkout at commit f6340aa after the ECO
stage that mends a sign-off marker. The own flat-timing check still fails
on one path, which stands in `signoff/pending`, so `make signoff` ends with
a failure. No single `make signoff` has yet run end to end at commit
f6340aa: R01 was stopped at the engine's sign-off, which then ran as E10
and, after the ECO stage, as E11 in the same checkout.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R01, dbd6ee6 (P06 recorded) | closed |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | E11, f6340aa (recorded) | closed |
| Throughput, workload of 20-node paths | 1,000 packets per 1,000 cycles | 1,000 | R01 bench, dbd6ee6 | closed |
| Memory test through the TAP, final netlist | at most 40,000 cycles | 3,897 cycles | R01 gate-level bench, dbd6ee6 | closed |
| Setup at SS, hold at FF, every mode | no negative slack | partition +190.7 / +5.0 ps; top +64.2 / +5.8 ps | P06, E11 | closed at each level |
| Flat timing across the hierarchy | no negative slack | hold +5.4 ps at FF; setup -8.1 ps at SS on the core_rst_n to hdr_tready feed-through only, where the flat script's timer gives no credit for the reference register's common clock path (sign-off reads +64.2 ps there, E08) | E11 flat timing, f6340aa | open |
| Insertion delay, engine pin to every flop and macro | at most 595 ps | 594.1 ps | E11 flat timing, f6340aa | closed |
| Skew, engine-wide | at most 100 ps | 84.7 ps | E11 flat timing, f6340aa | closed |
| Port registers' insertion (neighbours built to 595 ps) | 565 to 595 ps | 569.3 to 594.1 ps | E11 flat timing, f6340aa | closed |
| Static drop per rail (3% at 1.25 x workload) | partition 0.4%, top 2.0% | 0.192%, 1.56% | P06, E11 | closed |
| SLVT share | at most 28% | partition 0.5%, engine 0.8% | check-vt on E11's checkout | closed |
| Partition utilization when routed | 54% | 51.9% | P06, floorplan check on the routed partition of E11's checkout | closed |
| Channels, spine and margins | at most 10 um | 9.99 um widest | floorplan check on the routed E11 engine, f6340aa | closed |
| Chain lengths | within 2% | 0.69% (1,447 to 1,457 flops) | scan flush of the routed E11 netlists | closed |
| Chain integrity | flush of zeros, ones and a lone bit passes | 16 chains pass at both levels | scan flush of the routed E11 netlists | closed |
| Stuck-cell location | located to chain and position | both stuck values at chain 11 position 44, exact | scan locate, routed R01 partition | closed |
| Four-state reset | no control output unknown after reset | known at both levels | xcheck in R01 and E11's checkout | closed |
| Mutants caught | 26 of 30, 14 of 20 control | engine 29 and 17, partition 28 and 18 | E11 and P06 | closed |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | P06, E11 | closed |
| Cells | partition 22,000, top 13,000, engine about 190,000 (estimates) | 10,661 and 7,719 after synthesis; 92,862 in the engine when routed | P06, E11 | estimates corrected |

The stuck-cell location gives a range wherever no capture tells the stuck
cell from its neighbour in the chain: on the routed P05 netlist stuck-at-1
was placed only within positions 43 to 44. The flat timing's feed-through
miss is listed in `signoff/pending`.

The RTL is frozen at commit 60c831b. A later RTL change needs a reason from
a report, a review or a failing test.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and scan chain order of both levels |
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
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | review findings, fixes and covering tests |
| `runs/runs.rst` | table of runs and their records |
