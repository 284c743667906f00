--- a/model/egr_model.py
+++ b/model/egr_model.py
@@ -51,6 +51,9 @@
 
 END_COUNTER = {"express": END_EXPRESS, "hold": END_HOLD, "underrun": END_UNDERRUN}
 
+# class of each priority after reset, with background (1) below best effort (0)
+RESET_CLASS_MAP = (1, 0, 2, 3, 4, 5, 6, 7)
+
 # one byte time on the wire as (txd, tx_en, tx_er)
 IDLE = (0x00, 0, 0)
 
@@ -196,7 +199,7 @@
     def __init__(self, control=None, class_map=None, express_map=0, traffic_classes=8):
         self.control = control or PortControl()
         self.traffic_classes = traffic_classes
-        self.class_map = list(class_map if class_map is not None else range(8))
+        self.class_map = list(class_map if class_map is not None else RESET_CLASS_MAP)
         self.express_map = express_map
         self.time = 0
         self.wire = []
--- a/tests/model/test_counters.py
+++ b/tests/model/test_counters.py
@@ -20,13 +20,22 @@
         ("smd_c", "long", "fcs"), ("smd_s", "slow", "express"), ("respond", "", None),
         ("smd_c", "slow", "underrun"), ("sfd", "dry", "abort"), ("smd_c", "slow", "fcs")]
     expected = {
-        0: 1, 3: 1, 7: 1, 8: 1000, 11: 1000, 15: 60,
+        1: 1, 3: 1, 7: 1, 9: 1000, 11: 1000, 15: 60,
         16: 4, 17: 1, 18: 2, 19: 4, 20: 2, 21: 1, 22: 1, 23: 1, 25: 1, 28: 1, 29: 1, 30: 1,
     }
     assert port.counters == [None if index == READ_MISSES else expected.get(index, 0) for index in range(32)]
     assert receive(port).error_codes() == ["abort"]
 
 
+def test_reset_class_map_sends_best_effort_first():
+    port = Port(PortControl())
+    port.add_frame(Frame(frame_data(60, 1), priority=1, name="background"))
+    port.add_frame(Frame(frame_data(60, 2), priority=0, name="best effort"))
+    port.run_until_idle()
+    assert [record.name for record in port.packets] == ["best effort", "background"]
+    assert port.counters[0] == 1 and port.counters[1] == 1
+
+
 def test_hold_ignored_without_preemption():
     port = Port(PortControl(preempt=False))
     port.add_frame(Frame(frame_data(1000, 1), name="frame"))
