--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -149,8 +149,10 @@
 ------------
 
 A walk ends at a leaf with the leaf's verdict and rule. It ends with the
-error verdict 4'hF in the cases below. The rule then carries the cause in
-bits 11:10 and the address of the node that ended the walk in bits 9:0.
+verdict 4'hF in the cases below, and the rule then carries the cause in
+bits 11:10. Causes 0 to 2 are errors, with the address of the node that
+ended the walk in bits 9:0. Cause 3 is a leaf whose own verdict is 4'hF,
+with the leaf's own rule bits 9:0.
 
 ========================================== ===== ============================
 Case                                       Cause Rule bits 9:0
@@ -162,17 +164,24 @@
 that keeps the word rule
 The 1,024th node read is an inner node     1     address of that node
 that breaks the word rule
+A leaf of verdict 4'hF, the 1,024th node   3     the leaf's rule bits 9:0
+read included
 ========================================== ===== ============================
 
-Cause 3 is never given. Where the 1,024th node read also breaks the word
-rule, the word rule wins, because that node is malformed whatever path led
-to it. The bank lane that reads a node decides its cause from the node
-alone, and the walker's step count only decides whether an inner node ends
-the walk. Release 1.0 gives cause 0 in every error case, so its rule is the
-node's address alone.
-
-Verdict 4'hF from a leaf is returned as it stands, with the leaf's rule.
-The engine does not tell it apart from an error.
+A leaf of any other verdict returns its verdict and its rule bits 11:0 as
+they stand. A leaf of verdict 4'hF loses its own rule bits 11:10, which
+read 3 whatever the node holds, so a diagram compiler gives such a leaf
+its rule in bits 9:0. Where the 1,024th node read breaks the word rule,
+the word rule wins, because that node is malformed whatever path led to
+it. The bank lane that reads a node decides its cause from the node alone,
+and the walker's step count only decides whether an inner node ends the
+walk, so the 1,024th node read ends the walk at a leaf as at any other
+step.
+
+Release 2.1 added cause 3. In release 2.0 and release 1.1 a leaf of
+verdict 4'hF returns its rule bits 11:0 as they stand, and the engine does
+not tell it from an error. Release 1.0 gives cause 0 in every error case,
+so its rule is the node's address alone.
 
 4.4 Bank Order and Rate
 -----------------------
@@ -278,7 +287,7 @@
 =============== ========= ====================================================
 Instruction     Code      Data register
 =============== ========= ====================================================
-IDCODE          4'b0010   32 bits, 32'h3504_6001 by default
+IDCODE          4'b0010   32 bits, 32'h4504_6001 by default
 MBIST           4'b1000   66 bits, below
 BYPASS          4'b1111   1 bit; every unlisted code selects it too
 =============== ========= ====================================================
@@ -289,15 +298,16 @@
 =========== ====================== ========= =========================
 Bits        Field                  Default   Parameter
 =========== ====================== ========= =========================
-31:28       version                4'h3      ``IDCODE_VERSION``
+31:28       version                4'h4      ``IDCODE_VERSION``
 27:12       part number            16'h5046  ``IDCODE_PART``
 11:1        manufacturer identity  11'h000   ``IDCODE_MANUFACTURER``
 0           fixed                  1
 =========== ====================== ========= =========================
 
-The version is 4'h3 from release 2.0, whose layout takes the version
-from a metal-programmable revision field. It was 4'h2 in release 1.1,
-which added the error cause of section 4.3, and 4'h1 in release 1.0.
+The version is 4'h4 from release 2.1, which added cause 3 of section
+4.3 by a metal-only change that also rewired the revision field. It was
+4'h3 in release 2.0, whose layout takes the version from that field,
+4'h2 in release 1.1, which added the error cause, and 4'h1 in release 1.0.
 Chip integration sets the
 manufacturer identity to the chip maker's JEDEC code. The default 11'h000
 is a placeholder and not a JEDEC code.
