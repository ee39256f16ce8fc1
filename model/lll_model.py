"""Bit-exact reference model of the engine arithmetic.

Complex entries are [re, im] integer pairs in 0-based lists, and the functions that follow the
specification take its 1-based indices (i, j, k).
"""

import math
from dataclasses import dataclass, field

R_MIN = -(1 << 15)
R_MAX = (1 << 15) - 1
T_MIN = -(1 << 7)
T_MAX = (1 << 7) - 1
MU_MIN = -128
MU_MAX = 127

STATUS_CAP = 1
STATUS_FORMAT = 2

DELTA_RESET = 192
CAP_RESET = 16


# Reciprocal square root

def _seed_entry(index):
    # Round in integers, because 4 * (2^14 / sqrt((index + 0.5) / 64))^2 is exactly 2^37 / (2 index + 1)
    odd = 2 * index + 1
    n = int(round(131072.0 / math.sqrt(odd / 2.0)))
    while (2 * n - 1) ** 2 * odd > 1 << 37:
        n -= 1
    while (2 * n + 1) ** 2 * odd <= 1 << 37:
        n += 1
    return n


SEED = [0] * 16 + [_seed_entry(index) for index in range(16, 64)]


def rsqrt_normalize(x):
    """Shift h and normalized mantissa f of step 2."""
    h = 0
    while h < 15 and (x << (2 * (h + 1))) < 1 << 32:
        h += 1
    return h, (x << (2 * h)) >> 16


def rsqrt_mantissa(f):
    y = SEED[f >> 10]
    for _ in range(2):
        p = (y * y) >> 14
        q = (f * p) >> 16
        y = (y * (49152 - q)) >> 15
        y = min(y, 32767)
    return y


def rsqrt(x):
    """Return (y, h, f) with 1/sqrt(x) close to y * 2^(h-30)."""
    if not 0 <= x < 1 << 32:
        raise ValueError(f"rsqrt operand {x} is not an unsigned 32-bit value")
    if x == 0:
        return 0, 0, 0
    h, f = rsqrt_normalize(x)
    return rsqrt_mantissa(f), h, f


def recip(d):
    y, h, _ = rsqrt(d * d)
    return y, h


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rnd14(value):
    return (value + (1 << 13)) >> 14


# Tone state

def identity_t():
    return [[[1 if row == col else 0, 0] for col in range(4)] for row in range(4)]


def copy_matrix(matrix):
    return [[list(entry) for entry in row] for row in matrix]


def r_fits(value):
    return R_MIN <= value <= R_MAX


def t_fits(value):
    return T_MIN <= value <= T_MAX


def size_reduce(r, t, i, j, held=None):
    """Size-reduce the pair (i, j), 1-based, with the reciprocal held for r_ii (recip(r_ii) if none).

    Return 'done', 'zero', or on overflow 'overflow-mu', 'overflow-r' or 'overflow-t' by its cause.
    """
    ci, cj = i - 1, j - 1
    y, h = recip(r[ci][ci][0]) if held is None else held
    s = 30 - h
    mu_re = round_shift(r[ci][cj][0] * y, s)
    mu_im = round_shift(r[ci][cj][1] * y, s)
    if not (MU_MIN <= mu_re <= MU_MAX and MU_MIN <= mu_im <= MU_MAX):
        return "overflow-mu"
    if mu_re == 0 and mu_im == 0:
        return "zero"

    new_r = []
    for row in range(i):
        a_re, a_im = r[row][ci]
        re = r[row][cj][0] - (mu_re * a_re - mu_im * a_im)
        im = r[row][cj][1] - (mu_re * a_im + mu_im * a_re)
        if not (r_fits(re) and r_fits(im)):
            return "overflow-r"
        new_r.append((re, im))

    new_t = []
    for row in range(4):
        a_re, a_im = t[row][ci]
        re = t[row][cj][0] - (mu_re * a_re - mu_im * a_im)
        im = t[row][cj][1] - (mu_re * a_im + mu_im * a_re)
        if not (t_fits(re) and t_fits(im)):
            return "overflow-t"
        new_t.append((re, im))

    for row, value in enumerate(new_r):
        r[row][cj] = list(value)
    for row, value in enumerate(new_t):
        t[row][cj] = list(value)
    return "done"


def lovasz_norm(r, k):
    a_re, a_im = r[k - 2][k - 1]
    b = r[k - 1][k - 1][0]
    return a_re * a_re + a_im * a_im + b * b


def lovasz_passes(r, k, delta):
    d = r[k - 2][k - 2][0]
    n = lovasz_norm(r, k)
    return n == 0 or delta * d * d <= 256 * n


def swap_rotate(r, t, k):
    """Swap columns k-1 and k and restore the triangle.

    Return the (y, h) of rsqrt(N), which becomes the reciprocal held for the new r(k-1,k-1), or None on
    overflow (nothing changed).
    """
    top, bottom = k - 2, k - 1
    d = r[top][top][0]
    a_re, a_im = r[top][bottom]
    b = r[bottom][bottom][0]
    n = a_re * a_re + a_im * a_im + b * b
    y, h, f = rsqrt(n)
    s = 16 - h
    c_re = round_shift(a_re * y, s)
    c_im = round_shift(a_im * y, s)
    g = round_shift(b * y, s)

    diag = (f * y + (1 << (13 + h))) >> (14 + h)
    corner = (rnd14(c_re * d), rnd14(-(c_im * d)))
    lower = rnd14(g * d)
    rotated = {}
    for col in range(k, 4):
        u_re, u_im = r[top][col]
        v_re, v_im = r[bottom][col]
        rotated[col] = (
            (rnd14(c_re * u_re + c_im * u_im + g * v_re), rnd14(c_re * u_im - c_im * u_re + g * v_im)),
            (rnd14(g * u_re - c_re * v_re + c_im * v_im), rnd14(g * u_im - c_re * v_im - c_im * v_re)),
        )

    parts = [diag, corner[0], corner[1], lower]
    for upper_row, lower_row in rotated.values():
        parts.extend(upper_row + lower_row)
    if not all(r_fits(part) for part in parts):
        return None

    for row in range(top):
        r[row][top], r[row][bottom] = r[row][bottom], r[row][top]
    for row in range(4):
        t[row][top], t[row][bottom] = t[row][bottom], t[row][top]
    r[top][top] = [diag, 0]
    r[top][bottom] = list(corner)
    r[bottom][top] = [0, 0]
    r[bottom][bottom] = [lower, 0]
    for col, (upper_row, lower_row) in rotated.items():
        r[top][col] = list(upper_row)
        r[bottom][col] = list(lower_row)
    return (y, h)


# The LLL loop and the final pass

@dataclass
class ToneResult:
    r: list
    t: list
    status: int
    swaps: int
    exit: str
    skipped: list = field(default_factory=list)
    events: list = field(default_factory=list)
    error_bound: float = 0.0
    norm_reciprocal_pairs: set = field(default_factory=set)


def reduce_tone(r_in, delta=DELTA_RESET, cap=CAP_RESET, track_error=False):
    """Run the LLL loop and the final pass on one tone.

    events lists what the engine does, in order, for the cycle model: ('reduce', i, j, outcome, phase),
    ('test', k, passed) and ('swap', k, made). With track_error the result carries the bound on the
    lattice perturbation used by the Gram check.
    """
    check_input(r_in)
    r = copy_matrix(r_in)
    t = identity_t()
    events = []
    status = 0
    swaps = 0
    exit_kind = "normal"
    error_bound = 0.0

    # reciprocals held for r11..r33; after a swap the new r(k-1,k-1) keeps rsqrt(N) of the swap
    held = {i: recip(r[i - 1][i - 1][0]) for i in range(1, 4)}
    from_norm = set()
    pair_source = {}

    k = 2
    while k <= 4:
        outcome = size_reduce(r, t, k - 1, k, held[k - 1])
        pair_source[(k - 1, k)] = (k - 1) in from_norm
        events.append(("reduce", k - 1, k, outcome, "loop"))
        if outcome.startswith("overflow"):
            exit_kind = "format"
            break

        passed = lovasz_passes(r, k, delta)
        events.append(("test", k, passed))
        if passed:
            k += 1
            continue
        if swaps == cap:
            exit_kind = "cap"
            break

        if track_error:
            local_error = rotation_error_bound(r, k)
        norm_reciprocal = swap_rotate(r, t, k)
        made = norm_reciprocal is not None
        events.append(("swap", k, made))
        if not made:
            exit_kind = "format"
            break
        held[k - 1] = norm_reciprocal
        from_norm.add(k - 1)
        if k <= 3:
            held[k] = recip(r[k - 1][k - 1][0])
            from_norm.discard(k)
        if track_error:
            error_bound += local_error * inverse_norm(t)
        swaps += 1
        k = max(k - 1, 2)

    if exit_kind == "cap":
        status |= STATUS_CAP
    elif exit_kind == "format":
        status |= STATUS_FORMAT

    skipped = []
    for j in range(2, 5):
        for i in range(j - 1, 0, -1):
            if exit_kind == "normal" and i == j - 1:
                continue
            outcome = size_reduce(r, t, i, j, held[i])
            pair_source[(i, j)] = i in from_norm
            events.append(("reduce", i, j, outcome, "final"))
            if outcome.startswith("overflow"):
                status |= STATUS_FORMAT
                skipped.append((i, j))

    norm_pairs = {pair for pair, source in pair_source.items() if source}
    return ToneResult(r, t, status, swaps, exit_kind, skipped, events, error_bound, norm_pairs)


def check_input(r):
    for row in range(4):
        for col in range(4):
            re, im = r[row][col]
            if row > col and (re or im):
                raise ValueError(f"entry ({row + 1},{col + 1}) below the diagonal is not zero")
            if row == col and (im or re < 0):
                raise ValueError(f"diagonal entry {row + 1} is not real and non-negative")
            if not (r_fits(re) and r_fits(im)):
                raise ValueError(f"entry ({row + 1},{col + 1}) is outside 16 bits")


# Error figures of the reciprocal square root

# Stated bounds, verified exhaustively by tests/model/test_arith.py
RSQRT_REL_ERROR = 7.0e-5
RECIP_REL_ERROR = 7.0e-5


def rsqrt_error_exhaustive():
    """Largest |y * 2^(h-30) * sqrt(x) - 1| over every 32-bit x, found from every mantissa f."""
    worst = 0.0
    for f in range(1 << 14, 1 << 16):
        y = rsqrt_mantissa(f)
        # x * 4^h lies in [f * 2^16, (f+1) * 2^16), so the ratio lies between these two
        low = y * math.sqrt(f) / (1 << 22)
        high = y * math.sqrt(f + 1) / (1 << 22)
        worst = max(worst, abs(low - 1.0), abs(high - 1.0))
    return worst


def recip_error_exhaustive():
    worst = 0.0
    for d in range(1, R_MAX + 1):
        y, h = recip(d)
        worst = max(worst, abs(y * d * 2.0 ** (h - 30) - 1.0))
    return worst


# Rounding bound of one swap. We compare the rotation with the exact unitary one that maps (a, b) to
# (sqrt(N), 0). The difference lies in rows k-1 and k, and each of its columns is at most ETA times the
# column's length plus the rounding of its parts.
ETA = RSQRT_REL_ERROR + math.sqrt(6.0) * 2.0 ** -15


def rotation_error_bound(r, k):
    top, bottom = k - 2, k - 1
    n = lovasz_norm(r, k)
    total = ((RSQRT_REL_ERROR + 2.0 ** -14) * math.sqrt(n) + 0.5) ** 2
    d = r[top][top][0]
    total += (ETA * d + math.sqrt(0.75)) ** 2
    for col in range(k, 4):
        u_re, u_im = r[top][col]
        v_re, v_im = r[bottom][col]
        length = math.sqrt(u_re * u_re + u_im * u_im + v_re * v_re + v_im * v_im)
        total += (ETA * length + 1.0) ** 2
    return math.sqrt(total)


# Gaussian integers

def gmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def gdet(matrix):
    size = len(matrix)
    if size == 1:
        return tuple(matrix[0][0])
    total = (0, 0)
    for col in range(size):
        minor = [row[:col] + row[col + 1:] for row in matrix[1:]]
        term = gmul(tuple(matrix[0][col]), gdet(minor))
        if col % 2:
            total = (total[0] - term[0], total[1] - term[1])
        else:
            total = (total[0] + term[0], total[1] + term[1])
    return total


def inverse_norm(t):
    """Frobenius norm of T^-1 for a unimodular T (the adjugate, since |det T| = 1)."""
    total = 0
    for row in range(4):
        for col in range(4):
            minor = [line[:col] + line[col + 1:] for index, line in enumerate(t) if index != row]
            re, im = gdet(minor)
            total += re * re + im * im
    return math.sqrt(total)


# Word formats

R_WORD_LAYOUT = [
    [(0, 0, 0), (1, 1, 0), (2, 2, 0), (3, 3, 0)],
    [(0, 1, 0), (0, 1, 1), (0, 2, 0), (0, 2, 1)],
    [(0, 3, 0), (0, 3, 1), (1, 2, 0), (1, 2, 1)],
    [(1, 3, 0), (1, 3, 1), (2, 3, 0), (2, 3, 1)],
]


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_r(r):
    words = []
    for layout in R_WORD_LAYOUT:
        word = 0
        for component, (row, col, part) in enumerate(layout):
            value = r[row][col][part]
            if not r_fits(value):
                raise ValueError(f"R component {value} is outside 16 bits")
            word |= to_unsigned(value, 16) << (16 * component)
        words.append(word)
    return words


def unpack_r(words):
    r = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for word, layout in zip(words, R_WORD_LAYOUT):
        for component, (row, col, part) in enumerate(layout):
            r[row][col][part] = to_signed(word >> (16 * component), 16)
    return r


def pack_t(t):
    words = []
    for row in range(4):
        word = 0
        for col in range(4):
            re, im = t[row][col]
            if not (t_fits(re) and t_fits(im)):
                raise ValueError(f"T entry {re}{im:+}i is outside 8 bits")
            word |= (to_unsigned(re, 8) | to_unsigned(im, 8) << 8) << (16 * col)
        words.append(word)
    return words


def unpack_t(words):
    t = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for row, word in enumerate(words):
        for col in range(4):
            entry = word >> (16 * col)
            t[row][col] = [to_signed(entry, 8), to_signed(entry >> 8, 8)]
    return t


# Vector lines

def control_word(cap, delta, status, swaps):
    return cap | delta << 8 | status << 16 | swaps << 20


def vector_line(r_in, delta, cap, result=None):
    if result is None:
        result = reduce_tone(r_in, delta, cap)
    words = [control_word(cap, delta, result.status, result.swaps)]
    words += pack_r(r_in) + pack_r(result.r) + pack_t(result.t) + [0, 0, 0]
    return " ".join(f"{word:016x}" for word in words)


@dataclass
class Vector:
    cap: int
    delta: int
    status: int
    swaps: int
    r_in: list
    r_out: list
    t_out: list


def parse_line(line):
    fields = line.split()
    if len(fields) != 16:
        raise ValueError(f"vector line has {len(fields)} words, not 16")
    words = [int(text, 16) for text in fields]
    if any(word >> 64 for word in words):
        raise ValueError("vector word wider than 64 bits")
    control = words[0]
    if control >> 26 or (control >> 18) & 0x3 or any(words[13:]):
        raise ValueError("reserved vector bits are set")
    return Vector(
        cap=control & 0xFF,
        delta=(control >> 8) & 0xFF,
        status=(control >> 16) & 0x3,
        swaps=(control >> 20) & 0x3F,
        r_in=unpack_r(words[1:5]),
        r_out=unpack_r(words[5:9]),
        t_out=unpack_t(words[9:13]),
    )


def read_vectors(path):
    with open(path) as handle:
        return [parse_line(line) for line in handle if line.strip()]


# Small conveniences for directed tones

def r_from_entries(diagonal, off_diagonal=None):
    """Build R from its four diagonal values and a dict {(i, j): (re, im)} with 1-based indices."""
    r = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for index, value in enumerate(diagonal):
        r[index][index] = [value, 0]
    for (i, j), (re, im) in (off_diagonal or {}).items():
        r[i - 1][j - 1] = [re, im]
    return r
