"""Self-test of the reference model."""

import itertools
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sorachi_model as m

TRIPLE_TRIALS = 20000

# Weight-3 errors that lie within distance 2 of another codeword: the three
# symbols of some weight-5 codeword, 792 * 255 * 10 of 220 * 255^3 patterns
EXPECTED_TRIPLE_MISCORRECTION = (792 * 255 * 10) / (220 * 255 ** 3)


def random_word(rng):
    return m.encode([rng.randrange(256) for _ in range(m.N_DATA)])


def random_pair(rng):
    return m.encode_pair([rng.getrandbits(m.HOST_CYCLE_BITS) for _ in range(m.PAIR_CYCLES)])


def test_known_values():
    assert m.gf_pow(8) == 0x1D, "alpha^8 = %02x" % m.gf_pow(8)
    assert m.gf_mul(0x80, 0x02) == 0x1D
    assert m.gf_pow(25) == 0x03
    assert m.gf_inv(0x02) == 0x8E
    assert m.gf_mul(0x53, 0xCA) == 0x8F


def test_field_axioms():
    rng = random.Random(1)
    for a in range(256):
        assert m.gf_mul(a, 0) == 0
        assert m.gf_mul(a, 1) == a
        for b in range(256):
            assert m.gf_mul(a, b) == m.gf_mul(b, a)
    for _ in range(20000):
        a, b, c = rng.randrange(256), rng.randrange(256), rng.randrange(256)
        assert m.gf_mul(a, m.gf_mul(b, c)) == m.gf_mul(m.gf_mul(a, b), c)
        assert m.gf_mul(a, b ^ c) == m.gf_mul(a, b) ^ m.gf_mul(a, c)
    for a in range(1, 256):
        assert m.gf_mul(a, m.gf_inv(a)) == 1, "no inverse for %02x" % a


def test_alpha_primitive():
    seen = set()
    value = 1
    for e in range(255):
        assert value == m.gf_pow(e)
        seen.add(value)
        value = m.gf_mul(value, m.ALPHA)
    assert value == 1
    assert len(seen) == 255, "alpha has order %d" % len(seen)


def test_encoder():
    rng = random.Random(2)
    for _ in range(2000):
        data = [rng.randrange(256) for _ in range(m.N_DATA)]
        word = m.encode(data)
        assert word[:8] == data
        assert m.syndromes(word) == [0, 0, 0, 0]
        assert m.read_syndromes(word) == [0, 0]
    for i in range(m.N_DATA):
        unit = [0] * m.N_DATA
        unit[i] = 1
        assert m.encode(unit)[8:] == [m.check_coefficient(j, i) for j in range(4)]


def test_single_errors():
    rng = random.Random(3)
    count = 0
    for _ in range(4):
        word = random_word(rng)
        for position in range(m.N_SYMBOLS):
            for value in range(1, 256):
                received = list(word)
                received[position] ^= value
                result = m.decode(received)
                assert not result.fail
                assert result.corrected == word
                assert result.positions == [position]
                count += 1
    print("    %d single errors corrected" % count)


def test_double_errors():
    rng = random.Random(4)
    count = 0
    for first, second in itertools.combinations(range(m.N_SYMBOLS), 2):
        values = [(1, 1), (255, 255), (1, 255)] + [
            (rng.randrange(1, 256), rng.randrange(1, 256)) for _ in range(40)]
        for value_first, value_second in values:
            word = random_word(rng)
            received = list(word)
            received[first] ^= value_first
            received[second] ^= value_second
            result = m.decode(received)
            assert not result.fail, (first, second)
            assert result.corrected == word
            assert result.positions == [first, second]
            count += 1
    print("    %d double errors corrected, every position pair" % count)


def test_triple_errors():
    rng = random.Random(5)
    failed = 0
    wrong = 0
    for _ in range(TRIPLE_TRIALS):
        word = random_word(rng)
        received = list(word)
        for position in rng.sample(range(m.N_SYMBOLS), 3):
            received[position] ^= rng.randrange(1, 256)
        result = m.decode(received)
        if result.fail:
            failed += 1
            assert result.corrected == received
        else:
            assert result.corrected != word
            assert m.is_codeword(result.corrected)
            wrong += 1
    rate = wrong / TRIPLE_TRIALS
    print("    %d triple errors: %d flagged, %d miscorrected (%.4f%%, expected %.4f%%)" % (
        TRIPLE_TRIALS, failed, wrong, 100 * rate, 100 * EXPECTED_TRIPLE_MISCORRECTION))
    assert rate <= 3 * EXPECTED_TRIPLE_MISCORRECTION + 0.0005


def test_random_words():
    rng = random.Random(6)
    for _ in range(5000):
        received = [rng.randrange(256) for _ in range(m.N_SYMBOLS)]
        result = m.decode(received)
        if result.fail:
            assert result.corrected == received and not result.positions
        else:
            distance = sum(1 for a, b in zip(received, result.corrected) if a != b)
            assert distance <= 2
            assert m.is_codeword(result.corrected)


def test_device_errors_flagged():
    rng = random.Random(7)
    pairs = 0
    for _ in range(40):
        cycles, entry = random_pair(rng)
        assert not m.pair_flagged(cycles)
        for device in range(m.DEVICES):
            # Corrupt the whole device, then one byte of it at a time
            patterns = [[rng.randrange(256) for _ in range(32)]]
            patterns[0][rng.randrange(32)] |= 1
            byte = rng.randrange(32)
            single = [0] * 32
            single[byte] = rng.randrange(1, 256)
            patterns.append(single)
            for pattern in patterns:
                bad = list(cycles)
                for index, value in enumerate(pattern):
                    p, t = divmod(index, m.BEATS)
                    bad[p] ^= value << (m.BEAT_BITS * t + 8 * device)
                assert m.pair_flagged(bad), "device %d not flagged" % device
                beats, fail, results = m.decode_pair(bad, entry)
                assert not fail
                assert beats == [m.host_beat_from_cycle(c) for c in cycles]
                for result in results:
                    assert set(result.positions) <= set(m.device_positions(device))
                pairs += 1
    print("    %d pairs with one failed device, all flagged and corrected" % pairs)


def test_punctured_distance():
    columns = [(m.read_coefficient(0, i), m.read_coefficient(1, i)) for i in range(m.N_INLINE)]
    for column in columns:
        assert column != (0, 0)
    for (a0, a1), (b0, b1) in itertools.combinations(columns, 2):
        assert m.gf_mul(a0, b1) ^ m.gf_mul(a1, b0) != 0

    # Build a weight-3 word with T = 0 on positions 0..2
    (a0, a1), (b0, b1), (c0, c1) = columns[:3]
    det = m.gf_mul(b0, c1) ^ m.gf_mul(b1, c0)
    y1 = m.gf_div(m.gf_mul(a0, c1) ^ m.gf_mul(a1, c0), det)
    y2 = m.gf_div(m.gf_mul(b0, a1) ^ m.gf_mul(b1, a0), det)
    word = [1, y1, y2] + [0] * 9
    assert y1 and y2
    assert m.read_syndromes(word) == [0, 0]


def test_full_distance():
    # Every four columns of S are independent, so distance 5: check one
    # weight-5 codeword exists and the checks of a unit word are all nonzero
    for i in range(m.N_DATA):
        unit = [0] * m.N_DATA
        unit[i] = 1
        assert all(m.encode(unit)[8:])
    assert len(set(m.locator(i) for i in range(m.N_SYMBOLS))) == m.N_SYMBOLS


def test_pair_layout():
    rng = random.Random(8)
    for _ in range(50):
        cycles = [rng.getrandbits(m.CYCLE_BITS) for _ in range(4)]
        entry = rng.getrandbits(256)
        words = m.pair_to_codewords(cycles, entry)
        assert m.codewords_to_pair(words) == (cycles, entry)

    # Codeword 9 is cycle 1 of each line, beat 1
    cycles = [0, 0, 0, 0]
    cycles[1] = 0xA5 << (40 * 1 + 8 * 2)
    cycles[3] = 0x3C << (40 * 1 + 8 * 4)
    entry = (0x11 << (8 * 18)) | (0x22 << (8 * 19))
    words = m.pair_to_codewords(cycles, entry)
    assert words[9] == [0, 0, 0xA5, 0, 0, 0, 0, 0, 0, 0x3C, 0x11, 0x22]
    assert sum(any(w) for w in words) == 1

    # Host beat drops the ECC device
    cycle = (0xEE << 32) | 0x44332211
    assert m.host_beat_from_cycle(cycle) == 0x44332211

    # Encoded pairs decode clean
    cycles, entry = random_pair(rng)
    beats, fail, results = m.decode_pair(cycles, entry)
    assert not fail and all(not r.positions for r in results)


TESTS = [
    test_known_values,
    test_field_axioms,
    test_alpha_primitive,
    test_encoder,
    test_single_errors,
    test_double_errors,
    test_triple_errors,
    test_random_words,
    test_device_errors_flagged,
    test_punctured_distance,
    test_full_distance,
    test_pair_layout,
]


def main(argv):
    if "--inject-bad-poly" in argv:
        print("injecting polynomial 0x11B; this run must fail")
        m.set_polynomial(0x11B)
    passed = 0
    failed = 0
    for test in TESTS:
        start = time.time()
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
        else:
            passed += 1
            print("ok   %s (%.2f s)" % (test.__name__, time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
