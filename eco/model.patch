--- a/model/ffc_model.py
+++ b/model/ffc_model.py
@@ -266,3 +266,15 @@
     if trace is not None:
         trace.extend(zip(received, emitted))
     return output
+
+
+# FIELDS CUT BY AN ERROR
+
+def cut_field(rows, threshold_h, threshold_v, lines_sent, stages=3):
+    """Output rows of a field that an error ended after lines_sent lines on the bus.
+
+    The lines sent are the first lines of the undisturbed field. In the last of them, the
+    stripe of a lane that failed while it was on the bus may differ, because its rows below
+    were lost. The caller leaves that stripe of that line out of the comparison.
+    """
+    return process_field(rows, threshold_h, threshold_v, stages)[:lines_sent]
