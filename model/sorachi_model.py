"""Reference model of the Sorachi chipkill code."""

# Field parameters
PRIMITIVE_POLY = 0x11D
ALPHA = 0x02
FIELD_SIZE = 256
ORDER = 255

# Code shape
N_SYMBOLS = 12
N_DATA = 8
N_CHECKS = 4
N_INLINE = 10
PAGE_POSITIONS = (10, 11)

# Pair shape
BEATS = 8
DEVICES = 5
ECC_DEVICE = 4
BEAT_BITS = 40
HOST_BEAT_BITS = 32
CYCLE_BITS = BEATS * BEAT_BITS
HOST_CYCLE_BITS = BEATS * HOST_BEAT_BITS
PAIR_CYCLES = 4
CODEWORDS_PER_PAIR = 16
ENTRY_BYTES = 32

_poly = None
_mul_table = None
_locators = None
_position_of = None
_check_coef = None
_read_coef = None
_syndrome_rows = None


def _xtime(a):
    a <<= 1
    if a & 0x100:
        a ^= _poly
    return a


def _build_tables(poly):
    global _poly, _mul_table, _locators, _position_of, _check_coef, _read_coef, _syndrome_rows
    _poly = poly

    # Build the full product table row by row
    table = []
    for a in range(FIELD_SIZE):
        basis = []
        value = a
        for _ in range(8):
            basis.append(value)
            value = _xtime(value)
        row = [0] * FIELD_SIZE
        for b in range(1, FIELD_SIZE):
            low = b & -b
            row[b] = row[b ^ low] ^ basis[low.bit_length() - 1]
        table.append(row)
    _mul_table = table

    # Locate the code positions
    _locators = [gf_pow(i) for i in range(N_SYMBOLS)]
    _position_of = {}
    for position, locator in enumerate(_locators):
        _position_of.setdefault(locator, position)

    _check_coef = [[check_coefficient(j, i) for i in range(N_DATA)] for j in range(N_CHECKS)]
    _read_coef = [[read_coefficient(k, i) for i in range(N_INLINE)] for k in range(2)]
    _syndrome_rows = [[_mul_table[gf_pow(k * i)] for i in range(N_SYMBOLS)] for k in range(N_CHECKS)]


def set_polynomial(poly):
    """Rebuild every table for another field polynomial (self-test use)."""
    _build_tables(poly)


def polynomial():
    return _poly


# Field arithmetic

def gf_add(a, b):
    return a ^ b


def gf_mul(a, b):
    return _mul_table[a][b]


def gf_pow(e, base=ALPHA):
    """base^e; by default alpha^e."""
    e %= ORDER
    result = 1
    square = base
    while e:
        if e & 1:
            result = gf_mul(result, square)
        square = gf_mul(square, square)
        e >>= 1
    return result


def gf_inv(a):
    """Multiplicative inverse as a^254; the inverse of 0 is taken as 0."""
    result = 1
    square = gf_mul(a, a)
    for _ in range(7):
        result = gf_mul(result, square)
        square = gf_mul(square, square)
    return result


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF division by zero")
    return gf_mul(a, gf_inv(b))


def locator(position):
    return _locators[position]


# Code constants

def check_coefficient(check, data):
    """Weight of data symbol `data` in check symbol 8 + `check`.

    Over the five locators {X_data, X_8..X_11} the dual codeword of the
    parity-check matrix is u_m = 1 / prod_{l != m} (X_m + X_l), so
    c_(8+j) = d_i * u_(8+j) / u_i.
    """
    x_data = gf_pow(data)
    x_check = gf_pow(N_DATA + check)
    numerator = 1
    for m in range(N_DATA, N_SYMBOLS):
        numerator = gf_mul(numerator, x_data ^ gf_pow(m))
    denominator = x_check ^ x_data
    for m in range(N_DATA, N_SYMBOLS):
        if m != N_DATA + check:
            denominator = gf_mul(denominator, x_check ^ gf_pow(m))
    return gf_mul(numerator, gf_inv(denominator))


def read_weight(position):
    """(alpha^i + alpha^10)(alpha^i + alpha^11), zero at the page positions."""
    x = gf_pow(position)
    return gf_mul(x ^ gf_pow(10), x ^ gf_pow(11))


def read_coefficient(k, position):
    return gf_mul(gf_pow(k * position), read_weight(position))


# Encoder and syndromes

def encode(data):
    """Eight data symbols to a 12-symbol codeword (checks in positions 8..11)."""
    if len(data) != N_DATA:
        raise ValueError("encode needs 8 data symbols")
    checks = []
    for j in range(N_CHECKS):
        value = 0
        for i in range(N_DATA):
            value ^= gf_mul(_check_coef[j][i], data[i])
        checks.append(value)
    return list(data) + checks


def syndromes(word):
    """S_0..S_3 of a 12-symbol word."""
    result = []
    for rows in _syndrome_rows:
        value = 0
        for row, symbol in zip(rows, word):
            value ^= row[symbol]
        result.append(value)
    return result


def read_syndromes(word):
    """T_0 and T_1 over the ten in-line symbols (positions 0..9)."""
    result = []
    for k in range(2):
        value = 0
        for i in range(N_INLINE):
            value ^= gf_mul(word[i], _read_coef[k][i])
        result.append(value)
    return result


def is_codeword(word):
    return not any(syndromes(word))


# Decoder

class DecodeResult:
    def __init__(self, corrected, fail, positions, values):
        self.corrected = corrected
        self.fail = fail
        self.positions = positions
        self.values = values

    @property
    def data(self):
        return self.corrected[:N_DATA]

    @property
    def error_mask(self):
        mask = 0
        for position in self.positions:
            mask |= 1 << position
        return mask

    def __repr__(self):
        return "DecodeResult(fail=%d, positions=%s, values=%s)" % (
            self.fail, self.positions, ["%02x" % v for v in self.values])


def _failure(word):
    return DecodeResult(list(word), True, [], [])


def decode(word):
    """Correct up to two symbol errors in a 12-symbol word.

    A failed decode returns the word unchanged, no positions and fail set.
    """
    word = list(word)
    s0, s1, s2, s3 = syndromes(word)
    if not (s0 or s1 or s2 or s3):
        return DecodeResult(word, False, [], [])

    # Peterson: sigma(z) = z^2 + sigma1 z + sigma2 with
    #   S2 + sigma1 S1 + sigma2 S0 = 0 and S3 + sigma1 S2 + sigma2 S1 = 0
    det = gf_mul(s0, s2) ^ gf_mul(s1, s1)
    if det:
        sigma1 = gf_div(gf_mul(s1, s2) ^ gf_mul(s0, s3), det)
        sigma2 = gf_div(gf_mul(s1, s3) ^ gf_mul(s2, s2), det)

        # Chien search over the twelve positions
        roots = []
        for i in range(N_SYMBOLS):
            x = _locators[i]
            if gf_mul(x, x) ^ gf_mul(sigma1, x) ^ sigma2 == 0:
                roots.append(i)
        if len(roots) != 2:
            return _failure(word)

        # Values from S0 = Y1 + Y2 and S1 = Y1 X1 + Y2 X2
        x1 = _locators[roots[0]]
        x2 = _locators[roots[1]]
        y1 = gf_div(s1 ^ gf_mul(s0, x2), x1 ^ x2)
        y2 = s0 ^ y1
        positions = roots
        values = [y1, y2]
    else:
        if s0 == 0:
            return _failure(word)
        x = gf_div(s1, s0)
        matches = [i for i in range(N_SYMBOLS) if _locators[i] == x]
        if len(matches) != 1:
            return _failure(word)
        positions = matches
        values = [s0]

    if 0 in values:
        return _failure(word)
    corrected = list(word)
    for position, value in zip(positions, values):
        corrected[position] ^= value

    # Reject a result that is not a codeword
    if not is_codeword(corrected):
        return _failure(word)
    return DecodeResult(corrected, False, positions, values)


# Bit packing

def symbols_to_int(symbols):
    value = 0
    for i, symbol in enumerate(symbols):
        value |= symbol << (8 * i)
    return value


def int_to_symbols(value, count):
    return [(value >> (8 * i)) & 0xFF for i in range(count)]


def cycle_symbol(cycle, beat, device):
    """Device byte of one beat of a 320-bit DFI cycle."""
    return (cycle >> (BEAT_BITS * beat + 8 * device)) & 0xFF


def host_beat_from_cycle(cycle):
    """A 320-bit DFI cycle without its ECC device, as a 256-bit host beat."""
    value = 0
    for beat in range(BEATS):
        value |= ((cycle >> (BEAT_BITS * beat)) & 0xFFFFFFFF) << (HOST_BEAT_BITS * beat)
    return value


def entry_to_bytes(entry):
    if isinstance(entry, int):
        return [(entry >> (8 * b)) & 0xFF for b in range(ENTRY_BYTES)]
    return list(entry)


def bytes_to_entry(entry_bytes):
    value = 0
    for b, byte in enumerate(entry_bytes):
        value |= byte << (8 * b)
    return value


# Pair layout

def pair_to_codewords(cycles, entry):
    """Four 320-bit DFI cycles and a 32-byte entry to the 16 codewords of a pair.

    Codeword j = 8c + t: positions 0..3 from pair cycle c, 4..7 from pair
    cycle 2 + c (devices 0..3 of beat t), 8 and 9 the ECC devices of those
    cycles, 10 and 11 the entry bytes 2j and 2j + 1.
    """
    if len(cycles) != PAIR_CYCLES:
        raise ValueError("a pair has four DFI cycles")
    entry_bytes = entry_to_bytes(entry)
    codewords = []
    for c in range(2):
        line0 = cycles[c]
        line1 = cycles[2 + c]
        for t in range(BEATS):
            j = 8 * c + t
            word = [cycle_symbol(line0, t, d) for d in range(4)]
            word += [cycle_symbol(line1, t, d) for d in range(4)]
            word.append(cycle_symbol(line0, t, ECC_DEVICE))
            word.append(cycle_symbol(line1, t, ECC_DEVICE))
            word.append(entry_bytes[2 * j])
            word.append(entry_bytes[2 * j + 1])
            codewords.append(word)
    return codewords


def codewords_to_pair(codewords):
    """The inverse of pair_to_codewords: (four DFI cycles, 256-bit entry)."""
    if len(codewords) != CODEWORDS_PER_PAIR:
        raise ValueError("a pair has 16 codewords")
    cycles = [0] * PAIR_CYCLES
    entry_bytes = [0] * ENTRY_BYTES
    for j, word in enumerate(codewords):
        c, t = divmod(j, BEATS)
        for d in range(4):
            cycles[c] |= word[d] << (BEAT_BITS * t + 8 * d)
            cycles[2 + c] |= word[4 + d] << (BEAT_BITS * t + 8 * d)
        cycles[c] |= word[8] << (BEAT_BITS * t + 8 * ECC_DEVICE)
        cycles[2 + c] |= word[9] << (BEAT_BITS * t + 8 * ECC_DEVICE)
        entry_bytes[2 * j] = word[10]
        entry_bytes[2 * j + 1] = word[11]
    return cycles, bytes_to_entry(entry_bytes)


def encode_pair(host_beats):
    """Four 256-bit host beats to (four DFI cycles with ECC devices, 256-bit entry)."""
    if len(host_beats) != PAIR_CYCLES:
        raise ValueError("a pair has four host beats")
    codewords = []
    for c in range(2):
        for t in range(BEATS):
            data = []
            for p in (c, 2 + c):
                for d in range(4):
                    data.append((host_beats[p] >> (HOST_BEAT_BITS * t + 8 * d)) & 0xFF)
            codewords.append(encode(data))
    return codewords_to_pair(codewords)


def pair_flagged(cycles):
    """True when any codeword of the pair has a nonzero read syndrome."""
    for word in pair_to_codewords(cycles, [0] * ENTRY_BYTES):
        if any(read_syndromes(word)):
            return True
    return False


def decode_pair(cycles, entry):
    """Decode all 16 codewords; returns (host beats, fail, list of results)."""
    results = [decode(word) for word in pair_to_codewords(cycles, entry)]
    fail = any(result.fail for result in results)
    corrected = [result.corrected for result in results]
    out_cycles, _ = codewords_to_pair(corrected)
    return [host_beat_from_cycle(cycle) for cycle in out_cycles], fail, results


def device_positions(device):
    """Codeword positions held by one device of the subchannel."""
    if device == ECC_DEVICE:
        return [8, 9]
    return [device, 4 + device]


_build_tables(PRIMITIVE_POLY)
