diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-25 19:16:06.866210319 +0000
+++ b/tests/gen_cases.py	2026-12-25 19:16:17.782679543 +0000
@@ -13,7 +13,8 @@
 from model.frame import FrameParams, KIND_CIRCLE, KIND_LINE  # noqa: E402
 from model.tusker import (ADDR_CALIPER_BASE, ADDR_CONFIG, ADDR_FRAME, ADDR_ID,  # noqa: E402
                           ADDR_REF_X, ADDR_REF_Y, ADDR_STATUS, ADDR_THRESHOLD,
-                          ADDR_TUKEY_C, ADDR_TUKEY_RECIP, Engine, RunRecord)
+                          ADDR_TUKEY_C, ADDR_TUKEY_RECIP, Engine, REVISION, RunRecord,
+                          STATUS_CLEAR_REFUSED)
 
 OP_END = 0
 OP_RING_WRITE = 1
@@ -530,9 +531,14 @@
                 "bad commands and an invalid model")
     engine = case.engine
 
-    # Every step reads state that this case has set, so the case can follow any other.
-    case.note("identity")
+    # Every step reads state that this case has set, so the case can follow any other. The first
+    # STATUS write clears a refused-write flag that an earlier run may have left.
+    case.note("identity, revision and STATUS writes of bit 2 at 1 and at 0")
     case.read(ADDR_ID)
+    expect(case.write(ADDR_STATUS, STATUS_CLEAR_REFUSED) == 0, "STATUS write refused")
+    expect(case.read(ADDR_STATUS) == REVISION << 24, "STATUS is not the bare revision")
+    case.write(ADDR_STATUS, ~STATUS_CLEAR_REFUSED)
+    case.read(ADDR_STATUS)
 
     case.note("read/write registers: ones, a pattern and zero")
     for address in sorted(engine.registers):
@@ -540,14 +546,16 @@
             case.write(address, value)
             case.read(address)
 
-    case.note("read-only and unmapped addresses")
+    case.note("read-only and unmapped addresses, each refusal followed by a STATUS write")
     case.write(ADDR_ID, 0xFFFFFFFF)
-    case.read(ADDR_ID)
     case.write(ADDR_STATUS, 0xFFFFFFFF)
+    case.read(ADDR_ID)
     for address in (0x00A, 0x00F, 0x010, 0x0FF, ADDR_CALIPER_BASE + 2 * calipers,
                     ADDR_CALIPER_BASE + 2 * calipers + 1, 0x200, 0x3FF):
         case.write(address, 0x12345678)
+        case.write(ADDR_STATUS, 0x12345678)
         case.read(address)
+    case.read(ADDR_STATUS)
 
     case.note("every caliper entry written and read back")
     for index in range(calipers):
@@ -598,10 +606,14 @@
         case.run(0x73)
     case.read(ADDR_STATUS)
 
-    case.note("a valid model after the refusals")
+    case.note("a valid model after the refusals, and STATUS writes that keep every other bit")
     case.configure(KIND_CIRCLE, 1, 3)
     case.load([radial(20), radial(140), radial(260)])
-    case.read(ADDR_STATUS)
+    status = case.read(ADDR_STATUS)
+    for value in (0xFFFFFFFF, ~STATUS_CLEAR_REFUSED, 0):
+        case.write(ADDR_STATUS, value)
+        expect(case.read(ADDR_STATUS) == status, "STATUS write changed a bit")
+    expect(status & 0x3F02 == 0x1002, "STATUS writes not checked with model valid and a flag")
     case.run(0x74)
     case.read(ADDR_STATUS)
     case.write(ADDR_CALIPER_BASE, case.engine.entries[0][0])
