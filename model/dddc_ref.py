#!/usr/bin/env python3
import sys
from typing import NamedTuple, Optional

FIELD_POLY = 0x11D
DEVICES = 36
CHECK_DEVICES = (16, 17, 34, 35)
DATA_DEVICES = tuple(d for d in range(DEVICES) if d not in CHECK_DEVICES)
CODEWORDS = 2
BEAT_BITS = 144
DFI_BITS = 576
DATA_BITS = 512

CLEAN = 0
CORRECTED = 1
CORRECTED_MARK = 2
UNCORRECTABLE = 3
STATUS_NAMES = ("clean", "corrected", "corrected_mark", "uncorrectable")

# field tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + 255]


def gf_inv(a):
    return gf_div(1, a)


def alpha(power):
    return EXP[power % 255]


def syndromes(word):
    result = []
    for j in range(4):
        total = 0
        for device in range(DEVICES):
            if word[device]:
                total ^= EXP[(LOG[word[device]] + j * device) % 255]
        result.append(total)
    return result


def invert_matrix(matrix):
    size = len(matrix)
    work = [row[:] + [1 if i == k else 0 for k in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if work[r][column])
        work[column], work[pivot] = work[pivot], work[column]
        scale = gf_inv(work[column][column])
        work[column] = [gf_mul(x, scale) for x in work[column]]
        for r in range(size):
            if r != column and work[r][column]:
                factor = work[r][column]
                work[r] = [x ^ gf_mul(factor, y) for x, y in zip(work[r], work[column])]
    return [row[size:] for row in work]


# check symbols from the syndromes of the data part
CHECK_MATRIX = invert_matrix([[alpha(j * device) for device in CHECK_DEVICES] for j in range(4)])


def encode_codeword(data):
    if len(data) != len(DATA_DEVICES):
        raise ValueError("a codeword holds 32 data symbols")
    word = [0] * DEVICES
    for symbol, device in zip(data, DATA_DEVICES):
        word[device] = symbol
    partial = syndromes(word)
    for row, device in zip(CHECK_MATRIX, CHECK_DEVICES):
        value = 0
        for coefficient, syndrome in zip(row, partial):
            value ^= gf_mul(coefficient, syndrome)
        word[device] = value
    return word


class CodewordResult(NamedTuple):
    word: list
    outcome: int
    device: Optional[int]
    mark_used: bool


def decode_codeword(received, mark=None):
    word = list(received)
    s0, s1, s2, s3 = syndromes(word)
    if not (s0 or s1 or s2 or s3):
        return CodewordResult(word, CLEAN, None, False)

    # no mark: one device
    if mark is None:
        if s0:
            for device in range(DEVICES):
                step = alpha(device)
                if s1 == gf_mul(s0, step) and s2 == gf_mul(s1, step) and s3 == gf_mul(s2, step):
                    word[device] ^= s0
                    return CodewordResult(word, CORRECTED, device, False)
        return CodewordResult(list(received), UNCORRECTABLE, None, False)

    # forney syndromes remove the marked device
    mark_locator = alpha(mark)
    t0 = s1 ^ gf_mul(mark_locator, s0)
    t1 = s2 ^ gf_mul(mark_locator, s1)
    t2 = s3 ^ gf_mul(mark_locator, s2)
    if not (t0 or t1 or t2):
        word[mark] ^= s0
        return CodewordResult(word, CORRECTED_MARK, None, True)

    for device in range(DEVICES):
        if device == mark:
            continue
        step = alpha(device)
        if t1 == gf_mul(t0, step) and t2 == gf_mul(t1, step):
            device_error = gf_div(t0, step ^ mark_locator)
            mark_error = s0 ^ device_error
            word[device] ^= device_error
            word[mark] ^= mark_error
            outcome = CORRECTED_MARK if mark_error else CORRECTED
            return CodewordResult(word, outcome, device, bool(mark_error))
    return CodewordResult(list(received), UNCORRECTABLE, None, False)


def dfi_to_codewords(dfi):
    codewords = []
    for c in range(CODEWORDS):
        low_beat = (dfi >> (BEAT_BITS * 2 * c)) & ((1 << BEAT_BITS) - 1)
        high_beat = (dfi >> (BEAT_BITS * (2 * c + 1))) & ((1 << BEAT_BITS) - 1)
        word = []
        for device in range(DEVICES):
            low = (low_beat >> (4 * device)) & 0xF
            high = (high_beat >> (4 * device)) & 0xF
            word.append((high << 4) | low)
        codewords.append(word)
    return codewords


def codewords_to_dfi(codewords):
    dfi = 0
    for c, word in enumerate(codewords):
        for device, symbol in enumerate(word):
            dfi |= (symbol & 0xF) << (BEAT_BITS * 2 * c + 4 * device)
            dfi |= (symbol >> 4) << (BEAT_BITS * (2 * c + 1) + 4 * device)
    return dfi


def fabric_to_data(fabric):
    return [[(fabric >> (8 * (32 * c + k))) & 0xFF for k in range(32)] for c in range(CODEWORDS)]


def data_to_fabric(data):
    fabric = 0
    for c in range(CODEWORDS):
        for k, symbol in enumerate(data[c]):
            fabric |= symbol << (8 * (32 * c + k))
    return fabric


def codeword_data(word):
    return [word[device] for device in DATA_DEVICES]


def encode_line(fabric):
    return codewords_to_dfi([encode_codeword(data) for data in fabric_to_data(fabric)])


class LineResult(NamedTuple):
    fabric: int
    status: int
    codewords: list

    @property
    def writeback_candidate(self):
        # a write-back is worth it only when an unmarked device was repaired
        if self.status == UNCORRECTABLE:
            return False
        return any(result.device is not None for result in self.codewords)


def decode_line(dfi, mark=None):
    received = dfi_to_codewords(dfi)
    results = [decode_codeword(word, mark) for word in received]
    status = max(result.outcome for result in results)

    # an uncorrectable line is returned exactly as received, both codewords
    if status == UNCORRECTABLE:
        fabric = data_to_fabric([codeword_data(word) for word in received])
    else:
        fabric = data_to_fabric([codeword_data(result.word) for result in results])
    return LineResult(fabric, status, results)


def line_info(result):
    info = result.status
    for c, codeword in enumerate(result.codewords):
        info |= codeword.outcome << (2 + 2 * c)
        if codeword.device is not None:
            info |= (1 | codeword.device << 1) << (6 + 7 * c)
        if codeword.mark_used:
            info |= 1 << (20 + c)
    if result.writeback_candidate:
        info |= 1 << 22
    return info


def mark_code(mark):
    return 0 if mark is None else 0x40 | mark


def main(arguments):
    if len(arguments) not in (2, 3) or arguments[0] not in ("encode", "decode"):
        print("usage: dddc_ref.py encode FABRIC_HEX | decode DFI_HEX [MARK_DEVICE]", file=sys.stderr)
        return 2
    value = int(arguments[1], 16)
    if arguments[0] == "encode":
        print(f"{encode_line(value):0144x}")
        return 0
    mark = int(arguments[2]) if len(arguments) == 3 else None
    result = decode_line(value, mark)
    print(f"{result.fabric:0128x}")
    print(f"status {STATUS_NAMES[result.status]}")
    for c, codeword in enumerate(result.codewords):
        device = "-" if codeword.device is None else codeword.device
        print(f"codeword {c} {STATUS_NAMES[codeword.outcome]} device {device} mark_used {int(codeword.mark_used)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
