import argparse
import sys
from pathlib import Path

import numpy as np

import pdec_model as model
import schedule
from gen_cases import ROOT, write_hex
from schedule import CRC_11, CRC_LENGTH

# Each case is one error-free block of an NR code compiled at address 0 and one commit that changes an entry of
# that code while the block decodes. The output file holds two output blocks: the decode with the entry as
# loaded, then the outcome of a block that reads the committed entry instead.
CASES = [
    # name, N, K, tag, seed, committed address, entry as loaded, committed entry, first data beat or None
    ("commit_rate1", 1024, 300, 0x00F1, 2201, 9, 0x5014, 0x5015, 0x4CAA2BAE),
    ("commit_last", 512, 200, 0x00F2, 2202, 25, 0x500C, 0x1500C, None),
    ("commit_pc", 512, 200, 0x00F3, 2203, 3, 0x1C0E, 0x80 << 32 | 0x1C0E, 0x882101C2),
]
EXPECTED_HEADERS = {"commit_rate1": 0x092C00F1, "commit_pc": 0x08C800F3}
SCHED_ERROR_BIT = 1 << 30


# A given first data beat sets the first 32 payload bits, which are the first 32 information bits of a CRC11 code
def payload_for(code, rng, first_word):
    payload = [int(bit) for bit in rng.integers(0, 2, code.info_bits - CRC_LENGTH[code.crc_type])]
    if first_word is not None:
        payload[:32] = [first_word >> offset & 1 for offset in range(32)]
    return payload


def build(name, size, info_bits, tag, seed, address, loaded, committed, first_word):
    code = schedule.PolarCode(size, info_bits, CRC_11)
    words = code.entries()
    if words[address] != loaded:
        raise RuntimeError(f"{name}: entry {address} of the compiled code is {words[address]:#x}, not {loaded:#x}")
    memory = dict(enumerate(words))

    rng = np.random.default_rng(seed)
    bits, _, codeword = model.polar_encode(payload_for(code, rng, first_word), code)
    llrs = [int(value) for value in model.noiseless_llrs(codeword)]
    block = model.Block(model.CODE_POLAR, code.log_size, info_bits, CRC_11, 0, tag, llrs, words)
    beats = block.beats()

    # Decode as loaded, then with the committed entry
    before = model.run_stream(beats, memory)
    changed = dict(memory)
    changed[address] = committed
    after = model.run_stream(beats, changed)
    header = before.beats[0][0]
    decoded = [word >> offset & 1 for word, _ in before.beats[1:] for offset in range(32)][:info_bits]
    if decoded != bits or not header >> 27 & 1 or before.schedule_errors:
        raise RuntimeError(f"{name}: the error-free block does not decode to its own bits")
    if name in EXPECTED_HEADERS and header != EXPECTED_HEADERS[name]:
        raise RuntimeError(f"{name}: header {header:#010x}, expected {EXPECTED_HEADERS[name]:#010x}")
    if first_word is not None and before.beats[1][0] != first_word:
        raise RuntimeError(f"{name}: first data beat {before.beats[1][0]:#010x}, expected {first_word:#010x}")
    if len(after.beats) != 1 or not after.beats[0][0] & SCHED_ERROR_BIT:
        raise RuntimeError(f"{name}: the committed entry does not give a schedule error")
    return block, memory, before.beats + after.beats, address << 64 | committed


def write(directory):
    for name, *settings in CASES:
        block, memory, expected, commit = build(name, *settings)
        sched = [address << 64 | word for address, word in sorted(memory.items())]
        write_hex(directory / f"{name}_sched.hex", sched, 18)
        write_hex(directory / f"{name}_in.hex", [int(last) << 64 | word for word, last in block.beats()], 17)
        write_hex(directory / f"{name}_out.hex", [int(last) << 32 | word for word, last in expected], 9)
        write_hex(directory / f"{name}_commit.hex", [commit], 18)
        counts = {}
        for pe_count in (4, 8):
            counts[pe_count] = model.cycles(block, pe_count)
            suffix = "" if pe_count == model.WORD_LLRS else f"_p{pe_count}"
            write_hex(directory / f"{name}_cycles{suffix}.hex", [counts[pe_count]], 8)
        print(f"{name:13s} N {1 << block.log_n:4d}  K {block.info_bits}  tag {block.tag:04x}  "
              f"entry {commit >> 64} {memory[commit >> 64]:#x} -> {commit & (1 << 64) - 1:#x}  "
              f"header {expected[0][0]:08x}  first beat {expected[1][0]:08x}  "
              f"cycles {counts[8]} (P = 8) {counts[4]} (P = 4)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
