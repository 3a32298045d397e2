--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -266,7 +266,7 @@
 =============== ========= ====================================================
 Instruction     Code      Data register
 =============== ========= ====================================================
-IDCODE          4'b0010   32 bits, 32'h3504_6001 by default
+IDCODE          4'b0010   32 bits, 32'h4504_6001 by default
 MBIST           4'b1000   66 bits: run (bit 0), done (bit 1), fail[63:0]
                           (bits 65:2), with fail[8p + m] for macro m of
                           partition p
@@ -279,14 +279,14 @@
 =========== ====================== ========= ===========================
 Bits        Field                  Default   Parameter
 =========== ====================== ========= ===========================
-31:28       version                4'h3      ``IDCODE_VERSION``
+31:28       version                4'h4      ``IDCODE_VERSION``
 27:12       part number            16'h5046  ``IDCODE_PART``
 11:1        manufacturer identity  11'h000   ``IDCODE_MANUFACTURER``
 0           fixed                  1
 =========== ====================== ========= ===========================
 
-The version is 4'h3 from release 2.0, 4'h2 in release 1.1 and 4'h1 in
-release 1.0 (sections 12 and 13). Chip integration sets
+The version is 4'h4 from release 2.1, 4'h3 in release 2.0, 4'h2 in
+release 1.1 and 4'h1 in release 1.0 (sections 12 to 14). Chip integration sets
 ``IDCODE_MANUFACTURER`` to the chip maker's identity code before the
 engine is built for the chip. The default 11'h000 is a placeholder and not
 a manufacturer's code.
@@ -299,7 +299,9 @@
 on M1 to M3. A metal revision moves the version by cutting a changed bit's
 net from its tie cell and wiring it to the other cell of the pair, with no
 gate added and the base layers unchanged. Release 2.0 wires 4'h3: bits 0
-and 1 to their tie-high cells, bits 2 and 3 to their tie-low cells. Such a
+and 1 to their tie-high cells, bits 2 and 3 to their tie-low cells.
+Release 2.1 wires 4'h4: bit 2 to its tie-high cell, bits 0, 1 and 3 to
+their tie-low cells. Such a
 change comes with the RTL's new ``IDCODE_VERSION``, so that the sign-off
 equivalence check proves the new layout, and the hand-off views are
 written again (Stirling-PFE Specification, section 15.5).
@@ -649,8 +651,9 @@
 Specification, section 15): 13 clusters of 16 cells in each partition and
 16 at the top, 1,920 spare cells in the engine, each cluster fourteen gates
 and two tie-low cells, with their inputs tied low on M1 to M3 and their
-outputs open. Their names begin with ``spare_c``. They carry no function,
-hold no flip-flop and are not on the scan chains, and their leakage counts
+outputs open. Their names begin with ``spare_c``. In release 2.0 they
+carry no function, and release 2.1 uses 16 of each partition's (section
+14). They hold no flip-flop and are not on the scan chains, and their leakage counts
 in the power figures. A metal-only change on release 2.0 is made by the
 block owner as an ECO with its own sign-off; chip integration then takes
 the new views of the level or levels that it touched.
@@ -693,7 +696,51 @@
 extracted as sign-off extracts them) and the reference register's arrival
 in the stand-alone constraints.
 
-14 References
+14 Release 2.1
+==============
+
+Release 2.1 gives a leaf of verdict 4'hF cause 3 in rule bits 11:10, with
+the leaf's own rule bits 9:0, so that software tells such a leaf from an
+error (Stirling-PFE Interface Specification, section 4.3). The IDCODE
+version is 4'h4 (IDCODE 32'h4504_6001, section 6). Errors and leaves of
+every other verdict are unchanged, and so are pins, pin layers, outline,
+clocks, modes, port budgets, the stand-alone constraints, the scan chain
+order and the memory test.
+
+The change is a metal-only ECO on the release 2.0 layouts: every cell,
+fill and decap cell stands where release 2.0 placed it, at its size. Each
+partition uses four spare gates in each lane (a NOR3, a NOR2 and two
+AO21), and the top moves three bits of the revision field to the other
+cell of their pair. The partition's change redraws its metal and via
+masks M1 to M6 and V1 to V5, and the top's own wiring only M1 to M3 with
+V1 and V2, so the engine's masks above M6 stay those of release 2.0
+(Stirling-PFE Specification, section 16). Chip integration takes the new
+GDS, netlists, parasitics and timing views of both levels.
+
+The figures of release 2.1 are listed below against those of release 2.0.
+
+================================= ==================== ====================
+Figure                            Release 2.1, R11     Release 2.0, R10
+================================= ==================== ====================
+Setup slack at SS, partition      +158.9 ps            +158.9 ps
+Hold slack at FF, partition       +12.8 ps             +13.1 ps
+Setup slack at SS, engine         +89.2 ps             +89.2 ps
+Hold slack at FF, engine          +9.7 ps              +9.7 ps
+Insertion delay at SS (flat)      585.7 ps             585.7 ps
+Skew, engine-wide (flat)          72.2 ps              72.2 ps
+Port registers (flat)             569.7 to 585.7 ps    569.7 to 585.7 ps
+Static drop, partition and top    0.171%, 1.65%        0.171%, 1.65%
+Power at the workload             183.3 mW, estimate   183.2 mW, estimate
+Spare gates in use, partition     16 of 182            none
+Nets rerouted, partition and top  52 and 3             --
+IDCODE                            32'h4504_6001        32'h3504_6001
+================================= ==================== ====================
+
+The rule bits' inputs arrive 52 to 85 ps later at SS than in release 2.0
+and keep at least +642.9 ps of setup slack, and the clock tree, the port
+registers and every path outside the lanes' rule bits are as released.
+
+15 References
 ==============
 
 1. IEEE Standard for Test Access Port and Boundary-Scan Architecture,
