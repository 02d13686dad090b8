#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dddc_ref as ref  # noqa: E402

SEED = 20


class ReadCase:
    def __init__(self, group, description, dfi, mark):
        self.group = group
        self.description = description
        self.dfi = dfi
        self.mark = mark
        self.result = ref.decode_line(dfi, mark)


def damaged_line(rng, errors):
    fabric = rng.getrandbits(ref.DATA_BITS)
    codewords = ref.dfi_to_codewords(ref.encode_line(fabric))
    for codeword, device, value in errors:
        codewords[codeword][device] ^= value
    return ref.codewords_to_dfi(codewords)


def nonzero(rng):
    return rng.randrange(1, 256)


# four parity equations in five unknowns leave one codeword of weight five
def weight_five_codeword(devices):
    first, rest = devices[0], devices[1:]
    matrix = [[ref.alpha(j * d) for d in rest] for j in range(4)]
    inverse = ref.invert_matrix(matrix)
    target = [ref.alpha(j * first) for j in range(4)]
    values = [0] * len(rest)
    for i, row in enumerate(inverse):
        for coefficient, value in zip(row, target):
            values[i] ^= ref.gf_mul(coefficient, value)
    word = [0] * ref.DEVICES
    word[first] = 1
    for device, value in zip(rest, values):
        word[device] = value
    return word


def decode_cases(rng):
    cases = []

    def add(group, description, errors, mark=None):
        cases.append(ReadCase(group, description, damaged_line(rng, errors), mark))

    # clean lines
    for fabric in (0, (1 << ref.DATA_BITS) - 1):
        cases.append(ReadCase("clean", f"fabric bytes {fabric & 0xFF:02x}", ref.encode_line(fabric), None))
    add("clean", "random", [])
    add("clean", "random", [])
    add("clean", "random, mark 5", [], 5)
    add("clean", "random, mark 34", [], 34)

    # one device
    for device in range(ref.DEVICES):
        add("single", f"device {device} both codewords", [(0, device, nonzero(rng)), (1, device, nonzero(rng))])
    for bit in range(8):
        device = rng.randrange(ref.DEVICES)
        codeword = bit % 2
        add("single", f"device {device} codeword {codeword} value {1 << bit:02x}", [(codeword, device, 1 << bit)])

    # two devices, a sample with expected data
    for first, second in rng.sample(list(itertools.combinations(range(ref.DEVICES), 2)), 6):
        add("pair", f"devices {first} {second} codeword {first % 2}",
            [(first % 2, first, nonzero(rng)), (first % 2, second, nonzero(rng))])

    # mark alone
    for mark in range(0, ref.DEVICES, 3):
        add("mark", f"mark {mark} failed in both codewords", [(0, mark, nonzero(rng)), (1, mark, nonzero(rng))], mark)

    # mark plus one, with and without an error on the marked device
    for mark in range(ref.DEVICES):
        others = [d for d in range(ref.DEVICES) if d != mark]
        first, second, third = rng.sample(others, 3)
        add("mark_one", f"mark {mark}, codeword 0 plus {first}, codeword 1 plus {second}",
            [(0, mark, nonzero(rng)), (0, first, nonzero(rng)), (1, mark, nonzero(rng)), (1, second, nonzero(rng))],
            mark)
        add("mark_one", f"mark {mark} clean, codeword {mark % 2} plus {third}",
            [(mark % 2, third, nonzero(rng))], mark)

    # mark plus two
    for mark in range(ref.DEVICES):
        others = [d for d in range(ref.DEVICES) if d != mark]
        a, b, c, d = rng.sample(others, 4)
        add("mark_two", f"mark {mark}, codeword 0 plus {a} {b}, codeword 1 plus {c} {d}",
            [(0, mark, rng.randrange(256)), (0, a, nonzero(rng)), (0, b, nonzero(rng)),
             (1, mark, rng.randrange(256)), (1, c, nonzero(rng)), (1, d, nonzero(rng))], mark)

    # device 9 failed, 22 fails in codeword 1 only
    fabric = rng.getrandbits(ref.DATA_BITS)
    codewords = ref.dfi_to_codewords(ref.encode_line(fabric))
    for codeword, device, value in [(0, 9, 0x5A), (1, 9, 0x33), (1, 22, 0x81)]:
        codewords[codeword][device] ^= value
    r8_line = ref.codewords_to_dfi(codewords)
    cases.append(ReadCase("r8", "device 9 both codewords, device 22 codeword 1", r8_line, None))
    cases.append(ReadCase("r8", "same line, device 9 marked", r8_line, 9))
    add("r8", "device 9 both codewords, device 22 codeword 1", [(0, 9, nonzero(rng)), (1, 9, nonzero(rng)),
                                                                (1, 22, nonzero(rng))])

    # one codeword correctable, the other not
    for n in range(4):
        a, b, c = rng.sample(range(ref.DEVICES), 3)
        add("mixed", f"codeword {n % 2} device {a}, codeword {1 - n % 2} devices {b} {c}",
            [(n % 2, a, nonzero(rng)), (1 - n % 2, b, nonzero(rng)), (1 - n % 2, c, nonzero(rng))])

    # three unmarked devices are always detected
    for n in range(6):
        devices = rng.sample(range(ref.DEVICES), 3)
        add("triple", f"codeword {n % 2} devices {' '.join(map(str, devices))}",
            [(n % 2, d, nonzero(rng)) for d in devices])

    # four devices that lie one device from another codeword are miscorrected
    for n in range(2):
        devices = rng.sample(range(ref.DEVICES), 5)
        scale = nonzero(rng)
        codeword = weight_five_codeword(devices)
        errors = [(0, d, ref.gf_mul(scale, codeword[d])) for d in devices[1:]]
        add("four", f"codeword 0 devices {' '.join(map(str, devices[1:]))}, miscorrected at {devices[0]}", errors)
    for n in range(2):
        devices = rng.sample(range(ref.DEVICES), 4)
        add("four", f"codeword 1 devices {' '.join(map(str, devices))}", [(1, d, nonzero(rng)) for d in devices])
    return cases


def pair_lines(rng):
    pairs = list(itertools.combinations(range(ref.DEVICES), 2))
    half = len(pairs) // 2
    lines = []
    for first, second in zip(pairs[:half], pairs[half:]):
        lines.append(damaged_line(rng, [(0, first[0], nonzero(rng)), (0, first[1], nonzero(rng)),
                                        (1, second[0], nonzero(rng)), (1, second[1], nonzero(rng))]))
    return lines


def encode_cases(rng):
    lines = [0, (1 << ref.DATA_BITS) - 1, int("5a" * 64, 16), int("a5" * 64, 16)]
    for n in (0, 15, 16, 31, 32, 47, 48, 63):
        lines.append(0xFF << (8 * n))
    while len(lines) < 20:
        lines.append(rng.getrandbits(ref.DATA_BITS))
    return lines


def write_words(path, values, digits=144):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    default_output = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--output", default=default_output)
    arguments = parser.parse_args()
    rng = random.Random(SEED)
    os.makedirs(arguments.output, exist_ok=True)

    def path(name):
        return os.path.join(arguments.output, name)

    fabric = encode_cases(rng)
    encode_words = []
    for value in fabric:
        encode_words += [value, ref.encode_line(value)]
    write_words(path("code_encode.hex"), encode_words)

    cases = decode_cases(rng)
    decode_words = []
    for case in cases:
        decode_words += [case.dfi, ref.mark_code(case.mark), case.result.fabric, case.result.status]
    write_words(path("code_decode.hex"), decode_words)
    write_words(path("code_info.hex"), [ref.line_info(case.result) for case in cases], 6)
    with open(path("code_decode.txt"), "w") as handle:
        for n, case in enumerate(cases):
            status = ref.STATUS_NAMES[case.result.status]
            handle.write(f"{n:3d} {case.group:8s} {status:14s} {case.description}\n")

    pairs = pair_lines(rng)
    write_words(path("code_pairs.hex"), pairs)
    write_words(path("code_count.hex"), [len(fabric), len(cases)], 8)
    write_words(path("code_pairs_count.hex"), [len(pairs)], 8)

    groups = {}
    for case in cases:
        groups.setdefault(case.group, []).append(case.result.status)
    for group, statuses in groups.items():
        summary = ", ".join(f"{ref.STATUS_NAMES[s]} {statuses.count(s)}" for s in range(4) if statuses.count(s))
        print(f"{group:8s} {len(statuses):4d} lines: {summary}")
    print(f"{len(fabric)} encode, {len(cases)} decode and {len(pairs)} pair records "
          f"in {os.path.normpath(arguments.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
