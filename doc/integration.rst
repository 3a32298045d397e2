.. ===========================================================================
.. integration.rst : notes for placing the engine in the chip
.. ===========================================================================

=====================================
Stirling-PFE Integration Notes
=====================================

1 Engine
========

Stirling-PFE (``pfe_engine``) is the packet-filter engine of the 400GbE
capture chip, placed once per port. It takes one 64-byte header per cycle
from the parser and returns one 32-bit verdict record per packet to the
packet buffer, out of order, at 900 MHz in ASAP7. The engine is a hard block
of 288.6 x 398.5 um that contains eight copies of one hardened walker
partition and 64 SRAM macros. The ports and their rules are given in the
Stirling-PFE Interface Specification, and the structure, clocking and
budgets in the Stirling-PFE Specification.

2 Views
=======

The engine is handed over as the views listed below.

=========================== ====================================================
View                        Contents
=========================== ====================================================
GDS                         merged layout of the engine and its partitions
LEF                         outline, pins and obstructions of the engine
Liberty                     timing model of the engine, one per corner (SS, TT
                            and FF), each written in a session of its own
Netlist                     gate-level Verilog of the top and the partition,
                            with scan stitched
SPEF                        parasitics of the top and the partition, from the
                            kit's one set of extraction rules
SDC                         constraints per mode (``func``, ``shift``,
                            ``capture``, ``mbist``)
Scan chain order            cells of the 16 chains, from ``scan_in`` to
                            ``scan_out``
Memory-test results         simulation of the final netlist through the TAP,
                            with good and faulty macros
Chain test results          shift simulation of every chain and stuck-cell
                            location
=========================== ====================================================

``make handoff`` collects these views under ``build/handoff``. The SDC files
count the port budgets from the mean clock arrival at the registers with
``at_mean_arrival``, which they read from the sign-off command's
``/opt/signoff/sdc.tcl``; a chip flow without that file needs the reference
register given by name.

The SRAM macros have a typical-only Liberty model. Macro timing in the
engine's Liberty carries a 10% derate and is an estimate.

3 Clocks and Latency
====================

The engine has one clock pin for ``core_clk`` (900 MHz), which also carries
``shift_clk`` (100 MHz) in scan shift, and a ``tck`` pin (50 MHz,
asynchronous). The chip's clock controller selects the shift clock and gives
the two at-speed pulses of launch-on-capture on the same pin.

The MAC and the packet buffer must be built to the engine's insertion delay
of 595 ps at SS. The engine's port registers are clocked within a window
just below that figure, so the port budgets hold against neighbours built to
it. The targets and the window are given in the Stirling-PFE Specification,
section 9.

4 Ports and Pin Sides
=====================

The pins are grouped by interface on the edges below. The budgets are given
in the Stirling-PFE Specification, section 10.

========================= ========================= ===========================
Interface                 Edge                      Neighbour
========================= ========================= ===========================
Header intake (``hdr_*``) west, in the channel rows parser, abutting
``core_rst_n``            west, beside              chip reset controller
                          ``hdr_tready``
Verdict (``vrd_*``)       east, middle channel of   packet buffer, across the
                          the east column           spine
TAP                       south, at the spine       chip TAP controller
Scan                      south, at the spine       chip scan controller
``core_clk``              south, on the spine axis  chip clock controller
========================= ========================= ===========================

``hdr_tready`` falls in the same cycle as ``core_rst_n``, through a gate at
the pin. The parser must take ``hdr_tready`` from the engine pin and not
from a copy of the reset.

5 Reset Use
===========

``core_rst_n`` is active low and synchronous to ``core_clk``. It should come
from a ``core_clk`` register of the chip's reset controller near the west
edge. One cycle is enough. The engine accepts headers again a few cycles
after the reset ends, and the Stirling-PFE Interface Specification, section
8.1, gives the exact edges.

``trst_n`` resets the TAP asynchronously and must be released on ``tck``,
with a length of at least one ``tck`` period. It can be tied to the chip's
TAP reset. At power-up both resets must be applied, ``core_rst_n`` while
``core_clk`` runs. A core reset discards walks in flight and records not yet
taken, and clears the diagram-valid bit. The diagram must then be loaded
again before packets receive real verdicts.

6 TAP
=====

The engine's TAP follows the IEEE 1149.1 state machine with a 4-bit
instruction register. It offers IDCODE, BYPASS and a memory-test
instruction, whose codes and data registers are given in the Stirling-PFE
Interface Specification, section 7.1. The IDCODE's manufacturer identity is
set to the chip's code at integration. The engine has no boundary-scan
register and no EXTEST or SAMPLE/PRELOAD instruction, because it has no chip
pins. These stay with the chip's TAP controller.

The engines can be placed in series on the chip's TAP path, sharing ``tck``,
``tms`` and ``trst_n``. Each engine then adds 4 bits to the instruction
path, and one bit to the data path in BYPASS. Where the chip must show a
single compliant TAP at its pins, the engines sit behind a selection
register of the chip's controller that switches one engine's TAP into the
path at a time.

``tdo`` is driven at all times, not tri-stated. It is 0 outside Shift-IR and
Shift-DR and changes on the falling edge of ``tck``. It can drive the next
TAP's ``tdi`` directly, but it must not share a wire with another ``tdo``.
The output enable of the chip's ``tdo`` pad comes from the chip's TAP
controller. The instruction register and the run bit take their new values
on the rising edge of ``tck`` that leaves Update-IR or Update-DR, half a
period later than IEEE 1149.1 places the update. A chip controller that
relies on the falling-edge update must allow for it.

A memory test drains the engine first, and the packet buffer must keep
taking records until the drain is complete. ``test_mode`` must be 0 during
the test. March C- overwrites the node banks, so the diagram must be
reloaded after the test.

7 Scan
======

The engine has 16 scan chains, each running from ``scan_in[i]`` through the
top and all eight partitions to ``scan_out[i]``. Each chain has about 2,400
cells by estimate, and the scan chain order file gives the exact lengths.
The chains shift at 100 MHz on the ``core_clk`` pin with ``scan_en`` = 1,
and ``test_mode`` is 1 in shift and capture. ``scan_en`` is buffered inside
the engine. The two engines of the chip give 32 chains, which the chip's
scan controller connects as it needs.

Every chain ends in a lockup latch, so ``scan_out`` changes after the
falling edge of ``shift_clk``, and a chip flop after ``scan_out`` needs no
lockup latch. The first cell after ``scan_in`` is a flop, so a chip flop
that drives ``scan_in`` from another clock branch needs a lockup latch.

8 Power
=======

The engine takes its supply only through bumps over its outline, on a
50 um grid with VDD and VSS alternating. Each bump lands on the engine's M9
straps, and the chip's bump map must keep these positions. The engine's
static drop is counted from the bumps to the cells and held to the limit and
shares of the Stirling-PFE Specification, section 12. The package and the
chip's supply network up to the bumps are outside it.

9 Layers
========

The partitions route on M1 to M6, and the top routes signals on M1 to M7 and
its power grid on M8 and M9. No metal layer is left free above the engine,
so chip wiring must route around its outline.

10 Status
=========

The engine is not yet signed off. The runs table and the sign-off pending
list give the current state. Figures that rest on the typical-only SRAM
model are estimates.
