diff -ruN a/model/test_tusker.py b/model/test_tusker.py
--- a/model/test_tusker.py	2026-12-25 19:15:51.965178094 +0000
+++ b/model/test_tusker.py	2026-12-25 19:16:03.507450327 +0000
@@ -3,7 +3,7 @@
 from model.caliper import Caliper, POLARITY_RISING
 from model.frame import FrameParams
 from model.tusker import (ADDR_CALIPER_BASE, ADDR_CONFIG, ADDR_ID, ADDR_STATUS, ADDR_TUKEY_C,
-                          Engine, STATUS_BUSY, STATUS_OK, STATUS_REFUSED)
+                          Engine, REVISION, STATUS_BUSY, STATUS_OK, STATUS_REFUSED)
 
 
 def legal_words(length: int = 64) -> tuple[int, int]:
@@ -17,7 +17,15 @@
     def test_identity_and_read_only(self):
         self.assertEqual(self.engine.read(ADDR_ID), (0x7C6E0010, STATUS_OK))
         self.assertEqual(self.engine.write(ADDR_ID, 1), STATUS_REFUSED)
-        self.assertEqual(self.engine.write(ADDR_STATUS, 1), STATUS_REFUSED)
+        self.assertEqual(self.engine.write(ADDR_ID, 0), STATUS_REFUSED)
+        self.assertEqual(self.engine.read(ADDR_ID), (0x7C6E0010, STATUS_OK))
+
+    def test_revision(self):
+        self.assertEqual(REVISION, 0x12)
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12000000, STATUS_OK))
+        self.assertEqual(self.engine.write(ADDR_STATUS, 0xFFFFFFFF), STATUS_OK)
+        self.assertEqual(self.engine.write(ADDR_STATUS, 0), STATUS_OK)
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12000000, STATUS_OK))
 
     def test_masks(self):
         self.engine.write(ADDR_CONFIG, 0xFFFFFFFF)
@@ -57,6 +65,35 @@
         self.assertEqual(self.engine.write(0x3FF, 1), STATUS_BUSY)
         self.assertEqual(self.engine.read(ADDR_STATUS)[0] & 5, 5)
 
+    def test_refused_write_clear(self):
+        word0, word1 = legal_words()
+        self.engine.write(ADDR_CONFIG, 1 << 8)
+        self.engine.write(ADDR_CALIPER_BASE, word0)
+        self.engine.write(ADDR_CALIPER_BASE + 1, word1)
+        self.engine.last_flags = 0x2D
+
+        # a STATUS write while busy is refused and sets the flag, whatever its bit 2
+        self.engine.busy = True
+        self.assertEqual(self.engine.write(ADDR_STATUS, 1 << 2), STATUS_BUSY)
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12002D07, STATUS_OK))
+        self.engine.busy = False
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12002D06, STATUS_OK))
+
+        # bit 2 at 0 changes nothing, bit 2 at 1 clears the flag and only the flag
+        self.assertEqual(self.engine.write(ADDR_STATUS, 0xFFFFFFFB), STATUS_OK)
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12002D06, STATUS_OK))
+        self.assertEqual(self.engine.write(ADDR_STATUS, 1 << 2), STATUS_OK)
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12002D02, STATUS_OK))
+        self.assertEqual(self.engine.write(ADDR_STATUS, 0xFFFFFFFF), STATUS_OK)
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12002D02, STATUS_OK))
+        self.assertEqual(self.engine.read(ADDR_CONFIG), (1 << 8, STATUS_OK))
+
+    def test_reset_clears_refused(self):
+        self.engine.busy = True
+        self.engine.write(ADDR_TUKEY_C, 1)
+        self.engine.reset()
+        self.assertEqual(self.engine.read(ADDR_STATUS), (0x12000000, STATUS_OK))
+
 
 class Commands(unittest.TestCase):
     def setUp(self):
@@ -67,7 +104,7 @@
         record = self.engine.command(0x2000_00AB)
         self.assertEqual(record.words, [0xF0AB_0020])
         self.assertEqual(record.tile_requests, [])
-        self.assertEqual(self.engine.read(ADDR_STATUS)[0] >> 8, 0x20)
+        self.assertEqual(self.engine.read(ADDR_STATUS)[0] >> 8 & 0x3F, 0x20)
 
     def test_model_invalid(self):
         self.assertEqual(self.engine.command(0x1000_0007).words, [0xF007_0010])
diff -ruN a/model/tusker.py b/model/tusker.py
--- a/model/tusker.py	2026-12-25 19:15:51.965208651 +0000
+++ b/model/tusker.py	2026-12-25 19:15:54.238246321 +0000
@@ -17,6 +17,8 @@
 ADDR_CALIPER_BASE = 0x100
 
 ID_BASE = 0x7C6E0000
+REVISION = 0x12
+STATUS_CLEAR_REFUSED = 1 << 2
 
 CONFIG_REGISTERS = {
     ADDR_CONFIG: ("config", 0x00003F31),
@@ -137,6 +139,11 @@
             self.refused_sticky = True
             return STATUS_BUSY
 
+        if address == ADDR_STATUS:
+            if data & STATUS_CLEAR_REFUSED:
+                self.refused_sticky = False
+            return STATUS_OK
+
         if address in self.registers:
             self.values[address] = data & self.registers[address][1]
             return STATUS_OK
@@ -161,7 +168,7 @@
             return ID_BASE + self.calipers, STATUS_OK
         if address == ADDR_STATUS:
             value = (int(self.busy) | int(self.model_valid()) << 1
-                     | int(self.refused_sticky) << 2 | self.last_flags << 8)
+                     | int(self.refused_sticky) << 2 | self.last_flags << 8 | REVISION << 24)
             return value, STATUS_OK
         if address in self.registers:
             return self.values[address], STATUS_OK
