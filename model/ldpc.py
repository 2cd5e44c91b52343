# ------------------------------------------------------------------------------
# ldpc.py
# Bit-exact decoder, encoder, page merge and completions
# ------------------------------------------------------------------------------

import os

import numpy as np

import ldpc_code as lc
from ldpc_code import CIRCULANT, COLUMNS, DATA_COLUMNS, LAYER_DEGREE, LAYERS, PARITY_COLUMNS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "ldpc_code_pkg.sv")

VALUE_LIMIT = 31
MAGNITUDE_START = 31
LLR_MIN = -4
LLR_MAX = 3

CODEWORD_BYTES = 1024
LINE_BYTES = 64
LINES = 64
CODEWORDS = 4
LLR_BEATS = 544
LLR_PER_BEAT = 16
PROGRAM_BEATS = 68
DATA_BEATS = 64

OK = 0
UNCORRECTABLE = 1
MALFORMED = 2
NO_LLR = 3
LLR_ABORT = 4

_codes = {}


def load_code(path=PACKAGE):
    """The code as the generated package gives it, read once a path."""
    if path not in _codes:
        _codes[path] = lc.read_package(path)
    return _codes[path]


# ==============================================================================
# Formats
# ==============================================================================

def data_columns(codeword_bytes):
    """128 block columns (64-bit ints) of 1,024 data bytes."""
    return [int.from_bytes(codeword_bytes[8 * c:8 * c + 8], "little") for c in range(DATA_COLUMNS)]


def columns_to_bytes(columns):
    return b"".join(column.to_bytes(8, "little") for column in columns[:DATA_COLUMNS])


def columns_to_bits(columns):
    bits = np.zeros((len(columns), CIRCULANT), dtype=np.uint8)
    for c, column in enumerate(columns):
        for i in range(CIRCULANT):
            bits[c, i] = (column >> i) & 1
    return bits


def bits_to_columns(bits):
    weights = np.uint64(1) << np.arange(CIRCULANT, dtype=np.uint64)
    return [int(np.bitwise_or.reduce(weights[row.astype(bool)], initial=np.uint64(0)))
            for row in np.asarray(bits)]


def data_word(columns, word):
    """128-bit data word (program beat) holding block columns 2w and 2w+1."""
    return columns[2 * word] | (columns[2 * word + 1] << CIRCULANT)


def parity_word(columns, beat):
    """Program beat 64+q: parity columns 128+2q (low half) and 129+2q."""
    return columns[DATA_COLUMNS + 2 * beat] | (columns[DATA_COLUMNS + 2 * beat + 1] << CIRCULANT)


def llr_beats(llr):
    """544 values of llr_tdata[47:0] for LLRs of shape (136, 64)."""
    flat = np.asarray(llr, dtype=np.int64).reshape(-1)
    beats = []
    for n in range(LLR_BEATS):
        value = 0
        for j in range(LLR_PER_BEAT):
            value |= (int(flat[LLR_PER_BEAT * n + j]) & 7) << (3 * j)
        beats.append(value)
    return beats


def llr_from_beats(beats):
    flat = np.zeros(LLR_BEATS * LLR_PER_BEAT, dtype=np.int8)
    for n, value in enumerate(beats):
        for j in range(LLR_PER_BEAT):
            field = (value >> (3 * j)) & 7
            flat[LLR_PER_BEAT * n + j] = field - 8 if field & 4 else field
    return flat.reshape(COLUMNS, CIRCULANT)


# ==============================================================================
# Encoder
# ==============================================================================

def encode(data, code=None):
    """136 block columns of a codeword from 1,024 data bytes."""
    code = code or load_code()
    return code.encode(data_columns(data))


def syndrome_ok(columns, code=None):
    code = code or load_code()
    return not any(code.syndromes(columns))


# ==============================================================================
# Decoder
# ==============================================================================

def saturate(value):
    return np.clip(value, -VALUE_LIMIT, VALUE_LIMIT)


def layer_indices(code):
    """Per layer, the block columns (68) and the bit read by each lane
    (68 x 64), bit (i + s) mod 64 for lane i."""
    lanes = np.arange(CIRCULANT)
    columns = [np.array(code.layer_column[l]) for l in range(LAYERS)]
    bits = [(lanes[None, :] + np.array(code.layer_shift[l])[:, None]) % CIRCULANT
            for l in range(LAYERS)]
    return columns, bits


def layer_syndromes(hard, columns, bits):
    """Syndromes (batch, 8, 64) of hard decisions (batch, 136, 64)."""
    return np.stack([np.bitwise_xor.reduce(hard[:, columns[l][:, None], bits[l]], axis=1)
                     for l in range(LAYERS)], axis=1)


def decode_batch(llr, cap, offset, code=None):
    """Layered offset min-sum on a batch of codewords (batch, 136, 64).
    Returns the iterations to converge (0 when the cap is reached) and the
    hard decisions of each codeword at the iteration where it stopped."""
    code = code or load_code()
    columns, bits = layer_indices(code)
    llr = np.asarray(llr, dtype=np.int16)
    batch = llr.shape[0]

    app = 4 * llr
    check = np.zeros((batch, LAYERS, LAYER_DEGREE, CIRCULANT), dtype=np.int16)
    iterations = np.zeros(batch, dtype=np.int64)
    decisions = (app < 0).astype(np.uint8)
    running = np.ones(batch, dtype=bool)
    positions = np.arange(LAYER_DEGREE)[None, :, None]

    for iteration in range(1, cap + 1):
        for l in range(LAYERS):
            value = app[:, columns[l][:, None], bits[l]]
            q = saturate(value - check[:, l])

            # Minima in position order
            magnitude = np.abs(q)
            hard = (q < 0).astype(np.uint8)
            index = np.argmin(magnitude, axis=1)[:, None, :]
            min1 = np.take_along_axis(magnitude, index, axis=1)
            others = magnitude.copy()
            np.put_along_axis(others, index, VALUE_LIMIT + 1, axis=1)
            min2 = others.min(axis=1, keepdims=True)
            parity = np.bitwise_xor.reduce(hard, axis=1)[:, None, :]

            # New check messages
            chosen = np.where(positions == index, min2, min1)
            size = np.maximum(chosen - offset, 0)
            message = np.where((parity ^ hard).astype(bool), -size, size).astype(np.int16)

            app[:, columns[l][:, None], bits[l]] = saturate(q + message)
            check[:, l] = message

        hard_all = (app < 0).astype(np.uint8)
        clean = ~layer_syndromes(hard_all, columns, bits).any(axis=(1, 2))
        stopping = running & clean
        iterations[stopping] = iteration
        decisions[stopping] = hard_all[stopping]
        running &= ~clean
        if not running.any():
            break

    decisions[running] = (app[running] < 0).astype(np.uint8)
    return iterations, decisions


def decode(llr, cap, offset, code=None):
    """One codeword: (iterations or 0, 136 x 64 hard decisions)."""
    iterations, decisions = decode_batch(np.asarray(llr)[None], cap, offset, code)
    return int(iterations[0]), decisions[0]


def decode_reference(llr, cap, offset, code=None):
    """The same decoder written out lane by lane and position by position.
    It is slow and is kept as a cross-check of decode_batch."""
    code = code or load_code()

    def sat(value):
        return max(-VALUE_LIMIT, min(VALUE_LIMIT, value))

    app = [[4 * int(llr[c][i]) for i in range(CIRCULANT)] for c in range(COLUMNS)]
    check = [[[0] * CIRCULANT for _ in range(LAYER_DEGREE)] for _ in range(LAYERS)]

    for iteration in range(1, cap + 1):
        for l in range(LAYERS):
            for i in range(CIRCULANT):
                q = []
                min1 = min2 = MAGNITUDE_START
                index = 0
                parity = 0
                for p in range(LAYER_DEGREE):
                    c = code.layer_column[l][p]
                    bit = (i + code.layer_shift[l][p]) % CIRCULANT
                    value = sat(app[c][bit] - check[l][p][i])
                    q.append(value)
                    size = abs(value)
                    if size < min1:
                        min2 = min1
                        min1 = size
                        index = p
                    elif size < min2:
                        min2 = size
                    parity ^= value < 0
                for p in range(LAYER_DEGREE):
                    c = code.layer_column[l][p]
                    bit = (i + code.layer_shift[l][p]) % CIRCULANT
                    size = max((min2 if p == index else min1) - offset, 0)
                    negative = parity ^ (q[p] < 0)
                    check[l][p][i] = -size if negative else size
                    app[c][bit] = sat(q[p] + check[l][p][i])

        columns = [sum(1 << i for i in range(CIRCULANT) if app[c][i] < 0) for c in range(COLUMNS)]
        if not any(code.syndromes(columns)):
            return iteration, columns
    columns = [sum(1 << i for i in range(CIRCULANT) if app[c][i] < 0) for c in range(COLUMNS)]
    return 0, columns


# ==============================================================================
# Page merge and program stream
# ==============================================================================

def merge_page(decoded, mask, dirty_lines):
    """Merged 4 KiB page: line L from dirty_lines[L] when mask bit L is set,
    else from the decoded old page."""
    page = bytearray(decoded)
    for line in range(LINES):
        if (mask >> line) & 1:
            page[LINE_BYTES * line:LINE_BYTES * (line + 1)] = dirty_lines[line]
    return bytes(page)


def program_stream(page, tag, code=None):
    """Beats (tdata, tuser, tlast) of a programmed page, four codewords."""
    code = code or load_code()
    beats = []
    for k in range(CODEWORDS):
        columns = code.encode(data_columns(page[CODEWORD_BYTES * k:CODEWORD_BYTES * (k + 1)]))
        user = tag | (k << 16)
        for b in range(DATA_BEATS):
            beats.append((data_word(columns, b), user, 0))
        for q in range(PARITY_COLUMNS // 2):
            beats.append((parity_word(columns, q), user, int(q == PARITY_COLUMNS // 2 - 1)))
    return beats


# ==============================================================================
# Completions
# ==============================================================================

def page_status(events, cap):
    """Status and iterations field of a page from the events that the merge
    tracker sees for it, in the order seen: ("codeword", iterations) with 0
    for a codeword that reached the cap, ("malformed",), ("no_llr",) or
    ("llr_abort",). A page without a failure must have four codewords."""
    worst = 0
    for event in events:
        kind = event[0]
        if kind == "malformed":
            return MALFORMED, 0
        if kind == "no_llr":
            return NO_LLR, 0
        if kind == "llr_abort":
            return LLR_ABORT, 0
        if kind == "codeword":
            if event[1] == 0:
                return UNCORRECTABLE, cap
            worst = max(worst, event[1])
    if sum(1 for event in events if event[0] == "codeword") != CODEWORDS:
        raise ValueError("a page without a failure completes after four codewords")
    return OK, worst


def completion_word(tag, status, iterations):
    """32-bit completion beat: tag [15:0], status [18:16], iterations [23:20]."""
    return (tag & 0xFFFF) | ((status & 7) << 16) | ((iterations & 15) << 20)
