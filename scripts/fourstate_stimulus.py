#!/usr/bin/env python3
# ============================================================================
# fourstate_stimulus.py : generated case to files the Icarus testbench reads
# ============================================================================
"""Usage: fourstate_stimulus.py CASE_DIR OUT_DIR [--lane-bytes N]

Writes host_words.hex (the bridge words of the host steps), host_times.txt (word
index and the time in ns before which the bridge holds that word back), lane_bits.hex (the first N bytes of every lane, lane l from address l * N) and
groups.txt (unit interval and phase of each group in fs).
"""

import argparse
import json
import os
import sys

OP_WRITE = 1
OP_READ_INC = 3
OP_READ = 4


def packet(op, address, values):
    words = [(op << 12) | (max(len(values), 1) - 1), address & 0xFFFF]
    for value in values:
        words += [value & 0xFFFF, (value >> 16) & 0xFFFF]
    return words


def host_words(path):
    words = []
    times = []
    with open(path) as program:
        for number, line in enumerate(program, 1):
            fields = line.split()
            if not fields or fields[0] == "mark":
                continue
            if fields[0] == "end":
                break
            if fields[0] == "at":
                times.append((len(words), int(fields[1], 16)))
            elif fields[0] == "rd":
                count = int(fields[2], 16) if len(fields) > 2 else 1
                op = OP_READ_INC if count > 1 else OP_READ
                words += [(op << 12) | (count - 1), int(fields[1], 16)]
            elif fields[0] == "wr":
                words += packet(OP_WRITE, int(fields[1], 16), [int(fields[2], 16)])
            elif fields[0] == "wrfix":
                values = [int(value, 16) for value in fields[3:]]
                if len(values) != int(fields[2], 16):
                    raise ValueError("%s:%d: wrfix count does not match its data" % (path, number))
                words += packet(OP_WRITE, int(fields[1], 16), values)
            else:
                raise ValueError("%s:%d: host step %s is not converted" % (path, number, fields[0]))
    if not words:
        raise ValueError("%s: no host steps" % path)
    return words, times


def main(argv=None):
    parser = argparse.ArgumentParser(prog="fourstate_stimulus.py")
    parser.add_argument("case_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--lane-bytes", type=int, default=36864)
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out_dir, exist_ok=True)
    try:
        words, times = host_words(os.path.join(arguments.case_dir, "host.txt"))
        with open(os.path.join(arguments.case_dir, "case.json")) as handle:
            case = json.load(handle)
    except (OSError, ValueError, KeyError) as error:
        print("fourstate_stimulus: %s" % error)
        return 1

    # Host words, their count and the timed steps
    with open(os.path.join(arguments.out_dir, "host_words.hex"), "w") as out:
        for word in words:
            out.write("%04x\n" % word)
    with open(os.path.join(arguments.out_dir, "host_count.txt"), "w") as out:
        out.write("%d\n" % len(words))
    with open(os.path.join(arguments.out_dir, "host_times.txt"), "w") as out:
        for index, time_ns in times:
            out.write("%d %d\n" % (index, time_ns))
        out.write("%d 0\n" % len(words))

    # Lane bits
    size = arguments.lane_bytes
    with open(os.path.join(arguments.out_dir, "lane_bits.hex"), "w") as out:
        for lane in range(16):
            with open(os.path.join(arguments.case_dir, "lane_%02d.bits" % lane), "rb") as handle:
                data = handle.read(size)
            if len(data) < size:
                print("fourstate_stimulus: lane %d holds %d bytes, %d needed" % (lane, len(data), size))
                return 1
            out.write("@%x\n" % (lane * size))
            for start in range(0, size, 32):
                out.write(" ".join("%02x" % byte for byte in data[start:start + 32]) + "\n")

    # Group clocks
    with open(os.path.join(arguments.out_dir, "groups.txt"), "w") as out:
        for group in case["groups"]:
            out.write("%d %d\n" % (group["ui_fs"], group["phase_fs"]))
    print("fourstate_stimulus: %d host words, %d bytes per lane" % (len(words), size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
