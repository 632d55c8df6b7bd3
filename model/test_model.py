import random
import shutil
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import kmc_model as km

CASES = gen_cases.CASES


def code(text):
    return [km.BASE_CODE[c] for c in text]


class Tables:
    """Hand-built tables for the small checks."""

    def __init__(self):
        self.buckets = [0] * (km.BANKS * km.BUCKETS)
        self.parent = [0] * km.TAXA

    def insert(self, kmer, taxon):
        bank, bucket, fingerprint = km.split_hash(km.kmer_hash(kmer))
        index = km.BUCKETS * bank + bucket
        for s in range(km.SLOTS):
            if not km.slot_of(self.buckets[index], s):
                self.buckets[index] |= km.make_slot(fingerprint, taxon) << (32 * s)
                return
        raise AssertionError("bucket full")

    def classify(self, bases):
        return km.classify(bases, 0x1234, self.buckets, km.parents_from_list(self.parent))


def read_with_hits(rng, tables, taxa):
    bases = [rng.randrange(4) for _ in range(len(taxa) + 30)]
    for kmer, taxon in zip(km.canonical_kmers(bases), taxa):
        if taxon is not None:
            tables.insert(kmer, taxon)
    return bases


class KmerTest(unittest.TestCase):
    def test_reverse_complement(self):
        self.assertEqual(km.reverse_complement(code("AACGT")), code("ACGTT"))
        self.assertEqual(km.reverse_complement(code("GGGA")), code("TCCC"))

    def test_canonical_forward(self):
        # C then thirty A: F = 4^30, R = TTT...TG = 4^31 - 2
        self.assertEqual(km.canonical_kmers(code("C" + "A" * 30)), [1 << 60])

    def test_canonical_reverse(self):
        # G then thirty T: R = AAA...AC = 1
        self.assertEqual(km.canonical_kmers(code("G" + "T" * 30)), [1])

    def test_sliding_matches_formula(self):
        rng = random.Random(5)
        bases = [rng.randrange(4) for _ in range(100)]
        for i, kmer in enumerate(km.canonical_kmers(bases)):
            window = bases[i:i + 31]
            forward = sum(b * 4 ** (30 - j) for j, b in enumerate(window))
            reverse = sum((3 - window[30 - j]) * 4 ** (30 - j) for j in range(31))
            self.assertEqual(kmer, min(forward, reverse))

    def test_kmer_count(self):
        for length, count in ((0, 0), (30, 0), (31, 1), (34, 4), (150, 120)):
            self.assertEqual(len(km.canonical_kmers([0] * length)), count)

    def test_hash_of_one(self):
        # bit j is bit 0 of row j, read off the last hex digit of each row
        self.assertEqual(km.kmer_hash(1), int("011000101001111010011011101011", 2))


class ClassifyTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)
        self.tables = Tables()

    def test_saturation(self):
        unit = [0, 1, 1, 2, 3, 0, 2]
        bases = [unit[i % 7] for i in range(330)]
        for kmer in sorted(set(km.canonical_kmers(bases))):
            self.tables.insert(kmer, 9)
        result = self.tables.classify(bases)
        self.assertEqual(result["counts"], {9: 255})
        self.assertEqual((result["taxon"], result["score"]), (9, 255))
        self.assertEqual((result["hits"], result["kmers"]), (300, 300))

    def test_tie_takes_lowest_common_ancestor(self):
        self.tables.parent[3] = 0
        self.tables.parent[5] = 3
        self.tables.parent[6] = 3
        bases = read_with_hits(self.rng, self.tables, [5, 6, 5, 6, None, 6, 5])
        result = self.tables.classify(bases)
        self.assertEqual((result["taxon"], result["score"], result["tie"]), (3, 3, 1))
        self.assertEqual(result["unclassified"], 0)

    def test_ancestor_adds_to_leaf(self):
        self.tables.parent[3] = 0
        self.tables.parent[5] = 3
        self.tables.parent[6] = 0
        bases = read_with_hits(self.rng, self.tables, [3, 3, 5, 6, 6])
        result = self.tables.classify(bases)
        self.assertEqual((result["taxon"], result["score"], result["tie"]), (5, 3, 0))

    def test_malformed_loop(self):
        self.tables.parent[9] = 10
        self.tables.parent[10] = 9
        bases = read_with_hits(self.rng, self.tables, [9, 9, 10])
        result = self.tables.classify(bases)
        self.assertEqual((result["unclassified"], result["malformed"]), (1, 1))
        self.assertEqual((result["taxon"], result["score"], result["hits"]), (0, 0, 3))

    def test_depth_limit(self):
        chain = [0]
        for taxon in range(20, 28):
            self.tables.parent[taxon] = chain[-1]
            chain.append(taxon)
        # chain[7] has eight taxa on its path, chain[8] has nine
        bases = read_with_hits(self.rng, self.tables, [chain[7], chain[8], chain[8]])
        result = self.tables.classify(bases)
        self.assertEqual((result["taxon"], result["score"], result["malformed"]),
                         (chain[7], 1, 1))

    def test_overflow_flag(self):
        taxa = [4 * k + 1 for k in range(1, 10)]
        result = self.tables.classify(read_with_hits(self.rng, self.tables, taxa))
        self.assertEqual(result["overflow"], 1)
        self.tables = Tables()
        result = self.tables.classify(read_with_hits(self.rng, self.tables, taxa[:8]))
        self.assertEqual(result["overflow"], 0)

    def test_no_kmer(self):
        result = self.tables.classify([1] * 30)
        self.assertEqual(km.pack_result(result), (1 << 38) | 0x1234)

    def test_result_fields(self):
        fields = {"tag": 0xBEEF, "taxon": 0x7FF, "score": 2040, "tie": 1,
                  "hits": 1023, "kmers": 4095}
        word = km.pack_result(fields)
        self.assertEqual(word, 0xFFFFFE3FC7FFBEEF)
        self.assertEqual({k: v for k, v in km.unpack_result(word).items() if v}, fields)
        with self.assertRaises(ValueError):
            km.pack_result({"hits": 1024})


class MinimumScoreTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(17)
        self.tables = Tables()

    def classify(self, bases, minimum):
        return km.classify(bases, 0x1234, self.tables.buckets, km.parents_from_list(self.tables.parent),
                           minimum)

    def assertDropped(self, result, plain):
        self.assertEqual((result["taxon"], result["score"], result["unclassified"], result["tie"]),
                         (0, 0, 1, 0))
        for name in ("tag", "overflow", "malformed", "hits", "kmers"):
            self.assertEqual(result[name], plain[name], name)

    def test_plain_read(self):
        self.tables.parent[5] = 0
        bases = read_with_hits(self.rng, self.tables, [5, 5, None, 5])
        plain = self.classify(bases, 0)
        self.assertEqual((plain["taxon"], plain["score"], plain["tie"]), (5, 3, 0))
        for minimum in (2, 3):
            self.assertEqual(self.classify(bases, minimum), plain)
        self.assertDropped(self.classify(bases, 4), plain)

    def test_tie_below_minimum(self):
        self.tables.parent[3] = 0
        self.tables.parent[5] = 3
        self.tables.parent[6] = 3
        bases = read_with_hits(self.rng, self.tables, [5, 6, 5, 6, None, 6, 5])
        plain = self.classify(bases, 0)
        self.assertEqual((plain["taxon"], plain["score"], plain["tie"]), (3, 3, 1))
        self.assertEqual(self.classify(bases, 3), plain)
        self.assertEqual(self.classify(bases, 2), plain)
        self.assertDropped(self.classify(bases, 4), plain)

    def test_overflow_below_minimum(self):
        taxa = [4 * k + 1 for k in range(1, 10)] + [5]
        bases = read_with_hits(self.rng, self.tables, taxa)
        plain = self.classify(bases, 0)
        self.assertEqual((plain["overflow"], plain["taxon"], plain["score"]), (1, 5, 2))
        self.assertEqual(self.classify(bases, 2), plain)
        self.assertEqual(self.classify(bases, 1), plain)
        self.assertDropped(self.classify(bases, 3), plain)

    def test_malformed_below_minimum(self):
        self.tables.parent[9] = 10
        self.tables.parent[10] = 9
        self.tables.parent[12] = 0
        bases = read_with_hits(self.rng, self.tables, [9, 12, 12, 10])
        plain = self.classify(bases, 0)
        self.assertEqual((plain["malformed"], plain["taxon"], plain["score"]), (1, 12, 2))
        self.assertEqual(self.classify(bases, 2), plain)
        self.assertEqual(self.classify(bases, 1), plain)
        self.assertDropped(self.classify(bases, 3), plain)

    def test_unclassified_stays(self):
        result = self.classify([1] * 30, km.SCORE_MAX)
        self.assertEqual(km.pack_result(result), (1 << 38) | 0x1234)

    def test_largest_minimum(self):
        # no path sum reaches 2047: eight taxa of at most 255 each
        buckets, parents, beats, results, _, _ = km.load_case(CASES / "saturate")
        self.assertEqual(max(km.unpack_result(w)["score"] for w in results), 2040)
        for word in results:
            self.assertEqual(km.unpack_result(km.word_with_minimum(word, km.SCORE_MAX))["unclassified"], 1)
        self.assertEqual(km.check_case(CASES / "saturate", km.SCORE_MAX), [])
        self.assertEqual(km.check_case(CASES / "saturate", 2040), [])
        kept = [km.word_with_minimum(w, 2040) for w in results]
        self.assertEqual(sum(1 - km.unpack_result(w)["unclassified"] for w in kept), 1)

    def test_zero_is_release_1_5(self):
        for builder in gen_cases.BUILDERS:
            name = builder.__name__.removeprefix("case_")
            with self.subTest(case=name):
                for word in km.read_hex(CASES / name / "results.hex", 16):
                    self.assertEqual(km.word_with_minimum(word, 0), word)

    def test_cases_under_minimum(self):
        for name, minimum in (("workload", 44), ("overflow", 7), ("malformed", 2), ("walks", 5)):
            with self.subTest(case=name, minimum=minimum):
                self.assertEqual(km.check_case(CASES / name, minimum), [])

    def test_minimum_range(self):
        fields = km.unpack_result(0)
        for minimum in (-1, km.SCORE_MAX + 1):
            with self.assertRaises(ValueError):
                km.apply_minimum(fields, minimum)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases_match_model(self):
        for builder in gen_cases.BUILDERS:
            name = builder.__name__.removeprefix("case_")
            with self.subTest(case=name):
                self.assertEqual(km.check_case(CASES / name), [])

    def test_corrupted_result_is_caught(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "walks"
            shutil.copytree(CASES / "walks", folder)
            lines = (folder / "results.hex").read_text().splitlines()
            lines[3] = f"{int(lines[3], 16) ^ (1 << 41):016x}"
            (folder / "results.hex").write_text("\n".join(lines) + "\n")
            errors = km.check_case(folder)
            self.assertEqual(len(errors), 1)
            self.assertIn("read 3", errors[0])

    def test_regeneration_is_exact(self):
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(Path(scratch))
            fresh = sorted(p.relative_to(scratch) for p in Path(scratch).rglob("*") if p.is_file())
            committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*") if p.is_file())
            self.assertEqual(fresh, committed)
            for name in fresh:
                with self.subTest(file=str(name)):
                    self.assertEqual((Path(scratch) / name).read_bytes(),
                                     (CASES / name).read_bytes())


if __name__ == "__main__":
    unittest.main()
