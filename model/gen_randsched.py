import argparse
import sys
from pathlib import Path

import numpy as np

import pdec_model as model
import schedule
from gen_cases import ROOT, Case, write_hex
from schedule import CRC_11, CRC_6, CRC_LENGTH, CRC_NONE, RATE0, RATE1, REP, SPC

SEED = 909
SCHED_ERROR_BIT = 1 << 30
NO_CYCLE_COUNT = 0                       # cycle file word for a block the model gives no count for


class RandomCode:
    """A code given by its schedule words, which may carry any value in the fields the rules leave free."""

    def __init__(self, log_size, crc_type, words):
        self.size = 1 << log_size
        self.log_size = log_size
        self.crc_type = crc_type
        self.words = list(words)
        self.info_mask = [False] * self.size
        self.pc_mask = [False] * self.size
        for word in self.words:
            node = schedule.unpack_entry(word)
            size = 1 << node["stage"]
            for offset in model.node_info_offsets(node["node_type"], size):
                self.info_mask[node["position"] + offset] = True
                self.pc_mask[node["position"] + offset] = offset < 32 and bool(node["pc_mask"] >> offset & 1)
        self.info_bits = sum(info and not pc for info, pc in zip(self.info_mask, self.pc_mask))
        self.key = tuple(self.words)

    def entries(self):
        return list(self.words)


# SCHEDULE SHAPES

def random_nodes(rng, log_size, split_percent):
    nodes = []

    def visit(position, stage):
        if stage > 0 and rng.integers(100) < split_percent:
            visit(position, stage - 1)
            visit(position + (1 << (stage - 1)), stage - 1)
            return
        allowed = [RATE0]
        if stage <= schedule.MAX_NODE_STAGE:
            allowed.append(RATE1)
        if stage >= 1:
            allowed.append(REP)
        if 2 <= stage <= schedule.MAX_NODE_STAGE:
            allowed.append(SPC)
        nodes.append([int(rng.choice(allowed)), stage, position, 0])

    visit(0, log_size)
    return nodes


def pack_nodes(nodes):
    return [schedule.pack_entry(node_type, stage, position, index == len(nodes) - 1, pc_mask)
            for index, (node_type, stage, position, pc_mask) in enumerate(nodes)]


# Random values in the reserved bits and in PC mask bits that cover no information leaf
def scramble_free_fields(rng, words):
    scrambled = []
    for word in words:
        node = schedule.unpack_entry(word)
        size = 1 << node["stage"]
        info = {offset for offset in model.node_info_offsets(node["node_type"], size) if offset < 32}
        free = sum(1 << bit for bit in range(32) if bit not in info)
        noise = int(rng.integers(0, 1 << 32))
        reserved = int(rng.integers(0, 1 << 15)) << 17
        scrambled.append(word | reserved | (noise & free) << 32)
    return scrambled


def random_pc_bits(rng, nodes, count):
    carriers = [node for node in nodes if node[0] != RATE0 and node[1] <= schedule.MAX_NODE_STAGE]
    for _ in range(count):
        if not carriers:
            return
        node = carriers[rng.integers(len(carriers))]
        offsets = model.node_info_offsets(node[0], 1 << node[1])
        node[3] |= 1 << int(rng.choice(offsets))


def random_entry(rng, log_size, last):
    stage = int(rng.integers(0, log_size + 2))
    size = 1 << min(stage, log_size)
    position = int(rng.integers(0, 1 << log_size)) // size * size
    if rng.integers(4) == 0:
        position = int(rng.integers(0, 1 << log_size))
    word = schedule.pack_entry(int(rng.integers(4)), stage, position, last, int(rng.integers(0, 1 << 32)))
    return word | int(rng.integers(0, 4)) << 17


# One field of one entry replaced by a random value
def mutate(rng, words, log_size):
    words = list(words)
    index = int(rng.integers(len(words)))
    field = int(rng.integers(5))
    node = schedule.unpack_entry(words[index])
    if field == 0:
        node["node_type"] = int(rng.integers(4))
    elif field == 1:
        node["stage"] = int(rng.integers(0, log_size + 2))
    elif field == 2:
        node["position"] = int(rng.integers(0, 1 << log_size))
    elif field == 3:
        node["last"] ^= 1
    else:
        node["pc_mask"] = int(rng.integers(0, 1 << 32))
    words[index] = schedule.pack_entry(node["node_type"], node["stage"], node["position"], node["last"],
                                       node["pc_mask"])
    return words


# CASE

class RandomScheduleCase(Case):
    def __init__(self):
        super().__init__("randsched", SEED)
        self.errors = 0

    def crc_for(self, info_bits):
        choices = [CRC_NONE] + [crc for crc in (CRC_6, CRC_11) if info_bits > CRC_LENGTH[crc] + 1]
        return int(self.rng.choice(choices))

    def llr_source(self):
        if self.rng.integers(3) == 0:
            return lambda codeword: model.noiseless_llrs(codeword, int(self.rng.integers(4, 100)))
        return self.noisy(float(self.rng.uniform(-2.0, 3.0)))

    # A block of a code that keeps the rules, decoded as written
    def good(self, code):
        if code.info_bits < 1 or code.info_bits - CRC_LENGTH[code.crc_type] < 1:
            raise ValueError(f"code with K = {code.info_bits} and CRC type {code.crc_type}")
        self.add(self.polar(code, self.llr_source())[0])

    # A block whose descriptor points at words that may break the rules
    def raw(self, log_size, start, info_bits, crc_type):
        llrs = [int(value) for value in self.rng.integers(-128, 128, 1 << log_size)]
        block = model.Block(model.CODE_POLAR, log_size, info_bits, crc_type, start, self.next_tag(), llrs)
        self.add(block)

    def place_words(self, words, address=None):
        if address is None:
            address = self.next_address
            self.next_address += len(words)
        if address + len(words) > schedule.SCHED_CODE_LIMIT:
            raise ValueError(f"{self.name}: schedules need more than {schedule.SCHED_CODE_LIMIT} entries")
        for offset, word in enumerate(words):
            self.memory[address + offset] = word
        return address

    # K of a schedule that keeps the structural rules, None otherwise
    def carried(self, start, log_size):
        try:
            nodes = model.read_schedule(self.memory, start, log_size)
        except model.ScheduleError:
            return None
        return sum(len(model.node_output_offsets(node)) for node in nodes)

    def raw_with_k(self, start, log_size):
        carried = self.carried(start, log_size)
        if carried and self.rng.integers(4) != 0:
            self.raw(log_size, start, carried, CRC_NONE)
        else:
            self.raw(log_size, start, int(self.rng.integers(1, (1 << log_size) + 1)), CRC_NONE)


def build():
    case = RandomScheduleCase()
    rng = case.rng

    # Compiled codes, as written and with random free fields
    compiled = [
        schedule.PolarCode(32, 16, CRC_6), schedule.PolarCode(64, 22, CRC_6, 256), schedule.PolarCode(64, 40, CRC_11),
        schedule.PolarCode(128, 24, CRC_6), schedule.PolarCode(32, 8, CRC_NONE),
    ]
    for code in compiled:
        case.good(code)
    for code in compiled[0], compiled[1], compiled[4]:
        scrambled = RandomCode(code.log_size, code.crc_type, scramble_free_fields(rng, code.entries()))
        case.good(scrambled)
        case.good(scrambled)
    case.good(RandomCode(10, CRC_NONE, scramble_free_fields(rng, pack_nodes([[REP, 6, 64 * i, 0] for i in range(16)]))))

    # Ten one-leaf frozen nodes after the last information leaf, twice, so that one of them is followed at once by
    # another block: the output walk of such a code once shared the schedule port with the next block's first fetch
    tail = [[RATE1, 4, 0, 0], [RATE1, 2, 16, 0], [RATE1, 1, 20, 0]] + [[RATE0, 0, leaf, 0] for leaf in range(22, 32)]
    case.good(RandomCode(5, CRC_6, pack_nodes(tail)))
    case.good(RandomCode(5, CRC_6, pack_nodes(tail)))

    # Random decompositions that keep the rules, some with PC leaves and random free fields, two blocks each
    shapes = 0
    while shapes < 8:
        log_size = int(rng.choice([5, 5, 6, 6, 7, 8]))
        nodes = random_nodes(rng, log_size, 70 if log_size <= 6 else 80)
        if len(nodes) > 6 or all(node[0] == RATE0 for node in nodes):
            continue
        if shapes % 3 == 1:
            random_pc_bits(rng, nodes, int(rng.integers(1, 4)))
        words = pack_nodes(nodes)
        if shapes % 2 == 0:
            words = scramble_free_fields(rng, words)
        code = RandomCode(log_size, CRC_NONE, words)
        if code.info_bits < 1:
            continue
        code.crc_type = case.crc_for(code.info_bits)
        case.good(code)
        case.good(code)
        shapes += 1

    # Compiled and random codes with one field of one entry changed
    pending = []
    for code in compiled[0], compiled[4], compiled[0]:
        pending.append((case.place_words(mutate(rng, code.entries(), code.log_size)), code.log_size))
        pending.append((case.place_words(mutate(rng, pack_nodes(random_nodes(rng, 5, 50)), 5)), 5))

    # Runs of random entries
    for _ in range(8):
        log_size = int(rng.choice([5, 6, 7]))
        count = int(rng.integers(1, 5))
        words = [random_entry(rng, log_size, offset == count - 1 or rng.integers(6) == 0) for offset in range(count)]
        pending.append((case.place_words(words), log_size))

    # One entry for each node rule
    broken = [
        (5, [schedule.pack_entry(SPC, 1, 0, True, 0)]),
        (5, [schedule.pack_entry(REP, 0, 0, True, 0)]),
        (6, [schedule.pack_entry(RATE1, 6, 0, True, 0)]),
        (5, [schedule.pack_entry(RATE0, 6, 0, True, 0)]),
        (5, [schedule.pack_entry(RATE0, 2, 0, False, 0), schedule.pack_entry(RATE1, 3, 4, False, 0)]),
    ]
    for log_size, words in broken:
        pending.append((case.place_words(words), log_size))

    # K off by one from a good code
    code = schedule.PolarCode(64, 40, CRC_11)
    start = case.place(code)
    for info_bits in (39, 41):
        case.raw(6, start, info_bits, CRC_11)

    # A code placed against the end of the schedule area whose last entry lacks its flag, so that it runs past 191
    code = schedule.PolarCode(32, 16, CRC_6)
    words = code.entries()
    words[-1] &= ~(1 << 16)
    start = case.place_words(words, schedule.SCHED_CODE_LIMIT - len(words))
    if start < case.next_address:
        raise ValueError(f"{case.name}: the code at the end overlaps the others")
    case.raw(5, start, code.info_bits, CRC_6)

    # Start addresses in the fork trace area
    for start in (schedule.SCHED_CODE_LIMIT, 200, 255):
        case.raw(5, start, 16, CRC_6)

    # Free addresses hold random entries, so the memory the model reads is exactly the one the bench loads. The
    # random runs take their K once the memory is complete.
    for address in range(schedule.SCHED_CODE_LIMIT):
        if address not in case.memory:
            case.memory[address] = random_entry(rng, 6, bool(rng.integers(2)))
    for start, log_size in pending:
        case.raw_with_k(start, log_size)

    order = rng.permutation(len(case.blocks))
    case.blocks = [case.blocks[index] for index in order]
    case.beats = [beat for block in case.blocks for beat in block.beats()]
    return case


# FILES

def expected_output(case):
    beats = []
    cycle_counts = []
    for block in case.blocks:
        descriptor = model.unpack_descriptor(block.descriptor())
        try:
            output = model.decode_block(descriptor, block.llrs, case.memory)
            beats += output
            nodes = model.read_schedule(case.memory, block.sched_start, block.log_n, block.info_bits)
            cycle_counts.append({pe_count: model.polar_timing(nodes, block.log_n, block.info_bits, pe_count).total
                                 for pe_count in (4, 8)})
        except model.ScheduleError:
            case.errors += 1
            header = model.pack_header(block.tag, block.info_bits, False, model.CODE_POLAR) | SCHED_ERROR_BIT
            beats.append((header, True))
            cycle_counts.append({4: NO_CYCLE_COUNT, 8: NO_CYCLE_COUNT})
    return beats, cycle_counts


def write_randsched(directory):
    case = build()
    beats, cycle_counts = expected_output(case)

    # The model's own stream pass must agree on the accepted blocks and the schedule errors
    stream = model.run_stream(case.beats, case.memory)
    if stream.accepted != len(case.blocks) or stream.dropped or stream.schedule_errors != case.errors:
        raise RuntimeError(f"stream pass: {stream.accepted} accepted, {stream.dropped} dropped, "
                           f"{stream.schedule_errors} schedule errors, expected {len(case.blocks)}, 0, {case.errors}")
    if beats != stream.beats:
        raise RuntimeError("expected output differs from the model's stream pass")

    sched = [address << 64 | word for address, word in sorted(case.memory.items())]
    write_hex(directory / "randsched_sched.hex", sched, 18)
    write_hex(directory / "randsched_in.hex", [int(last) << 64 | word for word, last in case.beats], 17)
    write_hex(directory / "randsched_out.hex", [int(last) << 32 | word for word, last in beats], 9)
    for pe_count, suffix in ((8, ""), (4, "_p4")):
        write_hex(directory / f"randsched_cycles{suffix}.hex", [counts[pe_count] for counts in cycle_counts], 8)
    print(f"randsched  blocks {len(case.blocks):3d}  schedule errors {case.errors}  input beats {len(case.beats):5d}  "
          f"output beats {len(beats):4d}  schedule entries {len(sched):3d}  longest {max(counts[8] for counts in cycle_counts)} cycles at P = 8")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_randsched(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
