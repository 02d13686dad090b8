#!/usr/bin/env python3
import argparse
import itertools
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dddc_ref as ref  # noqa: E402

failures = []
checks = 0
failed = 0


def check(condition, message):
    global checks, failed
    checks += 1
    if not condition:
        failed += 1
        if len(failures) < 20:
            failures.append(message)


# shift-and-add multiply, independent of the model's tables
def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
    return product


SLOW = [[slow_mul(a, b) for b in range(256)] for a in range(256)]
COLUMNS = []
for _device in range(ref.DEVICES):
    _locator = 1
    for _ in range(_device):
        _locator = SLOW[_locator][2]
    _column = [1]
    for _ in range(3):
        _column.append(SLOW[_column[-1]][_locator])
    COLUMNS.append(_column)


def parity(word):
    result = [0, 0, 0, 0]
    for device, symbol in enumerate(word):
        if symbol:
            for j in range(4):
                result[j] ^= SLOW[symbol][COLUMNS[device][j]]
    return result


def fits_mark_only(residual, mark):
    # residual must be e * column(mark) for some e, zero included
    value = residual[0]
    return all(residual[j] == SLOW[value][COLUMNS[mark][j]] for j in range(4))


# every error pattern the code may repair, tried by parity check alone
def brute_force(received, mark=None):
    base = parity(received)
    if not any(base):
        return ref.CLEAN, list(received), None
    solutions = []
    others = [d for d in range(ref.DEVICES) if d != mark]
    for device in [None] + others:
        for value in ([0] if device is None else range(1, 256)):
            residual = list(base)
            if device is not None:
                residual = [residual[j] ^ SLOW[value][COLUMNS[device][j]] for j in range(4)]
            if mark is None:
                if not any(residual):
                    solutions.append((device, value, 0))
            elif fits_mark_only(residual, mark):
                solutions.append((device, value, residual[0]))
    if len(solutions) != 1:
        return ref.UNCORRECTABLE, list(received), None
    device, value, mark_value = solutions[0]
    word = list(received)
    if device is not None:
        word[device] ^= value
    if mark is not None:
        word[mark] ^= mark_value
    outcome = ref.CORRECTED_MARK if mark_value else ref.CORRECTED
    return outcome, word, device


def random_codeword(rng):
    return ref.encode_codeword([rng.randrange(256) for _ in range(32)])


def with_errors(word, errors):
    damaged = list(word)
    for device, value in errors.items():
        damaged[device] ^= value
    return damaged


def test_field():
    for a in range(256):
        for b in range(256):
            if ref.gf_mul(a, b) != SLOW[a][b]:
                check(False, f"gf_mul({a:#x}, {b:#x})")
    check(len({ref.alpha(k) for k in range(255)}) == 255, "alpha is not primitive")
    for a in range(1, 256):
        check(SLOW[a][ref.gf_inv(a)] == 1, f"inverse of {a:#x}")


def test_mapping(rng):
    for _ in range(50):
        fabric = rng.getrandbits(ref.DATA_BITS)
        dfi = ref.encode_line(fabric)
        check(dfi < (1 << ref.DFI_BITS), "dfi word too wide")
        for n in range(64):
            c, k = divmod(n, 32)
            device = k if k < 16 else k + 2
            byte = (fabric >> (8 * n)) & 0xFF
            low = (dfi >> (144 * (2 * c) + 4 * device)) & 0xF
            high = (dfi >> (144 * (2 * c + 1) + 4 * device)) & 0xF
            check(byte == (high << 4 | low), f"fabric byte {n} not at device {device}")
        check(ref.codewords_to_dfi(ref.dfi_to_codewords(dfi)) == dfi, "dfi round trip")
        check(ref.data_to_fabric(ref.fabric_to_data(fabric)) == fabric, "fabric round trip")
        result = ref.decode_line(dfi)
        check(result.status == ref.CLEAN and result.fabric == fabric, "clean line")
        mark = rng.randrange(ref.DEVICES)
        result = ref.decode_line(dfi, mark)
        check(result.status == ref.CLEAN and result.fabric == fabric, "clean line with a mark")


def test_encoder(rng):
    for _ in range(300):
        data = [rng.randrange(256) for _ in range(32)]
        word = ref.encode_codeword(data)
        check(parity(word) == [0, 0, 0, 0], "encoded word fails the parity check")
        check(ref.codeword_data(word) == data, "encoder is not systematic")
    check(ref.encode_codeword([0] * 32) == [0] * 36, "zero data must encode to zero")


def test_single(rng):
    for device in range(ref.DEVICES):
        word = random_codeword(rng)
        for value in range(1, 256):
            result = ref.decode_codeword(with_errors(word, {device: value}))
            check(result.outcome == ref.CORRECTED and result.word == word and result.device == device,
                  f"single error device {device} value {value:#x}")
    for c in range(ref.CODEWORDS):
        for device in range(ref.DEVICES):
            fabric = rng.getrandbits(ref.DATA_BITS)
            codewords = ref.dfi_to_codewords(ref.encode_line(fabric))
            codewords[c][device] ^= rng.randrange(1, 256)
            result = ref.decode_line(ref.codewords_to_dfi(codewords))
            check(result.status == ref.CORRECTED and result.fabric == fabric, f"line codeword {c} device {device}")
            check(result.writeback_candidate, f"write-back for codeword {c} device {device}")


def test_pairs(rng):
    for first, second in itertools.combinations(range(ref.DEVICES), 2):
        for _ in range(8):
            word = random_codeword(rng)
            damaged = with_errors(word, {first: rng.randrange(1, 256), second: rng.randrange(1, 256)})
            result = ref.decode_codeword(damaged)
            check(result.outcome == ref.UNCORRECTABLE and result.word == damaged,
                  f"pair {first} {second} not detected")


def test_triples(rng):
    for devices in itertools.combinations(range(ref.DEVICES), 3):
        word = random_codeword(rng)
        damaged = with_errors(word, {d: rng.randrange(1, 256) for d in devices})
        result = ref.decode_codeword(damaged)
        check(result.outcome == ref.UNCORRECTABLE and result.word == damaged, f"triple {devices} not detected")


def test_mark(rng):
    for mark in range(ref.DEVICES):
        word = random_codeword(rng)
        for value in range(1, 256):
            result = ref.decode_codeword(with_errors(word, {mark: value}), mark)
            check(result.outcome == ref.CORRECTED_MARK and result.word == word and result.device is None,
                  f"mark {mark} alone value {value:#x}")

    for mark in range(ref.DEVICES):
        for other in range(ref.DEVICES):
            if other == mark:
                continue
            for mark_value in (0, rng.randrange(1, 256), rng.randrange(1, 256), rng.randrange(1, 256)):
                word = random_codeword(rng)
                other_value = rng.randrange(1, 256)
                result = ref.decode_codeword(with_errors(word, {mark: mark_value, other: other_value}), mark)
                expected = ref.CORRECTED_MARK if mark_value else ref.CORRECTED
                check(result.outcome == expected and result.word == word and result.device == other,
                      f"mark {mark} plus {other}")
                check(result.mark_used == bool(mark_value), f"mark {mark} plus {other} mark_used")

    for mark in range(ref.DEVICES):
        others = [d for d in range(ref.DEVICES) if d != mark]
        for first, second in itertools.combinations(others, 2):
            word = random_codeword(rng)
            errors = {mark: rng.randrange(256), first: rng.randrange(1, 256), second: rng.randrange(1, 256)}
            damaged = with_errors(word, errors)
            result = ref.decode_codeword(damaged, mark)
            check(result.outcome == ref.UNCORRECTABLE and result.word == damaged,
                  f"mark {mark} plus {first} {second} not detected")


def test_line_status(rng):
    # a failed device in both codewords, second failure in codeword 1 only
    fabric = rng.getrandbits(ref.DATA_BITS)
    codewords = ref.dfi_to_codewords(ref.encode_line(fabric))
    codewords[0][9] ^= 0x5A
    codewords[1][9] ^= 0x33
    codewords[1][22] ^= 0x81
    dfi = ref.codewords_to_dfi(codewords)
    result = ref.decode_line(dfi)
    check([r.outcome for r in result.codewords] == [ref.CORRECTED, ref.UNCORRECTABLE], "R8 codeword outcomes")
    check(result.status == ref.UNCORRECTABLE, "R8 status")
    check(not result.writeback_candidate, "R8 must not be written back")
    received = ref.data_to_fabric([ref.codeword_data(w) for w in codewords])
    check(result.fabric == received, "R8 data must be returned as received")
    result = ref.decode_line(dfi, 9)
    check(result.status == ref.CORRECTED_MARK and result.fabric == fabric, "R8 with device 9 marked")
    check(result.writeback_candidate, "R8 with mark repairs device 22")


def test_brute_force(rng):
    for sample in range(600):
        word = random_codeword(rng)
        mark = rng.randrange(ref.DEVICES) if sample % 2 else None
        weight = rng.choice((0, 1, 1, 2, 2, 3))
        devices = rng.sample(range(ref.DEVICES), weight)
        errors = {d: rng.randrange(1, 256) for d in devices}
        if mark is not None and rng.random() < 0.7:
            errors[mark] = rng.randrange(256)
        damaged = with_errors(word, errors)
        outcome, expected_word, device = brute_force(damaged, mark)
        result = ref.decode_codeword(damaged, mark)
        check((result.outcome, result.word, result.device) == (outcome, expected_word, device),
              f"brute force disagrees: mark {mark} errors {errors}")


def read_hex(directory, name, width):
    with open(os.path.join(directory, name)) as handle:
        values = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    check(all(v < (1 << width) for v in values), f"{name} word wider than {width} bits")
    return values


def expected_line(line, mark):
    outcomes = []
    repaired = []
    for word in ref.dfi_to_codewords(line):
        outcome, fixed, _ = brute_force(word, mark)
        outcomes.append(outcome)
        repaired.append(fixed)
    status = max(outcomes)
    if status == ref.UNCORRECTABLE:
        repaired = ref.dfi_to_codewords(line)
    return status, ref.data_to_fabric([ref.codeword_data(w) for w in repaired])


def test_cases(directory):
    counts = read_hex(directory, "code_count.hex", 32)
    encode = read_hex(directory, "code_encode.hex", ref.DFI_BITS)
    decode = read_hex(directory, "code_decode.hex", ref.DFI_BITS)
    info = read_hex(directory, "code_info.hex", 23)
    pairs = read_hex(directory, "code_pairs.hex", ref.DFI_BITS)
    pair_count = read_hex(directory, "code_pairs_count.hex", 32)
    check(len(counts) == 2 and len(encode) == 2 * counts[0] and len(decode) == 4 * counts[1]
          and len(info) == counts[1], "record counts differ from code_count.hex")
    check(pair_count == [len(pairs)], "record count differs from code_pairs_count.hex")

    for n in range(len(encode) // 2):
        value, line = encode[2 * n], encode[2 * n + 1]
        words = ref.dfi_to_codewords(line)
        check(value < (1 << ref.DATA_BITS), f"encode record {n}: data wider than 512 bits")
        check(all(parity(w) == [0, 0, 0, 0] for w in words), f"encode record {n}: not a codeword")
        check(ref.data_to_fabric([ref.codeword_data(w) for w in words]) == value, f"encode record {n}: data differ")

    for n in range(len(decode) // 4):
        line, mark_word, fabric, status = decode[4 * n:4 * n + 4]
        check(mark_word < 0x80 and fabric < (1 << ref.DATA_BITS) and status < 4, f"decode record {n}: field width")
        mark = mark_word & 0x3F if mark_word & 0x40 else None
        expected_status, expected_data = expected_line(line, mark)
        check(status == expected_status, f"decode record {n}: status {status}, expected {expected_status}")
        check(fabric == expected_data, f"decode record {n}: data differ")
        check(n < len(info) and info[n] & 3 == status, f"decode record {n}: info status")

        # info fields at the positions that the vector folder's README gives
        for c, word in enumerate(ref.dfi_to_codewords(line)):
            outcome, _, device = brute_force(word, mark)
            field = info[n] >> (6 + 7 * c) & 0x7F
            check((info[n] >> (2 + 2 * c) & 3) == outcome, f"decode record {n}: info outcome {c}")
            if device is not None:
                check(field == (1 | device << 1), f"decode record {n}: info device of codeword {c}")
            else:
                check(field & 1 == 0, f"decode record {n}: info device flag of codeword {c}")

    for n, line in enumerate(pairs):
        for c, word in enumerate(ref.dfi_to_codewords(line)):
            outcome, _, _ = brute_force(word)
            check(outcome == ref.UNCORRECTABLE, f"pair record {n}: codeword {c} not uncorrectable")


def main():
    parser = argparse.ArgumentParser()
    default_cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--cases", default=default_cases, help="vector folder to check")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    tests = [
        ("field", test_field),
        ("mapping", lambda: test_mapping(rng)),
        ("encoder", lambda: test_encoder(rng)),
        ("single device", lambda: test_single(rng)),
        ("device pairs", lambda: test_pairs(rng)),
        ("device triples", lambda: test_triples(rng)),
        ("mark", lambda: test_mark(rng)),
        ("line status", lambda: test_line_status(rng)),
        ("brute force", lambda: test_brute_force(rng)),
        ("vectors", lambda: test_cases(arguments.cases)),
    ]
    for name, test in tests:
        start = time.time()
        before = (checks, failed)
        try:
            test()
        except Exception as error:  # a crash is a failure, never a pass
            check(False, f"{name}: {type(error).__name__}: {error}")
        print(f"{name:14s} {checks - before[0]:7d} checks {failed - before[1]:5d} failed "
              f"{time.time() - start:6.1f} s")

    for message in failures:
        print("FAIL", message)
    if failed:
        print(f"MODEL FAIL {failed} of {checks} checks")
        return 1
    print(f"MODEL PASS {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
