--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -30,6 +30,10 @@
 PASS_COUNT        = 0x0A
 INDEFINITE_CHAINS = 0x0B
 EXPONENT          = 0x10
+REVISION          = 0x1F
+
+# release 1.5, major in bits 15:8 and minor in bits 7:0
+RELEASE = 0x0105
 
 # address: (name, writable mask, reset value)
 CONFIG_REGISTERS = {
@@ -257,6 +261,8 @@
             return self.pass_count
         if address == INDEFINITE_CHAINS:
             return self.indefinite_chains
+        if address == REVISION:
+            return RELEASE
         if EXPONENT <= address < EXPONENT + CHAINS:
             state = self.chains[address - EXPONENT]
             if state is None:
--- a/tests/model/test_block.py
+++ b/tests/model/test_block.py
@@ -375,6 +375,22 @@
     assert block.status == dm.BAD_COMMAND
 
 
+def test_revision_is_read_only():
+    block = dm.Block()
+    assert read(block, dm.REVISION) == (0x0105, 0, 1, 1)
+    assert block.status == 0
+
+    block.beat(*dm.write_beat(dm.REVISION, 0xFFFFFFFF))
+    assert block.status == dm.BAD_COMMAND
+    assert read(block, dm.REVISION) == (0x0105, 0, 1, 1)
+    assert block.status == dm.BAD_COMMAND
+
+    for address in (dm.REVISION - 1, dm.REVISION + 1):
+        block.beat(*dm.write_beat(dm.STATUS, dm.BAD_COMMAND))
+        assert read(block, address) == (0, 0, 1, 1)
+        assert block.status == dm.BAD_COMMAND
+
+
 def negative_chain_5(inverse):
     """Chains 4 and 5, with chain 5 taking the branch at update 256."""
     block = block_with((dm.ENABLE, 0x30))
