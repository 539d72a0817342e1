diff -ruN a/model/launeddas_wbd_model.py b/model/launeddas_wbd_model.py
--- a/model/launeddas_wbd_model.py
+++ b/model/launeddas_wbd_model.py
@@ -321,6 +321,31 @@
                   marker_errors=marker_errors)
 
 
+# RING REGISTERS
+
+IDENT_CODE = 0x4C
+REVISION = 1
+STATUS_RESET = 0x0100
+TABLE_LANDED = 1 << 5
+TABLE_DISCARDED = 1 << 9
+TABLE_ABORTED = 1 << 10
+STICKY_BITS = 0xff20
+
+
+def ident(modes):
+    return IDENT_CODE << 8 | REVISION << 4 | modes
+
+
+# Sticky bits after one clk_ring edge. An event in the edge of a clearing write leaves its bit set.
+def sticky_next(status, events, clear):
+    return (status & ~(clear & STICKY_BITS)) | (events & STICKY_BITS)
+
+
+# Bit set as TABLE_BUSY falls after a table write that the core decided
+def table_outcome(discarded):
+    return TABLE_DISCARDED if discarded else TABLE_LANDED
+
+
 # CASE FILES
 
 INFO_DIGITS = 8
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -316,6 +316,31 @@
     assert model.run(clip_tables(), [(1, clip_config())], stream, MODES).kick_clips == []
 
 
+# RING REGISTERS
+
+@pytest.mark.parametrize("modes", ALL_MODES)
+def test_ident(modes):
+    assert model.ident(modes) == 0x4C10 | modes
+
+
+def test_table_outcome():
+    assert model.table_outcome(discarded=False) == model.TABLE_LANDED == 0x0020
+    assert model.table_outcome(discarded=True) == model.TABLE_DISCARDED == 0x0200
+
+
+def test_table_landed_sticky():
+    status = model.sticky_next(model.STATUS_RESET, model.table_outcome(discarded=False), 0)
+    assert status == 0x0120
+
+    # a clearing write in the edge of a new event leaves the bit set
+    assert model.sticky_next(status, model.TABLE_LANDED, model.TABLE_LANDED) == 0x0120
+
+    # bit 5 at 0 keeps TABLE_LANDED, bit 5 at 1 clears it, and live bits ignore the write
+    assert model.sticky_next(status, 0, 0xffdf) == 0x0020
+    assert model.sticky_next(status, 0, 0x003f) == 0x0100
+    assert model.sticky_next(status | model.TABLE_ABORTED, 0, 0x0420) == 0x0100
+
+
 # CASE FILES
 
 def test_cases_regenerate_identically(tmp_path):
