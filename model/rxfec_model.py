# rxfec reference model

import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import codes as code_tables

LLR_LIMIT = 31
MESSAGE_LIMIT = 7

ID_VALUE = 0x52F0
REGISTER_ID = 0x0000
REGISTER_CODE = 0x0001
REGISTER_REPEAT = 0x0002
REGISTER_ITER = 0x0003
REGISTER_BLOCKS = 0x0004
REGISTER_FAILS = 0x0005
REGISTER_DROPS = 0x0006
REGISTER_LAST = 0x0007
BAT_BASE = 0x1000
BAT_WORDS = 512

# Cycle model of the block flow, in core_clk cycles
START_TO_FIRST_READ = 6
DONE_AFTER_LAST_WRITE = 1
OUTPUT_FIRST_READ = 2
OUTPUT_FILL = 3
HANDOFF_LATENCY = 5
STOP_DECISION_DELAY = 1


def clamp(value, limit):
    return max(-limit, min(limit, value))


def code_by_id(code_id):
    return _codes()[code_id]


_CODE_CACHE = []


def _codes():
    if not _CODE_CACHE:
        _CODE_CACHE.extend(code_tables.codes())
    return _CODE_CACHE


# Demapper

def axis_llrs(y, scale, count):
    llrs = []
    level = y * scale
    for k in range(count):
        if k > 0:
            level = (scale << (11 - k)) - abs(level)
        magnitude = min(LLR_LIMIT, abs(level) >> 12)
        llrs.append(-magnitude if level < 0 else magnitude)
    return llrs


def axis_split(loading):
    if loading < 1 or loading > 12:
        return 0, 0
    return (loading + 1) // 2, loading // 2


def demap_carrier(i, q, snr, loading):
    if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
        raise ValueError("carrier value out of the 12-bit range")
    if not (0 <= snr <= 255 and 0 <= loading <= 15):
        raise ValueError("scale or loading out of range")
    bits_i, bits_q = axis_split(loading)
    return axis_llrs(i, snr, bits_i) + axis_llrs(q, snr, bits_q)


_LEVELS = {}


def axis_level(bits):
    count = len(bits)
    if count not in _LEVELS:
        table = {}
        step = 1 << (11 - count)
        for index in range(1 << count):
            y = (2 * index + 1 - (1 << count)) * step
            labels = tuple(1 if llr < 0 else 0 for llr in axis_llrs(y, 255, count))
            table[labels] = y
        _LEVELS[count] = table
    return _LEVELS[count][tuple(bits)]


def modulate(bits, loading):
    bits_i, bits_q = axis_split(loading)
    if len(bits) != bits_i + bits_q:
        raise ValueError(f"loading {loading} carries {bits_i + bits_q} bits, not {len(bits)}")
    i = axis_level(bits[:bits_i]) if bits_i else 0
    q = axis_level(bits[bits_i:]) if bits_q else 0
    return i, q


# Repetition

def copies_of(repeat):
    return max(1, repeat & 0xF)


def add_copy(total, llr):
    return clamp(total + llr, LLR_LIMIT)


def combine(copy_llrs):
    # Saturate after every addition, in arrival order
    total = 0
    for llr in copy_llrs:
        total = add_copy(total, llr)
    return total


# Encoder and syndrome

def circulant_rows(vector, shift):
    # row r of a circulant with shift s reads position (r + s) mod Z
    return np.roll(vector, -shift)


def encode(code_id, info_bits):
    code = code_by_id(code_id)
    z = code.z
    info = np.asarray(info_bits, dtype=np.uint8) & 1
    if info.size != code.k:
        raise ValueError(f"code {code_id} takes {code.k} information bits")
    columns = info.reshape(code.info_columns, z)

    # sum the information part of every row
    partial = []
    for entries in code.matrix:
        total = np.zeros(z, dtype=np.uint8)
        for column, shift in entries:
            if column < code.info_columns:
                total ^= circulant_rows(columns[column], shift)
        partial.append(total)

    # solve the first parity column from the sum of all rows, where x cancels
    parity = [np.zeros(z, dtype=np.uint8) for _ in range(code.layers)]
    parity[0] = np.bitwise_xor.reduce(partial)

    # back-substitute down the staircase
    parity_column_shift = dict(code.matrix[0])[code.info_columns]
    parity[1] = partial[0] ^ circulant_rows(parity[0], parity_column_shift)
    for row in range(1, code.layers - 1):
        parity[row + 1] = partial[row] ^ parity[row]
        if row == code.middle_row:
            parity[row + 1] ^= parity[0]
    return np.concatenate([info] + parity).tolist()


def syndrome(code_id, bits):
    code = code_by_id(code_id)
    z = code.z
    word = np.asarray(bits, dtype=np.uint8).reshape(-1, z) & 1
    checks = []
    for entries in code.matrix:
        total = np.zeros(z, dtype=np.uint8)
        for column, shift in entries:
            total ^= circulant_rows(word[column], shift)
        checks.append(total)
    return np.concatenate(checks)


def syndrome_ok(code_id, bits):
    return not syndrome(code_id, bits).any()


# Decoder

@dataclass
class RowUpdate:
    posterior: list
    messages: list
    min1: int
    min2: int
    index: int
    signs: list
    satisfied: bool
    changed: bool


def check_row(posterior, old_messages):
    """Update one check row edge by edge; decode() does the same for a whole layer at once."""
    totals = [clamp(value - old, LLR_LIMIT) for value, old in zip(posterior, old_messages)]
    magnitudes = [min(MESSAGE_LIMIT, t if t >= 0 else -t - 1) for t in totals]
    signs = [1 if t < 0 else 0 for t in totals]
    index = magnitudes.index(min(magnitudes))
    min1 = magnitudes[index]
    min2 = min(m for e, m in enumerate(magnitudes) if e != index)
    product = 0
    for sign in signs:
        product ^= sign
    messages = []
    for e, t in enumerate(totals):
        magnitude = min2 if e == index else min1
        messages.append(-magnitude if product ^ signs[e] else magnitude)
    written = [clamp(t + r, LLR_LIMIT) for t, r in zip(totals, messages)]
    parity = 0
    for value in posterior:
        parity ^= 1 if value < 0 else 0
    changed = any((new < 0) != (old < 0) for new, old in zip(written, posterior))
    return RowUpdate(written, messages, min1, min2, index, signs, parity == 0, changed)


@dataclass
class DecodeResult:
    code_id: int
    hard: list
    info_bits: list
    passed: bool
    iterations: int
    status: int
    posterior: list = field(default_factory=list)


def status_byte(passed, rate_index, iterations):
    return (int(passed) << 7) | (rate_index << 4) | iterations


def effective_limit(iteration_limit):
    if not 0 <= iteration_limit <= 15:
        raise ValueError("iteration limit is a 4-bit field")
    return max(1, iteration_limit)


_LAYER_POSITIONS = {}


def layer_positions(code):
    if code.index not in _LAYER_POSITIONS:
        rows = np.arange(code.z)
        _LAYER_POSITIONS[code.index] = [
            np.array([column * code.z + (rows + shift) % code.z for column, shift in entries])
            for entries in code.matrix
        ]
    return _LAYER_POSITIONS[code.index]


def check_channel(code, channel_llrs):
    values = np.asarray(channel_llrs, dtype=np.int32)
    if values.size != code.n:
        raise ValueError(f"code {code.index} takes {code.n} channel values")
    if np.abs(values).max(initial=0) > LLR_LIMIT:
        raise ValueError("channel values are 6-bit LLRs")
    if values[code.n_tx:].any():
        raise ValueError("punctured positions must hold 0")
    return values.copy()


def decode(code_id, channel_llrs, iteration_limit=8, early_stop=True, trace=None):
    code = code_by_id(code_id)
    posterior = check_channel(code, channel_llrs)
    positions = layer_positions(code)
    lanes = np.arange(code.z)
    messages = [np.zeros(edges.shape, dtype=np.int32) for edges in positions]
    limit = effective_limit(iteration_limit)
    met = False
    iterations = 0
    for iteration in range(1, limit + 1):
        iterations = iteration
        satisfied = True
        changed = False
        for layer, edges in enumerate(positions):
            read = posterior[edges]

            # subtract the old messages, one's complement magnitudes
            totals = np.clip(read - messages[layer], -LLR_LIMIT, LLR_LIMIT)
            magnitudes = np.minimum(MESSAGE_LIMIT, np.where(totals >= 0, totals, -totals - 1))
            signs = (totals < 0).astype(np.int32)

            # find both minima and the sign product
            index = np.argmin(magnitudes, axis=0)
            min1 = magnitudes[index, lanes]
            others = magnitudes.copy()
            others[index, lanes] = MESSAGE_LIMIT + 1
            min2 = others.min(axis=0)
            product = signs.sum(axis=0) & 1

            # form the new messages and posteriors
            edge = np.arange(edges.shape[0])[:, None]
            magnitude = np.where(edge == index[None, :], min2[None, :], min1[None, :])
            new_messages = np.where((signs ^ product[None, :]) == 1, -magnitude, magnitude)
            written = np.clip(totals + new_messages, -LLR_LIMIT, LLR_LIMIT)

            # track the stopping rule
            if ((read < 0).sum(axis=0) & 1).any():
                satisfied = False
            if ((written < 0) != (read < 0)).any():
                changed = True

            posterior[edges] = written
            messages[layer] = new_messages
            if trace is not None:
                trace.append((iteration, layer, posterior.copy()))
        met = satisfied and not changed
        if met and early_stop:
            break
    hard = (posterior < 0).astype(np.uint8).tolist()
    status = status_byte(met, code.rate_index, iterations)
    return DecodeResult(code_id, hard, hard[:code.k], met, iterations, status, posterior.tolist())


def decode_reference(code_id, channel_llrs, iteration_limit=8, early_stop=True):
    """Slow row-by-row decoder built on check_row, to cross-check decode()."""
    code = code_by_id(code_id)
    posterior = check_channel(code, channel_llrs).tolist()
    old = {}
    limit = effective_limit(iteration_limit)
    met = False
    iterations = 0
    for iteration in range(1, limit + 1):
        iterations = iteration
        met = True
        for layer, entries in enumerate(code.matrix):
            for row in range(code.z):
                edges = [column * code.z + (row + shift) % code.z for column, shift in entries]
                before = old.get((layer, row), [0] * len(edges))
                update = check_row([posterior[v] for v in edges], before)
                for v, value in zip(edges, update.posterior):
                    posterior[v] = value
                old[(layer, row)] = update.messages
                met = met and update.satisfied and not update.changed
        if met and early_stop:
            break
    hard = [1 if value < 0 else 0 for value in posterior]
    return DecodeResult(code_id, hard, hard[:code.k], met, iterations,
                        status_byte(met, code.rate_index, iterations), posterior)


def output_words(info_bits):
    words = []
    for start in range(0, len(info_bits), 32):
        word = 0
        for bit, value in enumerate(info_bits[start:start + 32]):
            word |= (value & 1) << bit
        words.append(word)
    return words


# Cycle model

@dataclass
class ScheduleCycles:
    code_id: int
    iterations: int
    idle_per_layer: list
    cycles_per_iteration: list
    read_cycles: int
    last_write_back: int
    decode_cycles: int


def schedule_cycles(code_id, iterations, early_stop=False, delay=code_tables.WRITE_BACK_DELAY):
    code = code_by_id(code_id)
    iterations = effective_limit(iterations)

    # Hold a new iteration's first write-back until the stop decision is known
    gap = STOP_DECISION_DELAY if early_stop else 1
    trace = code_tables.simulate_schedule(code, iterations, delay, gap)

    starts = [row[0] for row in trace.layer_start] + [trace.end_of_reads]
    per_iteration = [starts[i + 1] - starts[i] for i in range(iterations)]
    last_write = trace.last_write[-1]
    decode = START_TO_FIRST_READ + last_write + DONE_AFTER_LAST_WRITE
    return ScheduleCycles(code_id, iterations, trace.idle, per_iteration, trace.end_of_reads, last_write, decode)


def turnaround_cycles(code_id):
    """Cycles from done to the next start, with the next block waiting and dec_ready high."""
    code = code_by_id(code_id)

    # Read the information words a column at a time, emitting P rows after each column
    column_cycles = code.words + OUTPUT_FILL + code.lanes
    output_reads = []
    for column in range(code.info_columns):
        first = OUTPUT_FIRST_READ + column * column_cycles
        output_reads.extend(range(first, first + code.words))

    # Copy each word of the next block once the output unit has read it there, and the rest after its last read
    read = 0
    for word in range(code_tables.COLUMNS * code.words):
        allowed = output_reads[min(word, len(output_reads) - 1)] + 1
        read = max(read + 1, allowed)
    return read + HANDOFF_LATENCY


def block_cycles_estimate(code_id, iterations=8):
    return schedule_cycles(code_id, iterations).decode_cycles + turnaround_cycles(code_id)


# LLR writer rate

@dataclass
class WriterRate:
    code_id: int
    llrs: int
    cycles: int
    stall_cycles: int
    llrs_per_cycle: float


def buffer_half(code, position):
    column, offset = divmod(position, code.z)
    lane, word = divmod(offset, code.words)
    if code.words % 2 == 0:
        slot = (lane + 10 * (word % 2)) % 20
        return slot // 10
    return (lane + word) % 2


def writer_rate(code_id):
    code = code_by_id(code_id)
    position = 0
    cycles = 0
    stalls = 0
    while position < code.n_tx:
        cycles += 1
        if position + 1 < code.n_tx and buffer_half(code, position) != buffer_half(code, position + 1):
            position += 2
        else:
            if position + 1 < code.n_tx:
                stalls += 1
            position += 1
    return WriterRate(code_id, code.n_tx, cycles, stalls, code.n_tx / cycles)


# Whole block at the ports

RESET_VALUES = {REGISTER_CODE: 0x0001, REGISTER_REPEAT: 0x0001, REGISTER_ITER: 0x0018}
WRITE_MASKS = {REGISTER_CODE: 0x000F, REGISTER_REPEAT: 0x000F, REGISTER_ITER: 0x001F}


class Receiver:
    """Data model of rxfec, fed with register accesses and carriers in the order they are performed."""

    def __init__(self):
        self.bat = [[None, None] for _ in range(BAT_WORDS)]
        self.outputs = []
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.blocks = 0
        self.fails = 0
        self.drops = 0
        self.last = 0
        self.block = None

    # Registers

    def read(self, address):
        address &= 0xFFFF
        if BAT_BASE <= address < BAT_BASE + 2 * BAT_WORDS:
            word, half = divmod(address - BAT_BASE, 2)
            value = self.bat[word][half]
            if value is None:
                raise ValueError(f"BAT word {word} half {half} read before it was written")
            return value
        if address == REGISTER_ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        counters = {
            REGISTER_BLOCKS: self.blocks,
            REGISTER_FAILS: self.fails,
            REGISTER_DROPS: self.drops,
            REGISTER_LAST: self.last,
        }
        return counters.get(address, 0)

    def write(self, address, value):
        address &= 0xFFFF
        value &= 0xFFFF
        if BAT_BASE <= address < BAT_BASE + 2 * BAT_WORDS:
            word, half = divmod(address - BAT_BASE, 2)
            self.bat[word][half] = value
        elif address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]
        return self.read(address)

    def loading(self, index):
        word, nibble = divmod(index & 0xFFF, 8)
        half, shift = divmod(nibble, 4)
        value = self.bat[word][half]
        if value is None:
            raise ValueError(f"carrier {index} uses BAT word {word}, which was never written")
        return (value >> (4 * shift)) & 0xF

    # Carriers

    def carrier(self, i, q, snr, index, first=False):
        if first and self.block is not None:
            self.drops = (self.drops + 1) & 0xFFFF
            self.block = None
        completed = []
        for llr in demap_carrier(i, q, snr, self.loading(index)):
            result = self.push_llr(llr)
            if result is not None:
                completed.append(result)
        return completed

    def push_llr(self, llr):
        if self.block is None:
            self.block = self.start_block()
        block = self.block
        position = block["count"] % block["code"].n_tx
        block["sums"][position] = add_copy(block["sums"][position], llr)
        block["count"] += 1
        if block["count"] < block["copies"] * block["code"].n_tx:
            return None
        self.block = None
        return self.finish_block(block)

    def start_block(self):
        setting = self.registers[REGISTER_CODE]
        size = setting & 1
        rate_index = (setting >> 1) & 7
        # indices 5 to 7 select the 20/21 code
        rate_index = min(rate_index, 4)
        code = code_by_id(code_tables.code_select(size, rate_index))
        iteration = self.registers[REGISTER_ITER]
        return {
            "code": code,
            "copies": copies_of(self.registers[REGISTER_REPEAT]),
            "limit": iteration & 0xF,
            "early_stop": bool(iteration & 0x10),
            "sums": [0] * code.n,
            "count": 0,
        }

    def finish_block(self, block):
        code = block["code"]
        result = decode(code.index, block["sums"], block["limit"], block["early_stop"])
        self.blocks = (self.blocks + 1) & 0xFFFF
        if not result.passed:
            self.fails = (self.fails + 1) & 0xFFFF
        self.last = result.status
        output = (output_words(result.info_bits), result.status)
        self.outputs.append(output)
        return output

    def take_outputs(self):
        outputs = self.outputs
        self.outputs = []
        return outputs
