#!/usr/bin/env python3
"""Reference model of the expected-data engine: encoder, comparator outcomes and result records."""

import argparse
import json
import os
import random
import sys

WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
USER_WORDS = 128
SUPPORTED_ROWS = (12, 16, 20)
BINS = 256
BIN_MAX = (1 << 32) - 1
DUMPS_BEHIND_MAX = 15
DUMPS_HEAD_MAX = 31

REC_FAIL = 1
REC_STATUS = 2
REC_HIST = 3
REC_LOST = 4

OP_HTABLE = 1
OP_FORMAT = 2
OP_RESYNC = 3
OP_DUMP = 4


# Code

def set_rows(rows):
    """R, the number of accumulator rows, a multiple of four."""
    global ROWS, ROWS_PER_ROTATOR, CODEWORD_WORDS
    if rows % 4 or not 4 <= rows <= 32:
        raise ValueError("R must be a multiple of four from 4 to 32, not %d" % rows)
    ROWS = rows
    ROWS_PER_ROTATOR = rows // 4
    CODEWORD_WORDS = USER_WORDS + rows


set_rows(12)


def rotate(word, shift):
    shift %= WORD_BITS
    if shift == 0:
        return word
    return ((word >> shift) | (word << (WORD_BITS - shift))) & WORD_MASK


def field_terms(entry):
    """Yield (row, shift) for every valid field of an H-table entry."""
    for k in range(4):
        field = (entry >> (16 * k)) & 0xFFFF
        row = (field >> 8) & 0x7
        if field & 0x8000 and row < ROWS_PER_ROTATOR:
            yield k * ROWS_PER_ROTATOR + row, field & 0x7F


def encode(htable, user):
    syndrome = [0] * ROWS
    for column, word in enumerate(user):
        for row, shift in field_terms(htable[column]):
            syndrome[row] ^= rotate(word, shift)
    parity = []
    running = 0
    for row in range(ROWS):
        running ^= syndrome[row]
        parity.append(running)
    return parity


def make_entry(fields):
    """fields: up to four (row, shift) pairs or None, one per rotator."""
    entry = 0
    for k, field in enumerate(fields):
        if field is None:
            continue
        row, shift = field
        entry |= (0x8000 | (row << 8) | (shift & 0x7F)) << (16 * k)
    return entry


# Packets

def htable_packet(column, entry):
    return (OP_HTABLE << 124) | (column << 64) | entry


def format_packet(codewords, spare):
    return (OP_FORMAT << 124) | (spare << 8) | (codewords - 1)


def resync_packet():
    return OP_RESYNC << 124


def dump_packet():
    return OP_DUMP << 124


# Records

def fail_record(group, page, codeword, spare, bits, first_word, first_bit):
    return ((REC_FAIL << 61) | (group << 59) | ((page & 0xFF) << 51) | (codeword << 48)
            | (int(spare) << 47) | (bits << 32) | (first_word << 24) | (first_bit << 17))


def status_record(group, page, codewords, spare, compared, waited=0, aborted=False, skipped=False,
                  gap=False, sop_error=False, replay_overflow=False, dropped=0):
    return ((REC_STATUS << 61) | (group << 59) | ((page & 0xFF) << 51) | ((codewords - 1) << 48)
            | (spare << 42) | (compared << 31) | (min(waited, 0xFFFF) << 15) | (int(aborted) << 14)
            | (int(skipped) << 13) | (int(gap) << 12) | (int(sop_error) << 11)
            | (int(replay_overflow) << 10) | min(dropped, 0x3FF))


def bin_record(group, bin_index, dump, count):
    return (REC_HIST << 61) | (group << 59) | (bin_index << 51) | ((dump & 0xFF) << 40) | count


def lost_record(group, count):
    return (REC_LOST << 61) | (group << 59) | (min(count, 0xFFFF) << 43)


def decode_record(record):
    kind = record >> 61
    fields = {"type": kind, "group": (record >> 59) & 3}
    if kind == REC_FAIL:
        fields.update(page=(record >> 51) & 0xFF, codeword=(record >> 48) & 7, spare=(record >> 47) & 1,
                      bits=(record >> 32) & 0x7FFF, first_word=(record >> 24) & 0xFF,
                      first_bit=(record >> 17) & 0x7F)
    elif kind == REC_STATUS:
        fields.update(page=(record >> 51) & 0xFF, codewords=((record >> 48) & 7) + 1,
                      spare=(record >> 42) & 0x3F, compared=(record >> 31) & 0x7FF,
                      waited=(record >> 15) & 0xFFFF, aborted=(record >> 14) & 1,
                      skipped=(record >> 13) & 1, gap=(record >> 12) & 1, sop_error=(record >> 11) & 1,
                      replay_overflow=(record >> 10) & 1, dropped=record & 0x3FF)
    elif kind == REC_HIST:
        fields.update(bin=(record >> 51) & 0xFF, dump=(record >> 40) & 0xFF, count=record & BIN_MAX)
    elif kind == REC_LOST:
        fields.update(count=(record >> 43) & 0xFFFF)
    return fields


def same_record(got, want):
    """A status record's wait field depends on timing and is not compared."""
    if want >> 61 == REC_STATUS:
        return got & ~(0xFFFF << 15) == want & ~(0xFFFF << 15)
    return got == want


def check_order(expected, observed):
    """Checks one group's delivered records against the list that Group gives in event order.
    The records other than bin records come in the listed order, and so do the bin records. Each
    bin record comes after every other record listed ahead of its dump, while records of events
    after the dump can come before, between or after its bins. A lost record listed for a skipped
    dump may come at any time before the records and bins listed after it, and one delivered lost
    record may count several of them. Returns None, or a message about the first record out of
    place."""
    records = []
    bins = []
    skips = []
    for record in expected:
        if record >> 61 == REC_HIST:
            bins.append((record, len(records)))
        elif record >> 61 == REC_LOST:
            skips.append((len(records), len(bins)))
        else:
            records.append(record)
    next_record = 0
    next_bin = 0
    next_skip = 0
    for position, record in enumerate(observed):
        if record >> 61 == REC_LOST:
            count = decode_record(record)["count"]
            if count == 0 or next_skip + count > len(skips):
                return "record %d: lost record of %d with %d skipped dumps due" % (
                    position, count, len(skips) - next_skip)
            next_skip += count
            continue
        if next_skip < len(skips):
            records_before, bins_before = skips[next_skip]
            if (next_bin >= bins_before) if record >> 61 == REC_HIST else (next_record >= records_before):
                return "record %d: record %#018x ahead of the lost record of a dump skipped before it" % (
                    position, record)
        if record >> 61 == REC_HIST:
            if next_bin == len(bins):
                return "record %d: bin record %#018x with no bin due" % (position, record)
            want, after = bins[next_bin]
            if record != want:
                return "record %d: bin record %#018x, %#018x due" % (position, record, want)
            if next_record < after:
                return "record %d: bin record %#018x ahead of %#018x, which an event before its dump caused" % (
                    position, record, records[next_record])
            next_bin += 1
        else:
            if next_record == len(records):
                return "record %d: record %#018x with no record due" % (position, record)
            if not same_record(record, records[next_record]):
                return "record %d: record %#018x, %#018x due" % (position, record, records[next_record])
            next_record += 1
    missing = len(records) - next_record + len(bins) - next_bin + len(skips) - next_skip
    if missing:
        return "%d records never came" % missing
    return None


def unit_failures(masks):
    """Failing bits and first failing bit of one unit, from its error masks."""
    bits = sum(bin(mask).count("1") for mask in masks)
    for index, mask in enumerate(masks):
        if mask:
            return bits, index, (mask & -mask).bit_length() - 1
    return 0, 0, 0


# One channel group

class Group:
    """Follows one group through a scenario in link order and lists its result records in the
    order of their events, one of the orders that check_order accepts.

    The wait field of a status record depends on timing, so it is always predicted as
    zero. Records lost to a full fail log are outside the model: it assumes that the results
    stream drains fast enough. Dumps closer than link rule 5 allows are modelled only while the
    scenario holds the histogram busy (a long dump running), when nothing leaves its queue: a
    dump that finds 15 dumps behind the last waiting codeword, or 31 with none waiting, is
    skipped and listed as a lost record of one."""

    def __init__(self, group):
        self.group = group
        self.htable = [0] * USER_WORDS
        self.core_reset()

    def core_reset(self):
        self.codewords = 1
        self.spare = 0
        self.page = 0
        self.dump = 0
        self.histogram = [0] * BINS
        self.live = False
        self.records = []
        self.busy = False

    def hold_histogram(self):
        """From here until release_histogram, no update or dump leaves the histogram's queue."""
        self.busy = True
        self.waiting = 0
        self.behind = 0
        self.head = 0

    def release_histogram(self):
        self.busy = False

    def dump_skipped(self):
        if not self.busy:
            return False
        if self.waiting:
            if self.behind == DUMPS_BEHIND_MAX:
                return True
            self.behind += 1
        else:
            if self.head == DUMPS_HEAD_MAX:
                return True
            self.head += 1
        return False

    def htable_entry(self, column, entry):
        self.htable[column] = entry

    def page_format(self, codewords, spare):
        self.codewords = codewords
        self.spare = min(spare, 32)

    def resync(self):
        self.live = True

    def dump_histogram(self):
        """Bins that hold codewords, in bin order, and bin 255 in every case, which ends the dump.
        A skipped dump sends no bin, clears nothing and takes no dump number."""
        if self.dump_skipped():
            self.records.append(lost_record(self.group, 1))
            return
        for index, count in enumerate(self.histogram):
            if count or index == BINS - 1:
                self.records.append(bin_record(self.group, index, self.dump, count))
        self.histogram = [0] * BINS
        self.dump = (self.dump + 1) & 0xFF

    def add_to_bin(self, bits):
        index = min(bits // 2, BINS - 1)
        self.histogram[index] = min(self.histogram[index] + 1, BIN_MAX)
        if self.busy:
            self.waiting += 1
            self.behind = 0

    def capture_words(self, user, spare_words):
        """Expected capture page: each codeword's user and parity words, then the spare words."""
        words = []
        for codeword in range(self.codewords):
            block = user[codeword * USER_WORDS:(codeword + 1) * USER_WORDS]
            words += block + encode(self.htable, block)
        return words + list(spare_words)

    def page_words(self, user, spare_words, errors=(), outcome="compare", at=0):
        """Run one page. errors: (capture word index, bit) pairs. outcome: compare,
        no_sop (word 0 lacks start of page), misplaced_sop (start of page on word at),
        cut (the device stops after `at` words and a resync aborts the page).
        Returns the capture page as (word, sop) pairs."""
        codewords, spare = self.codewords, self.spare
        expected = self.capture_words(user, spare_words)
        page = self.page
        self.page = (self.page + 1) & 0xFF
        masks = [0] * len(expected)
        for index, bit in errors:
            masks[index] ^= 1 << bit
        captured = [(word ^ mask, index == 0) for index, (word, mask) in enumerate(zip(expected, masks))]
        if not self.live:
            self.records.append(status_record(self.group, page, codewords, spare, 0, skipped=True))
            return captured

        stop = len(expected)
        cause = {}
        if outcome == "no_sop":
            captured[0] = (captured[0][0], False)
            stop, cause = 0, {"sop_error": True}
        elif outcome == "misplaced_sop":
            captured[at] = (captured[at][0], True)
            stop, cause = at, {"sop_error": True}
        elif outcome == "cut":
            captured = captured[:at]
            stop = at

        units = [(c * CODEWORD_WORDS, CODEWORD_WORDS, c, False) for c in range(codewords)]
        if spare:
            units.append((codewords * CODEWORD_WORDS, spare, 0, True))
        for start, length, index, is_spare in units:
            if start + length > stop:
                break
            bits, first_word, first_bit = unit_failures(masks[start:start + length])
            if bits:
                self.records.append(fail_record(self.group, page, index, is_spare, bits, first_word, first_bit))
            if not is_spare:
                self.add_to_bin(bits)

        aborted = stop < len(expected)
        self.records.append(status_record(self.group, page, codewords, spare, stop, aborted=aborted, **cause))
        if aborted:
            self.live = False
        return captured


def run_scenario(scenario):
    """scenario: {"groups": {"0": [op, ...]}}; each op is a list such as
    ["htable", column, entry], ["format", N, S], ["resync"], ["dump"], ["core_reset"],
    ["hold_histogram"], ["release_histogram"], ["page", seed, outcome, at, [[word, bit], ...]].
    Returns {group: [record, ...]}."""
    result = {}
    for name, operations in scenario["groups"].items():
        group = Group(int(name))
        for operation in operations:
            kind = operation[0]
            if kind == "htable":
                group.htable_entry(operation[1], operation[2])
            elif kind == "format":
                group.page_format(operation[1], operation[2])
            elif kind == "resync":
                group.resync()
            elif kind == "dump":
                group.dump_histogram()
            elif kind == "core_reset":
                group.core_reset()
            elif kind == "hold_histogram":
                group.hold_histogram()
            elif kind == "release_histogram":
                group.release_histogram()
            elif kind == "page":
                seed, outcome, at, errors = operation[1:5]
                source = random.Random(seed)
                user = [source.getrandbits(WORD_BITS) for _ in range(group.codewords * USER_WORDS)]
                spare = [source.getrandbits(WORD_BITS) for _ in range(group.spare)]
                group.page_words(user, spare, [tuple(error) for error in errors], outcome, at)
            else:
                raise ValueError("unknown operation %r" % (kind,))
        result[int(name)] = group.records
    return result


# H tables for the bench

def table_dr4(source):
    """Column 0 hits one row in each quarter that no later column hits."""
    table = []
    private = [source.randrange(ROWS_PER_ROTATOR) for _ in range(4)]
    for column in range(USER_WORDS):
        fields = []
        for k in range(4):
            if column == 0:
                fields.append((private[k], source.randrange(128)))
                continue
            rows = [row for row in range(ROWS_PER_ROTATOR) if row != private[k]]
            fields.append((source.choice(rows), source.randrange(128)) if source.random() < 0.8 else None)
        table.append(make_entry(fields))
    return table


def table_dense(source):
    return [make_entry([(source.randrange(ROWS_PER_ROTATOR), source.randrange(128)) for _ in range(4)])
            for _ in range(USER_WORDS)]


def table_sparse(source):
    """The top row of each quarter gets no term, and some fields are invalid through a row of
    R/4 or above or a clear valid bit with other bits set."""
    table = []
    for _ in range(USER_WORDS):
        entry = 0
        for k in range(4):
            choice = source.random()
            if choice < 0.5:
                field = 0x8000 | (source.randrange(ROWS_PER_ROTATOR - 1) << 8) | source.randrange(128)
            elif choice < 0.7:
                field = 0x8000 | (source.randrange(ROWS_PER_ROTATOR, 8) << 8) | source.randrange(128)
            elif choice < 0.85:
                field = 0x7FFF & source.getrandbits(16)
            else:
                field = 0
            field |= source.getrandbits(16) & 0x7080
            entry |= field << (16 * k)
        table.append(entry)
    return table


def known_answer():
    """A small table and a codeword with five nonzero user words."""
    table = [0] * USER_WORDS
    table[0] = make_entry([(0, 0), (1, 5), (2, 127), (3, 64)])
    table[1] = make_entry([(0, 1), None, None, None])
    table[5] = make_entry([None, (1, 3), None, (3, 64)])
    table[64] = make_entry([(2, 100), (0, 7), (1, 33), (0, 0)])
    table[127] = make_entry([(3, 17), (3, 17), (3, 17), (3, 17)])
    user = [0] * USER_WORDS
    user[0] = 0x0123456789ABCDEF_FEDCBA9876543210
    user[1] = 1
    user[5] = 1 << 127
    user[64] = 0xFFFF0000FFFF0000_00000000000000FF
    user[127] = 0xDEADBEEFCAFEF00D_0000000000000001
    return table, user, encode(table, user)


def write_hex(path, words, digits, command):
    with open(path, "w") as handle:
        handle.write("// generated by: %s\n" % command)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_cases(folder):
    """H tables for the current R, and the known answer for every supported R, so that the
    bench can check its encoder whichever R the design has."""
    command = "python3 model/ede_model.py --rows %d --write-cases %s" % (ROWS, folder)
    os.makedirs(folder, exist_ok=True)
    source = random.Random(20261225)
    rows = ROWS
    for each in SUPPORTED_ROWS:
        set_rows(each)
        kat_table, kat_user, kat_parity = known_answer()
        write_hex(os.path.join(folder, "kat_parity_r%d.hex" % each), kat_parity, 32, command)
    set_rows(rows)
    kat_table, kat_user, kat_parity = known_answer()
    write_hex(os.path.join(folder, "kat_htable.hex"), kat_table, 16, command)
    write_hex(os.path.join(folder, "kat_user.hex"), kat_user, 32, command)
    write_hex(os.path.join(folder, "htable_dr4.hex"), table_dr4(source), 16, command)
    write_hex(os.path.join(folder, "htable_dense.hex"), table_dense(source), 16, command)
    write_hex(os.path.join(folder, "htable_sparse.hex"), table_sparse(source), 16, command)


# Hand-worked cases

def selftest():
    rows = ROWS
    failures = []
    set_rows(16)

    def check(name, got, want):
        if got != want:
            failures.append(name)
            print("FAIL %s: got %#x, want %#x" % (name, got, want) if isinstance(want, int)
                  else "FAIL %s: got %r, want %r" % (name, got, want))

    # rot(1, 1): bit i is x[i+1], so bit 127 takes bit 0
    check("rotate by one", rotate(1, 1), 1 << 127)
    check("rotate by 64", rotate(0xF, 64), 0xF << 64)
    check("rotate by zero", rotate(0xABC, 0), 0xABC)

    # One term in row 0 carries through every parity word
    table = [0] * USER_WORDS
    table[0] = make_entry([(0, 1), None, None, None])
    user = [0] * USER_WORDS
    user[0] = 1
    parity = encode(table, user)
    check("single term p0", parity[0], 1 << 127)
    check("single term p15", parity[15], 1 << 127)

    # Row 5 is row 1 of rotator 1, so p0 to p4 stay zero
    table = [0] * USER_WORDS
    table[3] = make_entry([None, (1, 0), None, None])
    user = [0] * USER_WORDS
    user[3] = 0x80
    parity = encode(table, user)
    check("rotator 1 row 1, p4", parity[4], 0)
    check("rotator 1 row 1, p5", parity[5], 0x80)
    check("rotator 1 row 1, p15", parity[15], 0x80)

    # Two columns that add the same term to row 2 cancel
    table = [0] * USER_WORDS
    table[0] = make_entry([(2, 9), None, None, None])
    table[1] = make_entry([(2, 9), None, None, None])
    user = [0] * USER_WORDS
    user[0] = user[1] = 0x5555
    check("cancelling terms", max(encode(table, user)), 0)

    # Rows 0 and 3 of rotator 0: p3 = s0 ^ s3
    table = [0] * USER_WORDS
    table[10] = make_entry([(0, 0), None, None, None])
    table[11] = make_entry([(3, 4), None, None, None])
    user = [0] * USER_WORDS
    user[10] = 0x3
    user[11] = 0x30
    parity = encode(table, user)
    check("p2 = s0", parity[2], 0x3)
    check("p3 = s0 ^ s3", parity[3], 0x3 ^ 0x3)

    # A row field above 3 and a clear valid bit add nothing
    table = [0] * USER_WORDS
    table[0] = 0x7F7F | (0x8400 << 16)
    user = [1] + [0] * (USER_WORDS - 1)
    check("invalid fields", max(encode(table, user)), 0)

    # Packets
    check("format packet", format_packet(8, 32), (2 << 124) | (32 << 8) | 7)
    check("htable packet", htable_packet(127, 0xFFFF), (1 << 124) | (127 << 64) | 0xFFFF)

    # A page of one codeword and two spare words with three failing bits
    group = Group(2)
    group.page_format(1, 2)
    group.resync()
    user = [0] * USER_WORDS
    spare = [7, 9]
    group.page_words(user, spare, errors=[(130, 5), (130, 6), (145, 0)])
    check("fail record, parity word 2", group.records[0],
          (1 << 61) | (2 << 59) | (2 << 32) | (130 << 24) | (5 << 17))
    check("fail record, spare word 1", group.records[1],
          (1 << 61) | (2 << 59) | (1 << 47) | (1 << 32) | (1 << 24))
    check("status record, clean page", group.records[2],
          (2 << 61) | (2 << 59) | (2 << 42) | (146 << 31))
    group.dump_histogram()
    check("bin 1 after a codeword of two bits", group.records[3], (3 << 61) | (2 << 59) | (1 << 51) | 1)
    check("empty bins not sent, bin 255 ends the dump", group.records[4], (3 << 61) | (2 << 59) | (255 << 51))
    check("records of the page and its dump", len(group.records), 5)

    # The dump of an empty histogram is bin 255 alone, and every dump takes the next number
    group = Group(1)
    for number in range(3):
        group.dump_histogram()
    check("empty dumps", group.records, [bin_record(1, 255, number, 0) for number in range(3)])
    for number in range(3, 257):
        group.dump_histogram()
    check("dump number wraps", decode_record(group.records[-1])["dump"], 0)

    # A dump right after a core reset shows nothing from before it, bin 255 included
    group = Group(2)
    for bits in (3, 510, 800):
        group.add_to_bin(bits)
    group.core_reset()
    group.dump_histogram()
    check("dump after a core reset", group.records, [bin_record(2, 255, 0, 0)])

    # Codewords of 3, 3 and 40 failing bits: bin 1 with 2, bin 20 with 1, bin 255 with 0
    group = Group(0)
    for bits in (3, 3, 40):
        group.add_to_bin(bits)
    group.dump_histogram()
    check("bins of one dump", group.records,
          [bin_record(0, 1, 0, 2), bin_record(0, 20, 0, 1), bin_record(0, 255, 0, 0)])

    # A misplaced start of page on word 200 of two codewords: codeword 0 counts, 1 is aborted
    group = Group(1)
    group.page_format(2, 0)
    group.resync()
    group.page_words([0] * 256, [], errors=[(3, 0), (150, 1)], outcome="misplaced_sop", at=200)
    check("misplaced sop, fail record", group.records[0], (1 << 61) | (1 << 59) | (1 << 32) | (3 << 24))
    check("misplaced sop, status", group.records[1],
          (2 << 61) | (1 << 59) | (1 << 48) | (200 << 31) | (1 << 14) | (1 << 11))
    check("misplaced sop leaves wait", group.live, False)

    # A page in wait is skipped and the next page number follows
    group.page_words([0] * 256, [])
    check("skipped page", group.records[2], (2 << 61) | (1 << 59) | (1 << 51) | (1 << 48) | (1 << 13))

    # Two fail counts a bin, 510 and more in bin 255, and bins saturate
    group = Group(0)
    group.resync()
    group.page_words([0] * USER_WORDS, [], errors=[(word, bit) for word in range(3) for bit in range(100)])
    check("300 failing bits", decode_record(group.records[0])["bits"], 300)
    check("300 failing bits in bin 150", group.histogram[150], 1)
    bins = {0: 0, 1: 0, 2: 1, 3: 1, 254: 127, 255: 127, 256: 128, 509: 254, 510: 255, 511: 255, 512: 255,
            4096: 255, 16384: 255}
    for bits, index in bins.items():
        counts = Group(0)
        counts.add_to_bin(bits)
        check("%d failing bits in bin %d" % (bits, index), counts.histogram.index(1), index)
    group.histogram[255] = BIN_MAX
    group.add_to_bin(600)
    check("bin saturates", group.histogram[255], BIN_MAX)
    group.dump_histogram()
    check("dump number", decode_record(group.records[-1])["dump"], 0)
    group.dump_histogram()
    check("second dump number", decode_record(group.records[-1])["dump"], 1)
    check("dump clears", decode_record(group.records[-1])["count"], 0)

    # Order: later records can pass a dump's bins, earlier ones never. Three pages put codewords
    # into bins 0, 3 and 20, so the first dump sends those and bin 255, and the second bins 0 and 255.
    group = Group(3)
    group.resync()
    for bits in (1, 6, 40):
        group.page_words([0] * USER_WORDS, [], errors=[(0, bit) for bit in range(bits)])
    group.dump_histogram()
    group.page_words([0] * USER_WORDS, [], errors=[(1, 1)])
    group.dump_histogram()
    listed = group.records
    earlier, bins, later, later_status, second = listed[:6], listed[6:10], listed[10], listed[11], listed[12:]
    check("first dump's bins", [decode_record(record)["bin"] for record in bins], [0, 3, 20, 255])
    check("second dump's bins", [decode_record(record)["bin"] for record in second], [0, 255])
    interleaved = earlier + bins[:1] + [later] + bins[1:3] + [later_status] + bins[3:] + second
    waited = earlier[1] | (37 << 15)
    check("order as listed", check_order(listed, listed), None)
    check("later records between the bins", check_order(listed, interleaved), None)
    check("later records before the bins", check_order(listed, earlier + [later, later_status] + bins + second), None)
    check("wait field not compared", check_order(listed, earlier[:1] + [waited] + listed[2:]), None)
    orders = {
        "bin ahead of an earlier record": earlier[:5] + bins[:1] + earlier[5:] + bins[1:] + listed[10:],
        "bins out of order": earlier + [bins[1], bins[0]] + bins[2:] + listed[10:],
        "empty bin sent": earlier + bins[:1] + [bin_record(3, 1, 0, 0)] + bins[1:] + listed[10:],
        "dump without bin 255": earlier + bins[:3] + listed[10:],
        "status ahead of its fail record": earlier + bins + [later_status, later] + second,
        "second dump ahead of the first": (earlier + bins[:3] + second[:1] + bins[3:] + [later, later_status]
                                           + second[1:]),
        "record missing": earlier + bins + [later_status] + second,
    }
    for name, observed in orders.items():
        if check_order(listed, observed) is None:
            failures.append("order: " + name)
            print("FAIL order: %s accepted" % name)

    # Dumps closer than link rule 5 allows while a long dump runs. Of 33 dumps with no codeword
    # waiting the last two are skipped, and so are the last two of 17 behind a codeword. Each
    # skip is a lost record of one and takes no dump number.
    group = Group(1)
    group.resync()
    group.dump_histogram()
    group.hold_histogram()
    for _ in range(33):
        group.dump_histogram()
    group.page_words([0] * USER_WORDS, [], errors=[(0, 0), (0, 1), (0, 2)])
    for _ in range(17):
        group.dump_histogram()
    group.page_words([0] * USER_WORDS, [], errors=[(2, 5)])
    group.release_histogram()
    group.dump_histogram()
    listed = group.records
    kinds = [record >> 61 for record in listed]
    check("skipped dumps listed as lost records", [index for index, kind in enumerate(kinds) if kind == REC_LOST],
          [32, 33, 52, 53])
    check("lost record of a skipped dump", listed[32], lost_record(1, 1))
    check("first dump behind the codeword", listed[36:38], [bin_record(1, 1, 32, 1), bin_record(1, 255, 32, 0)])
    check("dump after the skips", listed[-2:], [bin_record(1, 0, 47, 1), bin_record(1, 255, 47, 0)])
    merged = listed[:32] + [lost_record(1, 2)] + listed[34:52] + [lost_record(1, 2)] + listed[54:]
    early = [lost_record(1, 2)] + listed[:32] + listed[34:]
    check("skips in order", check_order(listed, listed), None)
    check("skips reported together", check_order(listed, merged), None)
    check("skips reported before earlier bins", check_order(listed, early), None)
    orders = {
        "skip never reported": listed[:33] + listed[34:],
        "later record ahead of a skip's report": listed[:32] + [listed[34], listed[32], listed[33]] + listed[35:],
        "report of more skips than sent": listed[:32] + [lost_record(1, 3)] + listed[34:],
    }
    for name, observed in orders.items():
        if check_order(listed, observed) is None:
            failures.append("skips: " + name)
            print("FAIL skips: %s accepted" % name)

    # Known answer against a value worked by hand: column 1 alone, shift 1, into row 0
    table, user, parity = known_answer()
    single = [0] * USER_WORDS
    single[1] = 1
    check("known answer column 1", encode(table, single)[0], 1 << 127)

    # At R = 12 row 1 of rotator 1 is row 4, row field 3 is invalid, and p11 is the last word
    set_rows(12)
    table = [0] * USER_WORDS
    table[3] = make_entry([None, (1, 0), None, None])
    table[4] = make_entry([(3, 0), None, None, (3, 0)])
    user = [0] * USER_WORDS
    user[3] = 0x80
    user[4] = 0xF000
    parity = encode(table, user)
    check("R = 12 parity words", len(parity), 12)
    check("R = 12 rotator 1 row 1, p3", parity[3], 0)
    check("R = 12 rotator 1 row 1, p4", parity[4], 0x80)
    check("R = 12 row field 3, p11", parity[11], 0x80)
    group = Group(0)
    group.page_format(1, 0)
    group.resync()
    group.page_words([0] * USER_WORDS, [])
    check("R = 12 words compared", decode_record(group.records[0])["compared"], 140)

    set_rows(rows)

    if failures:
        print("selftest FAILED: %d of the cases" % len(failures))
        return 1
    print("selftest passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="check the model on hand-worked cases")
    parser.add_argument("--write-cases", metavar="DIR", help="write the bench's H tables and known answer")
    parser.add_argument("--scenario", metavar="JSON", help="print the result records of a scenario")
    parser.add_argument("--observed", metavar="FILE",
                        help="with --scenario, check delivered records (lines of group and record in hex, as "
                             "--scenario prints them) against the scenario's, under the order rule")
    parser.add_argument("--rows", type=int, default=12, help="R, the number of accumulator rows (default 12)")
    arguments = parser.parse_args()
    set_rows(arguments.rows)
    if arguments.selftest:
        return selftest()
    if arguments.write_cases:
        write_cases(arguments.write_cases)
        return 0
    if arguments.scenario:
        with open(arguments.scenario) as handle:
            records = run_scenario(json.load(handle))
        if arguments.observed:
            observed = {group: [] for group in records}
            with open(arguments.observed) as handle:
                for line in handle:
                    fields = line.split()
                    if fields:
                        observed.setdefault(int(fields[0]), []).append(int(fields[1], 16))
            faults = 0
            for group in sorted(observed):
                message = check_order(records.get(group, []), observed[group])
                print("group %d: %s" % (group, message or "%d records in order" % len(observed[group])))
                faults += message is not None
            return 1 if faults else 0
        for group, group_records in sorted(records.items()):
            for record in group_records:
                print("%d %016x %s" % (group, record, decode_record(record)))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
