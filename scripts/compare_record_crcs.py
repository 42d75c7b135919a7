#!/usr/bin/env python3
# ============================================================================
# compare_record_crcs.py : records of two runs of one traffic, phase apart
# ============================================================================
"""Records of two runs must agree word for word except the trigger entry index and
the timestamp (header words 3 to 5), which depend on the clock phase and which the
testbench passes to the model, and the output-word count at the stamp table (word 11),
which moves with the index. The SKP stamps are ages, which in an aligned record count
back from the trigger entry and must agree exactly. In a raw record they count back
from the last output word before the entry's cycle, so their ages may differ by one
offset common to the record. Each run's own check has already compared every record, CRC included, with the
model's prediction from those values."""

import argparse
import os
import sys

from manresa_model import records as rec
from manresa_model.logs import LogError
from manresa_model.record_logs import parse_records_log
from manresa_model.trace_check import HEADER_FIELDS


def load(directory):
    path = os.path.join(directory, "records.log")
    if not os.path.exists(path):
        raise LogError("%s: no records.log, run the scenario first" % directory)
    records = parse_records_log(path).records
    if not records:
        raise LogError("%s: no complete record" % directory)
    return [record.words for record in records]


def where(index, length):
    if index < rec.HEADER_WORDS:
        return "header word %d (%s)" % (index, HEADER_FIELDS[index])
    if index == length - 1:
        return "CRC"
    return "payload word %d" % (index - rec.HEADER_WORDS)


PASSED_WORDS = (3, 4, 5, 11)
STAMP_WORDS = range(rec.STAMP_TABLE_WORD, rec.HEADER_WORDS)


def age_offsets(a, b):
    """Offsets between the ages of the valid stamps of two raw records, None where
    the stamp words differ outside the age."""
    offsets = set()
    for index in STAMP_WORDS:
        if a[index] & ~0xFFFF != b[index] & ~0xFFFF:
            return None
        if a[index]:
            offsets.add((b[index] - a[index]) & 0xFFFF)
    return offsets


def compare(first, second):
    """Lines describing every record that differs outside the passed words."""
    problems = []
    if len(first) != len(second):
        problems.append("%d records against %d" % (len(first), len(second)))
    for number, (a, b) in enumerate(zip(first, second)):
        if a == b:
            continue
        if len(a) != len(b):
            problems.append("record %d: %d words against %d" % (number, len(a), len(b)))
            continue
        passed = set(PASSED_WORDS)
        if a[0] >> 24 == rec.TYPE_RAW:
            offsets = age_offsets(a, b)
            if offsets is not None and len(offsets) <= 1:
                passed.update(STAMP_WORDS)
        differ = [index for index, (x, y) in enumerate(zip(a, b))
                  if x != y and index not in passed and index != len(a) - 1]
        if not differ:
            continue
        problems.append("record %d: CRC %08x against %08x, %s differ"
                        % (number, a[-1], b[-1],
                           ", ".join("%s %x/%x" % (where(index, len(a)), a[index], b[index])
                                     for index in differ[:6])))
    return problems


def self_test(directory):
    """The comparison passes a run against itself and fails on one changed payload bit."""
    records = load(directory)
    if compare(records, records):
        return "a run compared with itself differs"
    changed = [list(words) for words in records]
    changed[-1][rec.HEADER_WORDS] ^= 1
    changed[-1][-1] = rec.crc32(rec.pack(changed[-1][:-1]))
    if not compare(records, changed):
        return "one changed payload bit was not seen"
    moved = [list(words) for words in records]
    moved[-1][3] += 1
    moved[-1][4] += 2
    moved[-1][11] += 1
    moved[-1][-1] = rec.crc32(rec.pack(moved[-1][:-1]))
    if compare(records, moved):
        return "a moved trigger index and timestamp were taken as a difference"
    aged = [list(words) for words in records]
    aged[-1][0] = aged[-1][0] & 0x00FFFFFF | rec.TYPE_ALIGNED << 24
    aged[-1][rec.STAMP_TABLE_WORD] = aged[-1][rec.STAMP_TABLE_WORD] & ~0xFFFF | 1 << 20 | 5
    older = [list(words) for words in aged]
    older[-1][rec.STAMP_TABLE_WORD] += 1
    for pair in (aged, older):
        pair[-1][-1] = rec.crc32(rec.pack(pair[-1][:-1]))
    if not compare(aged, older):
        return "an aligned stamp one output word older was not seen"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args(argv)
    try:
        if args.self_test:
            problem = self_test(args.first)
            print("%s record CRC comparison self-test%s" % ("FAIL" if problem else "PASS",
                                                          ": " + problem if problem else ""))
            return 1 if problem else 0
        if args.second is None:
            parser.error("two case directories needed")
        first, second = load(args.first), load(args.second)
    except LogError as error:
        print("FAIL record CRC comparison: %s" % error)
        return 1
    problems = compare(first, second)
    for problem in problems:
        print("FAIL %s" % problem)
    passed = sum(1 for a, b in zip(first, second) if a != b and len(a) == len(b))
    print("%s records of %s and %s: %d records, %d differ outside the trigger index and "
          "timestamp, %d differ only there"
          % ("FAIL" if problems else "PASS", os.path.basename(args.first.rstrip("/")),
             os.path.basename(args.second.rstrip("/")), len(first), len(problems),
             passed - len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
