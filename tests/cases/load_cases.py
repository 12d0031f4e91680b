#!/usr/bin/env python3
"""Write the load unit test cases and their expected bank contents.

Each case NAME gives five files beside this script, read by the load unit
testbench with $readmemh:

  load_NAME.config  key, partition, loads, final ERRORS and DROPPED (all ones =
                    not checked), beats
  load_NAME.beats   one build-stream beat a line: {tlast, tuser, tdata[79:0]}
  load_NAME.status  per load: failed, rebuilds, entries (ffff = not checked)
  load_NAME.xlat    per load: 4 banks x 256 translation words
  load_NAME.bitmap  per load: 4 banks x 128 bitmap words
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

POLY_LOW = 0x1B
MASK64 = (1 << 64) - 1
REKEY_CONSTANT = 0x9E3779B97F4A7C15
MAX_REBUILDS = 8

COMMAND, BUILD, BITMAP, PROBE = 0, 1, 2, 3
OPCODE_START, OPCODE_END = 1, 2


def gf_mul(a, b):
    product = 0
    for i in range(63, -1, -1):
        carry = product >> 63
        product = (product << 1) & MASK64
        if carry:
            product ^= POLY_LOW
        if (b >> i) & 1:
            product ^= a
    return product


def gf_inverse(a):
    # a^(2^64 - 2) by square and multiply
    result = 1
    base = a
    exponent = (1 << 64) - 2
    while exponent:
        if exponent & 1:
            result = gf_mul(result, base)
        base = gf_mul(base, base)
        exponent >>= 1
    return result


class Table:
    def __init__(self):
        self.clear()

    def clear(self):
        self.fill = [0] * 256
        self.values = [[0] * 4 for _ in range(256)]
        self.codes = [[0] * 4 for _ in range(256)]

    def insert(self, key, value, code):
        h = gf_mul(value, key)
        b1 = h & 0xFF
        b2 = (h >> 8) & 0xFF
        if self.fill[b1] == 4 and self.fill[b2] == 4:
            return False
        bucket = b2 if self.fill[b2] < self.fill[b1] else b1
        way = self.fill[bucket]
        self.values[bucket][way] = value
        self.codes[bucket][way] = code
        self.fill[bucket] += 1
        return True

    def lookup(self, key, value):
        h = gf_mul(value, key)
        for bucket in (h & 0xFF, (h >> 8) & 0xFF):
            for way in range(self.fill[bucket]):
                if self.values[bucket][way] == value:
                    return True, self.codes[bucket][way] & 0x1FF
        return False, 0


def beat(kind, data, last=False):
    return (int(last), kind, data)


def ending(b):
    return (1,) + b[1:]


def command(opcode, last=False):
    return beat(COMMAND, opcode, last)


def end_of_part(part, last=True):
    return beat(COMMAND, OPCODE_END | (part << 8), last)


def entry(kind, value, code, last=False):
    return beat(kind, (code << 64) | value, last)


def build_code(partition, index):
    return (partition << 9) | index


def probe_code(partition, address):
    return (partition << 11) | address


class Model:
    """Follows the beats through the load sequence, one load at a time."""

    def __init__(self, key, partition):
        self.key = key
        self.partition = partition
        self.started = False
        self.loads = []
        self.errors = 0
        self.dropped = 0

    def run(self, beats):
        phase = None
        for last, kind, data in beats:
            opcode = data & 0xF if kind == COMMAND else None
            is_start = kind == COMMAND and opcode == OPCODE_START
            is_end = kind == COMMAND and opcode == OPCODE_END and (data >> 8) & 3 == phase
            unknown = kind == COMMAND and not is_start and not is_end
            if phase is None:
                if is_start:
                    self.begin()
                    phase = BUILD
                else:
                    self.dropped += 1
                    self.errors |= 1 << (5 if not self.started else (1 if unknown else 0))
                continue
            if kind == phase:
                self.take(phase, data)
                ended = last
            elif is_end:
                ended = True
            else:
                self.dropped += 1
                self.errors |= 1 << (1 if unknown else 0)
                ended = False
            if ended:
                if phase == BUILD:
                    phase = BITMAP
                elif phase == BITMAP:
                    phase = PROBE
                else:
                    self.loads.append(self.load)
                    phase = None
        assert phase is None, "beats end inside a load"

    def begin(self):
        self.started = True
        self.load = {
            "key": self.key,
            "table": Table(),
            "staged": {},
            "order": [],
            "failed": False,
            "rebuilds": 0,
            "entries": 0,
            "xlat": [[0] * 256 for _ in range(4)],
            "bitmap": [[0] * 128 for _ in range(4)],
        }

    def take(self, kind, data):
        load = self.load
        value = data & MASK64
        code = data >> 64
        if kind in (BUILD, BITMAP):
            code_ok = (code >> 14) == 0 and ((code >> 9) & 0x1F) == self.partition
        else:
            code_ok = (code >> 11) == self.partition
        if load["failed"] or not code_ok:
            self.dropped += 1
            if not load["failed"]:
                self.errors |= 1 << (3 if kind == PROBE else 2)
            return
        if kind == BUILD:
            load["entries"] += 1
            load["staged"][code & 0x1FF] = value
            self.insert(value, code)
        elif kind == BITMAP:
            index = code & 0x1FF
            load["bitmap"][index & 3][index >> 2] = value
        else:
            match, index = load["table"].lookup(load["key"], value)
            half = (int(match) << 9) | index
            word = load["xlat"][(code >> 1) & 3][(code >> 3) & 0xFF]
            if code & 1:
                word = (word & 0xFFFF) | (half << 16)
            else:
                word = (word & 0xFFFF0000) | half
            load["xlat"][(code >> 1) & 3][(code >> 3) & 0xFF] = word

    def insert(self, value, code):
        load = self.load
        while not load["table"].insert(load["key"], value, code):
            if load["rebuilds"] == MAX_REBUILDS:
                load["failed"] = True
                return
            load["rebuilds"] += 1
            load["key"] = gf_mul(REKEY_CONSTANT, load["key"])
            load["table"].clear()
            # reinsert every staged index in index order, this one included
            ok = True
            for index in sorted(load["staged"]):
                restored = build_code(self.partition, index)
                if not load["table"].insert(load["key"], load["staged"][index], restored):
                    ok = False
                    break
            if ok:
                return

def hex_beat(b):
    last, kind, data = b
    return "%021x" % ((last << 82) | (kind << 80) | data)


def write_case(name, key, partition, beats, unchecked_entries=(), dropped_checked=True):
    model = Model(key, partition)
    model.run(beats)
    header = "// generated by tests/cases/load_cases.py, case %s\n" % name
    with open(os.path.join(HERE, "load_%s.beats" % name), "w") as f:
        f.write(header)
        for b in beats:
            f.write(hex_beat(b) + "\n")
    with open(os.path.join(HERE, "load_%s.config" % name), "w") as f:
        f.write(header)
        f.write("%016x\n" % key)
        f.write("%016x\n" % partition)
        f.write("%016x\n" % len(model.loads))
        f.write("%016x\n" % model.errors)
        f.write("%016x\n" % (model.dropped if dropped_checked else MASK64))
        f.write("%016x\n" % len(beats))
    with open(os.path.join(HERE, "load_%s.status" % name), "w") as f:
        f.write(header)
        for n, load in enumerate(model.loads):
            entries = 0xFFFF if n in unchecked_entries else load["entries"]
            f.write("%x%x%04x\n" % (int(load["failed"]), load["rebuilds"], entries))
    with open(os.path.join(HERE, "load_%s.xlat" % name), "w") as f:
        f.write(header)
        for load in model.loads:
            for bank in range(4):
                for word in range(256):
                    f.write("%08x\n" % load["xlat"][bank][word])
    with open(os.path.join(HERE, "load_%s.bitmap" % name), "w") as f:
        f.write(header)
        for load in model.loads:
            for bank in range(4):
                for word in range(128):
                    f.write("%016x\n" % load["bitmap"][bank][word])
    summary = ", ".join(
        "load %d: failed %d, rebuilds %d, entries %d"
        % (n + 1, load["failed"], load["rebuilds"], load["entries"])
        for n, load in enumerate(model.loads)
    )
    print("%s: %d beats, %s" % (name, len(beats), summary))
    return model


def random_values(rng, count, taken):
    values = []
    while len(values) < count:
        v = rng.getrandbits(64)
        if v not in taken:
            taken.add(v)
            values.append(v)
    return values


def full_load(rng, partition, build_values, build_indices, probe_values, taken):
    """Start command and three parts for a complete slice."""
    beats = [command(OPCODE_START)]
    parts = [entry(BUILD, v, build_code(partition, i)) for v, i in zip(build_values, build_indices)]
    # refused entries of another partition or with code[15:14] set
    parts.insert(100, entry(BUILD, 5, build_code((partition + 1) % 32, 7)))
    parts.insert(200, entry(BUILD, 6, (1 << 14) | build_code(partition, 8)))
    parts.insert(300, entry(PROBE, 7, probe_code(partition, 9)))
    parts[-1] = ending(parts[-1])
    beats += parts
    words = list(build_indices)
    rng.shuffle(words)
    bitmaps = [entry(BITMAP, rng.getrandbits(64), build_code(partition, i)) for i in words]
    bitmaps.insert(50, entry(BITMAP, rng.getrandbits(64), build_code(partition, words[3])))
    bitmaps.insert(60, entry(BITMAP, 1, build_code((partition + 3) % 32, 1)))
    bitmaps.append(end_of_part(BITMAP))
    beats += bitmaps
    addresses = list(range(2048))
    rng.shuffle(addresses)
    # runs of paired codes 2k, 2k+1, back to back
    pairs = list(range(0, 512, 2))
    ordered = []
    for a in addresses:
        if a < 512:
            continue
        ordered.append(a)
    for k in pairs:
        ordered.insert(rng.randrange(len(ordered) + 1), k)
        ordered.insert(ordered.index(k) + 1, k + 1)
    probes = [entry(PROBE, probe_values[a], probe_code(partition, a)) for a in ordered]
    # repeated codes, the last entry wins
    for a in rng.sample(range(2048), 20):
        probes.append(entry(PROBE, rng.choice(build_values), probe_code(partition, a)))
    probes.insert(10, entry(PROBE, build_values[0], probe_code((partition + 1) % 32, 3)))
    probes[-1] = ending(probes[-1])
    beats += probes
    return beats


def case_full(rng):
    key = 0x5DEECE66D1CE4E5B
    partition = 13
    taken = set()
    build_values = random_values(rng, 512, taken)
    indices = list(range(512))
    rng.shuffle(indices)
    others = random_values(rng, 2048, taken)
    probe_values = [build_values[rng.randrange(512)] if rng.random() < 0.5 else others[a] for a in range(2048)]
    beats = [entry(BUILD, 1, 2), entry(BITMAP, 3, 4), command(7, last=True)]
    beats += full_load(rng, partition, build_values, indices, probe_values, taken)
    beats.append(entry(BITMAP, 1, 1))
    # second join: a smaller dictionary, with old values that must not match
    second_values = random_values(rng, 100, taken) + build_values[:20]
    second_indices = rng.sample(range(512), 120)
    beats.append(command(OPCODE_START))
    for n, (v, i) in enumerate(zip(second_values, second_indices)):
        beats.append(entry(BUILD, v, build_code(partition, i), last=n == 119))
    for n, i in enumerate(second_indices[:60]):
        beats.append(entry(BITMAP, rng.getrandbits(64), build_code(partition, i), last=n == 59))
    probe_set = build_values[20:220] + second_values
    rng.shuffle(probe_set)
    for n, v in enumerate(probe_set):
        beats.append(entry(PROBE, v, probe_code(partition, rng.randrange(2048)), last=n == len(probe_set) - 1))
    return write_case("full", key, partition, beats)


def case_overflow_late(rng):
    key = 0x0123456789ABCDEF
    partition = 2
    inverse = gf_inverse(key)
    taken = set()
    values = random_values(rng, 505, taken)
    # the last seven entries all hash to bucket 0x5A for both choices
    colliding = []
    while len(colliding) < 7:
        h = (rng.getrandbits(48) << 16) | 0x5A5A
        v = gf_mul(h, inverse)
        assert gf_mul(v, key) == h
        if v not in taken:
            taken.add(v)
            colliding.append(v)
    values += colliding
    indices = list(range(512))
    rng.shuffle(indices)
    beats = [command(OPCODE_START)]
    for n, (v, i) in enumerate(zip(values, indices)):
        beats.append(entry(BUILD, v, build_code(partition, i), last=n == 511))
    for n, i in enumerate(indices):
        beats.append(entry(BITMAP, (i << 32) | 0xB17, build_code(partition, i), last=n == 511))
    others = random_values(rng, 300, taken)
    probe_set = values + others
    rng.shuffle(probe_set)
    for n, v in enumerate(probe_set[:2048]):
        beats.append(entry(PROBE, v, probe_code(partition, n), last=n == min(2048, len(probe_set)) - 1))
    # second load: the collision comes first, and later entries wait for the rebuild
    early = []
    while len(early) < 6:
        h = (rng.getrandbits(48) << 16) | 0x1111
        v = gf_mul(h, inverse)
        if v not in taken:
            taken.add(v)
            early.append(v)
    second = early + random_values(rng, 300, taken)
    beats.append(command(OPCODE_START))
    for n, v in enumerate(second):
        beats.append(entry(BUILD, v, build_code(partition, n), last=n == len(second) - 1))
    beats.append(end_of_part(BITMAP))
    for n, v in enumerate(second + others[:50]):
        beats.append(entry(PROBE, v, probe_code(partition, 2047 - n), last=n == len(second) + 49))
    return write_case("overflow_late", key, partition, beats)


def case_structured(rng):
    key = 1
    partition = 31
    values = [i << 24 for i in range(1, 6)]
    beats = [command(OPCODE_START)]
    for n, v in enumerate(values):
        beats.append(entry(BUILD, v, build_code(partition, n), last=n == 4))
    for n in range(5):
        beats.append(entry(BITMAP, 0xF00 + n, build_code(partition, n), last=n == 4))
    probes = values + [6 << 24, 1 << 25, 0]
    for n, v in enumerate(probes):
        beats.append(entry(PROBE, v, probe_code(partition, 100 + n), last=n == len(probes) - 1))
    return write_case("structured", key, partition, beats)


def case_fail(rng):
    key = 0x0F1E2D3C4B5A6978
    partition = 0
    beats = []

    def small_load(values, bitmaps=True):
        beats.append(command(OPCODE_START))
        for n, v in enumerate(values):
            beats.append(entry(BUILD, v, build_code(partition, 10 + n), last=n == len(values) - 1))
        if bitmaps:
            for n in range(len(values)):
                beats.append(entry(BITMAP, 0xABC0 + n, build_code(partition, 10 + n), last=n == len(values) - 1))
        else:
            beats.append(end_of_part(BITMAP))
        for n, v in enumerate(values + [12345]):
            beats.append(entry(PROBE, v, probe_code(partition, 40 + n), last=n == len(values)))

    # value 0 hashes to bucket 0 for both choices under every key
    small_load([0] * 5)
    nonzero = 0x7777_0000_1234_5678
    small_load([nonzero] * 9)
    # five copies of a value with two different buckets still fit
    h = gf_mul(nonzero, key)
    assert h & 0xFF != (h >> 8) & 0xFF
    small_load([nonzero] * 5, bitmaps=False)
    # fourth load: the failure comes early, and the later entries are drained
    small_load([nonzero] * 9 + [rng.getrandbits(64) for _ in range(40)])
    # entries in flight when the failure is found are accepted, so the count
    # of accepted and dropped beats is not fixed
    return write_case("fail", key, partition, beats, unchecked_entries=(3,), dropped_checked=False)


def case_empty(rng):
    key = 0x1234_5678_9ABC_DEF1
    partition = 5
    beats = []
    values = [rng.getrandbits(64) for _ in range(10)]
    beats.append(command(OPCODE_START, last=True))
    for n, v in enumerate(values):
        beats.append(entry(BUILD, v, build_code(partition, 3 * n), last=n == 9))
    for n in range(10):
        beats.append(entry(BITMAP, 0x5000 + n, build_code(partition, 3 * n)))
    beats.append(end_of_part(BITMAP, last=False))
    # a stray end-of-part naming the part that just ended is refused
    beats.append(end_of_part(BITMAP))
    for n, v in enumerate(values):
        beats.append(entry(PROBE, v, probe_code(partition, 7 * n), last=n == 9))
    # second load: empty build part, bitmap words, old values must not match
    beats.append(command(OPCODE_START))
    beats.append(end_of_part(BUILD))
    for n in range(4):
        beats.append(entry(BITMAP, 0x6000 + n, build_code(partition, n), last=n == 3))
    for n, v in enumerate(values):
        beats.append(entry(PROBE, v, probe_code(partition, 7 * n + 1), last=n == 9))
    # third load: every part empty
    beats.append(command(OPCODE_START))
    beats.append(end_of_part(BUILD))
    beats.append(end_of_part(BITMAP, last=False))
    beats.append(end_of_part(PROBE))
    return write_case("empty", key, partition, beats)


CASES = {
    "full": case_full,
    "overflow_late": case_overflow_late,
    "structured": case_structured,
    "fail": case_fail,
    "empty": case_empty,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        rng = random.Random(name)
        model = CASES[name](rng)
        if name == "structured":
            assert model.loads[0]["rebuilds"] == 1 and not model.loads[0]["failed"]
        if name == "fail":
            assert [l["failed"] for l in model.loads] == [True, True, False, True]
            assert [l["rebuilds"] for l in model.loads] == [8, 8, 0, 8]
        if name == "overflow_late":
            assert all(l["rebuilds"] == 1 and not l["failed"] for l in model.loads)


if __name__ == "__main__":
    main()
