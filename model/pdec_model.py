import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import schedule
from schedule import CRC_11, CRC_6, CRC_LENGTH, CRC_NONE, RATE0, RATE1, REP, SPC

CODE_POLAR = 0
CODE_SMALL = 1

LIST_SIZE = 8
LLR_MAX = 127
METRIC_MAX = (1 << 18) - 1
PC_LENGTH = 5
SCHED_CODE_LIMIT = 192
FORK_LIMIT = 128
WORD_LLRS = 8


def package_pe_count():
    text = (Path(__file__).resolve().parent.parent / "rtl" / "pdec_pkg.sv").read_text()
    return int(re.search(r"^`define PDEC_PE_COUNT (\d+)", text, re.M).group(1))


PE_COUNT = package_pe_count()

# Generator polynomials without the leading term (TS 38.212, section 5.1)
CRC_POLY = {CRC_6: 0x21, CRC_11: 0x621}

# Basis sequences M_(i,n) of the (32, K) code, one row per i = 0..31, columns n = 0..10
# (TS 38.212, section 5.3.3, Table 5.3.3-1)
BASIS_ROWS = (
    "11000000001",
    "11100000011",
    "10010010111",
    "10110000101",
    "11110001001",
    "11001011101",
    "10101010111",
    "10011001101",
    "11011001011",
    "10111010011",
    "10100111011",
    "11100110101",
    "10010101111",
    "11010101011",
    "10001101001",
    "11001111011",
    "11101110010",
    "10011100100",
    "11011111000",
    "10000110000",
    "10100010001",
    "11010000011",
    "10001001101",
    "11101000111",
    "11111011110",
    "11000111001",
    "10110100110",
    "11110101110",
    "10101110100",
    "10111111100",
    "11111111111",
    "10000000000",
)
BASIS = np.array([[int(bit) for bit in row] for row in BASIS_ROWS], dtype=np.uint8)


class ScheduleError(Exception):
    pass


# FIXED-POINT OPERATIONS

def clip_input(llrs):
    return np.maximum(np.asarray(llrs, dtype=np.int32), -LLR_MAX)


def saturate(values):
    return np.clip(values, -LLR_MAX, LLR_MAX)


def f_op(a, b):
    magnitude = np.minimum(np.abs(a), np.abs(b))
    return np.where((a < 0) ^ (b < 0), -magnitude, magnitude)


def g_op(a, b, beta):
    return saturate(np.where(beta != 0, b - a, b + a))


def polar_transform(bits):
    bits = np.array(bits, dtype=np.uint8)
    size = bits.shape[-1]
    step = 1
    while step < size:
        view = bits.reshape(bits.shape[:-1] + (size // (2 * step), 2, step))
        view[..., 0, :] ^= view[..., 1, :]
        step *= 2
    return bits


# CRC AND PARITY CHECK

def crc_step(register, bit, crc_type):
    length = CRC_LENGTH[crc_type]
    feedback = (register >> (length - 1) & 1) ^ bit
    register = (register << 1) & ((1 << length) - 1)
    return register ^ CRC_POLY[crc_type] if feedback else register


def crc_register(bits, crc_type):
    register = 0
    for bit in bits:
        register = crc_step(register, int(bit), crc_type)
    return register


def crc_attach(payload, crc_type):
    payload = [int(bit) for bit in payload]
    if crc_type == CRC_NONE:
        return payload
    length = CRC_LENGTH[crc_type]
    parity = crc_register(payload, crc_type)
    return payload + [parity >> (length - 1 - index) & 1 for index in range(length)]


def pc_rotate(register):
    return register >> 1 | (register & 1) << (PC_LENGTH - 1)


# ENCODERS

def polar_encode(payload, code):
    bits = crc_attach(payload, code.crc_type)
    if len(bits) != code.info_bits:
        raise ValueError(f"{len(bits)} bits after CRC attachment, the code takes {code.info_bits}")
    u = np.zeros(code.size, dtype=np.uint8)
    register = 0
    next_bit = 0
    for index in range(code.size):
        register = pc_rotate(register)
        if not code.info_mask[index]:
            continue
        if code.pc_mask[index]:
            u[index] = register & 1
        else:
            u[index] = bits[next_bit]
            next_bit += 1
            register ^= int(u[index])
    return bits, u, polar_transform(u)


def small_codebook(info_bits):
    messages = np.arange(1 << info_bits)
    message_bits = (messages[:, None] >> np.arange(info_bits)) & 1
    return (message_bits @ BASIS[:, :info_bits].T.astype(np.int64)) % 2


def small_encode(message):
    message = np.array(message, dtype=np.int64)
    return (BASIS[:, :len(message)].astype(np.int64) @ message) % 2


# CHANNEL

def awgn_llrs(codeword, es_n0_db, rng, gain=4.0):
    sigma = np.sqrt(0.5 / 10 ** (es_n0_db / 10))
    received = 1.0 - 2.0 * np.asarray(codeword, dtype=float) + sigma * rng.standard_normal(len(codeword))
    return np.clip(np.rint(gain * 2.0 * received / sigma ** 2), -128, 127).astype(np.int32)


def noiseless_llrs(codeword, magnitude=32):
    return np.where(np.asarray(codeword) != 0, -magnitude, magnitude).astype(np.int32)


# SMALL-BLOCK ML DECODER

def decode_small(llrs, info_bits):
    correlation = (1 - 2 * small_codebook(info_bits)) @ clip_input(llrs).astype(np.int64)
    best = int(np.argmax(correlation))
    return [best >> index & 1 for index in range(info_bits)]


# POLAR LIST DECODER

def node_info_offsets(node_type, size):
    if node_type == RATE0:
        return []
    if node_type == REP:
        return [size - 1]
    if node_type == SPC:
        return list(range(1, size))
    return list(range(size))


def read_schedule(memory, start, log_n, info_bits=None):
    size = 1 << log_n
    nodes = []
    leaves = 0
    forks = 0
    carried = 0
    address = start
    while True:
        if address >= SCHED_CODE_LIMIT:
            raise ScheduleError(f"schedule runs past address {SCHED_CODE_LIMIT - 1}")
        node = schedule.unpack_entry(memory.get(address, 0))
        stage = node["stage"]
        node_type = node["node_type"]
        position = node["position"]
        if position != leaves:
            raise ScheduleError(f"entry {address}: position {position}, expected {leaves}")
        if stage > log_n:
            raise ScheduleError(f"entry {address}: stage {stage} above log N {log_n}")
        if node_type in (RATE1, SPC) and stage > schedule.MAX_NODE_STAGE:
            raise ScheduleError(f"entry {address}: stage {stage} too large for a rate-1 or SPC node")
        if node_type == SPC and stage < 2:
            raise ScheduleError(f"entry {address}: SPC stage {stage} below 2")
        if node_type == REP and stage < 1:
            raise ScheduleError(f"entry {address}: REP stage 0")
        if position % (1 << stage):
            raise ScheduleError(f"entry {address}: position {position} is not a multiple of the node size")
        if position + (1 << stage) > size:
            raise ScheduleError(f"entry {address}: node ends at leaf {position + (1 << stage)}, N = {size}")
        if node_type != RATE0:
            forks += 1
            if forks > FORK_LIMIT:
                raise ScheduleError(f"entry {address}: forking node {forks}, the fork trace holds {FORK_LIMIT}")
        carried += len(node_output_offsets(node))
        nodes.append(node)
        leaves += 1 << stage
        address += 1
        if node["last"]:
            if leaves != size:
                raise ScheduleError(f"last entry ends at leaf {leaves}, N = {size}")
            if info_bits is not None and carried != info_bits:
                raise ScheduleError(f"schedule carries {carried} information bits, descriptor K = {info_bits}")
            return nodes


def node_output_offsets(node):
    # information leaves that are not PC leaves (the PC mask covers the first 32 leaves)
    offsets = node_info_offsets(node["node_type"], 1 << node["stage"])
    return [offset for offset in offsets if offset >= 32 or not node["pc_mask"] >> offset & 1]


@dataclass
class PolarResult:
    bits: list
    crc_pass: bool
    winner: int
    valid: list
    metrics: list
    crc: list
    pc_fail: list
    fork_steps: int


class ListState:
    def __init__(self, list_size):
        self.valid = np.zeros(list_size, dtype=bool)
        self.valid[0] = True
        self.metric = np.zeros(list_size, dtype=np.int64)
        self.entry = np.arange(list_size)
        self.beta = None

    def fork(self, candidates):
        # candidates: (metric, 2l + c, slot l, new beta row)
        ranked = sorted(candidates, key=lambda candidate: (candidate[0], candidate[1]))[:len(self.valid)]
        valid = np.zeros_like(self.valid)
        metric = np.zeros_like(self.metric)
        entry = np.zeros_like(self.entry)
        beta = np.zeros_like(self.beta)
        for rank, (value, _, slot, row) in enumerate(ranked):
            valid[rank] = True
            metric[rank] = min(value, METRIC_MAX)
            entry[rank] = self.entry[slot]
            beta[rank] = row
        self.valid, self.metric, self.entry, self.beta = valid, metric, entry, beta

    def slots(self):
        return np.flatnonzero(self.valid)


def decode_node(node_type, alpha, state):
    list_size, size = alpha.shape
    hard = (alpha < 0).astype(np.uint8)
    magnitude = np.abs(alpha).astype(np.int64)
    order = np.argsort(magnitude, axis=1, kind="stable")
    rows = np.arange(list_size)
    steps = 0

    if node_type == RATE0:
        state.beta = np.zeros((list_size, size), dtype=np.uint8)
        state.metric = np.minimum(state.metric + np.where(alpha < 0, magnitude, 0).sum(axis=1), METRIC_MAX)
        return steps

    if node_type == REP:
        state.beta = np.zeros((list_size, size), dtype=np.uint8)
        cost_zero = np.where(alpha < 0, magnitude, 0).sum(axis=1)
        cost_one = np.where(alpha > 0, magnitude, 0).sum(axis=1)
        zeros = np.zeros(size, dtype=np.uint8)
        ones = np.ones(size, dtype=np.uint8)
        candidates = []
        for slot in state.slots():
            candidates.append((state.metric[slot] + cost_zero[slot], 2 * slot, slot, zeros))
            candidates.append((state.metric[slot] + cost_one[slot], 2 * slot + 1, slot, ones))
        state.fork(candidates)
        return 1

    state.beta = hard.copy()
    if node_type == RATE1:
        first_step = 0
        steps = min(7, size)
    else:
        first = order[:, 0]
        parity = hard.sum(axis=1) & 1
        state.beta[rows, first] ^= parity.astype(np.uint8)
        state.metric = np.minimum(state.metric + parity * magnitude[rows, first], METRIC_MAX)
        first_step = 1
        steps = min(8, size) - 1

    for step in range(first_step, first_step + steps):
        candidates = []
        for slot in state.slots():
            origin = state.entry[slot]
            index = order[origin, step]
            flipped = state.beta[slot].copy()
            flipped[index] ^= 1
            value = state.metric[slot] + magnitude[origin, index]
            if node_type == SPC:
                first = order[origin, 0]
                if state.beta[slot, first] != hard[origin, first]:
                    value -= magnitude[origin, first]
                else:
                    value += magnitude[origin, first]
                flipped[first] ^= 1
            candidates.append((state.metric[slot], 2 * slot, slot, state.beta[slot].copy()))
            candidates.append((value, 2 * slot + 1, slot, flipped))
        state.fork(candidates)
    return steps


def decode_polar(llrs, nodes, log_n, crc_type, list_size=LIST_SIZE):
    size = 1 << log_n
    alpha = [None] * (log_n + 1)
    alpha[log_n] = np.tile(clip_input(llrs), (list_size, 1))
    alpha_block = [-1] * (log_n + 1)
    alpha_block[log_n] = 0
    beta_left = [np.zeros((list_size, 1 << stage), dtype=np.uint8) for stage in range(log_n + 1)]
    u_all = np.zeros((list_size, size), dtype=np.uint8)
    output_mask = np.zeros(size, dtype=bool)
    crc = np.zeros(list_size, dtype=np.int64)
    pc_register = np.zeros(list_size, dtype=np.int64)
    pc_fail = np.zeros(list_size, dtype=bool)
    state = ListState(list_size)
    fork_steps = 0

    for node in nodes:
        position = node["position"]
        stage = node["stage"]
        node_size = 1 << stage

        # descend from the deepest stored ancestor (none for a node at the root)
        top = stage
        if stage < log_n:
            top = stage + 1
            while alpha_block[top] != position >> top << top:
                top += 1
        for parent_stage in range(top, stage, -1):
            half = 1 << (parent_stage - 1)
            parent = alpha[parent_stage]
            child = position >> (parent_stage - 1) << (parent_stage - 1)
            if child & half:
                alpha[parent_stage - 1] = g_op(parent[:, :half], parent[:, half:], beta_left[parent_stage - 1])
            else:
                alpha[parent_stage - 1] = f_op(parent[:, :half], parent[:, half:])
            alpha_block[parent_stage - 1] = child

        state.entry = np.arange(list_size)
        fork_steps += decode_node(node["node_type"], alpha[stage], state)

        # follow the surviving paths
        entry = state.entry
        for level in range(log_n + 1):
            if alpha[level] is not None:
                alpha[level] = alpha[level][entry]
            beta_left[level] = beta_left[level][entry]
        u_all = u_all[entry]
        crc = crc[entry]
        pc_register = pc_register[entry]
        pc_fail = pc_fail[entry]

        # leaf bits, CRC and PC registers
        u = polar_transform(state.beta)
        u_all[:, position:position + node_size] = u
        info = set(node_info_offsets(node["node_type"], node_size))
        for offset in range(node_size):
            pc_register = pc_rotate(pc_register)
            if offset not in info:
                continue
            bit = u[:, offset].astype(np.int64)
            if offset < 32 and node["pc_mask"] >> offset & 1:
                pc_fail |= bit != (pc_register & 1)
            else:
                output_mask[position + offset] = True
                if crc_type != CRC_NONE:
                    crc = np.array([crc_step(int(register), int(value), crc_type) for register, value in zip(crc, bit)])
                pc_register ^= bit

        # partial sums up to the first left child
        combined = state.beta
        level = stage
        start = position
        while level < log_n and start & (1 << level):
            combined = np.concatenate([beta_left[level] ^ combined, combined], axis=1)
            start -= 1 << level
            level += 1
        if level < log_n:
            beta_left[level] = combined

    valid = state.valid
    passing = [slot for slot in state.slots() if (crc_type == CRC_NONE or crc[slot] == 0) and not pc_fail[slot]]
    pool = passing if passing else list(state.slots())
    winner = min(pool, key=lambda slot: (state.metric[slot], slot))
    return PolarResult(
        bits=[int(bit) for bit in u_all[winner][output_mask]],
        crc_pass=bool(passing),
        winner=int(winner),
        valid=[bool(flag) for flag in valid],
        metrics=[int(value) for value in state.metric],
        crc=[int(value) for value in crc],
        pc_fail=[bool(flag) for flag in pc_fail],
        fork_steps=fork_steps,
    )


# DESCRIPTOR, HEADER AND BEATS

def pack_descriptor(code_type, log_n, info_bits, crc_type, sched_start, tag):
    return code_type | log_n << 2 | info_bits << 6 | crc_type << 17 | sched_start << 19 | tag << 32


def unpack_descriptor(word):
    return {
        "code_type": word & 3,
        "log_n": word >> 2 & 15,
        "info_bits": word >> 6 & 2047,
        "crc_type": word >> 17 & 3,
        "sched_start": word >> 19 & 255,
        "tag": word >> 32 & 0xFFFF,
    }


def descriptor_valid(descriptor):
    log_n = descriptor["log_n"]
    info_bits = descriptor["info_bits"]
    if descriptor["code_type"] == CODE_POLAR:
        return 5 <= log_n <= 10 and 1 <= info_bits <= 1 << log_n and descriptor["crc_type"] <= CRC_11
    if descriptor["code_type"] == CODE_SMALL:
        return log_n == 5 and 3 <= info_bits <= 11 and descriptor["crc_type"] == CRC_NONE
    return False


def pack_llr_word(llrs):
    return sum((int(value) & 0xFF) << (8 * lane) for lane, value in enumerate(llrs))


def unpack_llr_word(word):
    return [((word >> (8 * lane) & 0xFF) ^ 0x80) - 0x80 for lane in range(8)]


def pack_header(tag, info_bits, crc_pass, code_type, sched_error=False):
    return tag | info_bits << 16 | int(crc_pass) << 27 | code_type << 28 | int(sched_error) << 30


def output_beats(tag, info_bits, crc_pass, code_type, bits):
    words = [pack_header(tag, info_bits, crc_pass, code_type)]
    for start in range(0, info_bits, 32):
        words.append(sum(int(bit) << offset for offset, bit in enumerate(bits[start:start + 32])))
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


@dataclass
class Block:
    code_type: int
    log_n: int
    info_bits: int
    crc_type: int
    sched_start: int
    tag: int
    llrs: list
    entries: list = field(default_factory=list)

    def descriptor(self):
        return pack_descriptor(self.code_type, self.log_n, self.info_bits, self.crc_type, self.sched_start, self.tag)

    def beats(self):
        words = [self.descriptor()]
        words += [pack_llr_word(self.llrs[start:start + 8]) for start in range(0, len(self.llrs), 8)]
        return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def decode_block(descriptor, llrs, memory):
    info_bits = descriptor["info_bits"]
    if descriptor["code_type"] == CODE_SMALL:
        return output_beats(descriptor["tag"], info_bits, True, CODE_SMALL, decode_small(llrs, info_bits))
    log_n = descriptor["log_n"]
    nodes = read_schedule(memory, descriptor["sched_start"], log_n, info_bits)
    result = decode_polar(llrs, nodes, log_n, descriptor["crc_type"])
    return output_beats(descriptor["tag"], info_bits, result.crc_pass, CODE_POLAR, result.bits)


@dataclass
class StreamResult:
    beats: list
    dropped: int = 0
    schedule_errors: int = 0
    accepted: int = 0


def run_stream(beats, memory):
    result = StreamResult(beats=[])
    index = 0
    while index < len(beats):
        word, last = beats[index]
        index += 1
        descriptor = unpack_descriptor(word)
        if last:
            result.dropped += 1
            continue
        if not descriptor_valid(descriptor):
            while index < len(beats) and not beats[index][1]:
                index += 1
            index += 1
            result.dropped += 1
            continue

        count = 1 << descriptor["log_n"] >> 3
        llrs = []
        ended = False
        while len(llrs) < 8 * count and index < len(beats):
            word, last = beats[index]
            index += 1
            llrs += unpack_llr_word(word)
            ended = last
            if last:
                break
        if len(llrs) < 8 * count:
            result.dropped += 1
            continue
        if not ended:
            while index < len(beats) and not beats[index][1]:
                index += 1
            index += 1
            result.dropped += 1
            continue

        result.accepted += 1
        try:
            result.beats += decode_block(descriptor, llrs, memory)
        except ScheduleError:
            # the block ends with its header alone
            result.schedule_errors += 1
            header = pack_header(descriptor["tag"], descriptor["info_bits"], False, CODE_POLAR, sched_error=True)
            result.beats.append((header, True))
    return result


# CYCLE MODEL

# Cycle numbers count from the descriptor's transfer (cycle 0) on a full-rate input stream into an idle decoder.
# Input beat j (1-based) is counted in blk_fill_words from cycle j + 2.
FILL_DELAY = 2
FIRST_DESCENT = 7
PE_LATENCY = 4
FLOP_STEP_LATENCY = 3
WINNER_DELAY = 4
PORT_DELAY = 1
SMALL_PATTERN_CYCLES = 16
SMALL_FIXED_CYCLES = 12
TRACE_GROUP = 16
OUTPUT_LATENCY = 4


def fork_step_count(node_type, size):
    return {RATE0: 0, REP: 1, RATE1: min(7, size), SPC: min(8, size) - 1}[node_type]


def list_passes(node_type, stage, valid_paths):
    if node_type in (RATE1, SPC) or stage < 2:
        return 1
    if node_type == RATE0:
        return 1 if valid_paths <= 4 else 2
    return {1: 1, 2: 1, 4: 2, 8: 4}[valid_paths]


def list_done_delay(node):
    node_type = node["node_type"]
    stage = node["stage"]
    size = 1 << stage
    checked = [offset for offset in node_info_offsets(node_type, size) if offset < 32]
    pc = size if any(node["pc_mask"] >> offset & 1 for offset in checked) else 0
    if node_type == RATE0:
        return 1 if stage < 2 else 2
    if node_type == REP:
        return (4 if stage < 2 else 7) + pc
    return (3 if node_type == RATE1 else 5) + 2 * fork_step_count(node_type, size) + pc


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


def descent_steps(position, stage, log_n):
    if position == 0:
        if stage == log_n:
            return [("pass", log_n)]
        return [("f", level) for level in range(log_n, stage, -1)]
    top = trailing_zeros(position)
    return [("g", top + 1)] + [("f", level) for level in range(top, stage, -1)]


def step_gap(kind, level, log_n, pe_count=PE_COUNT):
    if kind != "f" or level == log_n:
        return 4
    # At P = 4 the next step's words also leave two cycles apart, so a stage-6 f step needs one cycle less.
    return {5: 4, 6: 3 if pe_count == WORD_LLRS else 2}.get(level, 1)


@dataclass
class NodeTiming:
    begin: int
    presented: list
    last_word: int
    done: int
    passes: int


@dataclass
class PolarTiming:
    nodes: list
    winner: int
    walk_start: int
    last_read: int
    last_read_bits: int
    total: int


def polar_timing(nodes, log_n, info_bits, pe_count=PE_COUNT):
    size = 1 << log_n
    halves = WORD_LLRS // pe_count
    timings = []
    valid_paths = 1
    for index, node in enumerate(nodes):
        position = node["position"]
        stage = node["stage"]
        steps = descent_steps(position, stage, log_n)
        begin = FIRST_DESCENT if index == 0 else timings[-1].done

        # bank and channel steps, one word every `halves` cycles, each word counted at its last token
        emitted = []
        previous = None
        for kind, level in steps:
            if level < 4:
                break
            words = size // 8 if kind == "pass" else 1 << (level - 4)
            if previous is not None:
                first = emitted[-1] + step_gap(*previous, log_n, pe_count)
                emitted = [first + halves * word + halves - 1 for word in range(words)]
            elif position == 0:
                # root steps follow the input, word w waits until word ahead + w is counted
                ahead = 0 if kind == "pass" else size // 16
                emitted = []
                cycle = begin
                for word in range(words):
                    cycle = max(cycle, ahead + word + FILL_DELAY + 1) + halves - 1
                    emitted.append(cycle)
                    cycle += 1
            else:
                previous_node = nodes[index - 1]
                first = begin
                if list_done_delay(previous_node) >= 2:
                    first -= 1
                if level == 6 and stage == 5 and previous_node["stage"] <= 3:
                    first += 1
                emitted = [first + halves * word + halves - 1 for word in range(words)]
            previous = (kind, level)

        # words on the list port
        if previous is None:
            presented = [begin + FLOP_STEP_LATENCY + trailing_zeros(position) - stage]
        elif stage >= 3:
            presented = [cycle + PE_LATENCY for cycle in emitted]
        else:
            presented = [emitted[0] + PE_LATENCY + 3 - stage]

        passes = list_passes(node["node_type"], stage, valid_paths)
        last_word = presented[-1] + len(presented) * (passes - 1)
        done = last_word + list_done_delay(node)
        timings.append(NodeTiming(begin, presented, last_word, done, passes))
        valid_paths = min(LIST_SIZE, valid_paths << fork_step_count(node["node_type"], 1 << stage))

    # winner and fork trace
    last = timings[-1]
    block_end = last.done + 1
    winner = block_end + WINNER_DELAY
    if nodes[-1]["node_type"] == RATE0 and nodes[-1]["stage"] >= 2:
        # the sums of a final rate-0 node land after its node_done
        winner = max(winner, last.last_word + 8)
    forks = sum(1 for node in nodes if node["node_type"] != RATE0)
    entries = -(-forks // 2)
    groups = -(-entries // 8)
    walk_start = last.done + winner - block_end + entries + groups + 5

    # output walk over the leaf maps: a cycle for each stretch of a word between node starts, a cycle to move past
    # words without output leaves or node starts (to the next such word of the row, or to the next row), and a
    # cycle for the slot group ahead of every sixteenth forking node
    output_leaf = [False] * size
    node_start = [False] * size
    for node in nodes:
        for offset in node_output_offsets(node):
            output_leaf[node["position"] + offset] = True
        if node["node_type"] != RATE0:
            node_start[node["position"]] = True
    marked = [info or start for info, start in zip(output_leaf, node_start)]

    def word_marked(word, first=0):
        return any(marked[8 * word + leaf] for leaf in range(first, 8))

    cycle = walk_start + 1
    word = 0
    offset = 0
    fork_index = 0
    last_read = None
    last_bits = 0
    while word < size // 8:
        if word_marked(word, offset):
            base = 8 * word
            if node_start[base + offset]:
                if fork_index % TRACE_GROUP == 0:
                    cycle += 1
                fork_index += 1
            end = next((leaf for leaf in range(offset + 1, 8) if node_start[base + leaf]), 8)
            bits = sum(output_leaf[base + offset:base + end])
            if bits:
                last_read, last_bits = cycle, bits
            cycle += 1
            if end < 8:
                offset = end
                continue
        else:
            cycle += 1
        row = word // 4
        later = [w for w in range(word + 1, 4 * row + 4) if word_marked(w)]
        word = later[0] if later else 4 * row + 4
        offset = 0
    if last_read is None:
        raise ScheduleError("schedule carries no information bit")

    extra_beat = int((info_bits - last_bits) % 32 + last_bits > 32)
    total = last_read + OUTPUT_LATENCY + extra_beat
    return PolarTiming(timings, winner, walk_start, last_read, last_bits, total)


def small_cycles(info_bits):
    # the small-block decoder starts in the first cycle with all four words counted
    patterns = 1 << max(0, info_bits - 6)
    start = 4 + FILL_DELAY
    return start + SMALL_PATTERN_CYCLES * patterns + SMALL_FIXED_CYCLES + PORT_DELAY


def cycles(block, pe_count=PE_COUNT):
    if block.code_type == CODE_SMALL:
        return small_cycles(block.info_bits)
    if not block.entries:
        raise ValueError("a polar block needs its schedule entries for the cycle count")
    memory = dict(enumerate(block.entries))
    nodes = read_schedule(memory, 0, block.log_n, block.info_bits)
    return polar_timing(nodes, block.log_n, block.info_bits, pe_count).total
