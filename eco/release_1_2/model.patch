--- a/model/hoc_model.py
+++ b/model/hoc_model.py
@@ -224,6 +224,7 @@
 EARLY_SOF = 0x04
 DROPPED = 0x08
 COMMIT_APPLIED = 0x10
+FRAME_START = 0x20
 
 GAIN_STATE_RESET = 0x100000
 GAIN_RESET = 0x1000
@@ -471,10 +472,10 @@
             if value & 1:
                 self.commit_pending = True
         elif offset == 0x00C:
-            self.status &= ~value & 0x1F
-            self.status_maybe &= ~value & 0x1F
+            self.status &= ~value & 0x3F
+            self.status_maybe &= ~value & 0x3F
         elif offset == 0x010:
-            self.irq_enable = value & 0x1F
+            self.irq_enable = value & 0x3F
         elif offset == 0x014:
             self.underflow_low = 0
             self.underflow_high = 0
@@ -580,6 +581,7 @@
             self.curve_active = list(self.curve_shadow)
             self.commit_pending = False
             self.status |= COMMIT_APPLIED
+        self.status |= FRAME_START
         self.active_gain = self.pending_gain
         self.start_frame(early=False)
         self.state = "RUN"
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -395,7 +395,7 @@
         model.write(0x020, 4)
         model.write(0x008, 1)
         send(model, self.video[:2])
-        self.assertEqual(model.status, hoc.COMMIT_APPLIED)
+        self.assertEqual(model.status, hoc.COMMIT_APPLIED | hoc.FRAME_START)
         send(model, self.video)
         self.assertEqual(model.status & hoc.EARLY_SOF, hoc.EARLY_SOF)
         self.assertFalse(model.status & hoc.FRAME_DONE)
@@ -403,6 +403,33 @@
         self.assertTrue(model.status & hoc.FRAME_DONE)
         self.assertEqual(model.underflow_range(), (0, 0))
 
+    def test_frame_start_at_normal_boundaries_only(self):
+        full = 0xFFFFFFFF
+        model = hoc.HocModel(48)
+        model.write(0x010, full)
+        self.assertEqual(model.read(0x010), (0x3F, full))
+        model.write(0x020, 4)
+        model.write(0x008, 1)
+        send(model, self.video[:2])
+        self.assertEqual(model.status, hoc.COMMIT_APPLIED | hoc.FRAME_START)
+
+        # a driver written for 1.1 clears bits 4:0 only
+        model.write(0x00C, 0x1F)
+        self.assertEqual(model.read(0x00C), (hoc.FRAME_START, full))
+        model.write(0x00C, hoc.FRAME_START)
+        self.assertEqual(model.read(0x00C), (0, full))
+
+        # an early start sets EARLY_SOF only, the next normal boundary sets the bit again
+        send(model, self.video)
+        self.assertEqual(model.status, hoc.EARLY_SOF)
+        model.complete()
+        send(model, self.video[:1])
+        self.assertEqual(model.status, hoc.EARLY_SOF | hoc.FRAME_DONE | hoc.FRAME_START)
+
+        model.reset()
+        self.assertEqual(model.read(0x00C), (0, full))
+        self.assertEqual(model.read(0x010), (0, full))
+
     def test_reset_keeps_curve_storage(self):
         model = composed_model()
         model.reset()
@@ -556,7 +583,7 @@
         model.write(0x008, 1)
         send(model, self.frame(rng, 32, height=2) + self.frame(rng, 64, height=2))
         model.complete()
-        self.assertEqual(model.status, hoc.FRAME_DONE | hoc.COMMIT_APPLIED)
+        self.assertEqual(model.status, hoc.FRAME_DONE | hoc.COMMIT_APPLIED | hoc.FRAME_START)
         self.assertEqual([stats_entry(model, region) for region in range(128)], shown)
         self.assertEqual(model.banks, banks)
         self.assertEqual(model.read(0x01C), (0x0F, 0xFFFFFFFF))
@@ -764,7 +791,7 @@
         second = [line.split() for line in files["expect.hex"][267:]]
         self.assertEqual(sum(fields[4] == "1" for fields in second), 1024)
         after = program[program.index("SETTLE", at + 3) + 1:]
-        self.assertEqual(after[-6], "R 00c 00000019 fffffffd")
+        self.assertEqual(after[-6], "R 00c 00000039 fffffffd")
 
     def test_core_reset_near_start_is_refused(self):
         with self.assertRaises(hoc.ScenarioError):
@@ -794,7 +821,7 @@
         program = self.generate(scenario(steps))["program.txt"]
         at = program.index("WAITV %x" % (512 + 1))
         self.assertEqual(program[at + 1], "RANGE 014 %08x %08x" % (512 - gen_cases.READ_LAG + 1, 1024))
-        self.assertEqual(program[at + 2], "R 00c 00000012 fffffffe")
+        self.assertEqual(program[at + 2], "R 00c 00000032 fffffffe")
         self.assertEqual(program[at + 3:at + 5], ["FABRIC_RESET", "READ_FABRIC_RESET 01c 3"])
 
 
