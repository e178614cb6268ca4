diff --git a/model/rxfec_model.py b/model/rxfec_model.py
index 2858903..3fca5da 100644
--- a/model/rxfec_model.py
+++ b/model/rxfec_model.py
@@ -13,7 +13,7 @@ import codes as code_tables
 LLR_LIMIT = 31
 MESSAGE_LIMIT = 7
 
-ID_VALUE = 0x52F0
+ID_VALUE = 0x52F1
 REGISTER_ID = 0x0000
 REGISTER_CODE = 0x0001
 REGISTER_REPEAT = 0x0002
@@ -23,6 +23,7 @@ REGISTER_FAILS = 0x0005
 REGISTER_DROPS = 0x0006
 REGISTER_LAST = 0x0007
 BAT_BASE = 0x1000
+COUNTER_LIMIT = 0xFFFF
 BAT_WORDS = 512
 
 # Cycle model of the block flow, in core_clk cycles
@@ -473,6 +474,10 @@ class Receiver:
             self.bat[word][half] = value
         elif address in WRITE_MASKS:
             self.registers[address] = value & WRITE_MASKS[address]
+        elif address == REGISTER_FAILS:
+            self.fails = 0
+        elif address == REGISTER_DROPS:
+            self.drops = 0
         return self.read(address)
 
     def loading(self, index):
@@ -487,7 +492,7 @@ class Receiver:
 
     def carrier(self, i, q, snr, index, first=False):
         if first and self.block is not None:
-            self.drops = (self.drops + 1) & 0xFFFF
+            self.drops = min(self.drops + 1, COUNTER_LIMIT)
             self.block = None
         completed = []
         for llr in demap_carrier(i, q, snr, self.loading(index)):
@@ -528,14 +533,17 @@ class Receiver:
     def finish_block(self, block):
         code = block["code"]
         result = decode(code.index, block["sums"], block["limit"], block["early_stop"])
-        self.blocks = (self.blocks + 1) & 0xFFFF
-        if not result.passed:
-            self.fails = (self.fails + 1) & 0xFFFF
-        self.last = result.status
+        self.count_block(result.passed, result.status)
         output = (output_words(result.info_bits), result.status)
         self.outputs.append(output)
         return output
 
+    def count_block(self, passed, status):
+        self.blocks = (self.blocks + 1) & 0xFFFF
+        if not passed:
+            self.fails = min(self.fails + 1, COUNTER_LIMIT)
+        self.last = status
+
     def take_outputs(self):
         outputs = self.outputs
         self.outputs = []
diff --git a/model/test_model.py b/model/test_model.py
index c5e65a7..6f2f02d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -277,13 +277,13 @@ def send_block(receiver, code_id, info, first=True, repeat=1, loading=2, snr=40)
 def test_receiver_registers():
     print("receiver: register reset values, masks and BAT halves")
     receiver = model.Receiver()
-    expected = {0x0000: 0x52F0, 0x0001: 0x0001, 0x0002: 0x0001, 0x0003: 0x0018,
+    expected = {0x0000: 0x52F1, 0x0001: 0x0001, 0x0002: 0x0001, 0x0003: 0x0018,
                 0x0004: 0, 0x0005: 0, 0x0006: 0, 0x0007: 0, 0x0008: 0, 0x2000: 0}
     for address, value in expected.items():
         assert receiver.read(address) == value
     assert receiver.write(0x0001, 0xFFFF) == 0x000F
     assert receiver.write(0x0003, 0xFFFF) == 0x001F
-    assert receiver.write(0x0000, 0x1234) == 0x52F0
+    assert receiver.write(0x0000, 0x1234) == 0x52F1
     assert receiver.write(0x1005, 0xBEEF) == 0xBEEF and receiver.read(0x1005) == 0xBEEF
     receiver.write(0x1004, 0x4321)
     assert [receiver.loading(16 + nibble) for nibble in range(8)] == [1, 2, 3, 4, 0xF, 0xE, 0xE, 0xB]
@@ -344,6 +344,29 @@ def test_receiver_blocks():
     say("core reset clears the counters and keeps the BAT")
 
 
+def test_receiver_counters():
+    print("receiver: FAILS and DROPS stop at 65,535 and clear on a write, BLOCKS wraps")
+    receiver = receiver_with_table(1)
+    for _ in range(65540):
+        receiver.count_block(False, 0x01)
+    assert receiver.read(0x0005) == 0xFFFF and receiver.read(0x0004) == 4
+    say("65,540 failed blocks: FAILS 0xffff, BLOCKS 4")
+    assert receiver.write(0x0005, 0x8000) == 0 and receiver.read(0x0004) == 4
+    receiver.count_block(False, 0x01)
+    receiver.count_block(True, 0x81)
+    assert receiver.read(0x0005) == 1 and receiver.read(0x0004) == 6 and receiver.read(0x0007) == 0x81
+    say("a write of 0x8000 clears FAILS and leaves BLOCKS, and one more failed block reads 1")
+
+    # every first carrier after the first drops the block that the one before it started
+    for number in range(65540):
+        receiver.carrier(1024, 0, 40, number % 4096, first=True)
+    assert receiver.read(0x0006) == 0xFFFF
+    assert receiver.write(0x0006, 0x0000) == 0 and receiver.read(0x0006) == 0
+    receiver.carrier(1024, 0, 40, 0, first=True)
+    assert receiver.read(0x0006) == 1
+    say("65,539 drops: DROPS 0xffff; a write of 0 clears it, and the next drop reads 1")
+
+
 def test_writer_rate():
     print("LLR writer: copy-0 rate with the lane placement")
     for code in code_tables.codes():
