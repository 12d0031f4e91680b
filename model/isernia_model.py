#!/usr/bin/env python3
import argparse
import random
import sys

MASK64 = (1 << 64) - 1
POLYNOMIAL_LOW = 0x1B
REKEY_CONSTANT = 0x9E3779B97F4A7C15
KEY_RESET = 0x5DEECE66D1CE4E5B
MAX_REBUILDS = 8

BUCKETS = 256
WAYS = 4
XLAT_BANKS = 4
XLAT_WORDS = 256
BITMAP_BANKS = 4
BITMAP_WORDS = 128

FIXED_AGE = 8
WINDOW_RESIDENCY = FIXED_AGE - 1
LANES = 4

KIND_COMMAND = 0
KIND_BUILD = 1
KIND_BITMAP = 2
KIND_PROBE = 3

OPCODE_START = 1
OPCODE_END_OF_PART = 2

PHASE_IDLE = 0
PHASE_BUILD = 1
PHASE_INSERT = 2
PHASE_BITMAP = 3
PHASE_TRANSLATE = 4
PHASE_PROBING = 5

ERROR_WRONG_KIND = 1 << 0
ERROR_UNKNOWN_COMMAND = 1 << 1
ERROR_BUILD_CODE = 1 << 2
ERROR_PROBE_PARTITION = 1 << 3
ERROR_ZERO_KEY = 1 << 4
ERROR_BEFORE_START = 1 << 5


def gf_multiply(a, b, polynomial_low=POLYNOMIAL_LOW):
    # msb-first, one row of the hasher's array per bit of a
    product = 0
    for bit in range(63, -1, -1):
        carry = product >> 63
        product = (product << 1) & MASK64
        if carry:
            product ^= polynomial_low
        if (a >> bit) & 1:
            product ^= b
    return product


def gf_power(base, exponent, polynomial_low=POLYNOMIAL_LOW):
    result = 1
    while exponent:
        if exponent & 1:
            result = gf_multiply(result, base, polynomial_low)
        base = gf_multiply(base, base, polynomial_low)
        exponent >>= 1
    return result


def key_step(key, step):
    if step == "x":
        return gf_multiply(key, 2)
    return gf_multiply(key, REKEY_CONSTANT)


def bucket_choices(hash_value):
    return hash_value & 0xFF, (hash_value >> 8) & 0xFF


class BucketTable:
    def __init__(self):
        self.values = [[0] * WAYS for _ in range(BUCKETS)]
        self.indices = [[0] * WAYS for _ in range(BUCKETS)]
        self.fill = [0] * BUCKETS

    def clear_fill(self):
        # stored ways are left as they are, only the counts restart
        self.fill = [0] * BUCKETS

    def insert(self, hash_value, value, index):
        first, second = bucket_choices(hash_value)
        bucket = first if self.fill[first] <= self.fill[second] else second
        way = self.fill[bucket]
        if way == WAYS:
            return None
        self.values[bucket][way] = value
        self.indices[bucket][way] = index
        self.fill[bucket] = way + 1
        return bucket, way

    def lookup(self, hash_value, value):
        for bucket in bucket_choices(hash_value):
            for way in range(self.fill[bucket]):
                if self.values[bucket][way] == value:
                    return self.indices[bucket][way]
        return None


class Slice:
    def __init__(self, key_step_kind="constant"):
        self.key_step_kind = key_step_kind
        self.errors = 0
        self.ring_reset()
        self.table = BucketTable()
        self.xlat = [[0] * XLAT_WORDS for _ in range(XLAT_BANKS)]
        self.bitmap = [[0] * BITMAP_WORDS for _ in range(BITMAP_BANKS)]
        self.core_reset(ring_too=True)

    # ring side

    def ring_reset(self):
        self.key = KEY_RESET
        self.staged_key = [(KEY_RESET >> (16 * word)) & 0xFFFF for word in range(4)]
        self.partition = 0
        self.errors &= ~ERROR_ZERO_KEY

    def ring_write(self, address, data):
        data &= 0xFFFF
        if address <= 3:
            self.staged_key[address] = data
            if address == 3:
                key = 0
                for word in range(4):
                    key |= self.staged_key[word] << (16 * word)
                if key == 0:
                    self.errors |= ERROR_ZERO_KEY
                else:
                    self.key = key
        elif address == 0x04:
            self.partition = data & 0x1F
        elif address == 0x05 and data & 1:
            self.errors = 0
            self.dropped = 0

    def ring_read(self, address):
        if address <= 3:
            return self.staged_key[address]
        if address == 0x04:
            return self.partition
        if address == 0x10:
            return (self.phase | (int(self.failed) << 3) | ((self.rebuilds & 0xF) << 4)
                    | (self.load_id << 8) | (int(self.probe_enable) << 12) | (int(self.batch_open) << 13))
        if address == 0x11:
            return self.errors
        if address == 0x12:
            return self.dropped
        if address == 0x13:
            return self.entries
        if 0x14 <= address <= 0x17:
            return (self.active_key >> (16 * (address - 0x14))) & 0xFFFF
        return 0

    # core side

    # A probe batch cut by a core reset stays open, so that its remaining beats
    # are discarded and the next start command waits for its tlast. Only a
    # reset of both domains closes it.
    def core_reset(self, ring_too=False):
        self.phase = PHASE_IDLE
        self.discard = True
        self.probe_enable = False
        if ring_too:
            self.batch_open = False
        self.failed = False
        self.load_id = 0
        self.load_partition = 0
        self.rebuilds = 0
        self.entries = 0
        self.errors &= ERROR_ZERO_KEY
        self.dropped = 0
        self.active_key = 0
        self.staged = {}
        self.rebuild_trace = []

    def drop(self, error):
        self.errors |= error
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def build_beat(self, kind, data, last):
        """One build beat offered to the slice: returns accepted, dropped or waits."""
        opcode = data & 0xF if kind == KIND_COMMAND else None
        named_part = (data >> 8) & 3
        code = (data >> 64) & 0xFFFF
        value = data & MASK64

        if self.phase in (PHASE_IDLE, PHASE_PROBING):
            if opcode == OPCODE_START:
                if self.batch_open:
                    return "waits"
                self.start_load()
                return "accepted"
            if self.discard:
                self.drop(ERROR_BEFORE_START)
            elif kind == KIND_COMMAND:
                self.drop(ERROR_UNKNOWN_COMMAND)
            else:
                self.drop(ERROR_WRONG_KIND)
            return "dropped"

        expected = {PHASE_BUILD: KIND_BUILD, PHASE_BITMAP: KIND_BITMAP,
                    PHASE_TRANSLATE: KIND_PROBE}[self.phase]
        if kind == KIND_COMMAND:
            if opcode == OPCODE_START:
                self.drop(ERROR_WRONG_KIND)
                return "dropped"
            if opcode != OPCODE_END_OF_PART or named_part != expected:
                self.drop(ERROR_UNKNOWN_COMMAND)
                return "dropped"
            self.end_part()
            return "accepted"
        if kind != expected:
            self.drop(ERROR_WRONG_KIND)
            return "dropped"

        # a refused or drained entry still ends its part with tlast
        status = "accepted"
        if self.failed:
            self.drop(0)
            status = "dropped"
        elif kind in (KIND_BUILD, KIND_BITMAP):
            if (code >> 14) or ((code >> 9) & 0x1F) != self.load_partition:
                self.drop(ERROR_BUILD_CODE)
                status = "dropped"
            elif kind == KIND_BUILD:
                self.build_entry(value, code & 0x1FF)
            else:
                index = code & 0x1FF
                self.bitmap[index & 3][index >> 2] = value
        elif (code >> 11) != self.load_partition:
            self.drop(ERROR_PROBE_PARTITION)
            status = "dropped"
        else:
            self.probe_entry(value, code & 0x7FF)

        if last:
            self.end_part()
        return status

    def start_load(self):
        self.discard = False
        self.probe_enable = False
        self.failed = False
        self.overflow = False
        self.load_id = (self.load_id + 1) & 0xF
        # the load judges its entries under the partition held at its start
        self.load_partition = self.partition
        self.rebuilds = 0
        self.entries = 0
        self.active_key = self.key
        self.staged = {}
        self.rebuild_trace = [("programmed", self.active_key, None)]
        self.table.clear_fill()
        self.phase = PHASE_BUILD

    def build_entry(self, value, index):
        self.entries = (self.entries + 1) & 0xFFFF
        self.staged[index] = value
        if not self.overflow:
            hash_value = gf_multiply(value, self.active_key)
            if self.table.insert(hash_value, value, index) is None:
                self.overflow = True
                self.rebuild_trace[-1] = (self.rebuild_trace[-1][0], self.active_key, index)

    def rebuild(self):
        # staged indices are reinserted in ascending order, with the value staged last
        self.phase = PHASE_INSERT
        while self.overflow:
            if self.rebuilds == MAX_REBUILDS:
                self.failed = True
                return
            self.rebuilds += 1
            self.active_key = key_step(self.active_key, self.key_step_kind)
            self.table.clear_fill()
            self.overflow = False
            self.rebuild_trace.append(("rebuild %d" % self.rebuilds, self.active_key, None))
            for index in sorted(self.staged):
                value = self.staged[index]
                if self.table.insert(gf_multiply(value, self.active_key), value, index) is None:
                    self.overflow = True
                    self.rebuild_trace[-1] = (self.rebuild_trace[-1][0], self.active_key, index)
                    break

    def probe_entry(self, value, address):
        index = self.table.lookup(gf_multiply(value, self.active_key), value)
        half = address & 1
        bank = (address >> 1) & 3
        word = address >> 3
        entry = 0 if index is None else (index | 1 << 9)
        old = self.xlat[bank][word]
        if half:
            self.xlat[bank][word] = (old & 0xFFFF) | (entry << 16)
        else:
            self.xlat[bank][word] = (old & 0xFFFF0000) | entry

    def end_part(self):
        if self.phase == PHASE_BUILD:
            self.rebuild()
            self.bitmap = [[0] * BITMAP_WORDS for _ in range(BITMAP_BANKS)]
            self.phase = PHASE_BITMAP
        elif self.phase == PHASE_BITMAP:
            self.xlat = [[0] * XLAT_WORDS for _ in range(XLAT_BANKS)]
            self.phase = PHASE_TRANSLATE
        else:
            self.phase = PHASE_PROBING
            self.probe_enable = True

    def load(self, beats):
        for kind, data, last in beats:
            status = self.build_beat(kind, data, last)
            if status == "waits":
                raise RuntimeError("start command waits for the probe batch to end")

    # probe side

    def probe_ready(self):
        return self.probe_enable or self.discard

    def row(self, code):
        if ((code >> 11) & 0x1F) != self.partition:
            return (1 << 74) | (int(self.failed) << 75) | (self.load_id << 76)
        if self.failed:
            return (1 << 75) | (self.load_id << 76)
        # the load took probe-side entries only for its own partition
        if ((code >> 11) & 0x1F) != self.load_partition:
            return self.load_id << 76
        address = code & 0x7FF
        word = self.xlat[(address >> 1) & 3][address >> 3]
        entry = (word >> (16 * (address & 1))) & 0xFFFF
        return self.row_from_entry(entry)

    def row_from_entry(self, entry):
        row = self.load_id << 76
        if entry & (1 << 9):
            index = entry & 0x1FF
            row |= self.bitmap[index & 3][index >> 2] | (index << 64) | (1 << 73)
        return row

    def row_values(self, codes, keep):
        rows = [self.row(codes[lane]) if keep[lane] else 0 for lane in range(LANES)]
        data, keep_bits, _ = result_beat(rows, keep, False)
        return data, keep_bits

    def probe_beat(self, codes, keep, last):
        """Rows for one accepted probe beat, or None while stale beats are discarded."""
        if self.discard:
            self.batch_open = not last
            return None
        if not self.probe_enable:
            raise RuntimeError("probe beat while s_probe_tready is low")
        self.batch_open = not last
        rows = [self.row(codes[lane]) if keep[lane] else 0 for lane in range(LANES)]
        return result_beat(rows, keep, last)


def result_beat(rows, keep, last):
    data = 0
    keep_bits = 0
    for lane in range(LANES):
        data |= rows[lane] << (80 * lane)
        if keep[lane]:
            keep_bits |= 0x3FF << (10 * lane)
    return data, keep_bits, last


# beats of the build stream

def command(opcode, last=False, named_part=0):
    return KIND_COMMAND, opcode | (named_part << 8), last


def entry(kind, code, value, last=False):
    return kind, (code << 64) | value, last


def part(kind, items):
    if not items:
        return [command(OPCODE_END_OF_PART, True, kind)]
    beats = [entry(kind, code, value) for code, value in items]
    beats[-1] = beats[-1][:2] + (True,)
    return beats


def load_beats(build, bitmaps, probes):
    return ([command(OPCODE_START)] + part(KIND_BUILD, build)
            + part(KIND_BITMAP, bitmaps) + part(KIND_PROBE, probes))


# probe window, one call per clock edge

XL_WAIT = 1
XL_READ = 2
BM_WAIT = 3
BM_READ = 4
DONE = 5


class Row:
    __slots__ = ("lane", "code", "state", "bank", "word", "half", "entry", "bitmap", "error")

    def __init__(self, lane, code):
        self.lane = lane
        self.code = code
        self.entry = 0
        self.bitmap = 0
        self.error = 0


class Group:
    __slots__ = ("sequence", "entered", "age", "rows", "keep", "last")


class ProbeWindow:
    def __init__(self, slice_, groups):
        if not 1 <= groups <= 16:
            raise ValueError("WINDOW_GROUPS out of range")
        self.slice = slice_
        self.groups = groups
        self.edge = 0
        self.ready = slice_.probe_ready()
        self.skid = []
        self.window = []
        self.xlat_address = [None] * XLAT_BANKS
        self.xlat_data = [None] * XLAT_BANKS
        self.bitmap_address = [None] * BITMAP_BANKS
        self.bitmap_data = [None] * BITMAP_BANKS
        self.output = []
        self.accepted = 0

    def empty(self):
        return not (self.skid or self.window or self.output)

    def arbitrate(self, waiting, address_of):
        grants = {}
        for row, group in waiting:
            bank, word = address_of(row)
            best = grants.get(bank)
            if best is None or (group.sequence, row.lane) < (best[1].sequence, best[0].lane):
                grants[bank] = (row, group)
        reads = {}
        for bank, (winner, _) in grants.items():
            word = address_of(winner)[1]
            reads[bank] = (word, [row for row, _ in waiting if address_of(row) == (bank, word)])
        return reads

    def step(self, beat, output_ready):
        """Advance one edge. beat is (codes, keep, last) or None; returns (accepted, delivered)."""
        self.edge += 1
        delivered = None

        # output slice
        if self.output and output_ready:
            delivered = self.output.pop(0)

        # exit in order at the fixed age
        exiting = None
        if self.window and len(self.output) + (delivered is not None) <= 1:
            oldest = min(self.window, key=lambda group: group.sequence)
            complete = all(row.state == DONE for row in oldest.rows)
            if oldest.age >= WINDOW_RESIDENCY and complete:
                exiting = oldest
        if exiting is not None:
            self.window.remove(exiting)

        # bitmap banks
        for bank in range(BITMAP_BANKS):
            if self.bitmap_data[bank] is not None:
                data, rows = self.bitmap_data[bank]
                for row in rows:
                    assert row.state == BM_READ
                    row.bitmap = data
                    row.state = DONE
            self.bitmap_data[bank] = None
            if self.bitmap_address[bank] is not None:
                word, rows = self.bitmap_address[bank]
                self.bitmap_data[bank] = (self.slice.bitmap[bank][word], rows)
            self.bitmap_address[bank] = None
        waiting = [(row, group) for group in self.window for row in group.rows if row.state == BM_WAIT]
        for bank, (word, rows) in self.arbitrate(waiting, lambda row: (row.bank, row.word)).items():
            for row in rows:
                row.state = BM_READ
            self.bitmap_address[bank] = (word, rows)

        # translation banks
        for bank in range(XLAT_BANKS):
            if self.xlat_data[bank] is not None:
                data, rows = self.xlat_data[bank]
                for row in rows:
                    assert row.state == XL_READ
                    row.entry = (data >> (16 * row.half)) & 0xFFFF
                    if row.entry & (1 << 9):
                        index = row.entry & 0x1FF
                        row.bank = index & 3
                        row.word = index >> 2
                        row.state = BM_WAIT
                    else:
                        row.state = DONE
            self.xlat_data[bank] = None
            if self.xlat_address[bank] is not None:
                word, rows = self.xlat_address[bank]
                self.xlat_data[bank] = (self.slice.xlat[bank][word], rows)
            self.xlat_address[bank] = None
        waiting = [(row, group) for group in self.window for row in group.rows if row.state == XL_WAIT]
        for bank, (word, rows) in self.arbitrate(waiting, lambda row: (row.bank, row.word)).items():
            for row in rows:
                row.state = XL_READ
            self.xlat_address[bank] = (word, rows)

        # ages of the groups already written
        for group in self.window:
            group.age = min(group.age + 1, WINDOW_RESIDENCY)

        # window write
        if self.skid and len(self.window) < self.groups:
            self.window.append(self.enter(self.skid.pop(0)))

        # input register slice
        accepted = False
        if self.ready and beat is not None:
            accepted = True
            self.skid.append((self.accepted, self.edge) + tuple(beat))
            self.accepted += 1
            assert len(self.skid) <= 2
            codes, keep, last = beat
            if self.slice.probe_beat(codes, keep, last) is None:
                self.skid.pop()
        self.ready = self.slice.probe_ready() and len(self.skid) <= 1

        if exiting is not None:
            self.output.append(self.leave(exiting))
        assert len(self.output) <= 2
        return accepted, delivered

    def enter(self, item):
        sequence, accepted_edge, codes, keep, last = item
        group = Group()
        group.sequence = sequence
        group.entered = accepted_edge
        group.age = 1
        group.keep = keep
        group.last = last
        group.rows = []
        failed = self.slice.failed
        for lane in range(LANES):
            row = Row(lane, codes[lane])
            if not keep[lane]:
                row.state = DONE
            elif (((row.code >> 11) & 0x1F) != self.slice.partition or failed
                  or ((row.code >> 11) & 0x1F) != self.slice.load_partition):
                row.error = self.slice.row(row.code)
                row.state = DONE
            else:
                address = row.code & 0x7FF
                row.half = address & 1
                row.bank = (address >> 1) & 3
                row.word = address >> 3
                row.state = XL_WAIT
            group.rows.append(row)
        return group

    def leave(self, group):
        rows = []
        for row in group.rows:
            if not group.keep[row.lane]:
                rows.append(0)
            elif row.error:
                rows.append(row.error)
            elif row.entry & (1 << 9):
                rows.append((self.slice.load_id << 76) | (1 << 73) | ((row.entry & 0x1FF) << 64) | row.bitmap)
            else:
                rows.append(self.slice.load_id << 76)
        data, keep_bits, last = result_beat(rows, group.keep, group.last)
        return group.sequence, group.entered, self.edge, (data, keep_bits, last)


# workloads

PARTITION = 3


def uniform_slice(seed, key_step_kind="constant"):
    generator = random.Random(seed)
    slice_ = Slice(key_step_kind)
    slice_.ring_write(0x04, PARTITION)
    build_values = generator.sample(range(1, 1 << 63), 512)
    build = [((PARTITION << 9) | index, build_values[index]) for index in range(512)]
    bitmaps = [((PARTITION << 9) | index, generator.getrandbits(64)) for index in range(512)]
    matched = generator.sample(range(2048), 512)
    indices = list(range(512))
    generator.shuffle(indices)
    probe_values = {}
    for address, index in zip(matched, indices):
        probe_values[address] = build_values[index]
    used = set(build_values)
    for address in range(2048):
        if address not in probe_values:
            value = generator.getrandbits(64)
            while value in used:
                value = generator.getrandbits(64)
            used.add(value)
            probe_values[address] = value
    probes = [((PARTITION << 11) | address, probe_values[address]) for address in range(2048)]
    slice_.load(load_beats(build, bitmaps, probes))
    return slice_, matched


def uniform_beats(seed, count):
    generator = random.Random(seed + 1000)
    beats = []
    for _ in range(count):
        codes = [(PARTITION << 11) | generator.randrange(2048) for _ in range(LANES)]
        beats.append((codes, [True] * LANES, False))
    return beats


def hot_beats(code, count):
    return [([code] * LANES, [True] * LANES, False) for _ in range(count)]


def run_window(slice_, groups, beats, ready_pattern=None, limit=None):
    """Stream beats into the window; returns the delivered beats and the accept edges."""
    beats = list(beats)
    beats[-1] = (beats[-1][0], beats[-1][1], True)
    window = ProbeWindow(slice_, groups)
    accept_edges = []
    delivered = []
    position = 0
    limit = limit or 20 * len(beats) + 100
    while position < len(beats) or not window.empty():
        if window.edge > limit:
            raise RuntimeError("probe window made no progress")
        beat = beats[position] if position < len(beats) else None
        output_ready = True if ready_pattern is None else ready_pattern(window.edge + 1)
        accepted, result = window.step(beat, output_ready)
        if accepted:
            accept_edges.append(window.edge)
            position += 1
        if result is not None:
            delivered.append(result)
    return delivered, accept_edges


def throughput(accept_edges, warmup):
    first = accept_edges[warmup]
    last = accept_edges[-1]
    return LANES * (len(accept_edges) - 1 - warmup) / (last - first)


def latencies(delivered):
    return [valid_edge - accepted_edge for _, accepted_edge, valid_edge, _ in delivered]


def measure(groups, beats_per_run, seed):
    warmup = beats_per_run // 8
    slice_, matched = uniform_slice(seed)
    delivered, edges = run_window(slice_, groups, uniform_beats(seed, beats_per_run))
    uniform_rate = throughput(edges, warmup)
    uniform_latency = latencies(delivered)

    slice_, matched = uniform_slice(seed)
    hot_code = (PARTITION << 11) | matched[0]
    delivered, edges = run_window(slice_, groups, hot_beats(hot_code, beats_per_run))
    hot_rate = throughput(edges, warmup)
    hot_latency = latencies(delivered)
    return uniform_rate, hot_rate, min(hot_latency), max(hot_latency), \
        sum(uniform_latency) / len(uniform_latency), max(uniform_latency)


def print_table(arguments):
    header = ("WINDOW_GROUPS", "uniform codes/cycle", "hot codes/cycle",
              "hot latency", "uniform mean latency", "uniform max latency")
    rows = []
    for groups in range(arguments.low, arguments.high + 1):
        uniform_rate, hot_rate, hot_low, hot_high, uniform_mean, uniform_max = \
            measure(groups, arguments.beats, arguments.seed)
        hot_latency = str(hot_low) if hot_low == hot_high else "%d to %d" % (hot_low, hot_high)
        rows.append((str(groups), "%.2f" % uniform_rate, "%.2f" % hot_rate, hot_latency,
                     "%.2f" % uniform_mean, str(uniform_max)))
    widths = [max(len(header[column]), max(len(row[column]) for row in rows))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    print(rule)
    return 0


# structured dictionary and the rebuild key step

def structured_dictionary():
    return [((PARTITION << 9) | index, index << 24) for index in range(1, 6)]


def load_structured(key_step_kind):
    slice_ = Slice(key_step_kind)
    slice_.ring_write(0x04, PARTITION)
    for address, word in enumerate((1, 0, 0, 0)):
        slice_.ring_write(address, word)
    build = structured_dictionary()
    probes = [((PARTITION << 11) | index, value) for index, value in build]
    slice_.load(load_beats(build, [], probes))
    return slice_


def print_rebuild(arguments):
    slice_ = load_structured(arguments.key_step)
    step = "key x x" if arguments.key_step == "x" else "key x REKEY_CONSTANT"
    print("key step: %s" % step)
    for name, key, overflow in slice_.rebuild_trace:
        buckets = []
        for _, value in structured_dictionary():
            first, second = bucket_choices(gf_multiply(value, key))
            buckets.append("%d/%d" % (first, second))
        result = "overflow at index %d" % overflow if overflow is not None else "loaded"
        print("%-11s key %016x  b1/b2 %s  %s" % (name, key, " ".join(buckets), result))
    print("rebuilds %d, load %s" % (slice_.rebuilds, "failed" if slice_.failed else "done"))
    return 0


# self-test

class Checks:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, condition, name):
        self.count += 1
        if not condition:
            self.failures += 1
            print("FAIL %s" % name)


def selftest(arguments):
    checks = Checks()
    corrupt = arguments.corrupt
    polynomial_low = 0x1A if corrupt == "polynomial" else POLYNOMIAL_LOW
    generator = random.Random(7)

    # field arithmetic
    checks.expect(gf_multiply(1 << 63, 2, polynomial_low) == POLYNOMIAL_LOW, "x^64 reduces to x^4+x^3+x+1")
    for _ in range(20):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        checks.expect(gf_multiply(a, b, polynomial_low) == gf_multiply(b, a, polynomial_low), "commutative")
        checks.expect(gf_multiply(a, b ^ c, polynomial_low)
                      == gf_multiply(a, b, polynomial_low) ^ gf_multiply(a, c, polynomial_low), "distributive")
        checks.expect(gf_multiply(gf_multiply(a, b, polynomial_low), c, polynomial_low)
                      == gf_multiply(a, gf_multiply(b, c, polynomial_low), polynomial_low), "associative")
    order = MASK64
    checks.expect(gf_power(2, order, polynomial_low) == 1, "x has order 2^64-1")
    for prime in (3, 5, 17, 257, 641, 65537, 6700417):
        checks.expect(gf_power(2, order // prime, polynomial_low) != 1, "F is primitive (factor %d)" % prime)
    key = KEY_RESET
    for _ in range(MAX_REBUILDS):
        key = key_step(key, "constant")
        checks.expect(key != 0, "stepped key is never zero")

    # bucket choice and lookup
    table = BucketTable()
    checks.expect(table.insert(0x0201, 10, 1) == (1, 0), "tie goes to b1")
    checks.expect(table.insert(0x0201, 11, 2) == (2, 0), "less full bucket is b2")
    checks.expect(table.insert(0x0201, 10, 3) == (1, 1), "tie again goes to b1")
    checks.expect(table.lookup(0x0201, 10) == 1, "first match in b1 way order")
    table.insert(0x0201, 12, 4)
    table.insert(0x0201, 13, 5)
    table.insert(0x0201, 14, 6)
    table.insert(0x0201, 15, 7)
    table.insert(0x0201, 16, 8)
    checks.expect(table.insert(0x0201, 17, 9) is None, "both buckets full overflows")
    table.clear_fill()
    checks.expect(table.lookup(0x0201, 10) is None, "ways above the fill count never match")
    table = BucketTable()
    table.insert(0x0505, 20, 1)
    table.insert(0x0505, 20, 2)
    checks.expect(table.lookup(0x0505, 20) == 1, "same bucket twice keeps way order")

    # rebuild key step on the structured dictionary
    slice_ = load_structured("constant")
    checks.expect(not slice_.failed and slice_.rebuilds >= 1, "structured dictionary loads after rebuilds")
    expected_id = slice_.load_id << 76
    for index, value in structured_dictionary():
        row = slice_.row((PARTITION << 11) | index)
        checks.expect(row == expected_id | (1 << 73) | ((index & 0x1FF) << 64), "structured match %d" % index)
    slice_ = load_structured("x")
    checks.expect(slice_.failed and slice_.rebuilds == MAX_REBUILDS, "old key step fails all eight rebuilds")
    checks.expect(slice_.row(PARTITION << 11) == (1 << 75) | (slice_.load_id << 76), "failed load row")

    # load sequence with empty parts
    slice_ = Slice()
    slice_.ring_write(0x04, PARTITION)
    slice_.load(load_beats([], [], []))
    checks.expect(slice_.probe_enable, "empty parts end with the end-of-part command")
    result = slice_.probe_beat([PARTITION << 11] * 4, [True] * 4, True)
    checks.expect(result[0] == sum((1 << 76) << (80 * lane) for lane in range(4)), "empty load gives no match")

    # a probe code of PARTITION outside the load's partition has no entry,
    # after a PARTITION write and after a ring reset
    slice_ = Slice()
    slice_.ring_write(0x04, 27)
    value = 0x0123456789ABCDEF
    slice_.load(load_beats([(0x36DE, value)], [(0x36DE, 0xB)], [(0xDBEA, value)]))
    checks.expect(slice_.row(0xDBEA) == (1 << 76) | (1 << 73) | (0x0DE << 64) | 0xB,
                  "probe code of the load's partition answers its entry")
    slice_.ring_write(0x04, 6)
    checks.expect(slice_.row(0x33EA) == 1 << 76, "code of PARTITION outside the load's partition has no match")
    slice_.ring_reset()
    checks.expect(slice_.row(0x03EA) == 1 << 76, "the same after a ring reset")

    # wrong kinds, other partitions and stale beats
    slice_ = Slice()
    slice_.ring_write(0x04, PARTITION)
    checks.expect(slice_.ring_read(0x14) == 0, "active key reads zero before the first start")
    checks.expect(slice_.build_beat(*command(OPCODE_END_OF_PART, True, KIND_BUILD)) == "dropped",
                  "beat before start is dropped")
    checks.expect(slice_.errors == ERROR_BEFORE_START and slice_.dropped == 1, "counted before start")
    slice_.build_beat(*command(OPCODE_START))
    checks.expect(slice_.build_beat(KIND_BITMAP, 5, True) == "dropped", "wrong kind is dropped")
    checks.expect(slice_.phase == PHASE_BUILD, "tlast on a wrong-kind beat ends no part")
    checks.expect(slice_.build_beat(*entry(KIND_BUILD, 1 << 14, 9)) == "dropped", "bad build code")
    checks.expect(slice_.build_beat(*command(7, True)) == "dropped", "unknown command")
    checks.expect(slice_.build_beat(*command(OPCODE_END_OF_PART, True, KIND_BITMAP)) == "dropped",
                  "end of another part")
    checks.expect(slice_.build_beat(*command(OPCODE_START, True)) == "dropped", "start inside a load")
    checks.expect(slice_.errors == ERROR_BEFORE_START | ERROR_WRONG_KIND | ERROR_BUILD_CODE
                  | ERROR_UNKNOWN_COMMAND and slice_.dropped == 6, "error bits and count")
    checks.expect(slice_.phase == PHASE_BUILD, "still in the build part")
    checks.expect(slice_.build_beat(*entry(KIND_BUILD, (PARTITION + 1) << 9, 9, True)) == "dropped"
                  and slice_.phase == PHASE_BITMAP, "refused entry with tlast ends its part")
    checks.expect(slice_.build_beat(*command(OPCODE_END_OF_PART, False, KIND_BITMAP)) == "accepted"
                  and slice_.phase == PHASE_TRANSLATE, "end-of-part command without tlast")
    slice_.ring_write(0x05, 1)
    checks.expect(slice_.errors == 0 and slice_.dropped == 0, "control clears errors")
    for address in range(4):
        slice_.ring_write(address, 0)
    checks.expect(slice_.key == KEY_RESET and slice_.errors == ERROR_ZERO_KEY, "zero key refused")
    slice_.core_reset()
    checks.expect(slice_.errors == ERROR_ZERO_KEY, "zero-key error kept by a core reset")
    slice_.ring_reset()
    checks.expect(slice_.errors == 0 and slice_.ring_read(0) == 0x4E5B, "ring reset values")

    # drained parts of a failed load
    slice_ = load_structured("x")
    slice_.build_beat(*command(OPCODE_START))
    slice_.load(part(KIND_BUILD, structured_dictionary()))
    dropped = slice_.dropped
    slice_.load(part(KIND_BITMAP, [((PARTITION << 9) | 1, 7)]) + part(KIND_PROBE, [((PARTITION << 11) | 1, 1)]))
    checks.expect(slice_.failed and slice_.probe_enable and slice_.dropped == dropped + 2
                  and slice_.errors == 0, "drained beats count as dropped without an error")

    # probing stays enabled, and a start waits for an open batch
    slice_, matched = uniform_slice(3)
    code = (PARTITION << 11) | matched[0]
    slice_.probe_beat([code] * 4, [True] * 4, True)
    slice_.probe_beat([code] * 4, [True] * 4, False)
    checks.expect(slice_.probe_enable, "probing stays enabled after tlast")
    checks.expect(slice_.build_beat(*command(OPCODE_START)) == "waits", "start waits while a batch is open")
    slice_.core_reset()
    checks.expect(slice_.probe_beat([code] * 4, [True] * 4, False) is None, "stale batch discarded")
    checks.expect(slice_.build_beat(*command(OPCODE_START)) == "waits", "start waits for the stale tlast")
    checks.expect(slice_.probe_beat([code] * 4, [True] * 4, True) is None, "stale tlast discarded")
    slice_.load(load_beats([], [], []))
    checks.expect(slice_.load_id == 1 and slice_.probe_enable, "load after core reset")

    # cut batch held through a core reset alone
    slice_, matched = uniform_slice(8)
    code = (PARTITION << 11) | matched[0]
    slice_.probe_beat([code] * 4, [True] * 4, False)
    checks.expect(slice_.ring_read(0x10) >> 13 & 1 == 1, "STATUS[13] shows an open batch")
    slice_.core_reset()
    checks.expect(slice_.batch_open and slice_.ring_read(0x10) == 1 << 13, "cut batch open after a core reset")
    checks.expect(slice_.build_beat(*command(OPCODE_START)) == "waits", "start waits for the cut batch")
    checks.expect(slice_.probe_beat([code] * 4, [True] * 4, False) is None, "rest of the cut batch discarded")
    slice_.ring_reset()
    checks.expect(slice_.batch_open, "ring reset alone keeps the cut batch open")
    checks.expect(slice_.probe_beat([0] * 4, [False] * 4, True) is None and not slice_.batch_open,
                  "null beat with tlast closes the cut batch")
    checks.expect(slice_.ring_read(0x10) >> 13 & 1 == 0, "STATUS[13] clear once the batch is closed")
    checks.expect(slice_.build_beat(*command(OPCODE_START)) == "accepted", "start taken after the cut tlast")
    slice_, matched = uniform_slice(9)
    slice_.probe_beat([(PARTITION << 11) | matched[0]] * 4, [True] * 4, False)
    slice_.ring_reset()
    slice_.core_reset(ring_too=True)
    checks.expect(not slice_.batch_open and slice_.ring_read(0x10) == 0, "both resets close the batch")

    # second load keeps nothing of the first
    slice_, matched = uniform_slice(4)
    first_value = slice_.table.values[0][0]
    null = slice_.probe_beat([0] * 4, [False] * 4, True)
    checks.expect(null == (0, 0, True), "null beat carries tlast and no rows")
    slice_.load(load_beats([], [], [((PARTITION << 11) | 5, first_value)]))
    checks.expect(slice_.row((PARTITION << 11) | 5) == 2 << 76, "value of the previous load never matches")

    # cycle model against the functional rows
    slice_, matched = uniform_slice(5)
    beats = uniform_beats(5, 600)
    beats[0] = ([(PARTITION << 11) | (lane << 1) for lane in range(LANES)], [True] * LANES, False)
    beats[100] = (beats[100][0], [True, False, True, False], False)
    beats[101] = (beats[101][0], [False] * 4, False)
    beats[102] = ([0] * 4, [True] * 4, False)
    expected = []
    for codes, keep, last in beats[:-1] + [(beats[-1][0], beats[-1][1], True)]:
        expected.append((slice_.row_values(codes, keep), last))
    for pattern_name, pattern in (("always ready", None),
                                  ("random ready", lambda edge: generator.random() < 0.6)):
        run_slice, _ = uniform_slice(5)
        delivered, edges = run_window(run_slice, 8, beats, pattern)
        checks.expect(len(delivered) == len(beats), "%s: one result beat per probe beat" % pattern_name)
        order = [sequence for sequence, _, _, _ in delivered]
        checks.expect(order == list(range(len(beats))), "%s: in order" % pattern_name)
        wrong = 0
        for (sequence, _, _, result), (rows, last) in zip(delivered, expected):
            data, keep_bits, result_last = result
            if corrupt == "row" and sequence == 50:
                data ^= 1 << 73
            if data != rows[0] or keep_bits != rows[1] or result_last != last:
                wrong += 1
        checks.expect(wrong == 0, "%s: rows equal the functional model" % pattern_name)
        if pattern is None:
            checks.expect(latencies(delivered)[0] == FIXED_AGE, "latency is 8 without bank conflicts")
            checks.expect(min(latencies(delivered)) >= FIXED_AGE, "no group leaves early")
            no_request = delivered[101]
            checks.expect(no_request[2] - no_request[1] >= FIXED_AGE, "empty group waits for its age")

    # hot code and window depth
    slice_, matched = uniform_slice(6)
    hot_code = (PARTITION << 11) | matched[0]
    delivered, edges = run_window(slice_, 7, hot_beats(hot_code, 400))
    checks.expect(abs(throughput(edges, 50) - 4.0) < 1e-9, "hot code at 7 groups takes four codes a cycle")
    checks.expect(set(latencies(delivered)) == {FIXED_AGE}, "hot code latency is 8")
    slice_, _ = uniform_slice(6)
    delivered, edges = run_window(slice_, 6, hot_beats(hot_code, 400))
    checks.expect(throughput(edges, 50) < 3.5, "hot code at 6 groups is slot bound")

    print("%d checks, %d failed" % (checks.count, checks.failures))
    print("SELFTEST %s" % ("PASS" if checks.failures == 0 else "FAIL"))
    return 1 if checks.failures else 0


def main():
    parser = argparse.ArgumentParser(prog="isernia_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="throughput and latency for 4 to 12 groups")
    table.add_argument("--low", type=int, default=4)
    table.add_argument("--high", type=int, default=12)
    table.add_argument("--beats", type=int, default=8192)
    table.add_argument("--seed", type=int, default=1)
    rebuild = commands.add_parser("rebuild", help="rebuilds of the structured dictionary")
    rebuild.add_argument("--key-step", choices=("constant", "x"), default="constant")
    test = commands.add_parser("selftest", help="the model's own checks")
    test.add_argument("--corrupt", choices=("row", "polynomial"),
                      help="corrupt one input so that the checks must fail")
    arguments = parser.parse_args()
    handlers = {"table": print_table, "rebuild": print_rebuild, "selftest": selftest}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
