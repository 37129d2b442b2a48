diff -ruN a/model/fdb_model.py b/model/fdb_model.py
--- a/model/fdb_model.py
+++ b/model/fdb_model.py
@@ -299,6 +299,7 @@
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.sequence = 0
         self.entry_count = 0
+        self.way_counts = [0] * WAYS
         self.learn_enable = 1
         self.inject = 0
         self.pointer = 0
@@ -366,7 +367,12 @@
             self.ram[r][way][bucket] = codes
 
     def write_slot(self, way, bucket, slot, entry):
+        # The way counts a slot that changes between empty and held, judged
+        # by the valid bit of the job's stored copy (corrected where it was
+        # correctable); a scrub's rewrite is not counted.
         row = self.stored_row(way, bucket)
+        was = (row[slot] >> DATA_POSITIONS[76]) & 1
+        self.way_counts[way] += int(entry is not None) - was
         row[slot] = encode(pack_entry(entry))
         self.write_row(way, bucket, row, slot)
 
@@ -717,6 +723,8 @@
             journal = self.journals[(address - 0x80) >> 2]
             return [journal.head, journal.tail, journal.drops,
                     journal.flag][address & 3]
+        if 0x00A0 <= address < 0x00A0 + WAYS:
+            return self.way_counts[address - 0x00A0]
         if 0x8000 <= address < 0x8000 + WAYS * 1024:
             offset = address - 0x8000
             way, rest = divmod(offset, 1024)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -299,6 +299,118 @@
     assert model.read_register(0x0003) == 1
 
 
+# ----------------------------------------------------------------------------
+# Way counts
+# ----------------------------------------------------------------------------
+
+WAY_COUNT = 0x00A0
+
+
+def way_counts(model):
+    return [model.read_register(WAY_COUNT + way) for way in range(F.WAYS)]
+
+
+def table_counts(model):
+    counts = [0] * F.WAYS
+    for way, _, _ in model.table():
+        counts[way] += 1
+    return counts
+
+
+def assert_way_census(model):
+    counts = way_counts(model)
+    assert counts == table_counts(model)
+    assert sum(counts) + model.read_register(0x0004) == \
+        model.read_register(0x0003)
+
+
+def test_way_counts_fill():
+    # Ways 1 to 7 share one seed; a key whose bits repeat after 30 then lands
+    # in bucket seed[63:54] of each of them, and way 0 spreads such keys
+    model = F.FdbModel()
+    common = F.reset_seed(1)
+    model.write_register(0x0001, 0)
+    for way in range(1, F.WAYS):
+        model.write_register(0x0020 + 2 * way, common & F.MASK32)
+        model.write_register(0x0021 + 2 * way, common >> 32)
+    assert model.write_register(0x0040, 1) == 0
+    model.write_register(0x0001, 1)
+    rng = random.Random(8)
+    first, second, blockers = {}, {}, []
+    while len(second) < F.BUCKETS or len(blockers) < F.WAYS - 1:
+        half = rng.getrandbits(30)
+        key = (half << 30 | half) ^ (common & F.MASK60)
+        assert all(model.bucket(w, key) == common >> 54 for w in range(1, F.WAYS))
+        bucket = model.bucket(0, key)
+        if key in first.values() or key in second.values() or key in blockers:
+            continue
+        if bucket not in first:
+            first[bucket] = key
+        elif bucket not in second:
+            second[bucket] = key
+        elif len(blockers) < F.WAYS - 1:
+            blockers.append(key)
+
+    for key in first.values():
+        model.learn(key, 1, 0)
+    assert way_counts(model) == [1024] + [0] * 7
+    for key in blockers:
+        model.learn(key, 2, 0)
+    for key in second.values():
+        model.learn(key, 3, 0)
+    assert way_counts(model) == [2048] + [1] * 7
+    assert model.read_register(0x0003) == 2055
+    assert_way_census(model)
+
+    assert model.command(F.OP_DELETE, second[17])[0] == F.DONE
+    assert way_counts(model)[0] == 2047
+    assert model.write_register(WAY_COUNT, 0) == 0
+    assert model.read_register(WAY_COUNT) == 2047
+    assert all(model.read_register(a) == 0 for a in range(0x00A8, 0x00C0))
+
+
+def test_way_counts_workload():
+    # learns, updates, chains, parks, unparks and deletes
+    model = colliding_model()
+    keys = keys_in_one_bucket(40, F.reset_seed(0))
+    rng = random.Random(9)
+    for key in keys[:30]:
+        model.learn(key, rng.getrandbits(14), 0)
+    assert model.counters["MOVES"] > 0 and model.counters["PARKS"] > 0
+    assert_way_census(model)
+    for key in keys[:20:3]:
+        model.learn(key, rng.getrandbits(14), 1)
+    resident = [e.key for e in model.table().values()]
+    for key in resident[:3]:
+        assert model.command(F.OP_DELETE, key)[0] == F.DONE
+    assert model.counters["UNPARKS"] > 0
+    for i in range(600):
+        model.learn(rng.getrandbits(60), i & 0x3FFF, i & 3)
+    for key in list(model.table().values())[::5]:
+        model.command(F.OP_DELETE, key.key)
+    assert model.counters["DELETES"] > 100
+    assert_way_census(model)
+    model.reset()
+    assert way_counts(model) == [0] * F.WAYS
+
+
+def test_way_counts_valid_bit_flip():
+    # the valid bit of the corrected copy decides, as the writing job holds it
+    model = F.FdbModel()
+    key = 0x00000000C0FFEE5
+    flip = 1 | F.DATA_POSITIONS[76] << 8
+    model.write_register(0x0041, flip)
+    assert model.command(F.OP_INSERT, key, 9, 1)[0] == F.DONE
+    assert way_counts(model)[0] == 1
+    model.write_register(0x0041, flip)
+    assert model.command(F.OP_DELETE, key)[0] == F.DONE
+    assert way_counts(model)[0] == 0 and model.read_register(0x0003) == 0
+    assert model.command(F.OP_INSERT, key, 9, 2)[0] == F.DONE
+    assert way_counts(model)[0] == 1 and model.read_register(0x0003) == 1
+    assert model.command(F.OP_DELETE, key)[0] == F.DONE
+    assert way_counts(model) == [0] * F.WAYS
+
+
 if __name__ == "__main__":
     failed = 0
     for name, function in sorted(globals().items()):
