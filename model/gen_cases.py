import argparse
import random
import time
from pathlib import Path

import kmc_model as km

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# TAXONOMY
class Taxonomy:
    def __init__(self, rng):
        self.rng = rng
        self.parent = [0] * km.TAXA
        self.length = {0: 1}  # taxa on the path, root included
        self.junk = False

    def add(self, parent, bank=None):
        while True:
            taxon = self.rng.randrange(1, km.TAXA)
            if taxon in self.length or (bank is not None and taxon & 3 != bank):
                continue
            self.parent[taxon] = parent
            self.length[taxon] = self.length.get(parent, 0) + 1
            return taxon

    def chain(self, top, length, bank=None):
        taxon = top
        while self.length[taxon] < length:
            taxon = self.add(taxon, bank)
        return taxon

    def grow(self, count, max_length=km.DEPTH):
        for _ in range(count):
            inner = [t for t in sorted(self.length) if self.length[t] < max_length]
            self.add(self.rng.choice(inner))

    def path(self, taxon):
        path = [taxon]
        while taxon != 0 and len(path) <= km.TAXA:
            taxon = self.parent[taxon]
            path.append(taxon)
        return path

    def at_length(self, length, bank=None):
        return [t for t in sorted(self.length) if self.length[t] == length
                and (bank is None or t & 3 == bank)]

    def words(self):
        words = km.parents_from_list(self.parent)
        if self.junk:
            # bits 15:11 of every field and the root's own field are ignored
            junk_rng = random.Random(7)
            for w in range(len(words)):
                for e in range(8):
                    words[w] |= junk_rng.randrange(32) << (16 * e + 11)
            words[0] |= junk_rng.randrange(1, 2048)
        return words


# TABLES
class Tables:
    def __init__(self):
        self.slots = [[0] * km.SLOTS for _ in range(km.BANKS * km.BUCKETS)]

    @staticmethod
    def locate(kmer):
        bank, bucket, fingerprint = km.split_hash(km.kmer_hash(kmer))
        return km.BUCKETS * bank + bucket, fingerprint

    def insert(self, kmer, taxon):
        index, fingerprint = self.locate(kmer)
        slots = self.slots[index]
        for entry in slots:
            if entry >> 31 and (entry >> 11) & 0xFFFFF == fingerprint:
                return True
        for s in range(km.SLOTS):
            if slots[s] == 0:
                slots[s] = km.make_slot(fingerprint, taxon)
                return True
        return False

    def empty(self, kmer):
        return not any(self.slots[self.locate(kmer)[0]])

    def snapshot(self):
        return [list(s) for s in self.slots]

    def restore(self, saved):
        self.slots = saved

    def words(self):
        return [sum(entry << (32 * s) for s, entry in enumerate(slots))
                for slots in self.slots]


# READS
def random_bases(rng, count):
    return [rng.randrange(4) for _ in range(count)]


def hit_pattern(rng, counts, misses=0, order="shuffle"):
    """Taxon or None for each k-mer position, from hit counts per taxon."""
    if order == "blocks":
        pattern = [t for t, n in counts for _ in range(n)]
        for _ in range(misses):
            pattern.insert(rng.randrange(len(pattern) + 1), None)
        return pattern
    pattern = [t for t, n in counts for _ in range(n)] + [None] * misses
    rng.shuffle(pattern)
    return pattern


def read_from_pattern(rng, tables, pattern):
    """Random bases whose k-mers hit as the pattern says, entries inserted.

    Each base is drawn again where its k-mer repeats one of the read or has
    no room in its bucket, so a read fits unless the tables are crowded.
    """
    bases = random_bases(rng, km.KMER_BASES - 1)
    seen = set()
    for taxon in pattern:
        choices = [0, 1, 2, 3]
        rng.shuffle(choices)
        for b in choices:
            kmer = km.canonical_kmers(bases[1 - km.KMER_BASES:] + [b])[0]
            if kmer in seen:
                continue
            if taxon is None or tables.insert(kmer, taxon):
                break
        else:
            raise RuntimeError("no room in the tables for a read")
        seen.add(kmer)
        bases.append(b)
    return bases[:len(pattern) + km.KMER_BASES - 1] if pattern else bases


def packed_read(rng, tables, pattern, budget=20000):
    """Random bases whose k-mers hit as the pattern says, for nearly full tables.

    A base that leaves its k-mer no room is taken back, and earlier bases
    with it where needed, so a read still fits where read_from_pattern
    would give up. The entries are inserted once the whole read fits.
    """
    while True:
        bases = random_bases(rng, km.KMER_BASES - 1)
        kmers = []
        added = {}
        steps = [0]

        def fits(kmer):
            index, fingerprint = Tables.locate(kmer)
            slots = tables.slots[index]
            for entry in slots:
                if entry >> 31 and (entry >> 11) & 0xFFFFF == fingerprint:
                    return False
            if fingerprint in added.get(index, []):
                return False
            return sum(1 for e in slots if e) + len(added.get(index, [])) < km.SLOTS

        def extend(position):
            if position == len(pattern):
                return True
            steps[0] += 1
            if steps[0] > budget:
                return False
            choices = [0, 1, 2, 3]
            rng.shuffle(choices)
            for b in choices:
                kmer = km.canonical_kmers(bases[1 - km.KMER_BASES:] + [b])[0]
                if kmer in kmers or not fits(kmer):
                    continue
                index, fingerprint = Tables.locate(kmer)
                added.setdefault(index, []).append(fingerprint)
                kmers.append(kmer)
                bases.append(b)
                if extend(position + 1):
                    return True
                bases.pop()
                kmers.pop()
                added[index].pop()
            return False

        if extend(0):
            for kmer, taxon in zip(kmers, pattern):
                tables.insert(kmer, taxon)
            return bases


def periodic(rng, period, length):
    unit = random_bases(rng, period)
    return [unit[i % period] for i in range(length)]


def insert_all(tables, bases, taxon):
    return all(tables.insert(k, taxon) for k in km.canonical_kmers(bases))


class Genome:
    """A sequence whose k-mer positions are assigned to taxa in blocks."""

    def __init__(self, rng, tables, blocks):
        self.length = sum(n for _, n in blocks) + km.KMER_BASES - 1
        pattern = [t for t, n in blocks for _ in range(n)]
        self.bases = read_from_pattern(rng, tables, pattern)

    def window(self, rng, length, strand=None):
        start = rng.randrange(self.length - length + 1)
        bases = self.bases[start:start + length]
        if strand is None:
            strand = rng.randrange(2)
        return km.reverse_complement(bases) if strand else bases


def split_blocks(rng, taxa, total, smallest=1):
    cuts = sorted(rng.sample(range(1, total - smallest * len(taxa) + 1), len(taxa) - 1))
    sizes = [b - a + smallest for a, b in zip([0] + cuts, cuts + [total - smallest * len(taxa)])]
    return list(zip(taxa, sizes))


# CASE
class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.rng = random.Random(seed)
        self.fill_rng = random.Random(seed + 1000)
        self.taxonomy = Taxonomy(self.rng)
        self.tables = Tables()
        self.summary = summary
        self.reads = []

    def add(self, bases, tag=None, last_bases=None):
        if tag is None:
            tag = len(self.reads) & 0xFFFF
        self.reads.append((list(bases), tag, last_bases))

    def build(self):
        buckets = self.tables.words()
        parents = self.taxonomy.words()
        beats = []
        results = []
        for bases, tag, last_bases in self.reads:
            fill = random_bases(self.fill_rng, km.BEAT_BASES)
            beats += km.read_to_beats(bases, tag, fill, last_bases)
            results.append(km.classify(bases, tag, buckets, parents))
        return buckets, parents, beats, results

    def write(self, folder):
        buckets, parents, beats, results = self.build()
        folder.mkdir(parents=True, exist_ok=True)
        km.write_hex(folder / "buckets.hex", buckets, 32)
        km.write_hex(folder / "parents.hex", parents, 32)
        km.write_hex(folder / "beats.hex", [km.pack_beat(*b) for b in beats], 38)
        km.write_hex(folder / "results.hex", [km.pack_result(r) for r in results], 16)
        km.write_hex(folder / "sizes.hex", [len(beats), len(results)], 8)
        km.write_hex(folder / "walks.hex",
                     [km.pack_walks(*km.walk_work(parents, r["counts"])) for r in results], 8)

        lengths = [len(bases) for bases, _, _ in self.reads]
        stats = {
            "beats": len(beats),
            "reads": len(results),
            "buckets": sum(1 for w in buckets if w),
            "entries": sum(1 for slots in self.tables.slots for e in slots if e >> 31),
            "shortest": min(lengths),
            "longest": max(lengths),
        }
        for flag in ("unclassified", "tie", "overflow", "malformed"):
            stats[flag] = sum(r[flag] for r in results)
        stats["saturated"] = sum(1 for r in results if 255 in r["counts"].values())
        stats["classified"] = stats["reads"] - stats["unclassified"]

        text = self.summary.strip() + "\n\n"
        text += (f"{stats['reads']} reads of {stats['shortest']} to {stats['longest']} bases "
                 f"in {stats['beats']} beats. The tables hold {stats['entries']} entries "
                 f"in {stats['buckets']} buckets.\n")
        text += (f"Expected results: {stats['classified']} classified, "
                 f"{stats['unclassified']} unclassified, {stats['tie']} with the tie flag, "
                 f"{stats['overflow']} with the overflow flag, {stats['malformed']} with "
                 f"the malformed flag, {stats['saturated']} with a saturated count.\n")
        (folder / "case.txt").write_text(text)
        return stats


# WORKLOAD
def case_workload():
    case = Case("workload", 101, """
The sustained workload. Every read is 150 bases and every k-mer hits. Each
read's hits fall on at most five taxa, all leaves with paths of eight taxa,
and the taxa are spread over the four count banks. The reads are windows of
either strand of four reference sequences. Tags count up from 0.
""")
    tax = case.taxonomy
    tax.grow(120, max_length=7)
    genomes = []
    for g in range(4):
        taxa = []
        for bank in [0, 1, 2, 3, case.rng.randrange(4)]:
            top = case.rng.choice(tax.at_length(case.rng.randrange(2, 7)))
            taxa.append(tax.chain(top, km.DEPTH, bank))
        case.rng.shuffle(taxa)
        genomes.append(Genome(case.rng, case.tables, split_blocks(case.rng, taxa, 170, 12)))
    for _ in range(120):
        case.add(case.rng.choice(genomes).window(case.rng, 150))
    return case


# CONFLICTS
def bank_read(rng, tables, bank, length, taxa):
    """A read whose k-mers mostly hash to one table bank."""
    while True:
        saved = tables.snapshot()
        bases = random_bases(rng, km.KMER_BASES - 1)
        while len(bases) < length:
            choices = [0, 1, 2, 3]
            rng.shuffle(choices)
            for b in choices:
                kmer = km.canonical_kmers(bases[-30:] + [b])[0]
                if km.kmer_hash(kmer) & 3 == bank:
                    break
            bases.append(b)
        kmers = km.canonical_kmers(bases)
        taxon_of = [taxa[(i * len(taxa)) // len(kmers)] for i in range(len(kmers))]
        if all(tables.insert(k, t) for k, t in zip(kmers, taxon_of)):
            return bases
        tables.restore(saved)


def case_conflicts():
    case = Case("conflicts", 202, """
Table bank conflicts and count bank conflicts. Some reads have most of their
k-mers in one table bank, and two repeat a short unit so that every k-mer
probes the same few buckets. Other reads hit five taxa that share one count
bank (equal taxon bits 1:0), one group of reads for each bank. The last reads
hit eight taxa of one count bank in shuffled order, so the bank's buffer fills
and the lane hit queues back up behind it.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(150)

    table_reads = []
    for bank in range(4):
        taxa = [rng.choice(tax.at_length(rng.randrange(3, 9))) for _ in range(2)]
        table_reads.append(bank_read(rng, case.tables, bank, 150, taxa))
    for period in (3, 5):
        bases = periodic(rng, period, 150)
        insert_all(case.tables, bases, rng.choice(tax.at_length(6)))
        table_reads.append(bases)

    count_reads = []
    for bank in range(4):
        taxa = []
        for _ in range(5):
            top = rng.choice(tax.at_length(rng.randrange(1, 6)))
            taxa.append(tax.chain(top, rng.randrange(6, 9), bank))
        genome = Genome(rng, case.tables, split_blocks(rng, taxa, 170, 12))
        count_reads += [genome.window(rng, 150) for _ in range(6)]

    for bases in table_reads:
        case.add(bases)
    for index, bases in enumerate(count_reads):
        case.add(bases)
        if index % 4 == 0:
            case.add(table_reads[(index // 4) % len(table_reads)])

    for bank in (0, 1, 0, 1, 0, 1, 0, 1, 2, 3):
        taxa = [tax.chain(rng.choice(tax.at_length(rng.randrange(1, 6))), rng.randrange(6, 9), bank)
                for _ in range(8)]
        case.add(counted_read(case, [(t, rng.randrange(6, 14)) for t in taxa], misses=0))
    return case


# WALKS
def counted_read(case, counts, misses=10, order="shuffle"):
    pattern = hit_pattern(case.rng, counts, misses, order)
    return read_from_pattern(case.rng, case.tables, pattern)


def case_walks():
    case = Case("walks", 303, """
Walks and the choice between paths. Reads tie between paths whose lowest
common ancestor is the root or a deeper taxon, between two and four paths,
and between paths of different depths. Other reads have a clear winner,
sometimes a leaf whose ancestors carry most of its score, five leaves of
equal depth whose walks finish together, or a counted taxon that is an
ancestor of another counted taxon. The parent table carries random values in
its ignored bits (bits 15:11 of every field and the root's own field). The
last three reads count the root itself, which is then a leaf candidate whose
path is the root alone.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(200)
    tax.junk = True

    def fork(length, left, right):
        top = rng.choice(tax.at_length(length))
        a = tax.chain(tax.add(top), left)
        b = tax.chain(tax.add(top), right)
        return top, a, b

    for _ in range(3):
        # ties under the root
        a = tax.chain(tax.add(0), rng.randrange(3, 9))
        b = tax.chain(tax.add(0), rng.randrange(3, 9))
        n = rng.randrange(2, 9)
        case.add(counted_read(case, [(a, n), (b, n)]))
        pa = tax.parent[a]
        case.add(counted_read(case, [(a, 2), (pa, n), (b, n + 2)]))

    for length in (2, 3, 4, 5, 6):
        # ties under a deeper ancestor
        top, a, b = fork(length, rng.randrange(length + 1, 9), rng.randrange(length + 1, 9))
        n = rng.randrange(1, 12)
        case.add(counted_read(case, [(a, n), (b, n)], order=rng.choice(["shuffle", "blocks"])))
        case.add(counted_read(case, [(a, n), (b, n), (top, 3)]))
        c = tax.chain(tax.add(top), 8)
        case.add(counted_read(case, [(a, n), (b, n), (c, n)]))
        d = tax.chain(tax.add(tax.parent[a]), 8)
        case.add(counted_read(case, [(a, n), (b, n), (c, n), (d, n)]))
        case.add(counted_read(case, [(a, n + 1), (b, n), (c, n - 1 if n > 1 else n + 2)]))

    for _ in range(4):
        # different depths on a tie
        top, a, b = fork(rng.randrange(1, 4), 8, rng.randrange(5, 7))
        up = tax.path(a)[1:4]
        case.add(counted_read(case, [(a, 1), (up[0], 2), (up[1], 1), (b, 4)]))

    for _ in range(6):
        # five leaves of equal depth, clear winner or tie
        leaves = [tax.chain(rng.choice(tax.at_length(rng.randrange(1, 5))), 8) for _ in range(5)]
        counts = [(t, rng.randrange(2, 12)) for t in leaves]
        case.add(counted_read(case, counts, misses=rng.randrange(0, 30)))
        counts[1] = (leaves[1], counts[0][1])
        case.add(counted_read(case, counts, order="blocks"))

    for _ in range(4):
        # ancestors counted, the leaf wins with their help
        leaf = tax.chain(rng.choice(tax.at_length(2)), 8)
        path = tax.path(leaf)
        other = tax.chain(tax.add(0), rng.randrange(3, 9))
        case.add(counted_read(case, [(leaf, 1), (path[2], 4), (path[5], 3), (other, 7)]))
        case.add(counted_read(case, [(path[1], 9), (leaf, 1)]))
        case.add(counted_read(case, [(path[3], 6), (leaf, 2), (path[1], 1), (other, 9)]))

    # the root counted, alone and under a leaf
    leaf = tax.chain(tax.add(0), 5)
    case.add(counted_read(case, [(0, 4)]))
    case.add(counted_read(case, [(0, 3), (leaf, 2)]))
    case.add(counted_read(case, [(0, 3), (leaf, 2), (other, 5)]))
    return case


# MALFORMED
def case_malformed():
    case = Case("malformed", 404, """
Malformed walks. The parent table holds a loop of three taxa, a taxon that
is its own parent, a tail that leads into the loop, and a chain from the
root deeper than eight taxa. Reads hit only malformed taxa (unclassified with
the malformed flag), the chain at exactly eight taxa (well formed) and at
nine and more, and malformed taxa beside well-formed ones, with and without
ties. The parent table carries random values in its ignored bits.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(150)
    tax.junk = True

    normal = [tax.chain(rng.choice(tax.at_length(rng.randrange(1, 5))), rng.randrange(4, 9))
              for _ in range(12)]

    loop = [tax.add(0) for _ in range(3)]
    for a, b in zip(loop, loop[1:] + loop[:1]):
        tax.parent[a] = b
    selfish = tax.add(0)
    tax.parent[selfish] = selfish
    tail = tax.add(loop[1])
    tail = tax.add(tail)
    chain = [0]
    for _ in range(11):
        chain.append(tax.add(chain[-1]))
    # chain[k] has a path of k + 1 taxa, so chain[7] is the deepest well-formed one

    for n in (1, 5, 40):
        case.add(counted_read(case, [(loop[0], n)]))
        case.add(counted_read(case, [(loop[1], n), (selfish, 2), (tail, 3)]))
        case.add(counted_read(case, [(chain[8], n)]))
        case.add(counted_read(case, [(chain[11], n), (chain[9], 2), (loop[2], 1)]))
    case.add(counted_read(case, [(chain[7], 3)]))
    case.add(counted_read(case, [(chain[7], 1), (chain[8], 6)]))
    case.add(counted_read(case, [(chain[6], 2), (chain[8], 6), (chain[10], 6)]))
    case.add(counted_read(case, [(chain[3], 2), (chain[9], 5)]))
    for index, a in enumerate(normal):
        b = normal[(index + 1) % len(normal)]
        bad = rng.choice([loop[0], selfish, tail, chain[9], chain[10]])
        case.add(counted_read(case, [(a, 4), (bad, 20)], order="blocks"))
        case.add(counted_read(case, [(bad, 3), (a, 5), (b, 5)]))
    return case


# SHORT
def case_short():
    case = Case("short", 505, """
Short reads and beat boundaries. Reads of 0, 1, 30, 31, 32 and 34 bases,
and of lengths on either side of one and two beats, go back to back among
reads of 150 bases. A read of 0 bases is a single last beat with rd_bases 0,
and reads of 30 bases or fewer have no k-mer. Two reads of 64 and 128 bases
give rd_bases above 64 on their last beat. The case ends with a run of
34-base reads whose k-mers all hit.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(120)
    taxa = [t for t in sorted(tax.length) if t]

    def some_hits(length, share):
        kmers = max(0, length - 30)
        pattern = [rng.choice(taxa[:8]) if rng.random() < share else None for _ in range(kmers)]
        if kmers == 0:
            return random_bases(rng, length)
        return read_from_pattern(rng, case.tables, pattern)

    for length in (0, 1, 30, 31, 32, 34):
        case.add(some_hits(150, 0.2))
        case.add(some_hits(length, 1.0))
        case.add(some_hits(length, 0.0))
    for length in (0, 1, 30, 31, 32, 34, 0, 0, 31, 34, 1):
        case.add(some_hits(length, 1.0))
    for length in (63, 64, 65, 94, 95, 96, 127, 128, 129, 192, 193):
        case.add(some_hits(length, 0.5))
        case.add(some_hits(150, 0.1))
    case.add(some_hits(64, 1.0), last_bases=0x7F)
    case.add(some_hits(128, 1.0), last_bases=65)
    for _ in range(40):
        pattern = [rng.choice(taxa[8:20])] * 2 + [rng.choice(taxa[8:20])] * 2
        case.add(read_from_pattern(rng, case.tables, pattern))
    return case


# OVERFLOW
def bank_taxa(case, bank, count):
    pool = [t for t in sorted(case.taxonomy.length) if t and t & 3 == bank]
    return case.rng.sample(pool, count)


def case_overflow():
    case = Case("overflow", 606, """
Overflow of the candidate lists. Reads count nine or more taxa in one count
bank, where the heaviest taxon takes most of its hits late in the read,
after eight others of its bank have been counted. Other reads count exactly
eight taxa in every bank (no overflow), or ten and more in every bank.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(500)

    def pick(bank, count):
        return bank_taxa(case, bank, count)

    for bank in range(4):
        for extra in (1, 2, 4):
            early = pick(bank, 8 + extra)
            heavy = early.pop()
            blocks = [(t, rng.randrange(1, 3)) for t in early] + [(heavy, 1)]
            counts = [(t, n) for t, n in blocks[:8]] + [(heavy, 25)] + blocks[8:-1]
            case.add(counted_read(case, counts, misses=20, order="blocks"))
        early = pick(bank, 9)
        case.add(counted_read(case, [(t, 3) for t in early], misses=10, order="blocks"))

    for _ in range(3):
        counts = [(t, rng.randrange(1, 4)) for bank in range(4) for t in pick(bank, 8)]
        case.add(counted_read(case, counts, misses=5))
    for _ in range(4):
        counts = [(t, rng.randrange(1, 4)) for bank in range(4)
                  for t in pick(bank, rng.randrange(9, 13))]
        case.add(counted_read(case, counts, misses=5))
    for _ in range(3):
        counts = [(t, rng.randrange(1, 3)) for bank in range(4) for t in pick(bank, 10)]
        winner = counts.pop(rng.randrange(len(counts)))
        case.add(counted_read(case, counts + [(winner[0], 30)], misses=5, order="blocks"))
    return case


# SATURATE
def case_saturate():
    case = Case("saturate", 707, """
Long reads and saturation. Reads of 300 to 700 bases repeat a short unit, so
a few table entries give one taxon several hundred hits and its count
saturates at 255. Some reads saturate two taxa (a tie by saturation) or the
taxa along one path, and one pair of taxa is counted 255 and 256 times. One
read of 1,100 bases saturates the hits field, one of 2,400 bases gives the
largest score (eight taxa of one path at 255, the root included), and one of
4,200 bases
saturates the k-mers field. Last beats are mostly partly filled.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(150)

    def segments(parts):
        bases = []
        for taxon, length in parts:
            part = periodic(rng, rng.randrange(7, 20), length)
            if taxon is not None:
                insert_all(case.tables, part, taxon)
            bases += part
        return bases

    deep = [tax.chain(tax.add(0), 8) for _ in range(3)]
    for length in (300, 333, 400, 517, 600, 640, 700):
        case.add(segments([(rng.choice(deep), length)]))
    a = tax.chain(tax.add(0), 8)
    b = tax.chain(tax.add(0), 6)
    path = tax.path(a)
    case.add(segments([(a, 320), (b, 330)]))
    case.add(segments([(a, 285), (b, 286)]))
    case.add(segments([(a, 284), (b, 285)]))
    case.add(segments([(path[2], 300), (a, 100), (b, 300)]))
    case.add(segments([(None, 40), (path[1], 290), (path[4], 290), (None, 50)]))
    case.add(segments([(a, 1100)]))
    case.add(segments([(t, 290) for t in path] + [(None, 70)]))
    case.add(segments([(b, 600), (a, 1200), (None, 800), (path[3], 1600)]))
    return case

# OVERFLOW CLEAR
def case_overflow_clear():
    case = case_overflow()
    case.name = "overflow_clear"
    case.summary = """
Whole-side clears under a filling read. The tables are those of case overflow
with the entries of these reads added. Reads 0 to 7 go back to back: an
overflowed read (twelve taxa in count bank 0), three reads of 150 bases, a
second overflowed read (nine taxa in count bank 2), a read of 1,000 bases
whose fill outlasts that read's scan, walks and clear, and two reads of 150
bases. Read 8 overflows (ten taxa in count bank 3) and is followed by a read
with no base and two of 150 bases. Read 12 overflows (nine taxa in count bank
1) and nothing follows it. The reads of 150 bases are windows of one sequence
whose k-mers hit five taxa in blocks. The long read is five stretches of 200
bases, each a repeated unit whose k-mers hit one of the same five taxa.
"""
    case.reads = []
    rng = case.rng

    def overflowed(bank, count):
        counts = [(t, rng.randrange(1, 3)) for t in bank_taxa(case, bank, count)]
        counts += [(t, rng.randrange(1, 4)) for t in bank_taxa(case, (bank + 1) % 4, 3)]
        return counted_read(case, counts, misses=4)

    taxa = [bank_taxa(case, bank, 1)[0] for bank in range(4)]
    taxa.append(bank_taxa(case, rng.randrange(4), 1)[0])
    rng.shuffle(taxa)
    genome = Genome(rng, case.tables, split_blocks(rng, taxa, 170, 12))
    long_read = []
    for taxon in taxa:
        while True:
            saved = case.tables.snapshot()
            part = periodic(rng, rng.randrange(7, 20), 200)
            if insert_all(case.tables, part, taxon):
                break
            case.tables.restore(saved)
        long_read += part

    case.add(overflowed(0, 12))
    for _ in range(3):
        case.add(genome.window(rng, 150))
    case.add(overflowed(2, 9))
    case.add(long_read)
    for _ in range(2):
        case.add(genome.window(rng, 150))
    case.add(overflowed(3, 10))
    case.add([])
    for _ in range(2):
        case.add(genome.window(rng, 150))
    case.add(overflowed(1, 9))
    return case


# PEAK
def spread_unit(case, period):
    """Bases of a repeating unit whose k-mers are new and spread over the table banks.

    Each table bank gets exactly a quarter of the unit's k-mers, and four
    k-mers in a row should fall on four banks. Bases are redrawn one at a time
    and a change is kept when the spread does not get worse.
    """
    rng = case.rng
    slots = case.tables.slots

    def score(unit):
        kmers = km.canonical_kmers(unit + unit[:km.KMER_BASES - 1])
        if len(set(kmers)) < period:
            return None
        used = {}
        for k in kmers:
            index, fingerprint = Tables.locate(k)
            if any(e >> 31 and (e >> 11) & 0xFFFFF == fingerprint for e in slots[index]):
                return None
            used[index] = used.get(index, 0) + 1
        if any(n + sum(1 for e in slots[i] if e) > km.SLOTS for i, n in used.items()):
            return None
        banks = [km.kmer_hash(k) & 3 for k in kmers]
        uneven = sum(abs(banks.count(b) - period // 4) for b in range(4))
        ring = banks + banks[:3]
        return sum(len(set(ring[i:i + 4])) == 4 for i in range(period)) - 50 * uneven

    unit = random_bases(rng, period)
    best = score(unit)
    while best is None:
        unit = random_bases(rng, period)
        best = score(unit)
    for _ in range(3000):
        i = rng.randrange(period)
        old = unit[i]
        unit[i] = rng.randrange(4)
        value = score(unit)
        if value is None or value < best:
            unit[i] = old
        else:
            best = value
    return unit


def case_peak():
    case = case_workload()
    case.name = "peak"
    case.summary = """
Peak load on the tables of case workload, with 96 entries added. Reads 0 to
39 repeat a unit of 64 bases whose 64 k-mers fall on the four table banks in
equal shares and hit 32 taxa, eight in each count bank, two k-mers each,
with the taxa taken in turn over the count banks. The taxa are the deepest of
the workload's taxonomy (paths of seven and eight taxa). The reads are 780
to 820 bases from random points of the unit. Read 40 closes the run, 800
bases of a unit of 32 bases whose k-mers hit four taxa of path length two,
one in each count bank. Every k-mer hits. Tags count up from 0.
"""
    case.reads = []
    case.rng = random.Random(1212)
    case.fill_rng = random.Random(2212)
    rng = case.rng
    tax = case.taxonomy

    def assign(unit, taxa):
        kmers = km.canonical_kmers(unit + unit[:km.KMER_BASES - 1])
        for index, kmer in enumerate(kmers):
            if not case.tables.insert(kmer, taxa[index % len(taxa)]):
                raise RuntimeError("no room in the tables for the peak unit")

    def repeat(unit, length):
        start = rng.randrange(len(unit))
        return (unit * (length // len(unit) + 2))[start:start + length]

    deep = [sorted((t for t in tax.length if t and t & 3 == bank), key=lambda t: (-tax.length[t], t))[:8]
            for bank in range(4)]
    heavy = spread_unit(case, 64)
    assign(heavy, [deep[j % 4][j // 4] for j in range(32)])
    shallow = [min((t for t in tax.length if t and t & 3 == bank), key=lambda t: (tax.length[t], t))
               for bank in range(4)]
    light = spread_unit(case, 32)
    assign(light, shallow)

    for _ in range(40):
        case.add(repeat(heavy, rng.randrange(780, 821, 5)))
    case.add(repeat(light, 800))
    return case


# WALKBANK
def case_walkbank():
    case = Case("walkbank", 808, """
Walks on one count bank. Five leaves have paths of eight taxa on which every
taxon has bits 1:0 equal to 0, so every count read of their walks goes to
count bank 0. The reads are windows of sequences whose hits fall on these
five leaves, and some also hit taxa inside the paths.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(100)
    first = tax.chain(tax.add(0, 0), 5, 0)
    leaves = [tax.chain(first, 8, 0), tax.chain(tax.path(first)[1], 8, 0),
              tax.chain(tax.add(0, 0), 8, 0), tax.chain(first, 8, 0),
              tax.chain(tax.path(first)[2], 8, 0)]
    inner = sorted({t for leaf in leaves for t in tax.path(leaf)[1:-1]})
    genomes = []
    for _ in range(3):
        order = list(leaves)
        rng.shuffle(order)
        genomes.append(Genome(rng, case.tables, split_blocks(rng, order, 170, 12)))
    for index in range(40):
        case.add(rng.choice(genomes).window(rng, 150))
        if index % 5 == 4:
            counts = [(t, rng.randrange(1, 8)) for t in leaves]
            counts += [(t, rng.randrange(1, 4)) for t in rng.sample(inner, 3)]
            case.add(counted_read(case, counts, misses=5))
    return case


# WALKBANK LONG
def case_walkbank_long():
    case = Case("walkbank_long", 1111, """
Sustained walks on one count bank. Five leaves have paths of eight taxa on
which every taxon has bits 1:0 equal to 0, as the root has, so every count
read of their walks goes to count bank 0. Every read is 150 bases, a window
of either strand of one of three sequences whose k-mers are assigned in
blocks to the five leaves. The first and last blocks are longer than the 50
k-mers that a window can leave out at either end, so every k-mer hits and
every read counts all five leaves. Tags count up from 0.
""")
    tax = case.taxonomy
    rng = case.rng
    bank = 0
    first = tax.chain(tax.add(0, bank), 5, bank)
    leaves = [tax.chain(first, 8, bank), tax.chain(tax.path(first)[1], 8, bank),
              tax.chain(tax.add(0, bank), 8, bank), tax.chain(first, 8, bank),
              tax.chain(tax.path(first)[2], 8, bank)]
    genomes = []
    for _ in range(3):
        order = list(leaves)
        rng.shuffle(order)
        ends = [rng.randrange(52, 60) for _ in range(2)]
        blocks = ([(order[0], ends[0])] + split_blocks(rng, order[1:4], 170 - sum(ends), 12)
                  + [(order[4], ends[1])])
        genomes.append(Genome(rng, case.tables, blocks))
    for _ in range(120):
        case.add(rng.choice(genomes).window(rng, 150))
    return case


# MISSES
def case_misses():
    case = Case("misses", 909, """
Misses and lookups at the edge of a hit. Reads with no hit, reads where only
some k-mers hit, reads whose buckets hold a near miss (the same bucket with
another fingerprint, or the right fingerprint in a slot that is not valid),
and reads whose buckets hold the fingerprint twice with two taxa, where the
lowest valid slot must win, also from slot 3 of a full bucket.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(150)
    taxa = [t for t in sorted(tax.length) if t]

    def special(layouts):
        """A read whose k-mers each get a bucket laid out by a chosen rule."""
        while True:
            bases = random_bases(rng, km.KMER_BASES - 1)
            used = set()
            while len(bases) < 60:
                choices = [0, 1, 2, 3]
                rng.shuffle(choices)
                for b in choices:
                    kmer = km.canonical_kmers(bases[1 - km.KMER_BASES:] + [b])[0]
                    index = Tables.locate(kmer)[0]
                    if index not in used and not any(case.tables.slots[index]):
                        break
                else:
                    break
                used.add(index)
                bases.append(b)
            if len(bases) == 60:
                break
        kmers = km.canonical_kmers(bases)
        for kmer in kmers:
            index, fingerprint = Tables.locate(kmer)
            case.tables.slots[index] = rng.choice(layouts)(fingerprint)
        return bases

    other = taxa[0]
    first = taxa[1]
    second = taxa[2]

    def near(fp):
        return [km.make_slot(fp ^ (1 << rng.randrange(20)), other), 0, 0, 0]

    def near_full(fp):
        return [km.make_slot(fp ^ (1 << rng.randrange(20)), other) for _ in range(4)]

    def invalid(fp):
        return [km.make_slot(fp, other, valid=False), 0, 0, 0]

    def hit(fp):
        return [km.make_slot(fp, first), 0, 0, 0]

    def duplicate(fp):
        return [km.make_slot(fp ^ 1, other), km.make_slot(fp, first),
                km.make_slot(fp, second), 0]

    def duplicate_invalid(fp):
        return [km.make_slot(fp, second, valid=False), km.make_slot(fp, first),
                0, km.make_slot(fp, second)]

    def last_slot(fp):
        return [km.make_slot(fp ^ 2, other), km.make_slot(fp ^ 4, other),
                km.make_slot(fp ^ 8, second),
                km.make_slot(fp, first)]

    for _ in range(4):
        case.add(random_bases(rng, rng.choice([40, 150, 300])))
    case.add(special([near]))
    case.add(special([near_full]))
    case.add(special([invalid]))
    case.add(special([near, invalid, hit]))
    case.add(special([duplicate]))
    case.add(special([duplicate_invalid]))
    case.add(special([last_slot]))
    case.add(special([duplicate, duplicate_invalid, last_slot, near, invalid]))
    for share in (0.05, 0.3, 0.6, 0.95):
        for _ in range(2):
            pattern = [rng.choice(taxa[3:9]) if rng.random() < share else None
                       for _ in range(120)]
            case.add(read_from_pattern(rng, case.tables, pattern))
    for _ in range(4):
        case.add(random_bases(rng, 150))
    return case


# RANDOM
def case_random():
    case = Case("random", 1010, """
Random reads. 150 reads of 0 to 400 bases, random tags, windows of either
strand of four sequences of 430 bases whose k-mers are assigned in blocks to
twelve taxa each, with some blocks left out of the tables. One read in ten
is random bases with no hit.
""")
    tax = case.taxonomy
    rng = case.rng
    tax.grow(300)
    taxa = [t for t in sorted(tax.length) if t]
    genomes = []
    for _ in range(4):
        group = rng.sample(taxa, 12)
        blocks = []
        while sum(n for _, n in blocks) < 400:
            taxon = rng.choice(group) if rng.random() < 0.85 else None
            blocks.append((taxon, rng.randrange(3, 40)))
        total = sum(n for _, n in blocks)
        blocks[-1] = (blocks[-1][0], blocks[-1][1] - (total - 400))
        genomes.append(Genome(rng, case.tables, [b for b in blocks if b[1] > 0]))
    for _ in range(150):
        length = rng.randrange(0, 401)
        tag = rng.randrange(1 << 16)
        if rng.random() < 0.1:
            case.add(random_bases(rng, length), tag)
        else:
            case.add(rng.choice(genomes).window(rng, length), tag)
    return case


def case_malformed_wide():
    case = case_malformed()
    case.name = "malformed_wide"
    case.summary = """
Malformed walks on every walk slot, on the tables of case malformed with the
entries of its own reads added. Each read counts four to eight malformed
taxa, so that its walks fill all four slots of the two walkers at once.
Reads 0 to 3 count only malformed taxa (unclassified with the malformed
flag). Reads 4 to 7 add one well-formed taxon counted once, which wins
although every malformed path would sum higher. Tags count up from
0x0200.
"""
    case.reads = []
    case.rng = random.Random(4404)
    case.fill_rng = random.Random(5404)
    rng = case.rng
    parents = case.taxonomy.words()

    taxa = sorted(t for t in case.taxonomy.length if t)
    malformed = [t for t in taxa if km.walk(parents, t) is None]
    formed = [t for t in taxa if km.walk(parents, t) is not None]
    if len(malformed) < 8:
        raise RuntimeError("case malformed has fewer than eight malformed taxa")

    def add(counts):
        bases = counted_read(case, counts, misses=rng.randrange(0, 12))
        result = km.classify(bases, 0, case.tables.words(), parents)
        if set(result["counts"]) != {t for t, _ in counts}:
            raise RuntimeError("a read of case malformed_wide counts other taxa than planned")
        case.add(bases, tag=0x0200 + len(case.reads))

    for width in (4, 5, 6, 8):
        add([(t, rng.randrange(1, 4)) for t in rng.sample(malformed, width)])
    for width in (4, 5, 6, 7):
        counts = [(t, rng.randrange(2, 4)) for t in rng.sample(malformed, width)]
        counts.insert(rng.randrange(len(counts) + 1), (rng.choice(formed), 1))
        add(counts)
    return case


# TURNS
def case_turns():
    case = Case("turns", 1313, """
Five taxa of one count bank taking turns. Taxa 64, 464, 864, 1264 and 1664
are children of the root, all in count bank 0 (bits 1:0 equal to 0) and in
different parent words. Thirty random reads of 150 bases are built so that
k-mer i hits taxon i mod 5, so every read counts 24 hits on each taxon and
the taxa follow each other in turn. Their table banks are as the hash gives
them. The case streams 150 reads drawn from these thirty. Tags count up from
0.
""")
    tax = case.taxonomy
    rng = case.rng
    taxa = [64, 464, 864, 1264, 1664]
    for taxon in taxa:
        tax.parent[taxon] = 0
        tax.length[taxon] = 2
    kmers = 150 - km.KMER_BASES + 1
    pattern = [taxa[i % len(taxa)] for i in range(kmers)]
    reads = [packed_read(rng, case.tables, pattern) for _ in range(30)]

    buckets = case.tables.words()
    parents = tax.words()
    for bases in reads:
        counts = km.classify(bases, 0, buckets, parents)["counts"]
        if counts != {taxon: kmers // len(taxa) for taxon in taxa}:
            raise RuntimeError("a read of case turns counts other hits than planned")
    for _ in range(150):
        case.add(rng.choice(reads))
    return case


BUILDERS = [case_workload, case_conflicts, case_walks, case_malformed, case_short,
            case_overflow, case_saturate, case_walkbank, case_misses, case_random,
            case_walkbank_long, case_peak, case_overflow_clear, case_malformed_wide,
            case_turns]


def readme(rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in this folder is generated by model/gen_cases.py from fixed",
        "seeds, and the expected results come from the reference model",
        "(model/kmc_model.py). Edit the generator, never the files, and",
        "regenerate with:",
        "",
        ".. code-block:: sh",
        "",
        "   python3 model/gen_cases.py",
        "",
        "A case is a folder with the tables (buckets.hex, parents.hex), the read",
        "beats in send order (beats.hex), the expected result words in read order",
        "(results.hex), the walks of each read (walks.hex), the beat and read",
        "counts (sizes.hex) and a short description (case.txt). The bases past the",
        "end of a read's last beat are random and must be ignored. A line of",
        "walks.hex holds the number of walks of the read (its counted taxa) in bits",
        "31:16 and the taxa that those walks visit in bits 15:0, a malformed walk",
        "counting eight.",
        "",
        "Cases peak and overflow_clear keep the tables of workload and overflow and",
        "add the entries of their own reads, so a run moves on to them by writing",
        "only the bucket words that differ. Case malformed_wide keeps the tables of",
        "malformed in the same way.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - reads",
        "     - beats",
        "     - valid buckets",
        "     - table entries",
    ]
    for name, stats in rows:
        lines += [f"   * - {name}", f"     - {stats['reads']}", f"     - {stats['beats']}",
                  f"     - {stats['buckets']}", f"     - {stats['entries']}"]
    return "\n".join(lines) + "\n"


def generate(out):
    rows = []
    for builder in BUILDERS:
        start = time.perf_counter()
        case = builder()
        stats = case.write(out / case.name)
        stats["seconds"] = time.perf_counter() - start
        rows.append((case.name, stats))
    (out / "README.rst").write_text(readme(rows))
    return rows


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    for name, stats in generate(args.out):
        print(f"{name:10s} {stats['reads']:4d} reads {stats['beats']:5d} beats "
              f"{stats['buckets']:4d} buckets {stats['entries']:5d} entries "
              f"unclassified {stats['unclassified']:3d} tie {stats['tie']:3d} "
              f"overflow {stats['overflow']:3d} malformed {stats['malformed']:3d} "
              f"saturated {stats['saturated']:3d} {stats['seconds']:.1f} s")
