import itertools
import math
import os
import random
import sys
import traceback

import numpy
from py3gpp import nrCRCEncode, nrPolarEncode, nrRateMatchPolar
from py3gpp.helper import generate_5g_ranking

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import decoder_schedule
import gossamer_model as gm
from gossamer_model import Candidate, Config, SubbandChannel


# HELPERS

def power_mod(exponent, taps):
    # D^exponent modulo D^31 + sum of D^t, as the coefficient bits of a degree-30 polynomial.
    low = sum(1 << t for t in taps)

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
            if a >> 31:
                a ^= (1 << 31) | low
        return product

    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def gold_by_jump(c_init, n):
    x1 = power_mod(1600 + n, (3, 0)) & 1
    x2 = bin(power_mod(1600 + n, (3, 2, 1, 0)) & c_init).count("1") & 1
    return x1 ^ x2


def remainder(bits, poly_bits):
    value = int("".join(map(str, bits)), 2)
    poly = int("".join(map(str, poly_bits)), 2)
    degree = len(poly_bits) - 1
    while value.bit_length() > degree:
        value ^= poly << (value.bit_length() - poly.bit_length())
    return value


CRC24C_TERMS = (24, 23, 21, 20, 17, 15, 13, 12, 8, 4, 2, 1, 0)


def noisy_llrs(coded, magnitude, sigma, seed):
    generator = random.Random(seed)
    return [gm.sat8(int(round((1 - 2 * bit) * magnitude + generator.gauss(0.0, sigma)))) for bit in coded]


def llr_round_trip(A, al_code, seed, rnti=0x1234, decode_rnti=None, magnitude=40, sigma=8.0):
    generator = random.Random(seed)
    payload = [generator.randint(0, 1) for _ in range(A)]
    scramble = gm.scramble_c_init(0x5555, 77)
    coded = gm.dci_encode(payload, A, rnti, al_code, scramble)
    llrs = gm.descramble(noisy_llrs(coded, magnitude, sigma, seed + 1), scramble)
    params = gm.code_params(A, al_code)
    channel = gm.rate_recover(llrs, params["K"], params["E"], params["N"])
    result = gm.decode_candidate(channel, A, al_code, rnti if decode_rnti is None else decode_rnti)
    return payload, result


# ARITHMETIC

def test_rhu_and_saturation():
    assert gm.rhu(5, 1) == 3
    assert gm.rhu(-5, 1) == -2
    assert gm.rhu(-3, 1) == -1
    assert gm.rhu(7, 0) == 7
    assert gm.rhu(-33, 6) == -1
    assert gm.rhu(-32, 6) == 0
    assert gm.scale_re(32767, 6) == 511
    assert gm.scale_re(-32768, 6) == -512
    assert gm.scale_re(32767, 0) == 511
    assert gm.scale_re(-32768, 7) == -256
    assert gm.sat8(-200) == -127 and gm.sat8(200) == 127
    assert gm.sat6(-32) == -31


def test_beat_layout():
    samples = [(1, -1), (-32768, 32767), (0x1234, -0x1234), (0, 0)]
    data = gm.pack_beat(samples)
    assert data & 0xFFFFFFFF == 0xFFFF0001
    assert (data >> 32) & 0xFFFFFFFF == 0x7FFF8000
    assert gm.unpack_beat(data) == samples
    assert gm.beat_position(29) == (2, 5)


# GOLD SEQUENCE

GOLD_ZERO = "00000010000110100001001001111010"
GOLD_ONE = "00000010100000110000001101110100"


def test_gold_first_bits():
    # The constants come from D^(1600+n) reduced modulo each generator polynomial, which gives
    # x1(n+1600) and x2(n+1600) as sums of the initial state bits without running the recursion.
    assert "".join(map(str, gm.gold_sequence(0, 32))) == GOLD_ZERO
    assert "".join(map(str, gm.gold_sequence(1, 32))) == GOLD_ONE
    assert "".join(str(gold_by_jump(0, n)) for n in range(32)) == GOLD_ZERO
    assert "".join(str(gold_by_jump(1, n)) for n in range(32)) == GOLD_ONE


def test_gold_offsets():
    for c_init in (0x4A3B0123, gm.dmrs_c_init(19, 13, 0xFFFF), 0x7FFFFFFF):
        offset = 6 * 169
        sequence = gm.gold_sequence(c_init, 40, offset=offset)
        assert sequence == [gold_by_jump(c_init, offset + n) for n in range(40)]
        assert gm.gold_sequence(c_init, offset + 40)[offset:] == sequence


def test_seeds():
    assert gm.dmrs_c_init(0, 0, 0) == 1 << 17
    assert gm.dmrs_c_init(0, 1, 0) == 1 << 18
    assert gm.dmrs_c_init(1, 0, 1) == (1 << 17) * 15 * 3 + 2
    assert gm.dmrs_c_init(31, 13, 0xFFFF) == ((1 << 17) * 448 * 131071 + 131070) % (1 << 31)
    assert gm.scramble_c_init(0xFFFF, 0x0001) == 0x7FFF0001


# DMRS LANE

def test_despread_twelve_bits():
    p_i, p_q = gm.despread(-512, -512, -1, -1)
    assert (p_i, p_q) == (1024, 0)
    assert -2048 <= p_i <= 2047
    assert gm.to_signed(p_i, 11) != p_i
    assert gm.despread(300, -200, 1, -1) == (500, 100)


def test_lane_metric_stops_on_metric():
    pilots = [(1024, 0)] * 12 + [(1, 1)] * 5
    metric, energy, saturated = gm.lane_metric(pilots)
    assert saturated
    assert metric == 7 << 20
    assert energy == 8 << 20


def test_lane_metric_stops_on_negative_metric():
    pilots = [(1024 * (1 - 2 * (k % 2)), 0) for k in range(14)]
    metric, energy, saturated = gm.lane_metric(pilots)
    assert saturated
    assert metric == -(8 << 20)
    assert energy == 9 << 20


def test_lane_metric_stops_on_energy():
    pilots = [(1024, 0) if k % 2 == 0 else (0, 1024) for k in range(15)]
    pilots += [(1024, 0), (1024, 0), (2, 0)]
    metric, energy, saturated = gm.lane_metric(pilots)
    assert saturated
    assert energy == 15 << 20
    assert metric == 0


def test_lane_metric_in_range():
    pilots = [(300, -100), (280, -90), (-10, 5)]
    metric, energy, saturated = gm.lane_metric(pilots)
    assert not saturated
    assert metric == 300 * 280 + 100 * 90 + 280 * -10 + -90 * 5
    assert energy == 300 ** 2 + 100 ** 2 + 280 ** 2 + 90 ** 2 + 10 ** 2 + 5 ** 2


def test_threshold():
    assert gm.threshold_test(100, 200, 128) == 0
    assert gm.threshold_test(101, 200, 128) == 1
    assert gm.threshold_test(-5, 0, 0) == 0
    assert gm.threshold_test(1, 0, 255) == 1


def test_bundle_sums():
    pilots = [(k, -k) for k in range(36)]
    assert gm.bundle_sums(pilots, 2) == [(153, -153), (477, -477)]


# POLAR CODE

def test_code_params():
    for al_code in range(4):
        E = 108 << al_code
        for A in range(1, 129):
            K = A + 24
            n1 = math.ceil(math.log2(E))
            n2 = math.ceil(math.log2(8 * K))
            N = 1 << max(min(n1, n2, 9), 5)
            params = gm.code_params(A, al_code)
            assert (params["K"], params["E"], params["N"]) == (K, E, N)
            assert params["fits"] == (K <= E)
    assert gm.code_params(23, 0)["mode"] == "puncturing"
    assert gm.code_params(24, 0)["mode"] == "shortening"
    assert gm.code_params(70, 1)["mode"] == "puncturing"
    assert gm.code_params(71, 1)["mode"] == "shortening"
    assert gm.code_params(8, 3)["N"] == 256 and gm.code_params(9, 3)["N"] == 512
    assert gm.code_params(5, 2)["mode"] == "repetition"


def test_subblock_interleaver():
    assert gm.subblock_interleaver(32) == list(gm.SUBBLOCK_PATTERN)
    for N in (128, 256, 512):
        J = gm.subblock_interleaver(N)
        assert sorted(J) == list(range(N))
    J = gm.subblock_interleaver(128)
    assert J[12:20] == [16, 17, 18, 19, 12, 13, 14, 15]


def test_reliability_order():
    order = gm.reliability_order()
    assert sorted(order) == list(range(512))
    assert order[:8] == [511, 510, 509, 507, 503, 495, 508, 479]
    assert order[-4:] == [4, 2, 1, 0]
    assert order == [q for q in reversed(gm.POLAR_SEQUENCE) if q < 512]


def test_sequence_nested_for_every_size():
    # The ROM's order restricted to positions below N gives py3gpp's information set for N, whatever K.
    order = gm.reliability_order()
    for N in (32, 64, 128, 256, 512):
        below = [p for p in order if p < N]
        for K in sorted({1, 25, N // 4, N // 2 + 3, N - 1}):
            _, info = generate_5g_ranking(K, N)
            assert sorted(below[:K]) == [int(p) for p in info], (N, K)


def test_frozen_sets():
    for A, al_code in ((20, 0), (23, 0), (24, 0), (84, 0), (60, 1), (71, 1), (100, 2), (8, 3), (128, 3)):
        params = gm.code_params(A, al_code)
        K, E, N = params["K"], params["E"], params["N"]
        J = gm.subblock_interleaver(N)
        pre = gm.pre_frozen_set(K, E, N)
        info = gm.information_set(K, E, N)
        assert len(info) == K and not (set(info) & pre)
        if params["mode"] == "repetition":
            assert pre == set()
        elif params["mode"] == "shortening":
            assert pre == {J[n] for n in range(E, N)}
        else:
            T = math.ceil((3 * N - 2 * E) / 4) if 4 * E >= 3 * N else math.ceil((9 * N - 4 * E) / 16)
            assert pre == {J[n] for n in range(N - E)} | set(range(T))
        frozen = gm.frozen_set(K, E, N)
        assert frozen.count(False) == K


def test_schedule_of_worst_case():
    frozen = gm.frozen_set(152, 864, 512)
    counts = gm.schedule_counts(frozen)
    assert counts["operations"] == 432
    assert counts["skipped"] == 65
    assert counts["information"] == 152
    assert counts["steps"] == 674
    assert counts["ops"] == {256: 2, 128: 4, 64: 8, 32: 14, 16: 22, 8: 36, 4: 62, 2: 106, 1: 178}


def supported_codes():
    for al_code in range(4):
        for A in range(1, 129):
            params = gm.code_params(A, al_code)
            if params["fits"]:
                yield A, al_code, params


def test_decoder_cycles():
    worst = max(decoder_schedule.decode_cycles(p["K"], p["E"], p["N"]) for _, _, p in supported_codes())
    assert worst == decoder_schedule.decode_cycles(152, 864, 512) == 1482
    assert decoder_schedule.decode_cycles(152, 864, 512, 4) == 2161
    assert decoder_schedule.decode_cycles(152, 864, 512, 16) == 1182


def test_build_cycles():
    builds = {(p["K"], p["E"]): decoder_schedule.build_cycles(p["K"], p["E"], p["N"])
              for _, _, p in supported_codes()}
    assert max(builds.values()) == builds[(152, 216)] == 785
    assert min(builds.values()) == builds[(33, 432)] == 164
    assert builds[(152, 864)] == 521


def test_crc_residue():
    generator = random.Random(5)
    poly = [1 if d in CRC24C_TERMS else 0 for d in range(24, -1, -1)]
    for A in (1, 20, 128):
        payload = [generator.randint(0, 1) for _ in range(A)]
        message = [1] * 24 + payload
        assert remainder(message + gm.crc24c(message), poly) == 0
        parity = gm.dci_crc(payload, 0xA5C3)
        plain = gm.dci_crc(payload, 0)
        assert parity[:8] == plain[:8]
        assert [a ^ b for a, b in zip(parity[8:], plain[8:])] == [int(c) for c in format(0xA5C3, "016b")]


def test_crc_rnti_mismatch():
    generator = random.Random(6)
    payload = [generator.randint(0, 1) for _ in range(40)]
    info = payload + gm.dci_crc(payload, 0x1234)
    assert gm.crc_check(info, 40, 0x1234)
    assert not gm.crc_check(info, 40, 0x1235)
    assert not gm.crc_check(info, 40, 0x9234)
    corrupted = list(info)
    corrupted[3] ^= 1
    assert not gm.crc_check(corrupted, 40, 0x1234)


def test_interleaver_pattern():
    assert gm.interleaver(164) == list(gm.INTERLEAVER_PATTERN)
    assert sorted(gm.INTERLEAVER_PATTERN) == list(range(164))
    for K in range(25, 153):
        order = gm.interleaver(K)
        assert sorted(order) == list(range(K))
        kept = [p for p in gm.INTERLEAVER_PATTERN if p >= 164 - K]
        assert [K - 1 - index for index in order] == [163 - p for p in kept]
        # The last 17 decoded bits are parity bits 7 to 23 in order, the RNTI's 16 among them.
        assert order[-17:] == list(range(K - 17, K))
    # K = 152 passes over entries below 12, in runs of 5, 5 and 2.
    runs = [len(list(run)) for skipped, run in itertools.groupby(p < 12 for p in gm.INTERLEAVER_PATTERN) if skipped]
    assert runs == [5, 5, 2]


def test_column_rom_covers_every_kept_degree():
    import gen_crc_rom
    text = gen_crc_rom.column_text()
    assert text.count("24'h") == gm.COLUMN_ROM_SIZE == 152
    kept = {degree for K in range(25, 153) for degree, _ in gm.crc_table() if degree < K}
    assert kept == set(range(152))
    for degree in range(152):
        assert gm.column(degree) == remainder([1] + [0] * degree, [int(t in CRC24C_TERMS) for t in range(24, -1, -1)])
    assert gm.column(152) == gm.column(163) == 0


def test_syndrome_is_the_crc_difference():
    generator = random.Random(21)
    for K in (25, 26, 47, 100, 151, 152):
        A = K - 24
        for _ in range(20):
            rnti = generator.randrange(1 << 16)
            word = [generator.randint(0, 1) for _ in range(K)]
            natural = gm.deinterleave(word)
            difference = gm.dci_crc(natural[:A], rnti)
            expected = int("".join(str(a ^ b) for a, b in zip(difference, natural[A:])), 2)
            assert gm.syndrome(word, A, rnti) == expected
        payload = [generator.randint(0, 1) for _ in range(A)]
        sent = gm.interleave(payload + gm.dci_crc(payload, 0x4A3B))
        assert gm.syndrome(sent, A, 0x4A3B) == 0
        assert gm.syndrome(sent, A, 0x4A3A) != 0


def test_crc_against_py3gpp():
    generator = random.Random(22)
    for A in (1, 20, 57, 128):
        payload = [generator.randint(0, 1) for _ in range(A)]
        rnti = generator.randrange(1 << 16)
        reference = nrCRCEncode(numpy.array([1] * 24 + payload), "24C", rnti)
        assert [int(b) for b in reference[-24:, 0]] == gm.dci_crc(payload, rnti)


def test_encoder_against_py3gpp():
    # py3gpp's encoder knows no pre-frozen positions, so the two agree only without puncturing or shortening.
    generator = random.Random(23)
    compared = 0
    for A, al_code, params in supported_codes():
        K, E, N = params["K"], params["E"], params["N"]
        if E < N:
            continue
        payload = [generator.randint(0, 1) for _ in range(A)]
        rnti = generator.randrange(1 << 16)
        message = numpy.array(payload + gm.dci_crc(payload, rnti))
        reference = nrPolarEncode(message, E, nmax=N.bit_length() - 1, iil=True)
        codeword = gm.polar_encode(payload, A, rnti, K, E, N)
        assert [int(b) for b in reference] == codeword, (A, al_code)
        assert [int(b) for b in nrRateMatchPolar(reference, K, E)] == gm.rate_match(codeword, K, E, N)
        compared += 1
    assert compared == 136


def test_shortened_bits_depend_on_frozen_positions_only():
    # Codeword bit j is the XOR of u(i) over every i whose index bits include j's, so a shortened bit is
    # known to be 0 only when all those positions are frozen.
    codes = 0
    for _, _, params in supported_codes():
        K, E, N = params["K"], params["E"], params["N"]
        if params["mode"] != "shortening":
            continue
        frozen = gm.pre_frozen_set(K, E, N)
        shortened = {gm.subblock_interleaver(N)[n] for n in range(E, N)}
        for position in shortened:
            assert all(q in frozen for q in range(N) if q & position == position), (K, E, position)
        codes += 1
    assert codes == 119


def test_noise_free_decode_of_every_code():
    generator = random.Random(26)
    modes = {}
    for A, al_code, params in supported_codes():
        K, E, N = params["K"], params["E"], params["N"]
        payload = [generator.randint(0, 1) for _ in range(A)]
        rnti = generator.randrange(1 << 16)
        coded = gm.rate_match(gm.polar_encode(payload, A, rnti, K, E, N), K, E, N)
        channel = gm.rate_recover([20 * (1 - 2 * bit) for bit in coded], K, E, N)
        result = gm.decode_candidate(channel, A, al_code, rnti)
        assert result["passed"] and result["payload"] == payload, (A, al_code)
        modes[params["mode"]] = modes.get(params["mode"], 0) + 1
    assert modes == {"repetition": 136, "puncturing": 213, "shortening": 119}


def test_polar_transform():
    assert gm.polar_transform([1, 0]) == [1, 0]
    assert gm.polar_transform([0, 1]) == [1, 1]
    assert gm.polar_transform([0, 0, 0, 1]) == [1, 1, 1, 1]
    assert gm.polar_transform([0, 0, 1, 0]) == [1, 0, 1, 0]
    generator = random.Random(2)
    u = [generator.randint(0, 1) for _ in range(64)]
    assert gm.polar_transform(gm.polar_transform(u)) == u


# DEMAPPER

def test_rate_recovery_positions():
    ones = [1] * 108
    params = gm.code_params(30, 0)
    channel = gm.rate_recover(ones, params["K"], 108, 128)
    J = gm.subblock_interleaver(128)
    assert all(channel[J[n]] == 127 for n in range(108, 128))
    assert all(channel[J[n]] == 1 for n in range(108))

    params = gm.code_params(20, 0)
    channel = gm.rate_recover(ones, params["K"], 108, 128)
    assert all(channel[J[n]] == 0 for n in range(20))
    assert all(channel[J[n]] == 1 for n in range(20, 128))

    J = gm.subblock_interleaver(256)
    channel = gm.rate_recover([1] * 864, 32, 864, 256)
    assert all(channel[J[n]] == (4 if n < 96 else 3) for n in range(256))
    channel = gm.rate_recover([100] * 432 + [-60] * 432, 32, 864, 256)
    assert channel[J[0]] == 7 and channel[J[100]] == 67 and channel[J[200]] == -20
    assert gm.rate_recover([127] * 864, 32, 864, 256) == [127] * 256
    assert gm.rate_recover([-127] * 864, 32, 864, 256) == [-127] * 256


def test_llr_words():
    channel = [gm.sat8(k - 64) for k in range(128)]
    words = gm.llr_words(channel)
    assert len(words) == 4
    assert words[0] & 0xFF == (channel[0] & 0xFF)
    assert (words[1] >> 8) & 0xFF == (channel[17] & 0xFF)
    assert (words[2] >> 128) & 0xFF == (channel[64 + 32] & 0xFF)
    assert (words[3] >> 248) & 0xFF == (channel[127] & 0xFF)


def test_equalizer_signs():
    llrs = gm.equalize_llrs([(100, -100), (-50, 50)], [0, 0], [(1000, 0)], 10)
    assert llrs[0] > 0 and llrs[1] < 0 and llrs[2] < 0 and llrs[3] > 0
    rotated = gm.equalize_llrs([(0, 100)], [0], [(0, 1000)], 10)
    assert rotated[0] > 0 and rotated[1] == 0


# ROUND TRIPS

ROUND_TRIP_CODES = [
    (20, 0, "puncturing", 128), (1, 0, "puncturing", 128), (30, 0, "shortening", 128),
    (84, 0, "shortening", 128), (60, 1, "puncturing", 256), (100, 1, "shortening", 256),
    (5, 2, "repetition", 256), (100, 2, "puncturing", 512), (8, 3, "repetition", 256),
    (128, 3, "repetition", 512),
]


def test_round_trips_at_high_snr():
    for index, (A, al_code, mode, N) in enumerate(ROUND_TRIP_CODES):
        params = gm.code_params(A, al_code)
        assert (params["mode"], params["N"]) == (mode, N)
        payload, result = llr_round_trip(A, al_code, 10 + index)
        assert result["passed"], (A, al_code)
        assert result["payload"] == payload


def standard_codeword(payload, A, rnti, al_code):
    # Repetition is coded by py3gpp alone; puncturing and shortening by the model, whose encoder matches
    # py3gpp's wherever py3gpp's frozen set is the standard's.
    params = gm.code_params(A, al_code)
    K, E, N = params["K"], params["E"], params["N"]
    if E < N:
        return gm.rate_match(gm.polar_encode(payload, A, rnti, K, E, N), K, E, N)
    message = numpy.array(payload + [int(b) for b in nrCRCEncode(numpy.array([1] * 24 + payload), "24C",
                                                                 rnti)[-24:, 0]])
    codeword = nrPolarEncode(message, E, nmax=N.bit_length() - 1, iil=True)
    return [int(b) for b in nrRateMatchPolar(codeword, K, E)]


STANDARD_CODES = [(1, 0, "puncturing"), (23, 0, "puncturing"), (24, 0, "shortening"), (84, 0, "shortening"),
                  (70, 1, "puncturing"), (71, 1, "shortening"), (128, 1, "shortening"), (8, 2, "repetition"),
                  (9, 2, "puncturing"), (128, 2, "puncturing"), (1, 3, "repetition"), (8, 3, "repetition"),
                  (57, 3, "repetition"), (128, 3, "repetition")]


def test_standard_dci_decodes_at_every_aggregation_level():
    generator = random.Random(24)
    scramble = gm.scramble_c_init(0x4A3B, 0x0123)
    modes = set()
    for index, (A, al_code, mode) in enumerate(STANDARD_CODES):
        params = gm.code_params(A, al_code)
        assert params["mode"] == mode
        modes.add((al_code, mode))
        payload = [generator.randint(0, 1) for _ in range(A)]
        rnti = generator.randrange(1 << 16)
        coded = standard_codeword(payload, A, rnti, al_code)
        sent = [bit ^ c for bit, c in zip(coded, gm.gold_sequence(scramble, len(coded)))]
        llrs = gm.descramble(noisy_llrs(sent, 40, 12.0, 900 + index), scramble)
        channel = gm.rate_recover(llrs, params["K"], params["E"], params["N"])
        result = gm.decode_candidate(channel, A, al_code, rnti)
        assert result["passed"] and result["payload"] == payload, (A, al_code)
        assert not gm.decode_candidate(channel, A, al_code, rnti ^ 0x8421)["passed"], (A, al_code)
    assert modes == {(0, "puncturing"), (0, "shortening"), (1, "puncturing"), (1, "shortening"),
                     (2, "repetition"), (2, "puncturing"), (3, "repetition")}


def test_walker_keeps_ahead():
    bound = []
    for _, _, params in supported_codes():
        K, E, N = params["K"], params["E"], params["N"]
        bound.append(decoder_schedule.walker_bound(K, E, N))
        assert decoder_schedule.walker_schedule(K, E, N) >= 0
    assert min(bound) == 2
    assert min(decoder_schedule.walker_bound(p["K"], p["E"], p["N"], 8) for _, _, p in supported_codes()) < 0


def test_walker_payload():
    last = 0
    generator = random.Random(25)
    for K in range(25, 153):
        order = gm.interleaver(K)
        last = max(last, max(k for k, index in enumerate(order) if index < K - 24))
        word = [generator.randint(0, 1) for _ in range(K)]
        assert gm.walker_payload(word, K - 24) == gm.deinterleave(word)[:K - 24]
    assert last == 134 < gm.TRACEBACK_BITS


def near_miss_counts(scale, trials, seed):
    generator = random.Random(seed)
    params = gm.code_params(20, 2)
    K, E, N = params["K"], params["E"], params["N"]
    neighbours = own = 0
    for _ in range(trials):
        rnti = generator.randrange(1 << 16)
        payload = [generator.randint(0, 1) for _ in range(20)]
        coded = gm.rate_match(gm.polar_encode(payload, 20, rnti, K, E, N), K, E, N)
        llrs = [gm.sat8(round(scale * (1 - 2 * bit + generator.gauss(0.0, 1.1)))) for bit in coded]
        channel = gm.rate_recover(llrs, K, E, N)
        result = gm.decode_candidate(channel, 20, 2, rnti ^ generator.randint(1, 7))
        neighbours += result["passed"] and result["payload"] == payload
        own += gm.decode_candidate(channel, 20, 2, rnti)["passed"]
    return neighbours, own


def test_rnti_differing_in_bits_2_to_0_passes():
    # The last three decoded bits are parity bits 21 to 23, masked by RNTI bits 2 to 0. At full-scale LLRs the
    # eight paths end holding all eight values of them.
    params = gm.code_params(20, 2)
    K, E, N = params["K"], params["E"], params["N"]
    assert (K, E, N) == (44, 432, 512)
    payload = [random.Random(27).randint(0, 1) for _ in range(20)]
    coded = gm.rate_match(gm.polar_encode(payload, 20, 0x4A31, K, E, N), K, E, N)
    channel = gm.rate_recover([31 * (1 - 2 * bit) for bit in coded], K, E, N)
    for rnti in range(0x4A30, 0x4A38):
        result = gm.decode_candidate(channel, 20, 2, rnti)
        assert result["passed"] and result["payload"] == payload, hex(rnti)
    assert not gm.decode_candidate(channel, 20, 2, 0x4A39)["passed"]
    # Neighbour passes with the right payload and own-RNTI passes of 200 noisy codewords (sigma 1.1)
    assert near_miss_counts(8, 200, 28) == (194, 200)
    assert near_miss_counts(16, 200, 28) == (137, 194)


def test_round_trip_wrong_rnti():
    for A, al_code in ((20, 2), (128, 3)):
        _, result = llr_round_trip(A, al_code, 40, rnti=0x1234, decode_rnti=0x4321)
        assert not result["passed"]


def test_list_decoder_by_hand():
    # N = 4 with leaf 0 frozen, worked through f, g, the frozen penalty and the list order by hand.
    result = gm.scl_decode([4, -2, 3, 1], 3, 1, 4, [True, False, False, False], 0)
    assert result["metrics"] == [1, 2, 3, 4, 6, 7, 8, 9]
    assert result["paths"] == [[0, 1, 1], [0, 0, 0], [1, 1, 0], [1, 0, 0], [1, 0, 1], [1, 1, 1], [0, 0, 1],
                               [0, 1, 0]]
    assert not result["passed"]


def test_list_order_on_ties():
    result = gm.scl_decode([0, 0, 0, 0], 3, 1, 4, [True, False, False, False], 0)
    assert result["metrics"] == [0] * 8
    assert result["paths"] == [[(v >> 2) & 1, (v >> 1) & 1, v & 1] for v in range(8)]


def test_path_selection():
    assert gm.select_path([5, 7, 7, 9], [False, True, True, True]) == 1
    assert gm.select_path([5, 9, 7, 7], [False, True, True, True]) == 2
    assert gm.select_path([5, 6], [False, False]) is None


def test_path_metric_saturates():
    generator = random.Random(12)
    channel = [generator.choice((-31, 31)) for _ in range(512)]
    information = set(p for p in gm.reliability_order()[:16])
    result = gm.scl_decode(channel, 16, 1, 512, [p not in information for p in range(512)], 0)
    assert result["metrics"] == [4095] * 8


def test_list_finds_path_behind_best_metric():
    import gen_cases
    _, noisy = gen_cases.worst_occasions()
    beats, sent = gen_cases.stimulus(noisy)
    result = gm.model_occasion(noisy.config, beats)
    decoded = result["decoded"][-1]
    assert decoded["passed"] and not decoded["crc_ok"][0]
    assert decoded["metrics"][decoded["slot"]] > min(decoded["metrics"])
    assert result["payload"] == gm.bits_to_int(sent[0])


def test_case_seeds_come_from_their_searches():
    import gen_cases
    list_seed, marginal, weak = gen_cases.searched_seeds()
    assert list_seed == gen_cases.LIST_SEED
    for (size, al_code, sigma, wanted), seeds in marginal.items():
        chosen = [seed for row_size, row_al_code, row_sigma, seed, row_wanted in gen_cases.MARGINAL
                  if (row_size, row_al_code, row_sigma, row_wanted) == (size, al_code, sigma, wanted)]
        assert sorted(chosen) == seeds
    for first_cce, seeds in weak.items():
        assert sorted(seed for cce, seed in gen_cases.WEAK if cce == first_cce) == seeds


def occasion_with(config, channels, sends, seed):
    noise = gm.Noise(seed)
    scramble = gm.scramble_c_init(config.scramble_rnti, config.scramble_id)
    placements = []
    payloads = []
    for subband, first_cce, al_code in sends:
        payload = noise.bits(config.dci_size)
        placements.append((subband, first_cce, gm.dci_encode(payload, config.dci_size, config.dci_rnti,
                                                             al_code, scramble)))
        payloads.append(payload)
    return gm.build_symbol(config, channels, placements, noise), payloads


def test_whole_block_round_trip():
    config = Config(first_rb=[0, 56, 111, 169], dci_rnti=0xBEEF, scramble_rnti=0xBEEF, scramble_id=3,
                    slot=9, dmrs_id=500, dci_size=60,
                    candidates=[Candidate(3, 4, 2), Candidate(2, 6, 1)])
    channels = [SubbandChannel(phase_degrees=37.0 * s, sigma=400.0) for s in range(4)]
    beats, payloads = occasion_with(config, channels, [(2, 6, 1)], 3)
    result = gm.model_occasion(config, beats)
    assert result["outcome"] == 0xF and not result["framing_error"]
    assert result["dci_valid"] and result["candidate"] == 1
    assert result["payload"] == gm.bits_to_int(payloads[0])
    assert len(result["decoded"]) == 2 and not result["decoded"][0]["passed"]


def test_back_to_back_occasions():
    channels = [SubbandChannel(sigma=300.0) for _ in range(4)]
    candidates = [Candidate(0, 0, 1), Candidate(1, 0, 2)]
    scramble = gm.scramble_c_init(0, 0)
    results = []
    for size, payload in ((128, [1] * 128), (20, gm.Noise(9).bits(20))):
        config = Config(dci_size=size, dci_rnti=0x51A, candidates=candidates)
        coded = gm.dci_encode(payload, size, 0x51A, 2, scramble)
        beats = gm.build_symbol(config, channels, [(1, 0, coded)], gm.Noise(10 + size))
        result = gm.model_occasion(config, beats)
        assert [decoded["passed"] for decoded in result["decoded"]] == [False, True]
        assert result["candidate"] == 1 and result["payload"] == gm.bits_to_int(payload)
        results.append(result)
    assert results[0]["payload_words"] == [0xFFFFFFFF] * 4
    assert results[1]["payload"] >> 20 == 0 and results[1]["payload_words"][1:] == [0, 0, 0]


def test_skipped_candidates():
    config = Config(bundles=5, dci_size=100, candidates=[Candidate(0, 4, 1), Candidate(0, 0, 0),
                                                         Candidate(0, 0, 1, enable=False)])
    assert gm.candidate_skipped(config.candidates[0], 5, 100)
    assert gm.candidate_skipped(config.candidates[1], 5, 100)
    assert not gm.candidate_skipped(Candidate(0, 3, 1), 5, 100)
    channels = [SubbandChannel(sigma=300.0) for _ in range(4)]
    beats, _ = occasion_with(config, channels, [], 4)
    result = gm.model_occasion(config, beats)
    assert result["decoded"] == [] and not result["dci_valid"]


def test_payload_size_out_of_range_skips_every_candidate():
    config = Config(dci_size=20, dci_rnti=0x2C5, candidates=[Candidate(1, 0, 1), Candidate(1, 2, 3)])
    channels = [SubbandChannel(sigma=300.0) for _ in range(4)]
    beats, payloads = occasion_with(config, channels, [(1, 0, 1)], 6)
    sent = gm.model_occasion(config, beats)
    assert sent["dci_valid"] and sent["payload"] == gm.bits_to_int(payloads[0])
    for size in (0, 129, 255):
        assert all(gm.candidate_skipped(candidate, 8, size) for candidate in config.candidates)
        result = gm.model_occasion(config.copy(dci_size=size), beats)
        assert result["decoded"] == [] and not result["dci_valid"], size
        assert result["payload"] == 0 and result["available"] == [int(b) for b in format(sent["outcome"], "04b")[::-1]]
    for size in (1, 128):
        assert not gm.candidate_skipped(Candidate(1, 0, 3), 8, size)


# RB MASK

def test_guard_bands():
    start = [0, 56, 111, 166]
    end = [50, 106, 161, 216]
    for pattern in range(16):
        available = [(pattern >> s) & 1 for s in range(4)]
        mask = gm.rb_mask(available, start, end)
        for r in range(217):
            inside = any(available[s] and start[s] <= r <= end[s] for s in range(4))
            guard = any(available[s] and available[s + 1] and end[s] < r < start[s + 1] for s in range(3))
            assert ((mask >> r) & 1) == int(inside or guard)
    assert gm.rb_mask([1, 1, 0, 0], start, end) == (1 << 107) - 1
    assert gm.rb_mask([1, 0, 1, 0], start, end) == ((1 << 51) - 1) | (((1 << 51) - 1) << 111)
    assert gm.rb_mask([0, 0, 0, 1], [0, 60, 120, 180], [45, 110, 170, 255]) == ((1 << 37) - 1) << 180
    assert gm.rb_mask([1, 1, 1, 1], [10, 40, 70, 100], [39, 69, 99, 129]) == ((1 << 120) - 1) << 10


def test_mask_from_payload_field():
    config = Config(dci_size=20, avail_pos=18, candidates=[Candidate(0, 0, 1)], dci_rnti=7)
    channels = [SubbandChannel(sigma=300.0) for _ in range(4)]
    noise = gm.Noise(8)
    payload = noise.bits(20)
    payload[18] = 1
    payload[19] = 1
    coded = gm.dci_encode(payload, 20, 7, 1, gm.scramble_c_init(0, 0))
    beats = gm.build_symbol(config, channels, [(0, 0, coded)], noise)
    result = gm.model_occasion(config, beats)
    assert result["dci_valid"]
    assert result["available"] == [1, 1, 0, 0]
    assert gm.payload_bit(1 << 127, 127) == 1 and gm.payload_bit(-1, 128) == 0


# FRAMING

def test_framing_errors():
    config = Config(bundles=2, candidates=[Candidate(0, 0, 1)])
    channels = [SubbandChannel(sigma=300.0) for _ in range(4)]
    beats, _ = occasion_with(config, channels, [(0, 0, 1)], 9)
    clean = gm.model_occasion(config, beats)
    assert clean["dci_valid"] and not clean["framing_error"]

    early = [list(beat) for beat in beats[:60]]
    early[-1][1] = 1
    result = gm.model_occasion(config, early)
    assert result["framing_error"] and not result["dci_valid"] and result["decoded"] == []
    pilots = clean["lanes"][0]["pilots"][:15]
    assert result["lanes"][0]["metric"] == gm.lane_metric(pilots)[0]
    assert result["mask"] == gm.rb_mask([lane["outcome"] for lane in result["lanes"]], config.set_start,
                                        config.set_end)

    for edit in ((0, 0, 0), (10, 0, 1), (len(beats) - 1, 1, 0)):
        changed = [list(beat) for beat in beats]
        changed[edit[0]][edit[1]] = edit[2]
        result = gm.model_occasion(config, changed)
        assert result["framing_error"] and result["decoded"] == []
        assert result["outcome"] == clean["outcome"]


def test_result_word():
    config = Config(bundles=1, candidates=[Candidate(2, 0, 0, enable=False), Candidate(2, 0, 0)])
    channels = [SubbandChannel(sigma=300.0), SubbandChannel(sigma=300.0),
                SubbandChannel(sigma=300.0), SubbandChannel(transmit=False, sigma=300.0)]
    beats, _ = occasion_with(config, channels, [(2, 0, 0)], 11)
    result = gm.model_occasion(config, beats)
    assert result["saturation"] == 0x0
    assert result["result"] == 0x07 | 0x30 | (1 << 6)
    channels[0] = SubbandChannel(level=400000.0)
    beats, _ = occasion_with(config, channels, [(2, 0, 0)], 11)
    result = gm.model_occasion(config, beats)
    assert result["saturation"] == 0x1
    assert result["result"] == 0x07 | 0x30 | (1 << 6) | 0x100


# RUNNER

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
