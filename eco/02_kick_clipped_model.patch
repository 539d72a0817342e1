diff -ruN a/model/launeddas_wbd_model.py b/model/launeddas_wbd_model.py
--- a/model/launeddas_wbd_model.py
+++ b/model/launeddas_wbd_model.py
@@ -153,15 +153,24 @@
     return filtered, gained
 
 
-def resynthesize(gained, tables, basis_set, shift, modes):
-    kicks = []
+def rounded_kicks(gained, tables, basis_set, shift, modes):
+    sums = []
     for slice_index in range(SLICES):
         total = 0
         for mode in range(modes):
             basis_real, basis_imag = tables.coefficient(RESYNTHESIS, basis_set, slice_index, mode)
             total += gained[mode][0] * basis_real - gained[mode][1] * basis_imag
-        kicks.append(saturate(round_half_up(total, shift), 14))
-    return kicks
+        sums.append(round_half_up(total, shift))
+    return sums
+
+
+def resynthesize(gained, tables, basis_set, shift, modes):
+    return [saturate(total, 14) for total in rounded_kicks(gained, tables, basis_set, shift, modes)]
+
+
+# KICK_CLIPPED marks a rounded sum that the 14-bit kick can't hold
+def clipped_slices(sums):
+    return [slice_index for slice_index, total in enumerate(sums) if total != saturate(total, 14)]
 
 
 # SLOT FRAMING
@@ -191,6 +200,7 @@
     filtered: list = None
     gained: list = None
     kicks: list = None
+    clipped: list = dataclasses.field(default_factory=list)
 
     @property
     def kicked(self):
@@ -218,7 +228,9 @@
             filtered, gained = filter_mode(config.taps[mode], operands, config.gains[mode])
             bucket.filtered.append(filtered)
             bucket.gained.append(gained)
-        bucket.kicks = resynthesize(bucket.gained, tables, bucket.basis_set, config.resyn_shift, modes)
+        sums = rounded_kicks(bucket.gained, tables, bucket.basis_set, config.resyn_shift, modes)
+        bucket.kicks = [saturate(total, 14) for total in sums]
+        bucket.clipped = clipped_slices(sums)
 
     history[(bucket.turn, bucket.slot)] = bucket.amplitudes
 
@@ -237,6 +249,15 @@
     def framing_errors(self):
         return [bucket.start for bucket in self.buckets if bucket.framing == BROKEN]
 
+    # output cycles that present a clipped kick slice
+    @property
+    def kick_clips(self):
+        cycles = []
+        for bucket in self.buckets:
+            if bucket.kicked:
+                cycles += [bucket.start + LATENCY + slice_index for slice_index in bucket.clipped]
+        return [cycle for cycle in cycles if cycle < len(self.outputs)]
+
 
 def run(tables, configs, stream, modes):
     if not MIN_MODES <= modes <= MAX_MODES:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -377,8 +377,9 @@
     broken = len(result.framing_errors)
     rails = " ".join(f"{stage}={count}" for stage, count in rail_counts(result).items())
     errors = len(result.marker_errors)
+    clipped = len(result.kick_clips)
     return (f"{name:9s} modes={result.modes} cycles={len(result.outputs):5d} bytes={size:6d} "
-            f"kicked={kicked:3d} broken={broken:2d} marker_errors={errors} at_rail: {rails}")
+            f"kicked={kicked:3d} broken={broken:2d} marker_errors={errors} clipped={clipped:3d} at_rail: {rails}")
 
 
 def generate(output, modes=DEFAULT_MODES):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -246,6 +246,76 @@
     assert not any(kick.valid for kick in result.outputs)
 
 
+# KICK_CLIPPED
+
+CLIP_SLICE = 14
+
+
+# a0 = 16 d0 + d1 and a1 = 16 d2 + d3, halved by tap 0 and passed by the gain, so that K14 = 4 g0 + g1 and K15 = 4 g1
+def clip_tables():
+    entries = basis(0, 0, {0: (16, 0, 0, 0), 1: (1, 0, 0, 0), 2: (0, 0, 16, 0), 3: (0, 0, 1, 0)})
+    entries += basis(1, 0, {})
+    entries += basis(2, 0, {CLIP_SLICE: (4, 0, 1, 0), CLIP_SLICE + 1: (0, 0, 4, 0)})
+    return model.Tables(entries + basis(3, 0, {}))
+
+
+def clip_config():
+    config = model.Config(proj_shift=0, resyn_shift=3)
+    for mode in range(2):
+        config.taps[mode][0] = (1024, 0)
+        config.gains[mode] = 256
+    return config
+
+
+# rounded sum, its 14-bit kick, and the first four slices of the bunch that gives it
+CLIP_BOUNDARIES = [
+    (8191, 8191, [2047, 14, 0, -2]),
+    (8192, 8191, [2047, 14, 0, 0]),
+    (-8192, -8192, [-2048, 0, 0, -8]),
+    (-8193, -8192, [-2048, 0, 0, -10]),
+]
+
+
+@pytest.mark.parametrize("rounded, kick, head", CLIP_BOUNDARIES)
+def test_clip_boundaries(rounded, kick, head):
+    stream = filled(head + [0] * 12, marker=True) + empty() * 4
+    result = model.run(clip_tables(), [(0, clip_config())], stream, MODES)
+    bucket = result.buckets[0]
+
+    # g0 = a0 / 2 rounded half up, K14 = 4 g0 + g1 lands at 65532 +- 8, and round(K14, 3) is the boundary
+    sums = model.rounded_kicks(bucket.gained, clip_tables(), 0, 3, MODES)
+    assert sums[CLIP_SLICE] == rounded
+    assert result.outputs[33 + CLIP_SLICE] == model.KickCycle(0, 0, 1, kick)
+    clipped = abs(rounded + 0.5) > 8192
+    assert bucket.clipped == ([CLIP_SLICE] if clipped else [])
+    assert result.kick_clips == ([33 + CLIP_SLICE] if clipped else [])
+
+
+def test_clip_later_slice():
+    stream = filled([0, 0, 2047, 14] + [0] * 12, marker=True) + empty() * 4
+    result = model.run(clip_tables(), [(0, clip_config())], stream, MODES)
+    assert result.outputs[33 + CLIP_SLICE].data == 2048
+    assert result.outputs[34 + CLIP_SLICE].data == 8191
+    assert result.kick_clips == [34 + CLIP_SLICE]
+
+
+def test_clip_needs_a_kicked_bucket():
+    head = [2047, 14, 0, 0] + [0] * 12
+    broken = [model.SliceCycle(0, int(index == 0), int(index < 10), 0, head[index]) for index in range(model.SLICES)]
+    unaligned = [cycle._replace(valid=1) for cycle in empty()]
+    unaligned[0] = unaligned[0]._replace(bunch_start=1)
+    stream = unaligned + filled(head, marker=True) + [cycle._replace(data=head[index]) for index, cycle in enumerate(empty())]
+    stream += broken + filled(head) + empty() * 4
+    result = model.run(clip_tables(), [(0, clip_config())], stream, MODES)
+
+    # the bunch ahead of the marker, the empty slot and the broken slot all carry the clipping bunch's data
+    assert [bucket.framing for bucket in result.buckets] == [model.FILLED, model.EMPTY, model.BROKEN, model.FILLED] + [model.EMPTY] * 4
+    assert result.kick_clips == [16 + 33 + CLIP_SLICE, 64 + 33 + CLIP_SLICE]
+
+    # without a configuration nothing is kicked, so nothing is clipped
+    assert model.run(clip_tables(), [(1, clip_config())], stream, MODES).kick_clips == []
+
+
 # CASE FILES
 
 def test_cases_regenerate_identically(tmp_path):
@@ -275,12 +345,14 @@
 
     workload = results["workload"]
     assert all(bucket.kicked for bucket in workload.buckets if bucket.turn < 8)
+    assert workload.kick_clips == []
 
     # largest complex product and every stage at its rail
     framing = results["framing"]
     assert any(bucket.kicked and bucket.amplitudes[0] == (-32768, -32768)
                and bucket.config.taps[0][0] == (-2048, -2048) for bucket in framing.buckets)
     assert all(make_cases.rail_counts(framing).values())
+    assert framing.kick_clips
 
 
 def test_case_with_unused_mode_set(tmp_path):
