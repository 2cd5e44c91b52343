# ------------------------------------------------------------------------------
# ldpc_code.py
# Base matrix search, encoder program and code checks
# ------------------------------------------------------------------------------

import itertools
import random
import re

# ==============================================================================
# Sizes
# ==============================================================================

CIRCULANT = 64
LAYERS = 8
COLUMNS = 136
DATA_COLUMNS = 128
PARITY_COLUMNS = COLUMNS - DATA_COLUMNS
LAYER_DEGREE = 68
COLUMN_DEGREE = 4
REGISTERS = 9
DENSE_REGISTER = 8

OP_XOR = 0
OP_MOVE = 1
OP_DENSE = 2

SEED = 2
PARITY_RESTARTS = 20
PARITY_MOVES = 3000
ORDER_SAMPLES = 3000
CHAIN_SAMPLE = 64

MASK = (1 << CIRCULANT) - 1


# ==============================================================================
# Vectors and circulant polynomials
# ==============================================================================

def rot(vector, shift):
    """ROT(v, s): bit i of the result is bit (i + s) mod 64 of v."""
    shift %= CIRCULANT
    if shift == 0:
        return vector
    return ((vector >> shift) | (vector << (CIRCULANT - shift))) & MASK


def poly_shift(poly, shift):
    """Multiply a circulant polynomial (bit e = term T^e) by T^shift."""
    shift %= CIRCULANT
    if shift == 0:
        return poly
    return ((poly << shift) | (poly >> (CIRCULANT - shift))) & MASK


def poly_terms(poly):
    return [e for e in range(CIRCULANT) if (poly >> e) & 1]


def popcount(value):
    return bin(value).count("1")


def circulant_rows(poly):
    """Rows of the 64 x 64 matrix of sum_e ROT(., e), as bit masks."""
    rows = []
    for i in range(CIRCULANT):
        row = 0
        for e in poly_terms(poly):
            row |= 1 << ((i + e) % CIRCULANT)
        rows.append(row)
    return rows


def gf2_rank(rows):
    rank = 0
    pivots = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in pivots:
                pivots[top] = row
                rank += 1
                break
            row ^= pivots[top]
    return rank


def gf2_inverse(rows, size):
    """Inverse of a square GF(2) matrix given as row bit masks, or None."""
    work = [(rows[i], 1 << i) for i in range(size)]
    for column in range(size):
        pivot = next((i for i in range(column, size) if (work[i][0] >> column) & 1), None)
        if pivot is None:
            return None
        work[column], work[pivot] = work[pivot], work[column]
        for i in range(size):
            if i != column and (work[i][0] >> column) & 1:
                work[i] = (work[i][0] ^ work[column][0], work[i][1] ^ work[column][1])
    return [work[i][1] for i in range(size)]


def remainder_has_rank_63(poly):
    # x^64 + 1 = (x + 1)^64, so the circulant has rank 63 exactly when (x + 1)
    # divides the polynomial once: an even number of terms, an odd number of
    # them at even exponents.
    even_terms = popcount(poly & 0x5555555555555555)
    return popcount(poly) % 2 == 0 and even_terms % 2 == 1


# ==============================================================================
# Block elimination of the parity part
# ==============================================================================

def eliminate(parity, order):
    """Block elimination of an 8 x 8 matrix of circulant polynomials with the
    pivots taken at the (row, column) pairs of order. Each pivot must be a
    monomial when it is reached."""
    matrix = [row[:] for row in parity]
    rows_left = set(range(PARITY_COLUMNS))
    columns_left = set(range(PARITY_COLUMNS))
    forward = []
    pivots = []

    for r, c in order:
        if popcount(matrix[r][c]) != 1:
            raise RuntimeError(f"pivot at layer {r}, parity column {c} is not a monomial")
        pivot_exponent = poly_terms(matrix[r][c])[0]

        for q in sorted(rows_left):
            if q == r or matrix[q][c] == 0:
                continue
            for e in poly_terms(matrix[q][c]):
                multiplier = (e - pivot_exponent) % CIRCULANT
                forward.append((q, r, multiplier))
                for k in range(PARITY_COLUMNS):
                    matrix[q][k] ^= poly_shift(matrix[r][k], multiplier)

        rows_left.remove(r)
        columns_left.remove(c)
        pivots.append((r, c, pivot_exponent))

    remainder_row = rows_left.pop()
    remainder_column = columns_left.pop()
    return forward, pivots, remainder_row, remainder_column, matrix


def program_from_elimination(result):
    """Encoder steps (operation, destination, source, rotation) and the
    register that holds each parity column at the end."""
    forward, pivots, remainder_row, remainder_column, matrix = result
    steps = [(OP_XOR, d, r, s) for d, r, s in forward]

    register = {remainder_column: DENSE_REGISTER}
    steps.append((OP_DENSE, DENSE_REGISTER, remainder_row, 0))

    for r, c, pivot_exponent in reversed(pivots):
        for k in range(PARITY_COLUMNS):
            if k == c or matrix[r][k] == 0:
                continue
            for e in poly_terms(matrix[r][k]):
                steps.append((OP_XOR, r, register[k], e))
        if pivot_exponent:
            steps.append((OP_MOVE, r, r, CIRCULANT - pivot_exponent))
        register[c] = r

    parity_register = [register[c] for c in range(PARITY_COLUMNS)]
    return steps, parity_register


def dense_matrix(poly, free_bit):
    """Rows of D with A (D t) = t for every t in the column space of the
    rank-63 circulant A, and bit free_bit of D t always 0."""
    rows = circulant_rows(poly)
    keep = [j for j in range(CIRCULANT) if j != free_bit]

    def squeeze(row):
        value = 0
        for index, j in enumerate(keep):
            value |= ((row >> j) & 1) << index
        return value

    reduced = [squeeze(row) for row in rows]
    chosen = []
    basis = []
    for i, row in enumerate(reduced):
        if gf2_rank(basis + [row]) > len(basis):
            basis.append(row)
            chosen.append(i)
    if len(chosen) != CIRCULANT - 1:
        raise RuntimeError("remainder circulant does not have rank 63")

    inverse = gf2_inverse(basis, CIRCULANT - 1)
    dense = [0] * CIRCULANT
    for index, j in enumerate(keep):
        row = 0
        for n, source_row in enumerate(chosen):
            if (inverse[index] >> n) & 1:
                row |= 1 << source_row
        dense[j] = row
    return dense


# ==============================================================================
# Base matrix search
# ==============================================================================

def pair_differences(layers, shifts):
    """Shift difference of every pair of layers in one block column."""
    for a, b in itertools.combinations(range(len(layers)), 2):
        low, high = (a, b) if layers[a] < layers[b] else (b, a)
        yield (layers[low], layers[high]), (shifts[low] - shifts[high]) % CIRCULANT


def fits(used, layers, shifts):
    seen = set()
    for key, difference in pair_differences(layers, shifts):
        if difference in used.get(key, ()) or (key, difference) in seen:
            return False
        seen.add((key, difference))
    return True


def record(used, layers, shifts):
    for key, difference in pair_differences(layers, shifts):
        used.setdefault(key, set()).add(difference)


def pick_shifts(rng, used, layers, tries=200):
    for _ in range(tries):
        shifts = [rng.randrange(CIRCULANT)]
        for k in range(1, len(layers)):
            options = [s for s in range(CIRCULANT)
                       if fits(used, layers[:k + 1], shifts + [s])]
            if not options:
                break
            shifts.append(rng.choice(options))
        if len(shifts) == len(layers):
            return shifts
    return None


def minor_determinants(matrix):
    """Determinant of any square minor (row and column sets as bit masks) of
    an 8 x 8 matrix whose entries are monomials or zero."""
    memo = {}

    def determinant(rows, columns):
        if rows == 0:
            return 1
        key = (rows, columns)
        if key not in memo:
            r = (rows & -rows).bit_length() - 1
            value = 0
            for c in range(PARITY_COLUMNS):
                if (columns >> c) & 1 and matrix[r][c]:
                    minor = determinant(rows & ~(1 << r), columns & ~(1 << c))
                    value ^= poly_shift(minor, poly_terms(matrix[r][c])[0])
            memo[key] = value
        return memo[key]

    return determinant


def monomial_extensions(determinant, rows, columns):
    for r in range(PARITY_COLUMNS):
        if (rows >> r) & 1:
            continue
        for c in range(PARITY_COLUMNS):
            if (columns >> c) & 1:
                continue
            if popcount(determinant(rows | 1 << r, columns | 1 << c)) == 1:
                yield r, c


def chain_score(matrix, rng):
    """How far a chain of nested minors with monomial determinants reaches,
    plus one when the full determinant holds (x + 1) exactly once. The pivots
    of an elimination order are all monomials exactly when its leading minors
    are. Each level is thinned to a random sample to bound the run time."""
    determinant = minor_determinants(matrix)
    level = [(0, 0)]
    depth = 0
    width = 0
    for _ in range(PARITY_COLUMNS - 1):
        following = set()
        for rows, columns in level:
            for r, c in monomial_extensions(determinant, rows, columns):
                following.add((rows | 1 << r, columns | 1 << c))
        if not following:
            break
        width = len(following)
        level = sorted(following)
        if width > CHAIN_SAMPLE:
            level = rng.sample(level, CHAIN_SAMPLE)
        depth += 1
    full = determinant((1 << PARITY_COLUMNS) - 1, (1 << PARITY_COLUMNS) - 1)
    return (depth + remainder_has_rank_63(full), width)


def parity_matrix(pattern, shifts):
    matrix = [[0] * PARITY_COLUMNS for _ in range(LAYERS)]
    for c, layers in enumerate(pattern):
        for layer, shift in zip(layers, shifts[c]):
            matrix[layer][c] = 1 << shift
    return matrix


def parity_girth_ok(pattern, shifts):
    used = {}
    for layers, column_shifts in zip(pattern, shifts):
        if not fits(used, layers, column_shifts):
            return False
        record(used, layers, column_shifts)
    return True


def covers_every_layer(pattern):
    return len({l for layers in pattern for l in layers}) == LAYERS


def random_parity(rng):
    while True:
        pattern = [sorted(rng.sample(range(LAYERS), COLUMN_DEGREE)) for _ in range(PARITY_COLUMNS)]
        shifts = [[rng.randrange(CIRCULANT) for _ in range(COLUMN_DEGREE)] for _ in range(PARITY_COLUMNS)]
        if covers_every_layer(pattern) and parity_girth_ok(pattern, shifts):
            return pattern, shifts


def search_parity(rng):
    """Local search over the layers and shifts of the parity columns."""
    # Weight-4 columns can never be permuted into a triangle, so every valid
    # order needs 6-cycles whose terms cancel in a minor. Random shifts hit
    # those one time in 64, hence a climb on the depth of the monomial chain.
    for _ in range(PARITY_RESTARTS):
        pattern, shifts = random_parity(rng)
        best = chain_score(parity_matrix(pattern, shifts), rng)
        for _ in range(PARITY_MOVES):
            trial_pattern = [layers[:] for layers in pattern]
            trial_shifts = [column[:] for column in shifts]
            c = rng.randrange(PARITY_COLUMNS)
            if rng.random() < 0.85:
                trial_shifts[c][rng.randrange(COLUMN_DEGREE)] = rng.randrange(CIRCULANT)
            else:
                trial_pattern[c] = sorted(rng.sample(range(LAYERS), COLUMN_DEGREE))
            if not covers_every_layer(trial_pattern):
                continue
            if not parity_girth_ok(trial_pattern, trial_shifts):
                continue
            score = chain_score(parity_matrix(trial_pattern, trial_shifts), rng)
            if score >= best:
                best, pattern, shifts = score, trial_pattern, trial_shifts
            if best[0] == PARITY_COLUMNS:
                return parity_matrix(pattern, shifts)
    raise RuntimeError("no parity part with monomial pivots found")


def choose_order(parity, rng):
    """Shortest program over a random sample of valid pivot orders."""
    determinant = minor_determinants(parity)
    best = None
    for _ in range(ORDER_SAMPLES):
        order = []
        rows = columns = 0
        while len(order) < PARITY_COLUMNS - 1:
            options = list(monomial_extensions(determinant, rows, columns))
            if not options:
                break
            r, c = rng.choice(options)
            order.append((r, c))
            rows |= 1 << r
            columns |= 1 << c
        if len(order) < PARITY_COLUMNS - 1:
            continue
        steps, _ = program_from_elimination(eliminate(parity, order))
        if best is None or len(steps) < best[0]:
            best = (len(steps), order)
    return best[1]


def data_layer_sets(rng, targets):
    """128 four-layer sets with targets[l] data circulants in layer l. Every
    4-subset is taken once, then again less six complementary pairs, which
    gives 64 a layer and even pair counts. Layers are then traded between
    sets until the counts meet the targets."""
    everything = set(range(LAYERS))
    subsets = [tuple(s) for s in itertools.combinations(range(LAYERS), COLUMN_DEGREE)]
    halves = sorted({min(s, tuple(sorted(everything - set(s)))) for s in subsets})
    dropped = set()
    for half in rng.sample(halves, 6):
        dropped.add(half)
        dropped.add(tuple(sorted(everything - set(half))))
    sets = [list(s) for s in subsets] + [list(s) for s in subsets if s not in dropped]

    counts = [sum(l in s for s in sets) for l in range(LAYERS)]
    while counts != targets:
        over = rng.choice([l for l in range(LAYERS) if counts[l] > targets[l]])
        under = rng.choice([l for l in range(LAYERS) if counts[l] < targets[l]])
        chosen = rng.choice([s for s in sets if over in s and under not in s])
        chosen[chosen.index(over)] = under
        chosen.sort()
        counts[over] -= 1
        counts[under] += 1

    rng.shuffle(sets)
    return sets


def build():
    """Deterministic construction of the code and its encoder program."""
    rng = random.Random(SEED)
    parity = search_parity(rng)
    order = choose_order(parity, rng)

    # Rotate each pivot column so that its pivot is T^0, which drops the
    # normalising moves from the program.
    _, pivots, _, _, _ = eliminate(parity, order)
    for _, c, exponent in pivots:
        for l in range(LAYERS):
            parity[l][c] = poly_shift(parity[l][c], -exponent)

    shift = [[-1] * COLUMNS for _ in range(LAYERS)]
    used = {}
    for c in range(PARITY_COLUMNS):
        layers = [l for l in range(LAYERS) if parity[l][c]]
        shifts = [poly_terms(parity[l][c])[0] for l in layers]
        record(used, layers, shifts)
        for l, s in zip(layers, shifts):
            shift[l][DATA_COLUMNS + c] = s

    targets = [LAYER_DEGREE - sum(1 for c in range(PARITY_COLUMNS) if parity[l][c])
               for l in range(LAYERS)]
    for attempt in range(50):
        data_used = {key: set(value) for key, value in used.items()}
        data_shift = []
        for layers in data_layer_sets(rng, targets):
            shifts = pick_shifts(rng, data_used, layers)
            if shifts is None:
                break
            record(data_used, layers, shifts)
            data_shift.append((layers, shifts))
        if len(data_shift) == DATA_COLUMNS:
            break
    else:
        raise RuntimeError("no girth-6 assignment of the data shifts")

    for c, (layers, shifts) in enumerate(data_shift):
        for l, s in zip(layers, shifts):
            shift[l][c] = s

    return Code.from_shifts(shift, order)


# ==============================================================================
# Code object
# ==============================================================================

class Code:
    def __init__(self):
        self.shift = None
        self.layer_column = []
        self.layer_shift = []
        self.column_layer = []
        self.column_shift = []
        self.column_position = []
        self.program = []
        self.dense = []
        self.parity_register = []
        self.free_parity_bit = 0

    @classmethod
    def from_shifts(cls, shift, order):
        code = cls()
        code.shift = [row[:] for row in shift]
        code.index_tables()

        parity = [[0 if shift[l][DATA_COLUMNS + c] < 0 else 1 << shift[l][DATA_COLUMNS + c]
                   for c in range(PARITY_COLUMNS)] for l in range(LAYERS)]
        result = eliminate(parity, order)
        code.program, code.parity_register = program_from_elimination(result)

        _, _, remainder_row, remainder_column, matrix = result
        free_bit = 0
        code.dense = dense_matrix(matrix[remainder_row][remainder_column], free_bit)
        code.free_parity_bit = remainder_column * CIRCULANT + free_bit
        return code

    def index_tables(self):
        self.layer_column = [[c for c in range(COLUMNS) if self.shift[l][c] >= 0]
                             for l in range(LAYERS)]
        self.layer_shift = [[self.shift[l][c] for c in self.layer_column[l]]
                            for l in range(LAYERS)]
        self.column_layer = [[l for l in range(LAYERS) if self.shift[l][c] >= 0]
                             for c in range(COLUMNS)]
        self.column_shift = [[self.shift[l][c] for l in self.column_layer[c]]
                             for c in range(COLUMNS)]
        self.column_position = [[self.layer_column[l].index(c) for l in self.column_layer[c]]
                                for c in range(COLUMNS)]

    # ------------------------------------------------------------------------
    # Encoder
    # ------------------------------------------------------------------------

    def syndromes(self, columns):
        """Layer syndromes of 136 (or 128, parity taken as 0) 64-bit columns."""
        result = []
        for l in range(LAYERS):
            value = 0
            for c, s in zip(self.layer_column[l], self.layer_shift[l]):
                if c < len(columns):
                    value ^= rot(columns[c], s)
            result.append(value)
        return result

    def apply_dense(self, vector):
        value = 0
        for i, row in enumerate(self.dense):
            value |= (popcount(row & vector) & 1) << i
        return value

    def parity(self, data_columns):
        """The 8 parity columns of 128 data columns, by the encoder program."""
        registers = self.syndromes(data_columns[:DATA_COLUMNS]) + [0]
        for operation, destination, source, shift in self.program:
            if operation == OP_XOR:
                registers[destination] ^= rot(registers[source], shift)
            elif operation == OP_MOVE:
                registers[destination] = rot(registers[source], shift)
            else:
                registers[destination] = self.apply_dense(registers[source])
        return [registers[self.parity_register[j]] for j in range(PARITY_COLUMNS)]

    def encode(self, data_columns):
        return list(data_columns[:DATA_COLUMNS]) + self.parity(data_columns)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def check_structure(self):
        errors = []
        for c in range(COLUMNS):
            if len(self.column_layer[c]) != COLUMN_DEGREE:
                errors.append(f"block column {c} has weight {len(self.column_layer[c])}")
        for l in range(LAYERS):
            if len(self.layer_column[l]) != LAYER_DEGREE:
                errors.append(f"layer {l} has {len(self.layer_column[l])} circulants")
        for l in range(LAYERS):
            for c in range(COLUMNS):
                if not -1 <= self.shift[l][c] < CIRCULANT:
                    errors.append(f"shift out of range at layer {l}, column {c}")
        return errors

    def check_girth(self):
        """Girth 6 or more: shift differences of each layer pair distinct."""
        errors = []
        for a, b in itertools.combinations(range(LAYERS), 2):
            shared = [c for c in range(COLUMNS) if self.shift[a][c] >= 0 and self.shift[b][c] >= 0]
            differences = [(self.shift[a][c] - self.shift[b][c]) % CIRCULANT for c in shared]
            if len(set(differences)) != len(differences):
                errors.append(f"4-cycle between layers {a} and {b}")
        return errors

    def parity_rank(self):
        rows = []
        for l in range(LAYERS):
            for i in range(CIRCULANT):
                row = 0
                for j in range(PARITY_COLUMNS):
                    s = self.shift[l][DATA_COLUMNS + j]
                    if s >= 0:
                        row |= 1 << (j * CIRCULANT + (i + s) % CIRCULANT)
                rows.append(row)
        return gf2_rank(rows)

    def check_encoder(self, count, seed):
        rng = random.Random(seed)
        errors = []
        free_column, free_bit = divmod(self.free_parity_bit, CIRCULANT)
        for trial in range(count):
            data = [rng.getrandbits(CIRCULANT) for _ in range(DATA_COLUMNS)]
            codeword = self.encode(data)
            if any(self.syndromes(codeword)):
                errors.append(f"random word {trial}: encoded word fails H")
            if (codeword[DATA_COLUMNS + free_column] >> free_bit) & 1:
                errors.append(f"random word {trial}: free parity bit is 1")
            if len(errors) > 5:
                break
        return errors

    def check_program(self):
        errors = []
        if len(self.program) >= 1 << 16:
            errors.append("program too long")
        for n, (operation, destination, source, shift) in enumerate(self.program):
            if operation not in (OP_XOR, OP_MOVE, OP_DENSE):
                errors.append(f"step {n}: bad operation")
            if not (0 <= destination < REGISTERS and 0 <= source < REGISTERS and 0 <= shift < CIRCULANT):
                errors.append(f"step {n}: field out of range")
        if sorted(set(self.parity_register)) != sorted(self.parity_register):
            errors.append("two parity columns share a register")
        return errors


# ==============================================================================
# Package reader
# ==============================================================================

def unpack(value, width, count):
    return [(value >> (n * width)) & ((1 << width) - 1) for n in range(count)]


def read_package(path):
    """Code object from the generated SystemVerilog package."""
    text = open(path).read()
    constants = {}
    for name, digits in re.findall(r"localparam\s+logic\s+\[\d+:0\]\s+(\w+)\s*=\s*\d+'h([0-9a-fA-F_]+)\s*;", text):
        constants[name] = int(digits.replace("_", ""), 16)
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        constants[name] = int(value)

    code = Code()
    columns = unpack(constants["LAYER_COLUMN"], 8, LAYERS * LAYER_DEGREE)
    shifts = unpack(constants["LAYER_SHIFT"], 6, LAYERS * LAYER_DEGREE)
    code.shift = [[-1] * COLUMNS for _ in range(LAYERS)]
    for l in range(LAYERS):
        for p in range(LAYER_DEGREE):
            code.shift[l][columns[l * LAYER_DEGREE + p]] = shifts[l * LAYER_DEGREE + p]
    code.index_tables()

    steps = unpack(constants["ENCODER_PROGRAM"], 16, constants["ENCODER_STEPS"])
    code.program = [(step >> 14, (step >> 10) & 15, (step >> 6) & 15, step & 63) for step in steps]
    code.dense = unpack(constants["ENCODER_DENSE"], CIRCULANT, CIRCULANT)
    code.parity_register = unpack(constants["ENCODER_PARITY_REGISTER"], 4, PARITY_COLUMNS)
    code.free_parity_bit = constants["FREE_PARITY_BIT"]
    code.constants = constants
    return code
