.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

======================================
Stirling-PFE Interface Specification
======================================

1 Design
========

Stirling-PFE (``pfe_engine``) classifies packets by walking a compiled
reduced decision diagram. It accepts one 64-byte header per ``core_clk``
cycle on an AXI4-Stream slave port and returns one 32-bit verdict record per
packet on an AXI4-Stream master port, out of order. Configuration beats on
the same input stream write diagram nodes. Eight walker partitions
(``pfe_partition``) each hold a full copy of the diagram. An IEEE 1149.1
TAP starts the memory test and reads its result. This document gives what
is seen at the ports and registers, and is the reference for the testbench
and the reference model.

The engine contains these sizes.

======================== ======= ==============================================
Item                     Value   Notes
======================== ======= ==============================================
Partitions               8       ``u_partition_0`` to ``u_partition_7``
Walkers per partition    16      one packet each
Node banks per partition 4       256 x 64, one per bank lane
Header copies            4       128 x 64, one per bank lane
Diagram size             1,024   nodes, addresses 0 to 1023
Walk step limit          1,024   node reads per packet
Result queue             4       records per partition
======================== ======= ==============================================

2 Ports
=======

The top-level ports are listed below. Every port except the TAP is
synchronous to ``core_clk`` (or ``shift_clk`` in scan shift).

=================== ===== ====== ==============================================
Port                Dir   Width  Function
=================== ===== ====== ==============================================
``core_clk``        in    1      engine clock, 900 MHz; shift clock in scan
``core_rst_n``      in    1      engine reset, active low, synchronous
``hdr_tvalid``      in    1      header beat valid
``hdr_tready``      out   1      header beat accepted
``hdr_tdata``       in    512    header bytes or configuration beat
``hdr_tuser``       in    17     [15:0] packet handle, [16] configuration flag
``vrd_tvalid``      out   1      verdict record valid
``vrd_tready``      in    1      verdict record accepted
``vrd_tdata``       out   32     {handle[15:0], verdict[3:0], rule[11:0]}
``tck``             in    1      test clock, 50 MHz, asynchronous
``tms``             in    1      TAP mode select, sampled on rising ``tck``
``tdi``             in    1      TAP data in, sampled on rising ``tck``
``tdo``             out   1      TAP data out, changes on falling ``tck``
``trst_n``          in    1      TAP reset, active low, asynchronous assert
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      1 in scan shift and capture
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs
=================== ===== ====== ==============================================

3 Header Intake
===============

3.1 Handshake
-------------

A beat is transferred on a rising edge of ``core_clk`` at which
``hdr_tvalid`` and ``hdr_tready`` are both 1. ``hdr_tready`` is the output
of a register and depends neither on ``hdr_tvalid`` nor on ``core_rst_n``.
At full rate the engine accepts one beat in every cycle.

``hdr_tready`` is 0 in these cases:

- at edges ``E+2`` to ``E+N+3`` of an engine reset, where ``core_rst_n``
  is first sampled 0 at ``E`` and stays 0 for ``N`` edges. It can still be
  1 at ``E`` and ``E+1``, and a beat accepted there is discarded
  (section 8.1);
- when the two-entry intake buffer is full, which happens while a
  configuration beat waits at the barrier (section 5.3) and when no
  partition can take the next header (no credit, or no partition whose last
  header was sent 8 or more cycles ago). The buffer is full once one beat
  has been taken behind a configuration beat that waits at the barrier;
- from the cycle after a memory-test request reaches ``core_clk`` until the
  test is stopped again (section 7).

3.2 Byte Order
--------------

Byte ``n`` of the 64-byte header is ``hdr_tdata[8n+7:8n]``. Word ``k``
(0 to 7) is ``hdr_tdata[64k+63:64k]`` and holds bytes ``8k`` to ``8k+7``,
byte ``8k`` in its low eight bits. A multi-byte field is read big-endian:
its first byte is the most significant.

3.3 Header Beats
----------------

A beat with ``hdr_tuser[16]`` = 0 is a header. ``hdr_tuser[15:0]`` is its
handle, which the engine returns unchanged in the verdict record. Handles
need not be unique. Every accepted header produces exactly one verdict
record, unless a reset discards it (section 8).

4 Node Format
=============

4.1 Fields
----------

A node is 64 bits. Pointers are 10-bit node addresses, and a node's bank is
``address[1:0]`` and its row in that bank ``address[9:2]``. Node 0 is the
root of every walk.

=========== ================================ ===============================
Bits        Inner node (bit 63 = 0)          Leaf (bit 63 = 1)
=========== ================================ ===============================
62:53       next node on match               reserved, write 0
52:43       next node on mismatch            reserved, write 0
42:37       header byte offset (0 to 63)     reserved, write 0
36:35       field width minus one            reserved, write 0
34:32       low bits ignored (widths 3, 4)   reserved, write 0
31:0        see section 4.2                  [15:12] verdict, [11:0] rule
=========== ================================ ===============================

Reserved bits are ignored by the engine, so a leaf never breaks the word
rule of section 4.2.

4.2 Field Compare
-----------------

The field is ``width`` bytes (1 to 4) starting at the byte offset, read
big-endian and zero-extended. It must lie in one 8-byte word, that is
``offset[2:0] + width <= 8``.

========= ================================= ===================================
Width     Mask and value                    Match when
========= ================================= ===================================
1 or 2    mask = [31:16], value = [15:0]    ``(field & mask) == (value & mask)``
3 or 4    value = [31:0], ignore = [34:32]  ``(field >> ignore) == (value >> ignore)``
========= ================================= ===================================

The field is zero-extended to 16 bits for widths 1 and 2 and to 32 bits for
widths 3 and 4, so a value bit above the field's width (under a mask bit of
1, or not ignored) can never match. A match follows the next-on-match
pointer and a mismatch the next-on-mismatch pointer.

4.3 Verdicts
------------

A walk ends at a leaf with the leaf's verdict and rule. It ends with the
error verdict 4'hF in the cases below. The rule then carries the cause in
bits 11:10 and the address of the node that ended the walk in bits 9:0.

========================================== ===== ============================
Case                                       Cause Rule bits 9:0
========================================== ===== ============================
No diagram is marked valid when the walk   0     0
starts
An inner node breaks the word rule         1     address of that node
The 1,024th node read is an inner node     2     address of that node
that keeps the word rule
The 1,024th node read is an inner node     1     address of that node
that breaks the word rule
========================================== ===== ============================

Cause 3 is never given. Where the 1,024th node read also breaks the word
rule, the word rule wins, because that node is malformed whatever path led
to it. The bank lane that reads a node decides its cause from the node
alone, and the walker's step count only decides whether an inner node ends
the walk. Release 1.0 gives cause 0 in every error case, so its rule is the
node's address alone.

Verdict 4'hF from a leaf is returned as it stands, with the leaf's rule.
The engine does not tell it apart from an error.

4.4 Bank Order and Rate
-----------------------

Each step reads one node from the bank that holds it, and each bank serves
one read in each cycle. Full rate is guaranteed for diagrams that keep the
bank order rule: every next pointer of a node in bank ``b`` points to a
node in bank ``(b + 1) mod 4``, and the root is in bank 0. A node at depth
``d`` of a path therefore lies in bank ``d mod 4``, and a path that skips a
level takes a pass-through node (an inner node whose two pointers are
equal). Walkers then settle into separate cycle slots on each lane and the
engine accepts one header in every cycle for paths of up to 20 nodes.

A diagram that breaks the rule is walked correctly, at a lower rate. A path
that reads ``n`` of its nodes from one bank needs at least ``n`` cycles of
that lane per packet, so a partition's rate is at most one packet each
``max(8, n)`` cycles, and lane conflicts can lower it further. Verdicts
never depend on the rate.

5 Configuration
===============

5.1 Configuration Beat
----------------------

A beat with ``hdr_tuser[16]`` = 1 is a configuration beat. Its handle is
ignored and it produces no verdict record. Word 0 is the control word and
words 1 to 7 are nodes.

=========== ======================================================
Bits        Control word field
=========== ======================================================
9:0         start address
18:16       node count, 0 to 7
24          valid flag
other       reserved, write 0
=========== ======================================================

Node ``i`` (0 to count - 1) is taken from word ``i + 1`` and written to
address ``(start + i) mod 1024`` in every partition. A count of 0 writes no
node.

5.2 Valid Flag
--------------

Every configuration beat writes its valid flag to the engine's diagram-valid
bit once its nodes are written. A change of a loaded diagram in one beat
therefore sends 1, and a reload of several beats sends 0 in every beat but
the last. A walk that starts while the bit is 0 ends at once with verdict
4'hF and rule 0. The bit is 0 after reset and is cleared when a memory test
starts (section 7).

5.3 Barrier
-----------

A configuration beat is a barrier. The engine holds it at the intake until
every walk has ended and its record has entered a result queue, then writes
it to all eight partitions at once. Configuration beats that follow it
directly in the stream are taken at most one every 2 cycles, without
another wait, and headers resume behind the last of them. Each packet is
therefore walked on the diagram formed by exactly the configuration beats
ahead of it in the stream.

6 Verdict Port
==============

A record is transferred on a rising edge of ``core_clk`` at which
``vrd_tvalid`` and ``vrd_tready`` are both 1. ``vrd_tvalid`` and
``vrd_tdata`` are register outputs and hold their values until the
transfer. The engine sends at most one record in each cycle.

=========== ==========================================
Bits        Field
=========== ==========================================
31:16       handle of the header
15:12       verdict
11:0        rule
=========== ==========================================

The order of records is free: records of different packets may leave in
any order. Every arbiter is round-robin, so no record waits indefinitely: a
walker waiting for its lane is granted within 15 cycles, a finished walker
enters its result queue after at most 15 other records of its partition,
and the merge serves a non-empty queue at least once in every 8 records.
Backpressure on ``vrd_tready`` fills the result queues, holds finished
walkers and then stops the intake, and loses no record. With
``vrd_tready`` held at 0, an idle engine takes 180 headers before
``hdr_tready`` stays 0: 128 in the walkers, 32 in the result queues, 18 in
the merge and 2 in the intake.

7 Memory Test
=============

7.1 TAP
-------

The TAP follows IEEE 1149.1. Its instruction register is 4 bits long and
captures 4'b0101. Test-Logic-Reset, entered by ``trst_n`` or by five
``tck`` cycles with ``tms`` = 1, selects IDCODE.

A shifted instruction takes effect on the falling edge of ``tck`` in
Update-IR, and a shifted run bit on the falling edge in Update-DR. In
Test-Logic-Reset every falling edge loads IDCODE and run = 0, and
``trst_n`` clears both at once. The state register and the shift registers
change on the rising edge.

=============== ========= ====================================================
Instruction     Code      Data register
=============== ========= ====================================================
IDCODE          4'b0010   32 bits, 32'h3504_6001 by default
MBIST           4'b1000   66 bits, below
BYPASS          4'b1111   1 bit; every unlisted code selects it too
=============== ========= ====================================================

The IDCODE fields are parameters of ``pfe_engine``, listed below with
their defaults.

=========== ====================== ========= =========================
Bits        Field                  Default   Parameter
=========== ====================== ========= =========================
31:28       version                4'h3      ``IDCODE_VERSION``
27:12       part number            16'h5046  ``IDCODE_PART``
11:1        manufacturer identity  11'h000   ``IDCODE_MANUFACTURER``
0           fixed                  1
=========== ====================== ========= =========================

The version is 4'h3 from release 2.0, whose layout takes the version
from a metal-programmable revision field. It was 4'h2 in release 1.1,
which added the error cause of section 4.3, and 4'h1 in release 1.0.
Chip integration sets the
manufacturer identity to the chip maker's JEDEC code. The default 11'h000
is a placeholder and not a JEDEC code.

The MBIST data register shifts from ``tdi`` at bit 65 towards ``tdo`` at
bit 0.

=========== ================================================================
Bits        Field
=========== ================================================================
0           run: written on the falling edge in Update-DR, read back at
            Capture-DR
1           done, synchronized into ``tck``
65:2        fail[63:0]; fail[8p + m] is macro m of partition p
=========== ================================================================

Macros 0 to 3 are node banks 0 to 3 and macros 4 to 7 are header copies 0
to 3. A fail bit of 1 means failed or not yet passed.

``tdo`` changes on the falling edge of ``tck`` in Shift-IR and Shift-DR and
is 0 in every other state.

7.2 Sequence
------------

A test is started by writing run = 1 and stopped by writing run = 0. The
run bit reaches ``core_clk`` through a two-flop synchronizer. Then:

1. ``hdr_tready`` falls, walks and configuration beats in flight finish,
   and their records leave on the verdict port (this needs ``vrd_tready``);
2. the diagram-valid bit is cleared and every fail bit is set;
3. each partition runs March C- on its eight macros in parallel, one
   operation per cycle on each of 256 rows, about 2,600 ``core_clk``
   cycles;
4. each fail bit whose macro passed is cleared;
5. done rises 64 ``core_clk`` cycles (more than 3 ``tck`` periods) after
   the last fail bit has settled, and reaches the TAP through a two-flop
   synchronizer. Fail bits are read as static data, valid once done reads 1.

From an idle engine, done reads 1 at every Capture-DR that follows the
Update-DR writing run = 1 by at least 2,635 ``core_clk`` cycles and 3
``tck`` periods.

Writing run = 0 ends the test, clears done, sets every fail bit and lets
headers in again. The
diagram-valid bit stays 0, so every packet gets verdict 4'hF until a
configuration beat sets it. March C- overwrites every node, so the diagram
must be reloaded.

The March C- sequence writes and reads all-zero and all-one words:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).

8 Resets
========

8.1 Engine Reset
----------------

``core_rst_n`` is sampled on the rising edge of ``core_clk`` by a single
register at the pin, and reaches every register of the engine with a reset
through three register stages, so that every such register enters and
leaves reset on the same edge. If ``core_rst_n`` is first sampled 0 at edge
``E`` and stays 0 for ``N`` edges, the engine's registers are reset at
edges ``E+3`` to ``E+N+2``.

The minimum length of ``core_rst_n`` is one ``core_clk`` cycle (one rising
edge at which it is sampled 0). The header port behaves as in the table
below.

===================== ============== ==========================================
Edges                 ``hdr_tready`` A beat offered there
===================== ============== ==========================================
``E``, ``E+1``        0 or 1         may be accepted, and is then discarded
``E+2`` to ``E+N+3``  0              is not accepted
``E+N+4``             1              is accepted
===================== ============== ==========================================

A beat accepted at ``E`` or ``E+1`` is discarded without a verdict, like
every header in flight, and a configuration beat accepted there writes no
node. No beat is accepted on an edge at which any register is in reset.

A reset of the engine alone also does this:

- headers and configuration beats in flight, walks in flight and records
  not yet transferred are discarded without a verdict;
- a configuration beat accepted before ``E`` may have written some or all
  of its nodes;
- a record may still be transferred on the verdict port at edges ``E`` to
  ``E+3``; such a record is complete and correct;
- the diagram-valid bit is cleared; the node banks keep their contents;
- credits return to 16 per partition;
- a memory test in progress is abandoned, every fail bit is set and done is
  cleared. If run is still 1 in the TAP, the test starts again.

8.2 TAP Reset
-------------

``trst_n`` resets the TAP and its ``tck`` registers asynchronously and is
released synchronously to ``tck``. Its minimum length is one ``tck``
period. A reset of the TAP alone clears run, so a memory test in progress
stops as if run = 0 had been written. Traffic on the header and verdict
ports is not affected.

8.3 Both Resets
---------------

The two resets may overlap in any way. After both have ended the engine is
idle, the diagram is not valid, run and done are 0, and every fail bit is 1.

9 Ordering
==========

The table gives the outcome wherever two requests can meet on one address
or resource.

=================================== ==========================================
Requests that meet                  Outcome
=================================== ==========================================
Configuration write and walker      Cannot meet: the barrier empties every
read on one bank                    partition first. If they did, the write
                                    would win the cycle and the read would
                                    wait.
Two walkers on one bank in one      A round-robin arbiter grants one. The
cycle                               other waits a cycle; the verdict does not
                                    change.
Header write and header read on     Cannot meet on one address: a walker's
one header copy                     header is written before its walk starts
                                    and its copy row is not rewritten until
                                    its record has entered the result queue.
                                    On different addresses both proceed.
Two finished walkers and the        The queue takes one record per cycle in
result queue                        round-robin order.
Two result queues and the verdict   The merge takes one record per cycle in
port                                round-robin order; the order is free.
Memory test and traffic             The test waits until the engine is empty;
                                    headers wait until the test is stopped.
Engine reset and a header transfer  A beat accepted at edges ``E`` and
                                    ``E+1`` is discarded. None is accepted
                                    at edges ``E+2`` to ``E+N+3``.
Engine reset and a configuration    A beat accepted at ``E`` or ``E+1``
write                               writes no node. One accepted earlier may
                                    have written nodes, and the diagram-valid
                                    bit is 0 after the reset.
Engine reset and a verdict transfer A record taken at edges ``E`` to ``E+3``
                                    is valid; later ones are discarded.
TAP reset and a test                The test stops; the run bit reads 0.
Engine reset and a run crossing     The core samples run afresh after reset.
=================================== ==========================================

10 Scan
=======

Scan is muxed-D with synchronous reset, in 16 chains. Each chain passes
through the top and all eight partitions, in partition order 0 to 7.
``scan_en`` = 1 shifts every chain one bit per cycle, from ``scan_in[i]``
towards ``scan_out[i]``. ``test_mode`` = 1 blocks the memory-test request
from the TAP, whose registers are not in any chain. A request held off this
way starts the test when ``test_mode`` returns to 0 with run still 1.
With ``test_mode`` = 1, ``scan_en`` = 1 also blocks every access to the 64
macros, so that a shift never writes a macro and a capture reads the
contents written before it.
With ``test_mode`` = 1 and ``scan_en`` = 0 the engine classifies headers as
in normal operation, and only the memory-test request is blocked. Every chain ends in a lockup latch, so ``scan_out`` changes after the
falling edge of the shift clock. With ``test_mode`` = 0 and ``scan_en`` = 0
the scan ports have no effect and ``scan_out`` is 0 in the RTL.
