Release 1.1 reference model: STATUS bit 2, DONE (W1C).

The register model gains DONE. result_transferred() sets it, a STATUS write
with a 1 in bit 2 under wstrb[0] clears it, and a core reset clears it, while
an AXI reset leaves it. The tests cover the set, the clears that must and must
not act, and both resets. No generated case changes.

--- a/model/mxu.py
+++ b/model/mxu.py
@@ -287,6 +287,7 @@
 
 STATUS_NONFINITE = 1 << 0
 STATUS_CHAIN_DROP = 1 << 1
+STATUS_DONE = 1 << 2
 STATUS_BANK0_IN_USE = 1 << 4
 STATUS_BANK1_IN_USE = 1 << 5
 STATUS_BUSY = 1 << 9
@@ -320,6 +321,7 @@
         self.bank = 0
         self.nonfinite = False
         self.chain_drop = False
+        self.done = False
         self.bank_in_use = [False] * BANKS
         self.busy = False
 
@@ -330,6 +332,7 @@
     def core_reset(self):
         self.nonfinite = False
         self.chain_drop = False
+        self.done = False
         self.bank_in_use = [False] * BANKS
         self.busy = False
 
@@ -339,6 +342,8 @@
             value |= STATUS_NONFINITE
         if self.chain_drop:
             value |= STATUS_CHAIN_DROP
+        if self.done:
+            value |= STATUS_DONE
         if self.bank_in_use[0]:
             value |= STATUS_BANK0_IN_USE
         if self.bank_in_use[1]:
@@ -347,6 +352,9 @@
             value |= STATUS_BUSY
         return value
 
+    def result_transferred(self):
+        self.done = True
+
     def read(self, offset):
         if offset == TOKEN_LEN:
             return self.token_len, OKAY
@@ -372,5 +380,7 @@
                 self.nonfinite = False
             if clear & STATUS_CHAIN_DROP:
                 self.chain_drop = False
+            if clear & STATUS_DONE:
+                self.done = False
             return OKAY
         return SLVERR
--- a/model/tests/test_chain_registers.py
+++ b/model/tests/test_chain_registers.py
@@ -9,6 +9,7 @@
     STATUS_BANK1_IN_USE,
     STATUS_BUSY,
     STATUS_CHAIN_DROP,
+    STATUS_DONE,
     STATUS_NONFINITE,
     Bank,
     ChainBeat,
@@ -170,6 +171,23 @@
     assert registers.read(0x08) == (STATUS_BANK1_IN_USE | STATUS_BUSY, OKAY)
 
 
+def test_done_set_by_a_result_and_cleared_apart():
+    registers = Registers()
+    registers.result_transferred()
+    registers.nonfinite = True
+    assert registers.read(0x08) == (STATUS_DONE | STATUS_NONFINITE, OKAY)
+    assert registers.write(0x08, STATUS_DONE, strobes=0b1110) == OKAY
+    assert registers.write(0x08, ~STATUS_DONE & 0xFFFFFFFF) == OKAY
+    assert registers.write(0x00, STATUS_DONE) == SLVERR
+    assert registers.write(0x09, STATUS_DONE) == SLVERR
+    assert registers.read(0x08) == (STATUS_DONE, OKAY)
+    assert registers.write(0x08, STATUS_DONE, strobes=0b0001) == OKAY
+    assert registers.read(0x08) == (0, OKAY)
+    registers.result_transferred()
+    registers.result_transferred()
+    assert registers.read(0x08) == (STATUS_DONE, OKAY)
+
+
 @pytest.mark.parametrize("offset", [0x01, 0x02, 0x05, 0x0C, 0x10, 0x80, 0xFC])
 def test_other_offsets_answer_slverr(offset):
     registers = Registers()
@@ -184,6 +202,7 @@
     registers.write(0x04, 1)
     registers.nonfinite = True
     registers.chain_drop = True
+    registers.result_transferred()
 
     registers.core_reset()
     assert registers.read(0x08) == (0, OKAY)
@@ -191,7 +210,8 @@
     assert registers.read(0x04) == (1, OKAY)
 
     registers.nonfinite = True
+    registers.result_transferred()
     registers.axi_reset()
     assert registers.read(0x00) == (1024, OKAY)
     assert registers.read(0x04) == (0, OKAY)
-    assert registers.read(0x08) == (STATUS_NONFINITE, OKAY)
+    assert registers.read(0x08) == (STATUS_NONFINITE | STATUS_DONE, OKAY)
