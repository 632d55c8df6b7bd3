import re
from pathlib import Path

# SIZES
KMER_BASES = 31
TAXA = 2048
BANKS = 4
BUCKETS = 256
SLOTS = 4
DEPTH = 8
COUNT_MAX = 255
HITS_MAX = 1023
KMERS_MAX = 4095
CANDIDATES = 8
BEAT_BASES = 64
SCORE_MAX = 2047

# HASH MATRIX
HASH_ROWS = [
    0x208c9c759c13b941, 0x07ea2365584201d7, 0x13cf3fa7d64fb570,
    0x27fcf96cfadeec41, 0x3415ea7a7f5b12fa, 0x2c191318793b70df,
    0x20dfd0f4d28e645b, 0x1595b645adb52c4d, 0x2817fd69d0dc313e,
    0x25a3a4e31301e4a3, 0x0121b46ffd421483, 0x1a6f9594617036a4,
    0x0f9b4fdcd9b7e838, 0x324f722999cc553d, 0x167d86d5784aef4e,
    0x370b653db7a46da3, 0x186b7e440724ce6f, 0x13ff8a814f046947,
    0x3050e43f2fb61d41, 0x2ed99fc7db8b7f2a, 0x062217f4f9b21468,
    0x19159c32a4478957, 0x3648e773e372bf04, 0x25b38229db415b5b,
    0x317a81312991ef88, 0x3e40efcfdb2aa93a, 0x1fb32214219c55d6,
    0x33c8c2351f45de5b, 0x086dfefc13121b3d, 0x307457cc4547c9c4,
]

BASE_CODE = {"A": 0, "C": 1, "G": 2, "T": 3}
KMER_MASK = (1 << (2 * KMER_BASES)) - 1


# K-MERS
def reverse_complement(bases):
    return [3 - b for b in reversed(bases)]


def canonical_kmers(bases):
    """Canonical value of every k-mer of a read, in read order."""
    kmers = []
    forward = 0
    reverse = 0
    top = 2 * (KMER_BASES - 1)
    for i, b in enumerate(bases):
        forward = ((forward << 2) | b) & KMER_MASK
        reverse = (reverse >> 2) | ((3 - b) << top)
        if i >= KMER_BASES - 1:
            kmers.append(min(forward, reverse))
    return kmers


# HASH
def kmer_hash(kmer):
    value = 0
    for j, row in enumerate(HASH_ROWS):
        value |= ((kmer & row).bit_count() & 1) << j
    return value


def split_hash(value):
    """Table bank, bucket and fingerprint of a hash."""
    return value & 0x3, (value >> 2) & 0xFF, value >> 10


# TABLES
def make_slot(fingerprint, taxon, valid=True):
    return (int(valid) << 31) | (fingerprint << 11) | taxon


def slot_of(bucket_word, slot):
    return (bucket_word >> (32 * slot)) & 0xFFFFFFFF


def lookup(buckets, kmer):
    """Taxon of a k-mer, or None for a miss. buckets[256 * bank + bucket]."""
    bank, bucket, fingerprint = split_hash(kmer_hash(kmer))
    word = buckets[BUCKETS * bank + bucket]
    for s in range(SLOTS):
        entry = slot_of(word, s)
        if entry >> 31 and (entry >> 11) & 0xFFFFF == fingerprint:
            return entry & 0x7FF
    return None


def parent_of(parents, taxon):
    """Parent from the 256-word parent table; bits 15:11 of a field are ignored."""
    return (parents[taxon >> 3] >> (16 * (taxon & 7))) & 0x7FF


def parents_from_list(parent_list):
    words = [0] * (TAXA // 8)
    for taxon, parent in enumerate(parent_list):
        words[taxon >> 3] |= (parent & 0xFFFF) << (16 * (taxon & 7))
    return words


# WALKS
def walk(parents, leaf):
    """Path from leaf to the root, or None when eight taxa miss the root."""
    path = []
    taxon = leaf
    for _ in range(DEPTH):
        path.append(taxon)
        if taxon == 0:
            return path
        taxon = parent_of(parents, taxon)
    return None


def walk_work(parents, counts):
    """Walks of a read and the taxa they visit, a malformed walk counting eight."""
    visited = 0
    for leaf in counts:
        path = walk(parents, leaf)
        visited += DEPTH if path is None else len(path)
    return len(counts), visited


def lowest_common_ancestor(paths):
    common = set(paths[0])
    for path in paths[1:]:
        common &= set(path)
    # deepest common taxon, taken along the first path from its leaf
    for taxon in paths[0]:
        if taxon in common:
            return taxon
    return 0


# RESULT WORD
FIELDS = {
    "tag": (0, 16),
    "taxon": (16, 11),
    "score": (27, 11),
    "unclassified": (38, 1),
    "overflow": (39, 1),
    "malformed": (40, 1),
    "tie": (41, 1),
    "hits": (42, 10),
    "kmers": (52, 12),
}


def pack_result(fields):
    word = 0
    for name, (low, width) in FIELDS.items():
        value = fields.get(name, 0)
        if value >> width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack_result(word):
    return {name: (word >> low) & ((1 << width) - 1)
            for name, (low, width) in FIELDS.items()}


# CLASSIFICATION
def classify(bases, tag, buckets, parents, minimum=0):
    """Result fields of one read, as a dict, with the counts under 'counts'."""
    kmers = canonical_kmers(bases)

    counts = {}
    hits = 0
    for kmer in kmers:
        taxon = lookup(buckets, kmer)
        if taxon is None:
            continue
        hits += 1
        counts[taxon] = min(counts.get(taxon, 0) + 1, COUNT_MAX)

    per_bank = [0] * BANKS
    for taxon in counts:
        per_bank[taxon & 3] += 1
    overflow = max(per_bank) > CANDIDATES

    malformed = False
    scored = []
    for leaf in sorted(counts):
        path = walk(parents, leaf)
        if path is None:
            malformed = True
            continue
        scored.append((sum(counts.get(t, 0) for t in path), leaf, path))

    fields = {
        "tag": tag,
        "hits": min(hits, HITS_MAX),
        "kmers": min(len(kmers), KMERS_MAX),
        "overflow": int(overflow),
        "malformed": int(malformed),
        "counts": counts,
    }
    if not scored:
        fields.update(taxon=0, score=0, unclassified=1, tie=0)
        return fields

    best = max(score for score, _, _ in scored)
    winners = [path for score, _, path in scored if score == best]
    if len(winners) == 1:
        fields.update(taxon=winners[0][0], score=best, unclassified=0, tie=0)
    else:
        fields.update(taxon=lowest_common_ancestor(winners), score=best,
                      unclassified=0, tie=1)
    return apply_minimum(fields, minimum)


def apply_minimum(fields, minimum):
    """Fields of a classified read whose score is below minimum become unclassified."""
    if not 0 <= minimum <= SCORE_MAX:
        raise ValueError(f"minimum score {minimum} does not fit 11 bits")
    if not fields["unclassified"] and fields["score"] < minimum:
        fields.update(taxon=0, score=0, unclassified=1, tie=0)
    return fields


def word_with_minimum(word, minimum):
    """Result word under a minimum score, from the word without one."""
    return pack_result(apply_minimum(unpack_result(word), minimum))


def classify_word(bases, tag, buckets, parents, minimum=0):
    return pack_result(classify(bases, tag, buckets, parents, minimum))


# READ STREAM
def read_to_beats(bases, tag, fill=None, last_bases=None):
    """Beats of one read as (last, bases, tag, data) tuples.

    fill gives the bases placed past the end of the last beat (zeros when
    None). last_bases overrides the rd_bases field of a full last beat.
    """
    count = max(1, -(-len(bases) // BEAT_BASES))
    beats = []
    for index in range(count):
        chunk = list(bases[BEAT_BASES * index:BEAT_BASES * (index + 1)])
        used = len(chunk)
        if fill is not None:
            chunk += fill[:BEAT_BASES - used]
        data = 0
        for i, b in enumerate(chunk):
            data |= b << (2 * i)
        last = index == count - 1
        field = used if last else BEAT_BASES
        if last and used == BEAT_BASES and last_bases is not None:
            field = last_bases
        beats.append((int(last), field, tag, data))
    return beats


def beats_to_reads(beats):
    """Reads as (bases, tag) from beats, as the engine takes them."""
    reads = []
    current = []
    for last, field, tag, data in beats:
        used = min(field, BEAT_BASES) if last else BEAT_BASES
        current += [(data >> (2 * i)) & 3 for i in range(used)]
        if last:
            reads.append((current, tag))
            current = []
    if current:
        raise ValueError("beats end inside a read")
    return reads


def pack_beat(last, field, tag, data):
    return (last << 151) | (field << 144) | (tag << 128) | data


def unpack_beat(word):
    return ((word >> 151) & 1, (word >> 144) & 0x7F, (word >> 128) & 0xFFFF,
            word & ((1 << 128) - 1))


# CASE FILES
def read_hex(path, digits):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not re.fullmatch(f"[0-9a-f]{{{digits}}}", line):
            raise ValueError(f"{path}:{number}: not {digits} hex digits")
        words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    Path(path).write_text("".join(f"{w:0{digits}x}\n" for w in words))


def load_case(folder):
    folder = Path(folder)
    buckets = read_hex(folder / "buckets.hex", 32)
    parents = read_hex(folder / "parents.hex", 32)
    beats = [unpack_beat(w) for w in read_hex(folder / "beats.hex", 38)]
    results = read_hex(folder / "results.hex", 16)
    sizes = read_hex(folder / "sizes.hex", 8)
    walks = read_hex(folder / "walks.hex", 8)
    if len(buckets) != BANKS * BUCKETS or len(parents) != TAXA // 8:
        raise ValueError(f"{folder}: table files have the wrong length")
    return buckets, parents, beats, results, sizes, walks


def pack_walks(walks, visited):
    return (walks << 16) | visited


def check_case(folder, minimum=0):
    """Reclassify a case from its files; a list of mismatch messages.

    With a minimum score, the expected words are those of the files under it.
    """
    buckets, parents, beats, results, sizes, walks = load_case(folder)
    reads = beats_to_reads(beats)
    errors = []
    if sizes != [len(beats), len(reads)]:
        errors.append(f"sizes {sizes} against {len(beats)} beats, {len(reads)} reads")
    if len(results) != len(reads) or len(walks) != len(reads):
        errors.append(f"{len(results)} results and {len(walks)} walk words for {len(reads)} reads")
    for index, ((bases, tag), expected, work) in enumerate(zip(reads, results, walks)):
        expected = word_with_minimum(expected, minimum)
        fields = classify(bases, tag, buckets, parents, minimum)
        word = pack_result(fields)
        if word != expected:
            errors.append(f"read {index}: model {word:016x}, file {expected:016x}")
        model_work = pack_walks(*walk_work(parents, fields["counts"]))
        if model_work != work:
            errors.append(f"read {index}: walks {model_work:08x}, file {work:08x}")
    return errors


if __name__ == "__main__":
    import sys
    failed = False
    for name in sys.argv[1:]:
        problems = check_case(name)
        for problem in problems:
            print(f"{name}: {problem}")
        failed |= bool(problems)
        print(f"{name}: {'FAIL' if problems else 'pass'}")
    sys.exit(1 if failed or len(sys.argv) < 2 else 0)
