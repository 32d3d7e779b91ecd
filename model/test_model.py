import copy
import sys
import time
import traceback

import numpy as np

import pdec_model as model
import schedule
from schedule import CRC_11, CRC_6, CRC_LENGTH, CRC_NONE, RATE0, RATE1, REP, SPC

# Q_0^31 as printed for N = 32 (TS 38.212, section 5.3.1.2)
PUBLISHED_32 = (0, 1, 2, 4, 8, 16, 3, 5, 9, 6, 17, 10, 18, 12, 20, 24,
                7, 11, 19, 13, 14, 21, 26, 25, 22, 28, 15, 23, 27, 29, 30, 31)

# Table 5.3.3-1 columns as 32-bit words, bit i = row i
BASIS_COLUMN_WORDS = (0xFFFFFFFF, 0x4BA5A933, 0x7D910E5A, 0x6D26339C, 0x71C7C3E0, 0x7E0FFC00,
                      0x731D8E64, 0x6B44F5B0, 0x7DC218EC, 0x4DA1B746, 0x42F0FFFF)

# "123456789" in ASCII, MSB first, register initialised to 0, no final XOR
CRC_CHECK = {CRC_6: 0x15, CRC_11: 0x5CA}

RESULTS = {"passed": 0, "failed": 0}


def check(name, function):
    try:
        function()
    except Exception:
        RESULTS["failed"] += 1
        print(f"FAIL {name}")
        traceback.print_exc(limit=3)
        return
    RESULTS["passed"] += 1
    print(f"pass {name}")


def expect_failure(function, exception=AssertionError):
    try:
        function()
    except exception:
        return
    raise AssertionError("a corrupted input was accepted")


# REFERENCE DECODERS

def node_llrs(channel, u, position, stage, log_n):
    alpha = channel.astype(np.int64)
    for level in range(log_n, stage, -1):
        half = 1 << (level - 1)
        start = position >> (level - 1) << (level - 1)
        left, right = alpha[:half], alpha[half:]
        if start & half:
            sibling = model.polar_transform(u[start - half:start]).astype(np.int64)
            alpha = np.clip(right + (1 - 2 * sibling) * left, -127, 127)
        else:
            magnitude = np.minimum(abs(left), abs(right))
            alpha = np.where((left < 0) != (right < 0), -magnitude, magnitude)
    return alpha


def reference_crc(register, bit, crc_type):
    length = CRC_LENGTH[crc_type]
    poly = (1 << length) | model.CRC_POLY[crc_type]
    register <<= 1
    if (register >> length & 1) ^ bit:
        register ^= poly
    return register & ((1 << length) - 1)


def flip_cost(item, beta):
    return int(sum(abs(item["alpha"][i]) for i in range(len(beta)) if beta[i] != item["hard"][i]))


def reference_list_decode(llrs, nodes, log_n, crc_type, list_size=8):
    channel = np.maximum(np.array(llrs, dtype=np.int64), -127)
    size = 1 << log_n
    empty = {"valid": False, "pm": 0, "u": np.zeros(size, dtype=np.uint8), "crc": 0, "pc": [0] * 5, "fail": False}
    paths = [copy.deepcopy(empty) for _ in range(list_size)]
    paths[0]["valid"] = True
    output_positions = []

    for node in nodes:
        position, stage, kind = node["position"], node["stage"], node["node_type"]
        width = 1 << stage
        work = []
        for path in paths:
            if not path["valid"]:
                continue
            alpha = node_llrs(channel, path["u"], position, stage, log_n)
            hard = (alpha < 0).astype(np.uint8)
            order = sorted(range(width), key=lambda index: (abs(alpha[index]), index))
            item = {"path": copy.deepcopy(path), "alpha": alpha, "hard": hard, "order": order, "beta": hard.copy()}
            if kind in (RATE0, REP):
                item["beta"] = np.zeros(width, dtype=np.uint8)
            if kind == RATE0:
                item["path"]["pm"] += int(sum(-value for value in alpha if value < 0))
            if kind == SPC and hard.sum() % 2:
                item["beta"][order[0]] ^= 1
                item["path"]["pm"] += int(abs(alpha[order[0]]))
            work.append(item)

        def fork(changes):
            candidates = []
            for slot, item in enumerate(work):
                for choice in (0, 1):
                    metric, beta = changes(item, choice)
                    candidates.append((metric, 2 * slot + choice, item, beta))
            candidates.sort(key=lambda candidate: (candidate[0], candidate[1]))
            survivors = []
            for metric, _, item, beta in candidates[:list_size]:
                fresh = dict(item)
                fresh["path"] = copy.deepcopy(item["path"])
                fresh["path"]["pm"] = metric
                fresh["beta"] = beta
                survivors.append(fresh)
            return survivors

        if kind == REP:
            def rep_change(item, choice):
                alpha = item["alpha"]
                cost = sum(abs(value) for value in alpha if (value > 0 if choice else value < 0))
                return item["path"]["pm"] + int(cost), np.full(width, choice, dtype=np.uint8)
            work = fork(rep_change)
        if kind in (RATE1, SPC):
            steps = range(min(7, width)) if kind == RATE1 else range(1, min(8, width))
            for step in steps:
                def bit_change(item, choice, step=step):
                    beta = item["beta"].copy()
                    if not choice:
                        return item["path"]["pm"], beta
                    beta[item["order"][step]] ^= 1
                    if kind == SPC:
                        beta[item["order"][0]] ^= 1
                    return item["path"]["pm"] + flip_cost(item, beta) - flip_cost(item, item["beta"]), beta
                work = fork(bit_change)

        info = model.node_info_offsets(kind, width)
        paths = []
        for item in work:
            path = item["path"]
            path["valid"] = True
            u = model.polar_transform(item["beta"])
            path["u"][position:position + width] = u
            for offset in range(width):
                path["pc"] = path["pc"][1:] + path["pc"][:1]
                if offset not in info:
                    continue
                if node["pc_mask"] >> offset & 1:
                    path["fail"] = path["fail"] or int(u[offset]) != path["pc"][0]
                else:
                    if crc_type != CRC_NONE:
                        path["crc"] = reference_crc(path["crc"], int(u[offset]), crc_type)
                    path["pc"][0] ^= int(u[offset])
            paths.append(path)
        paths += [copy.deepcopy(empty) for _ in range(list_size - len(paths))]
        output_positions += [position + offset for offset in info if not node["pc_mask"] >> offset & 1]

    live = [slot for slot in range(list_size) if paths[slot]["valid"]]
    good = [slot for slot in live if (crc_type == CRC_NONE or paths[slot]["crc"] == 0) and not paths[slot]["fail"]]
    winner = min(good or live, key=lambda slot: (paths[slot]["pm"], slot))
    bits = [int(paths[winner]["u"][index]) for index in sorted(output_positions)]
    return bits, bool(good), winner, [paths[slot]["pm"] if paths[slot]["valid"] else 0 for slot in range(list_size)]


def reference_sc(llrs, info_mask):
    def decode(alpha, mask):
        if len(alpha) == 1:
            bit = int(alpha[0] < 0) if mask[0] else 0
            return np.array([bit], dtype=np.uint8), [bit]
        half = len(alpha) // 2
        sign = np.where((alpha[:half] < 0) != (alpha[half:] < 0), -1, 1)
        left_alpha = sign * np.minimum(abs(alpha[:half]), abs(alpha[half:]))
        left_beta, left_u = decode(left_alpha, mask[:half])
        right_alpha = np.clip(alpha[half:] + np.where(left_beta, -1, 1) * alpha[:half], -127, 127)
        right_beta, right_u = decode(right_alpha, mask[half:])
        return np.concatenate([left_beta ^ right_beta, right_beta]), left_u + right_u

    return decode(np.maximum(np.array(llrs, dtype=np.int64), -127), info_mask)[1]


def brute_force_small(llrs, info_bits):
    alpha = [max(int(value), -127) for value in llrs]
    best, best_message = None, None
    for message in range(1 << info_bits):
        score = 0
        for row in range(32):
            bit = 0
            for column in range(info_bits):
                bit ^= (message >> column & 1) & int(model.BASIS_ROWS[row][column])
            score += alpha[row] if bit == 0 else -alpha[row]
        if best is None or score > best:
            best, best_message = score, message
    ties = 0
    for message in range(1 << info_bits):
        codeword = model.small_encode([message >> column & 1 for column in range(info_bits)])
        ties += int(sum(a if c == 0 else -a for a, c in zip(alpha, codeword)) == best)
    return [best_message >> column & 1 for column in range(info_bits)], ties


# HELPERS

def make_block(code, rng, es_n0_db=None, payload=None):
    payload_length = code.info_bits - CRC_LENGTH[code.crc_type]
    if payload is None:
        payload = list(rng.integers(0, 2, payload_length))
    bits, u, x = model.polar_encode(payload, code)
    llrs = model.noiseless_llrs(x) if es_n0_db is None else model.awgn_llrs(x, es_n0_db, rng)
    return bits, llrs


def nodes_of(code, special=True):
    return [schedule.unpack_entry(word) for word in code.entries(special)]


def crc_long_division(bits, crc_type):
    length = CRC_LENGTH[crc_type]
    divisor = (1 << length) | model.CRC_POLY[crc_type]
    value = int("".join(str(bit) for bit in bits), 2) << length
    while value.bit_length() > length:
        value ^= divisor << (value.bit_length() - 1 - length)
    return value


CODE_SET = [
    (32, 16, CRC_6, None), (32, 25, CRC_6, None), (32, 20, CRC_6, 300), (64, 18, CRC_6, 64), (64, 22, CRC_6, 256),
    (64, 40, CRC_11, None), (128, 24, CRC_6, None), (128, 21, CRC_6, 400), (128, 64, CRC_11, None),
    (128, 100, CRC_NONE, None), (256, 80, CRC_11, None), (256, 200, CRC_11, None), (32, 8, CRC_NONE, None),
    (512, 200, CRC_11, None), (1024, 512, CRC_11, None), (1024, 100, CRC_11, None), (64, 60, CRC_NONE, None),
]


# TABLE CHECKS

def reliability_properties(sequence):
    assert sorted(sequence) == list(range(1024)), "not a permutation of 0..1023"
    rank = {index: position for position, index in enumerate(sequence)}
    for index in range(1024):
        for bit in range(10):
            if not index >> bit & 1:
                assert rank[index | 1 << bit] > rank[index], f"{index | 1 << bit} less reliable than {index}"
    assert tuple(index for index in sequence if index < 32) == PUBLISHED_32, "N = 32 subsequence differs"


def test_reliability():
    reliability_properties(list(schedule.RELIABILITY))
    assert schedule.RELIABILITY[:7] == (0, 1, 2, 4, 8, 16, 32) and schedule.RELIABILITY[-1] == 1023
    for size in (32, 64, 128, 256, 512):
        order = schedule.reliability_order(size)
        assert sorted(order) == list(range(size))


def test_reliability_corrupted():
    swapped = list(schedule.RELIABILITY)
    swapped[1], swapped[7] = swapped[7], swapped[1]
    expect_failure(lambda: reliability_properties(swapped))
    expect_failure(lambda: reliability_properties(swapped[:-1] + [swapped[0]]))


def basis_properties(basis):
    assert basis.shape == (32, 11)
    assert basis[:, 0].all(), "column 0 is not all ones"
    patterns = {tuple(row[1:6]) for row in basis}
    assert len(patterns) == 32, "columns 1..5 do not give 32 distinct row patterns"
    words = tuple(int(sum(int(basis[row, column]) << row for row in range(32))) for column in range(11))
    assert words == BASIS_COLUMN_WORDS, "column words differ"


def test_basis():
    basis_properties(model.BASIS)
    codebook = model.small_codebook(11)
    assert len({tuple(row) for row in codebook}) == 2048
    assert min(int(row.sum()) for row in codebook[1:]) >= 8


def test_basis_corrupted():
    broken = model.BASIS.copy()
    broken[7, 3] ^= 1
    expect_failure(lambda: basis_properties(broken))


# CRC AND PC

def test_crc_values():
    message = [int(bit) for character in b"123456789" for bit in format(character, "08b")]
    for crc_type in (CRC_6, CRC_11):
        assert model.crc_register(message, crc_type) == CRC_CHECK[crc_type], hex(model.crc_register(message, crc_type))
        assert model.crc_register([1], crc_type) == model.CRC_POLY[crc_type]
        rng = np.random.default_rng(crc_type)
        for length in (1, 7, 19, 100, 501):
            bits = list(rng.integers(0, 2, length))
            assert model.crc_register(bits, crc_type) == crc_long_division(bits, crc_type)
            coded = model.crc_attach(bits, crc_type)
            assert model.crc_register(coded, crc_type) == 0
            coded[length // 2] ^= 1
            assert model.crc_register(coded, crc_type) != 0


def test_pc_rule():
    for info_bits in range(18, 26):
        for e in (32, 128, info_bits + 189, info_bits + 190, 300, 1024):
            size = 32 if e < 64 else 64
            code = schedule.PolarCode(size, info_bits, CRC_6, e)
            weighted = e - info_bits + 3 > 192
            assert code.pc_total == 3 and code.pc_weight == int(weighted)
            assert sum(code.pc_mask) == 3
            order = [index for index in schedule.reliability_order(size) if code.info_mask[index]]
            low = order[:3 - code.pc_weight]
            assert all(code.pc_mask[index] for index in low)
            if weighted:
                rest = order[3:]
                lightest = min(bin(index).count("1") for index in rest)
                chosen = [index for index in rest if code.pc_mask[index]]
                assert len(chosen) == 1 and bin(chosen[0]).count("1") == lightest
                assert chosen[0] == [index for index in rest if bin(index).count("1") == lightest][-1]
    # A 14-bit payload with CRC6 at E = 300 has 23 non-frozen bits. The positions were worked out by hand from
    # the reliability sequence: the two least reliable of the 23, then the most reliable of weight 6 in the rest.
    code = schedule.PolarCode(256, 20, CRC_6, 300)
    assert sum(code.info_mask) == 23 and code.pc_positions == [231, 248, 252]
    for info_bits, e, size in ((512, 1024, 1024), (20, 64, 64), (20, 70, 64), (20, 300, 256), (12, 32, 32)):
        assert schedule.standard_size(info_bits, e) == size, (info_bits, e)
    for info_bits in range(18, 26):
        for e in range(32, 4096):
            size = schedule.standard_size(info_bits, e)
            if e >= size and schedule.weight_pc_needed(info_bits, e):
                assert size == 256, (info_bits, e, size)
    assert schedule.PolarCode(128, 30, CRC_11).pc_total == 0
    assert schedule.PolarCode(64, 17, CRC_6).pc_total == 0
    expect_failure(lambda: schedule.PolarCode(64, 30, CRC_11, 60), ValueError)


# SCHEDULE CHECKS

def test_schedule_shape():
    for size in (32, 64, 128, 256, 512, 1024):
        for info_bits in range(12, size + 1, max(1, size // 37)):
            for crc_type in (CRC_NONE, CRC_6, CRC_11):
                if crc_type == CRC_6 and not 18 <= info_bits <= 25:
                    continue
                try:
                    code = schedule.PolarCode(size, info_bits, crc_type)
                except ValueError:
                    continue
                nodes = code.nodes()
                assert len(nodes) <= schedule.SCHED_CODE_LIMIT, (size, info_bits, len(nodes))
                leaf = 0
                for node in nodes:
                    assert node.position == leaf
                    width = node.size
                    info = code.info_mask[leaf:leaf + width]
                    expected = [offset in model.node_info_offsets(node.node_type, width) for offset in range(width)]
                    assert info == expected
                    if node.node_type in (RATE1, SPC):
                        assert node.stage <= 5
                    if node.pc_mask:
                        assert node.stage <= 5
                    assert node.pc_mask == sum(1 << o for o in range(width) if code.pc_mask[leaf + o])
                    leaf += width
                assert leaf == size
                words = schedule.pack_entries(nodes)
                memory = dict(enumerate(words))
                read = model.read_schedule(memory, 0, code.log_size)
                fields = [(n["node_type"], n["stage"], n["position"], n["last"], n["pc_mask"]) for n in read]
                assert [schedule.pack_entry(*field) for field in fields] == words


def test_schedule_errors():
    code = schedule.PolarCode(64, 30, CRC_11)
    words = code.entries()
    good = dict(enumerate(words))
    model.read_schedule(good, 0, 6)
    bad_position = dict(good)
    bad_position[1] = words[1] + (1 << 6)
    bad_last = dict(good)
    bad_last[len(words) - 1] = words[-1] & ~(1 << 16)
    early_last = dict(good)
    early_last[0] = words[0] | 1 << 16
    for memory, log_n, start in ((bad_position, 6, 0), (bad_last, 6, 0), (early_last, 6, 0), (good, 5, 0),
                                 ({190 + i: w for i, w in enumerate(words)}, 6, 190)):
        expect_failure(lambda: model.read_schedule(memory, start, log_n), model.ScheduleError)
    spc0 = {0: schedule.pack_entry(SPC, 1, 0, False, 0)}
    expect_failure(lambda: model.read_schedule(spc0, 0, 5), model.ScheduleError)
    rate1_big = {0: schedule.pack_entry(RATE1, 6, 0, True, 0)}
    expect_failure(lambda: model.read_schedule(rate1_big, 0, 6), model.ScheduleError)


def fill_entries(position, stage_limit, log_n):
    # rate-0 nodes covering leaves position..N in aligned pieces
    entries = []
    while position < 1 << log_n:
        stage = min((position & -position).bit_length() - 1 if position else log_n, stage_limit)
        while position + (1 << stage) > 1 << log_n:
            stage -= 1
        entries.append((RATE0, stage, position))
        position += 1 << stage
    return entries


def pack_run(entries):
    memory = {}
    for address, (kind, stage, position) in enumerate(entries):
        memory[address] = schedule.pack_entry(kind, stage, position, address == len(entries) - 1, 0)
    return memory


def test_schedule_subtree():
    good = pack_run([(RATE0, 1, 0), (RATE1, 1, 2)] + fill_entries(4, 5, 5))
    assert len(model.read_schedule(good, 0, 5)) == 5
    unaligned = pack_run([(RATE0, 0, 0), (RATE1, 1, 1), (RATE0, 0, 3)] + fill_entries(4, 5, 5))
    expect_failure(lambda: model.read_schedule(unaligned, 0, 5), model.ScheduleError)
    unaligned_big = pack_run([(RATE0, 3, 0), (REP, 4, 8), (RATE1, 3, 24), (RATE0, 5, 32)])
    expect_failure(lambda: model.read_schedule(unaligned_big, 0, 6), model.ScheduleError)


def test_schedule_beyond_n():
    code = schedule.PolarCode(64, 30, CRC_11)
    words = code.entries()
    unflagged = dict(enumerate(words))
    unflagged[len(words) - 1] = words[-1] & ~(1 << 16)
    unflagged[len(words)] = schedule.pack_entry(RATE0, 0, 64, True, 0)
    expect_failure(lambda: model.read_schedule(unflagged, 0, 6), model.ScheduleError)
    model.read_schedule(pack_run([(RATE0, 5, 0), (REP, 5, 32)]), 0, 6)
    over = pack_run([(RATE0, 5, 0), (REP, 5, 32), (RATE0, 5, 64)])
    expect_failure(lambda: model.read_schedule(over, 0, 6), model.ScheduleError)

    # the entry past leaf N is the one rejected, not the end of the code area
    running = dict(enumerate(words[:-1] + [words[-1] & ~(1 << 16)]))
    for offset, leaf in enumerate(range(64, 64 + schedule.SCHED_CODE_LIMIT - len(words))):
        running[len(words) + offset] = schedule.pack_entry(RATE0, 0, leaf, False, 0)
    try:
        model.read_schedule(running, 0, 6)
    except model.ScheduleError as error:
        assert f"entry {len(words)}: node ends at leaf 65" in str(error), str(error)
    else:
        raise AssertionError("a schedule running past leaf N was accepted")


def fork_run(forks):
    entries = [(RATE1, 0, leaf) for leaf in range(forks)]
    return pack_run(entries + fill_entries(forks, 7, 8))


def test_schedule_fork_limit():
    full = fork_run(model.FORK_LIMIT)
    assert len(full) < schedule.SCHED_CODE_LIMIT
    nodes = model.read_schedule(full, 0, 8, model.FORK_LIMIT)
    assert sum(node["node_type"] != RATE0 for node in nodes) == model.FORK_LIMIT
    over = fork_run(model.FORK_LIMIT + 1)
    assert len(over) < schedule.SCHED_CODE_LIMIT
    expect_failure(lambda: model.read_schedule(over, 0, 8), model.ScheduleError)
    rep_forks = pack_run([(REP, 1, 2 * index) for index in range(model.FORK_LIMIT + 1)] + fill_entries(258, 8, 9))
    expect_failure(lambda: model.read_schedule(rep_forks, 0, 9), model.ScheduleError)


def test_schedule_info_count():
    rng = np.random.default_rng(20)
    for size, info_bits, crc_type, e in ((64, 30, CRC_11, None), (32, 20, CRC_6, 300), (128, 24, CRC_6, None)):
        code = schedule.PolarCode(size, info_bits, crc_type, e)
        memory = dict(enumerate(code.entries()))
        model.read_schedule(memory, 0, code.log_size, info_bits)
        for wrong in {info_bits - 1, info_bits + 1, info_bits + code.pc_total} - {info_bits}:
            expect_failure(lambda: model.read_schedule(memory, 0, code.log_size, wrong), model.ScheduleError)
        bits, llrs = make_block(code, rng)
        for descriptor_k, decoded in ((info_bits, True), (info_bits - 1, False), (info_bits + 1, False)):
            block = model.Block(0, code.log_size, descriptor_k, crc_type, 0, 5, list(llrs))
            result = model.run_stream(block.beats(), memory)
            assert result.accepted == 1 and result.schedule_errors == int(not decoded)
            assert sum(last for _, last in result.beats) == 1
            if not decoded:
                assert result.beats == [(model.pack_header(5, descriptor_k, False, 0) | 1 << 30, True)]


def test_schedule_start_limit():
    code = schedule.PolarCode(32, 16, CRC_6)
    words = code.entries()
    for start, accepted in ((schedule.SCHED_CODE_LIMIT - len(words), True), (schedule.SCHED_CODE_LIMIT, False),
                            (schedule.SCHED_CODE_LIMIT + 8, False), (255, False)):
        memory = {start + offset: word for offset, word in enumerate(words)}
        if accepted:
            model.read_schedule(memory, start, 5, 16)
        else:
            expect_failure(lambda: model.read_schedule(memory, start, 5, 16), model.ScheduleError)
    memory = {schedule.SCHED_CODE_LIMIT + offset: word for offset, word in enumerate(words)}
    block = model.Block(0, 5, 16, CRC_6, schedule.SCHED_CODE_LIMIT, 3, [20] * 32)
    result = model.run_stream(block.beats(), memory)
    assert result.schedule_errors == 1 and result.beats == [(0x4010_0003, True)]


# DECODER CHECKS

def test_noiseless_all_nodes():
    rng = np.random.default_rng(11)
    seen = set()
    for size, info_bits, crc_type, e in CODE_SET:
        code = schedule.PolarCode(size, info_bits, crc_type, e)
        nodes = nodes_of(code)
        seen |= {(node["node_type"], node["stage"]) for node in nodes}
        for _ in range(2):
            bits, llrs = make_block(code, rng)
            result = model.decode_polar(llrs, nodes, code.log_size, crc_type)
            assert result.bits == bits and result.crc_pass, (size, info_bits)
            assert result.metrics[result.winner] == 0
    for size, info_bits, crc_type in ((32, 20, CRC_6), (128, 64, CRC_11), (256, 30, CRC_NONE)):
        code = schedule.PolarCode(size, info_bits, crc_type)
        leaves = nodes_of(code, special=False)
        seen |= {(node["node_type"], node["stage"]) for node in leaves}
        bits, llrs = make_block(code, rng)
        assert model.decode_polar(llrs, leaves, code.log_size, crc_type).bits == bits
    for kind, stages in ((RATE1, range(0, 6)), (SPC, range(2, 6)), (REP, range(1, 6)), (RATE0, range(0, 6))):
        missing = [stage for stage in stages if (kind, stage) not in seen]
        assert not missing, (schedule.NODE_NAMES[kind], missing)


def test_single_node_codes():
    rng = np.random.default_rng(21)
    for size, info_bits, crc_type in ((32, 32, CRC_NONE), (32, 32, CRC_6), (64, 1, CRC_NONE), (1024, 1, CRC_NONE),
                                      (32, 1, CRC_NONE)):
        code = schedule.PolarCode(size, info_bits, crc_type)
        nodes = nodes_of(code)
        assert len(nodes) == 1 and nodes[0]["stage"] == code.log_size
        bits, llrs = make_block(code, rng)
        result = model.decode_polar(llrs, nodes, code.log_size, crc_type)
        assert result.bits == bits and result.crc_pass, (size, info_bits)
        for es_n0_db in (-3.0, 0.0):
            _, llrs = make_block(code, rng, es_n0_db)
            result = model.decode_polar(llrs, nodes, code.log_size, crc_type)
            expected = reference_list_decode(llrs, nodes, code.log_size, crc_type)
            assert (result.bits, result.crc_pass, result.winner) == expected[:3], (size, info_bits, es_n0_db)
        memory = dict(enumerate(code.entries()))
        block = model.Block(0, code.log_size, info_bits, crc_type, 0, 4, list(llrs))
        assert model.run_stream(block.beats(), memory).beats == model.output_beats(4, info_bits, result.crc_pass, 0,
                                                                                    result.bits)


def test_against_reference():
    rng = np.random.default_rng(12)
    for size, info_bits, crc_type, e in CODE_SET:
        if size > 256:
            continue
        code = schedule.PolarCode(size, info_bits, crc_type, e)
        nodes = nodes_of(code)
        for es_n0_db in (-4.0, -1.0, 1.0):
            bits, llrs = make_block(code, rng, es_n0_db)
            result = model.decode_polar(llrs, nodes, code.log_size, crc_type)
            expected = reference_list_decode(llrs, nodes, code.log_size, crc_type)
            assert (result.bits, result.crc_pass, result.winner) == expected[:3], (size, info_bits, es_n0_db)
            assert [m if v else 0 for m, v in zip(result.metrics, result.valid)] == expected[3]
        saturated = np.where(rng.random(size) < 0.5, 127, np.where(rng.random(size) < 0.5, -127, -128))
        result = model.decode_polar(saturated, nodes, code.log_size, crc_type)
        expected = reference_list_decode(saturated, nodes, code.log_size, crc_type)
        assert (result.bits, result.crc_pass, result.winner) == expected[:3]
    for size, info_bits, crc_type in ((32, 20, CRC_6), (64, 40, CRC_11)):
        code = schedule.PolarCode(size, info_bits, crc_type)
        leaves = nodes_of(code, special=False)
        _, llrs = make_block(code, rng, -1.0)
        result = model.decode_polar(llrs, leaves, code.log_size, crc_type)
        expected = reference_list_decode(llrs, leaves, code.log_size, crc_type)
        assert (result.bits, result.crc_pass, result.winner) == expected[:3]


def test_sc_equivalence():
    rng = np.random.default_rng(13)
    for size, info_bits, crc_type in ((64, 32, CRC_11), (256, 100, CRC_11), (1024, 512, CRC_11)):
        code = schedule.PolarCode(size, info_bits, crc_type)
        leaves = nodes_of(code, special=False)
        assert all(node["stage"] == 0 for node in leaves if node["node_type"] != RATE0)
        for es_n0_db in (-2.0, 0.0):
            _, llrs = make_block(code, rng, es_n0_db)
            u = reference_sc(llrs, code.info_mask)
            expected = [bit for bit, info in zip(u, code.info_mask) if info]
            result = model.decode_polar(llrs, leaves, code.log_size, crc_type, list_size=1)
            assert result.bits == expected


def test_list_beats_sc():
    rng = np.random.default_rng(14)
    code = schedule.PolarCode(256, 128, CRC_11)
    nodes = nodes_of(code)
    list_good = sc_good = 0
    for _ in range(60):
        bits, llrs = make_block(code, rng, -0.5)
        list_good += model.decode_polar(llrs, nodes, code.log_size, CRC_11).bits == bits
        sc_good += model.decode_polar(llrs, nodes, code.log_size, CRC_11, list_size=1).bits == bits
    print(f"     (256, 128) at Es/N0 -0.5 dB: list 8 decodes {list_good} of 60, SC {sc_good}")
    assert list_good >= sc_good and list_good > 0


def test_crc_failure_seen():
    rng = np.random.default_rng(15)
    code = schedule.PolarCode(128, 64, CRC_11)
    nodes = nodes_of(code)
    outcomes = [model.decode_polar(make_block(code, rng, -8.0)[1], nodes, 7, CRC_11).crc_pass for _ in range(10)]
    assert not all(outcomes)


def test_pc_detects():
    code = schedule.PolarCode(32, 20, CRC_6, 300)
    nodes = nodes_of(code)
    rng = np.random.default_rng(16)
    bits, llrs = make_block(code, rng)
    assert model.decode_polar(llrs, nodes, 5, CRC_6).crc_pass
    pc_index = code.pc_positions[0]
    bits_payload = bits[:-6]
    _, u, _ = model.polar_encode(bits_payload, code)
    u[pc_index] ^= 1
    flipped = model.noiseless_llrs(model.polar_transform(u))
    result = model.decode_polar(flipped, nodes, 5, CRC_6, list_size=1)
    assert not result.crc_pass and result.pc_fail[result.winner]


def test_small_ml():
    rng = np.random.default_rng(17)
    tie_blocks = 0
    for info_bits in range(3, 12):
        message = list(rng.integers(0, 2, info_bits))
        codeword = model.small_encode(message)
        assert model.decode_small(model.noiseless_llrs(codeword), info_bits) == message
        cases = [rng.integers(-128, 128, 32), np.zeros(32, dtype=int), rng.integers(-2, 3, 32),
                 np.where(rng.random(32) < 0.5, 127, -128)]
        for llrs in cases:
            expected, ties = brute_force_small(llrs, info_bits)
            assert model.decode_small(llrs, info_bits) == expected, (info_bits, list(llrs))
            tie_blocks += ties > 1
    assert tie_blocks >= 9


def test_performance():
    code = schedule.PolarCode(1024, 512, CRC_11)
    nodes = nodes_of(code)
    _, llrs = make_block(code, np.random.default_rng(18), 0.0)
    start = time.perf_counter()
    model.decode_polar(llrs, nodes, 10, CRC_11)
    elapsed = time.perf_counter() - start
    print(f"     (1024, 512) list 8 decode: {elapsed:.3f} s")
    assert elapsed < 0.5


# STREAM CHECKS

def test_packing():
    word = model.pack_descriptor(1, 5, 11, 0, 200, 0xBEEF)
    assert model.unpack_descriptor(word) == {"code_type": 1, "log_n": 5, "info_bits": 11, "crc_type": 0,
                                             "sched_start": 200, "tag": 0xBEEF}
    assert word >> 6 & 0x7FF == 11 and word >> 32 & 0xFFFF == 0xBEEF
    llrs = [-128, -1, 0, 1, 127, -127, 5, -5]
    assert model.unpack_llr_word(model.pack_llr_word(llrs)) == llrs
    assert model.pack_llr_word([1, 0, 0, 0, 0, 0, 0, 0xFF]) == 0xFF00000000000001
    beats = model.output_beats(0x1234, 33, True, 0, [1] + [0] * 31 + [1])
    assert beats == [(0x1234 | 33 << 16 | 1 << 27, False), (1, False), (1, True)]
    entry = schedule.pack_entry(SPC, 5, 992, True, 0x80000001)
    assert entry == 0x80000001_0001F817


def test_stream():
    rng = np.random.default_rng(19)
    code = schedule.PolarCode(64, 30, CRC_11)
    memory = dict(enumerate(code.entries()))
    bits, llrs = make_block(code, rng)
    good = model.Block(0, 6, 30, CRC_11, 0, 7, list(llrs)).beats()
    small = model.Block(1, 5, 5, 0, 0, 8, list(model.noiseless_llrs(model.small_encode([1, 0, 1, 1, 0])))).beats()
    invalid = [(model.pack_descriptor(1, 5, 12, 0, 0, 9), False)] + good[1:]
    early = good[:4] + [(good[4][0], True)]
    missing = good[:-1] + [(good[-1][0], False), (0, False), (0, True)]
    stream = good + invalid + small + early + good + missing + small
    result = model.run_stream(stream, memory)
    expected_polar = model.output_beats(7, 30, True, 0, bits)
    expected_small = model.output_beats(8, 5, True, 1, [1, 0, 1, 1, 0])
    assert result.beats == expected_polar + expected_small + expected_polar + expected_small
    assert result.dropped == 3 and result.accepted == 4
    for valid, descriptor in ((False, (0, 4, 10, 0)), (False, (0, 6, 65, 0)), (False, (0, 6, 10, 3)),
                              (False, (1, 5, 2, 0)), (False, (1, 6, 5, 0)), (False, (1, 5, 5, 1)),
                              (False, (2, 5, 5, 0)), (True, (0, 10, 1024, 2)), (True, (1, 5, 11, 0))):
        fields = dict(zip(("code_type", "log_n", "info_bits", "crc_type"), descriptor))
        assert model.descriptor_valid(fields) == valid, descriptor


# CYCLE CHECKS

def reference_list_node_done(node_type, stage, pc_mask, valid_paths, node_start_cycle):
    size = 1 << stage
    words = max(1, size // 8)
    if node_type in (RATE1, SPC) or stage < 2:
        passes = 1
    elif node_type == RATE0:
        passes = 1 if valid_paths <= 4 else 2
    else:
        passes = {1: 1, 2: 1, 4: 2, 8: 4}[valid_paths]
    info = [offset for offset in model.node_info_offsets(node_type, size) if offset < 32]
    pc = size if any(pc_mask >> offset & 1 for offset in info) else 0
    last_word = node_start_cycle + passes * words
    if node_type == RATE0:
        return last_word + (1 if stage < 2 else 2)
    if node_type == REP:
        return last_word + (4 if stage < 2 else 7) + pc
    if node_type == RATE1:
        return last_word + 3 + 2 * min(7, size) + pc
    return last_word + 5 + 2 * (min(8, size) - 1) + pc


# node_done after the last word, without and with a PC leaf
LIST_DONE_TABLE = {
    (RATE0, 0): (1, None), (RATE0, 1): (1, None), (RATE0, 2): (2, None), (RATE0, 10): (2, None),
    (REP, 1): (4, 6), (REP, 2): (7, 11), (REP, 5): (7, 39), (REP, 6): (7, None),
    (RATE1, 0): (5, 6), (RATE1, 1): (7, 9), (RATE1, 2): (11, 15), (RATE1, 3): (17, 25), (RATE1, 5): (17, 49),
    (SPC, 2): (11, 15), (SPC, 3): (19, 27), (SPC, 4): (19, 35), (SPC, 5): (19, 51),
}


def list_delay_properties(delay):
    for (kind, stage), (plain, with_pc) in LIST_DONE_TABLE.items():
        last = model.node_info_offsets(kind, 1 << stage)[-1:] or [0]
        assert delay({"node_type": kind, "stage": stage, "pc_mask": 0}) == plain, (kind, stage)
        marked = {"node_type": kind, "stage": stage, "pc_mask": 1 << min(last[0], 31)}
        assert delay(marked) == (plain if with_pc is None else with_pc), (kind, stage, "PC")


def test_list_cycles():
    list_delay_properties(model.list_done_delay)
    expect_failure(lambda: list_delay_properties(lambda node: model.list_done_delay(node) + (node["stage"] == 2)))
    rng = np.random.default_rng(22)
    for kind, stages in ((RATE0, range(0, 11)), (REP, range(1, 11)), (RATE1, range(0, 6)), (SPC, range(2, 6))):
        for stage in stages:
            for valid_paths in (1, 2, 4, 8):
                mask = int(rng.integers(0, 1 << 32)) if rng.random() < 0.5 else 0
                node = {"node_type": kind, "stage": stage, "pc_mask": mask}
                words = max(1, (1 << stage) // 8)
                passes = model.list_passes(kind, stage, valid_paths)
                done = 100 + passes * words + model.list_done_delay(node)
                assert done == reference_list_node_done(kind, stage, mask, valid_paths, 100), (kind, stage, mask)


def test_small_cycles():
    start_to_done = {3: 28, 4: 28, 5: 28, 6: 28, 7: 44, 8: 76, 9: 140, 10: 268, 11: 524}
    for info_bits, count in start_to_done.items():
        block = model.Block(model.CODE_SMALL, 5, info_bits, CRC_NONE, 0, 1, [0] * 32)
        assert model.cycles(block) == count + 7, info_bits


def polar_block(code, start=0):
    return model.Block(model.CODE_POLAR, code.log_size, code.info_bits, code.crc_type, start, 1, [0] * code.size,
                       code.entries())


def test_polar_cycles():
    code = schedule.PolarCode(1024, 512, CRC_11)
    timing = model.polar_timing(nodes_of(code), 10, 512, pe_count=8)
    first = timing.nodes[0].last_word
    descents = sum(node.last_word - previous.done for previous, node in zip(timing.nodes, timing.nodes[1:]))
    list_unit = sum(node.done - node.last_word for node in timing.nodes)
    assert (first, descents, list_unit, timing.total - timing.nodes[-1].done) == (185, 1063, 874, 184)
    assert timing.total == model.cycles(polar_block(code), 8) == 2306 < 2800

    # counts of the RTL in the testbench
    for size, info_bits, crc_type, count in ((32, 32, CRC_NONE, 51), (64, 1, CRC_NONE, 44), (32, 8, CRC_NONE, 96),
                                             (64, 11, CRC_NONE, 111), (256, 40, CRC_11, 420),
                                             (512, 64, CRC_11, 748), (1024, 128, CRC_11, 1421)):
        assert model.cycles(polar_block(schedule.PolarCode(size, info_bits, crc_type)), 8) == count, (size, info_bits)

    # a schedule ending in a rate-0 node waits for its last sums
    run = [(REP, 4, 0), (RATE0, 4, 16)]
    tail = model.polar_timing(schedule_nodes(run), 5, 1, pe_count=8)
    assert tail.winner == tail.nodes[-1].last_word + 8 > tail.nodes[-1].done + 1 + model.WINNER_DELAY

    broken = polar_block(code)
    broken.entries = broken.entries[:-1]
    expect_failure(lambda: model.cycles(broken), model.ScheduleError)
    expect_failure(lambda: model.cycles(model.Block(model.CODE_POLAR, 5, 8, CRC_NONE, 0, 1, [0] * 32)), ValueError)


def word_spacing(timing, cycles):
    for node in timing.nodes:
        assert all(later - earlier >= cycles for earlier, later in zip(node.presented, node.presented[1:]))


def test_polar_cycles_p4():
    assert model.PE_COUNT in (4, 8)
    code = schedule.PolarCode(1024, 512, CRC_11)
    timing = model.polar_timing(nodes_of(code), 10, 512, pe_count=4)
    first = timing.nodes[0].last_word
    descents = sum(node.last_word - previous.done for previous, node in zip(timing.nodes, timing.nodes[1:]))
    list_unit = sum(node.done - node.last_word for node in timing.nodes)
    assert (first, descents, list_unit, timing.total - timing.nodes[-1].done) == (297, 1647, 874, 184)
    assert timing.total == model.cycles(polar_block(code), 4) == 3002 <= 4400 - 200 * 4

    # two tokens a word, and one cycle less after a stage-6 f step
    word_spacing(timing, 2)
    expect_failure(lambda: word_spacing(model.polar_timing(nodes_of(code), 10, 512, pe_count=8), 2))
    assert [model.step_gap("f", 6, 10, pe_count) for pe_count in (4, 8)] == [2, 3]


def test_cycle_limit_1024():
    # every K and CRC type that the compiler takes, against 4,400 less 200 cycles per PE
    longest = {4: (0, 0), 8: (0, 0)}
    codes = 0
    for crc_type in (CRC_NONE, CRC_6, CRC_11):
        for info_bits in range(1, 1025):
            try:
                code = schedule.PolarCode(1024, info_bits, crc_type)
            except ValueError:
                continue
            nodes = model.read_schedule(dict(enumerate(code.entries())), 0, 10, info_bits)
            codes += 1
            for pe_count in longest:
                total = model.polar_timing(nodes, 10, info_bits, pe_count).total
                assert total <= 4400 - 200 * pe_count, (info_bits, crc_type, pe_count, total)
                longest[pe_count] = max(longest[pe_count], (total, info_bits))
    assert codes == 1024 + 1018 + 1013, codes
    for pe_count, (total, info_bits) in longest.items():
        print(f"     (1024, K) at P = {pe_count}: longest {total} cycles, K = {info_bits}")


def schedule_nodes(run):
    return [schedule.unpack_entry(schedule.pack_entry(kind, stage, position, index == len(run) - 1, 0))
            for index, (kind, stage, position) in enumerate(run)]


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        check(name, function)
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
