--- a/model/packets.py
+++ b/model/packets.py
@@ -48,13 +48,13 @@
 
 
 def id_register(parallel=8):
-    return 0x5046 << 16 | 2 << 8 | parallel
+    return 0x5046 << 16 | 3 << 8 | parallel
 
 
 def status_register(armed=False, complete=False, lane=0, busy=False, done=False,
-                    no_clean=False, pending=False, best=0, trial=0):
+                    no_clean=False, pending=False, results_current=False, best=0, trial=0):
     return (armed | complete << 1 | lane << 2 | busy << 5 | done << 6 | no_clean << 7
-            | pending << 8 | best << 16 | trial << 24)
+            | pending << 8 | results_current << 9 | best << 16 | trial << 24)
 
 
 def name_of(header):
--- a/tests/model/test_packets.py
+++ b/tests/model/test_packets.py
@@ -17,7 +17,12 @@
 
 
 def test_id_register():
-    assert packets.id_register(8) == 0x5046_0208
+    assert packets.id_register(8) == 0x5046_0308
+
+
+def test_status_register():
+    assert packets.status_register(done=True, results_current=True) == 0x0000_0240
+    assert packets.status_register(lane=7, pending=True, best=3, trial=9) == 0x0903_011C
 
 
 def test_header_checks():
