--- a/model/kmc_model.py
+++ b/model/kmc_model.py
@@ -13,6 +13,7 @@
 KMERS_MAX = 4095
 CANDIDATES = 8
 BEAT_BASES = 64
+SCORE_MAX = 2047
 
 # HASH MATRIX
 HASH_ROWS = [
@@ -159,7 +160,7 @@
 
 
 # CLASSIFICATION
-def classify(bases, tag, buckets, parents):
+def classify(bases, tag, buckets, parents, minimum=0):
     """Result fields of one read, as a dict, with the counts under 'counts'."""
     kmers = canonical_kmers(bases)
 
@@ -205,11 +206,25 @@
     else:
         fields.update(taxon=lowest_common_ancestor(winners), score=best,
                       unclassified=0, tie=1)
+    return apply_minimum(fields, minimum)
+
+
+def apply_minimum(fields, minimum):
+    """Fields of a classified read whose score is below minimum become unclassified."""
+    if not 0 <= minimum <= SCORE_MAX:
+        raise ValueError(f"minimum score {minimum} does not fit 11 bits")
+    if not fields["unclassified"] and fields["score"] < minimum:
+        fields.update(taxon=0, score=0, unclassified=1, tie=0)
     return fields
 
 
-def classify_word(bases, tag, buckets, parents):
-    return pack_result(classify(bases, tag, buckets, parents))
+def word_with_minimum(word, minimum):
+    """Result word under a minimum score, from the word without one."""
+    return pack_result(apply_minimum(unpack_result(word), minimum))
+
+
+def classify_word(bases, tag, buckets, parents, minimum=0):
+    return pack_result(classify(bases, tag, buckets, parents, minimum))
 
 
 # READ STREAM
@@ -292,8 +307,11 @@
     return (walks << 16) | visited
 
 
-def check_case(folder):
-    """Reclassify a case from its files; a list of mismatch messages."""
+def check_case(folder, minimum=0):
+    """Reclassify a case from its files; a list of mismatch messages.
+
+    With a minimum score, the expected words are those of the files under it.
+    """
     buckets, parents, beats, results, sizes, walks = load_case(folder)
     reads = beats_to_reads(beats)
     errors = []
@@ -302,7 +320,8 @@
     if len(results) != len(reads) or len(walks) != len(reads):
         errors.append(f"{len(results)} results and {len(walks)} walk words for {len(reads)} reads")
     for index, ((bases, tag), expected, work) in enumerate(zip(reads, results, walks)):
-        fields = classify(bases, tag, buckets, parents)
+        expected = word_with_minimum(expected, minimum)
+        fields = classify(bases, tag, buckets, parents, minimum)
         word = pack_result(fields)
         if word != expected:
             errors.append(f"read {index}: model {word:016x}, file {expected:016x}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -149,6 +149,95 @@
             km.pack_result({"hits": 1024})
 
 
+class MinimumScoreTest(unittest.TestCase):
+    def setUp(self):
+        self.rng = random.Random(17)
+        self.tables = Tables()
+
+    def classify(self, bases, minimum):
+        return km.classify(bases, 0x1234, self.tables.buckets, km.parents_from_list(self.tables.parent),
+                           minimum)
+
+    def assertDropped(self, result, plain):
+        self.assertEqual((result["taxon"], result["score"], result["unclassified"], result["tie"]),
+                         (0, 0, 1, 0))
+        for name in ("tag", "overflow", "malformed", "hits", "kmers"):
+            self.assertEqual(result[name], plain[name], name)
+
+    def test_plain_read(self):
+        self.tables.parent[5] = 0
+        bases = read_with_hits(self.rng, self.tables, [5, 5, None, 5])
+        plain = self.classify(bases, 0)
+        self.assertEqual((plain["taxon"], plain["score"], plain["tie"]), (5, 3, 0))
+        for minimum in (2, 3):
+            self.assertEqual(self.classify(bases, minimum), plain)
+        self.assertDropped(self.classify(bases, 4), plain)
+
+    def test_tie_below_minimum(self):
+        self.tables.parent[3] = 0
+        self.tables.parent[5] = 3
+        self.tables.parent[6] = 3
+        bases = read_with_hits(self.rng, self.tables, [5, 6, 5, 6, None, 6, 5])
+        plain = self.classify(bases, 0)
+        self.assertEqual((plain["taxon"], plain["score"], plain["tie"]), (3, 3, 1))
+        self.assertEqual(self.classify(bases, 3), plain)
+        self.assertEqual(self.classify(bases, 2), plain)
+        self.assertDropped(self.classify(bases, 4), plain)
+
+    def test_overflow_below_minimum(self):
+        taxa = [4 * k + 1 for k in range(1, 10)] + [5]
+        bases = read_with_hits(self.rng, self.tables, taxa)
+        plain = self.classify(bases, 0)
+        self.assertEqual((plain["overflow"], plain["taxon"], plain["score"]), (1, 5, 2))
+        self.assertEqual(self.classify(bases, 2), plain)
+        self.assertEqual(self.classify(bases, 1), plain)
+        self.assertDropped(self.classify(bases, 3), plain)
+
+    def test_malformed_below_minimum(self):
+        self.tables.parent[9] = 10
+        self.tables.parent[10] = 9
+        self.tables.parent[12] = 0
+        bases = read_with_hits(self.rng, self.tables, [9, 12, 12, 10])
+        plain = self.classify(bases, 0)
+        self.assertEqual((plain["malformed"], plain["taxon"], plain["score"]), (1, 12, 2))
+        self.assertEqual(self.classify(bases, 2), plain)
+        self.assertEqual(self.classify(bases, 1), plain)
+        self.assertDropped(self.classify(bases, 3), plain)
+
+    def test_unclassified_stays(self):
+        result = self.classify([1] * 30, km.SCORE_MAX)
+        self.assertEqual(km.pack_result(result), (1 << 38) | 0x1234)
+
+    def test_largest_minimum(self):
+        # no path sum reaches 2047: eight taxa of at most 255 each
+        buckets, parents, beats, results, _, _ = km.load_case(CASES / "saturate")
+        self.assertEqual(max(km.unpack_result(w)["score"] for w in results), 2040)
+        for word in results:
+            self.assertEqual(km.unpack_result(km.word_with_minimum(word, km.SCORE_MAX))["unclassified"], 1)
+        self.assertEqual(km.check_case(CASES / "saturate", km.SCORE_MAX), [])
+        self.assertEqual(km.check_case(CASES / "saturate", 2040), [])
+        kept = [km.word_with_minimum(w, 2040) for w in results]
+        self.assertEqual(sum(1 - km.unpack_result(w)["unclassified"] for w in kept), 1)
+
+    def test_zero_is_release_1_5(self):
+        for builder in gen_cases.BUILDERS:
+            name = builder.__name__.removeprefix("case_")
+            with self.subTest(case=name):
+                for word in km.read_hex(CASES / name / "results.hex", 16):
+                    self.assertEqual(km.word_with_minimum(word, 0), word)
+
+    def test_cases_under_minimum(self):
+        for name, minimum in (("workload", 44), ("overflow", 7), ("malformed", 2), ("walks", 5)):
+            with self.subTest(case=name, minimum=minimum):
+                self.assertEqual(km.check_case(CASES / name, minimum), [])
+
+    def test_minimum_range(self):
+        fields = km.unpack_result(0)
+        for minimum in (-1, km.SCORE_MAX + 1):
+            with self.assertRaises(ValueError):
+                km.apply_minimum(fields, minimum)
+
+
 class CaseFileTest(unittest.TestCase):
     def test_committed_cases_match_model(self):
         for builder in gen_cases.BUILDERS:
