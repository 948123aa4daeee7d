import math
import random

from py3gpp.helper import frozen_pos_table, polar_precode_interleave

# ARITHMETIC

def rhu(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, low, high):
    return min(max(x, low), high)


def sat10(x):
    return sat(x, -512, 511)


def sat8(x):
    return sat(x, -127, 127)


def sat6(x):
    return sat(x, -31, 31)


def scale_re(x, shift):
    return sat10(rhu(x, shift))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# GOLD SEQUENCE

def gold_sequence(c_init, length, offset=0):
    total = 1600 + offset + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    start = 1600 + offset
    return [x1[n] ^ x2[n] for n in range(start, start + length)]


def dmrs_c_init(slot, symbol, dmrs_id):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * dmrs_id + 1) + 2 * dmrs_id) % (1 << 31)


def scramble_c_init(scramble_rnti, scramble_id):
    return (scramble_rnti * (1 << 16) + scramble_id) % (1 << 31)


# CONFIGURATION

DEFAULT_REGISTERS = {
    0x010: 0x18800A06,
    0x014: 0x00000000,
    0x018: 0x00000000,
    0x01C: 0x00140000,
    0x020: 0x00000000,
    0x024: 0x00000000,
    0x028: 0xA66F3800,
    0x02C: 0xD8A16A32,
    0x030: 0x00000000,
}

CONFIG_ADDRESSES = [0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030]

DATA_SUBCARRIERS = (0, 2, 3, 4, 6, 7, 8, 10, 11)
PILOT_SUBCARRIERS = (1, 5, 9)


class Candidate:
    def __init__(self, subband=0, first_cce=0, al_code=0, enable=True):
        self.enable = enable
        self.subband = subband
        self.first_cce = first_cce
        self.al_code = al_code

    @property
    def aggregation(self):
        return 1 << self.al_code

    def field(self):
        return (int(self.enable) | (self.subband << 1) | (self.first_cce << 3)
                | (self.al_code << 6))

    @classmethod
    def from_field(cls, value):
        return cls(subband=(value >> 1) & 3, first_cce=(value >> 3) & 7,
                   al_code=(value >> 6) & 3, enable=bool(value & 1))


class Config:
    def __init__(self, **fields):
        self.re_shift = 6
        self.llr_shift = 10
        self.alpha = 128
        self.bundles = 8
        self.symbol = 1
        self.dmrs_id = 0
        self.scramble_id = 0
        self.scramble_rnti = 0
        self.dci_rnti = 0
        self.dci_size = 20
        self.avail_pos = 0
        self.candidates = [Candidate(enable=False) for _ in range(4)]
        self.first_rb = [0, 0, 0, 0]
        self.set_start = [0x00, 0x38, 0x6F, 0xA6]
        self.set_end = [0x32, 0x6A, 0xA1, 0xD8]
        self.slot = 0
        for name, value in fields.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)
        while len(self.candidates) < 4:
            self.candidates.append(Candidate(enable=False))

    def copy(self, **fields):
        other = Config.from_registers(self.registers())
        for name, value in fields.items():
            if not hasattr(other, name):
                raise AttributeError(name)
            setattr(other, name, value)
        while len(other.candidates) < 4:
            other.candidates.append(Candidate(enable=False))
        return other

    @property
    def n_rb(self):
        return 6 * self.bundles

    def registers(self):
        return {
            0x010: (self.re_shift | (self.llr_shift << 8) | (self.alpha << 16)
                    | (self.bundles << 24) | (self.symbol << 28)),
            0x014: self.dmrs_id,
            0x018: self.scramble_id | (self.scramble_rnti << 16),
            0x01C: self.dci_rnti | (self.dci_size << 16) | (self.avail_pos << 24),
            0x020: sum(c.field() << (8 * i) for i, c in enumerate(self.candidates)),
            0x024: pack_bytes(self.first_rb),
            0x028: pack_bytes(self.set_start),
            0x02C: pack_bytes(self.set_end),
            0x030: self.slot,
        }

    @classmethod
    def from_registers(cls, words):
        regs = dict(DEFAULT_REGISTERS)
        regs.update(words)
        front = regs[0x010]
        return cls(
            re_shift=front & 7,
            llr_shift=(front >> 8) & 0x1F,
            alpha=(front >> 16) & 0xFF,
            bundles=(front >> 24) & 0xF,
            symbol=(front >> 28) & 0xF,
            dmrs_id=regs[0x014] & 0xFFFF,
            scramble_id=regs[0x018] & 0xFFFF,
            scramble_rnti=(regs[0x018] >> 16) & 0xFFFF,
            dci_rnti=regs[0x01C] & 0xFFFF,
            dci_size=(regs[0x01C] >> 16) & 0xFF,
            avail_pos=(regs[0x01C] >> 24) & 0x7F,
            candidates=[Candidate.from_field((regs[0x020] >> (8 * i)) & 0xFF) for i in range(4)],
            first_rb=unpack_bytes(regs[0x024]),
            set_start=unpack_bytes(regs[0x028]),
            set_end=unpack_bytes(regs[0x02C]),
            slot=regs[0x030] & 0x1F,
        )


def pack_bytes(values):
    return sum((v & 0xFF) << (8 * i) for i, v in enumerate(values))


def unpack_bytes(word):
    return [(word >> (8 * i)) & 0xFF for i in range(4)]


# RE BEATS

def pack_beat(samples):
    data = 0
    for s, (i_value, q_value) in enumerate(samples):
        data |= ((i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)) << (32 * s)
    return data


def unpack_beat(data):
    samples = []
    for s in range(4):
        word = (data >> (32 * s)) & 0xFFFFFFFF
        samples.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return samples


def beat_position(beat):
    return beat // 12, beat % 12


# RE_INGRESS

def receive_symbol(beats, n_rb):
    length = 12 * n_rb
    framing_error = False
    received = []
    for index, (first, last, data) in enumerate(beats):
        if bool(first) != (index == 0):
            framing_error = True
        received.append(data)
        if last:
            if index != length - 1:
                framing_error = True
            break
        if index == length - 1:
            framing_error = True
            break
    else:
        framing_error = True
    return received, framing_error


def ingress(received, re_shift):
    subbands = [[] for _ in range(4)]
    for data in received:
        for s, (i_value, q_value) in enumerate(unpack_beat(data)):
            subbands[s].append((scale_re(i_value, re_shift), scale_re(q_value, re_shift)))
    return subbands


# DMRS_LANE

METRIC_MIN = -(1 << 23)
METRIC_MAX = (1 << 23) - 1
ENERGY_MAX = (1 << 24) - 1


def dmrs_signs(c_init, first_rb, n_rb):
    bits = gold_sequence(c_init, 6 * n_rb, offset=6 * first_rb)
    return [(1 - 2 * bits[2 * k], 1 - 2 * bits[2 * k + 1]) for k in range(3 * n_rb)]


def despread(i_value, q_value, a, b):
    return a * i_value + b * q_value, a * q_value - b * i_value


def lane_metric(pilots):
    metric = 0
    energy = 0
    saturated = False
    previous = None
    for p_i, p_q in pilots:
        metric_term = 0 if previous is None else previous[0] * p_i + previous[1] * p_q
        energy_term = p_i * p_i + p_q * p_q
        next_metric = metric + metric_term
        next_energy = energy + energy_term
        if not (METRIC_MIN <= next_metric <= METRIC_MAX and next_energy <= ENERGY_MAX):
            saturated = True
            break
        metric = next_metric
        energy = next_energy
        previous = (p_i, p_q)
    return metric, energy, saturated


def threshold_test(metric, energy, alpha):
    return int(256 * metric > alpha * energy)


def bundle_sums(pilots, bundles):
    sums = []
    for j in range(bundles):
        group = pilots[18 * j:18 * j + 18]
        sums.append((sum(p[0] for p in group), sum(p[1] for p in group)))
    return sums


def lane_pilots(scaled, c_init, first_rb, n_rb):
    signs = dmrs_signs(c_init, first_rb, n_rb)
    pilots = []
    for index, (i_value, q_value) in enumerate(scaled):
        rb, subcarrier = beat_position(index)
        if subcarrier in PILOT_SUBCARRIERS:
            a, b = signs[3 * rb + PILOT_SUBCARRIERS.index(subcarrier)]
            pilots.append(despread(i_value, q_value, a, b))
    return pilots


def dmrs_lane(scaled, c_init, first_rb, n_rb, alpha):
    pilots = lane_pilots(scaled, c_init, first_rb, n_rb)
    metric, energy, saturated = lane_metric(pilots)
    return {
        "pilots": pilots,
        "metric": metric,
        "energy": energy,
        "saturated": saturated,
        "outcome": threshold_test(metric, energy, alpha),
        "bundle_sums": bundle_sums(pilots, n_rb // 6),
    }


# POLAR CODE PARAMETERS

SUBBLOCK_PATTERN = (0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19, 12, 20, 13, 21,
                    14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31)


def ceil_log2(x):
    return (x - 1).bit_length()


def code_params(A, al_code):
    K = A + 24
    E = 108 << al_code
    e_log = ceil_log2(E)
    if 8 * E <= 9 * (1 << (e_log - 1)) and 16 * K < 9 * E:
        n1 = e_log - 1
    else:
        n1 = e_log
    n2 = ceil_log2(8 * K)
    n = max(min(n1, n2, 9), 5)
    N = 1 << n
    if E >= N:
        mode = "repetition"
    elif 16 * K <= 7 * E:
        mode = "puncturing"
    else:
        mode = "shortening"
    return {"A": A, "K": K, "E": E, "N": N, "n": n, "mode": mode, "fits": K <= E}


def subblock_interleaver(N):
    block = N // 32
    return [SUBBLOCK_PATTERN[(32 * n) // N] * block + n % block for n in range(N)]


# TS 38.212 Table 5.3.1.2-1 (least reliable first) and Table 5.3.1.1-1.
POLAR_SEQUENCE = tuple(int(q) for q in frozen_pos_table)
INTERLEAVER_PATTERN = tuple(int(p) for p in polar_precode_interleave(164))
INTERLEAVER_SIZE = 164


def reliability_order(size=512):
    return [q for q in reversed(POLAR_SEQUENCE) if q < size]


def pre_frozen_set(K, E, N):
    J = subblock_interleaver(N)
    if E >= N:
        return set()
    if 16 * K <= 7 * E:
        if 4 * E >= 3 * N:
            T = -((2 * E - 3 * N) // 4)
        else:
            T = -((4 * E - 9 * N) // 16)
        return {J[n] for n in range(N - E)} | set(range(T))
    return {J[n] for n in range(E, N)}


def information_set(K, E, N):
    excluded = pre_frozen_set(K, E, N)
    chosen = []
    for position in reliability_order():
        if position < N and position not in excluded:
            chosen.append(position)
            if len(chosen) == K:
                break
    if len(chosen) < K:
        raise ValueError("too few positions for K")
    return sorted(chosen)


def frozen_set(K, E, N):
    info = set(information_set(K, E, N))
    return [p not in info for p in range(N)]


# CRC

CRC24C_POLY = 0xB2B117


def crc24c(bits):
    register = 0
    for bit in bits:
        feedback = bit ^ (register >> 23)
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= CRC24C_POLY
    return [(register >> (23 - i)) & 1 for i in range(24)]


def dci_crc(payload_bits, rnti):
    parity = crc24c([1] * 24 + list(payload_bits))
    for i in range(16):
        parity[8 + i] ^= (rnti >> (15 - i)) & 1
    return parity


def crc_check(info_bits, A, rnti):
    return dci_crc(info_bits[:A], rnti) == list(info_bits[A:A + 24])


# CRC INTERLEAVER

def interleaver(K):
    offset = INTERLEAVER_SIZE - K
    return [p - offset for p in INTERLEAVER_PATTERN if p >= offset]


def interleave(bits):
    return [bits[index] for index in interleaver(len(bits))]


def deinterleave(bits):
    natural = [0] * len(bits)
    for bit, index in zip(bits, interleaver(len(bits))):
        natural[index] = bit
    return natural


# SYNDROME

def times_power(register, degree):
    for _ in range(degree):
        register <<= 1
        if register >> 24:
            register ^= (1 << 24) | CRC24C_POLY
    return register


# K is at most 152, so no kept entry has a degree above 151 and the column ROM stops there.
COLUMN_ROM_SIZE = 152
CRC_COLUMNS = tuple(times_power(1, degree) for degree in range(COLUMN_ROM_SIZE))
TRACEBACK_BITS = 140


def column(degree):
    return CRC_COLUMNS[degree] if degree < COLUMN_ROM_SIZE else 0


def crc_table():
    return [(INTERLEAVER_SIZE - 1 - p, column(INTERLEAVER_SIZE - 1 - p)) for p in INTERLEAVER_PATTERN]


def leaf_columns(K):
    return [column for degree, column in crc_table() if degree < K]


def syndrome_start(A, rnti):
    ones = int("".join(map(str, crc24c([1] * 24))), 2)
    return times_power(ones, A) ^ (rnti & 0xFFFF)


def syndrome(decoded_bits, A, rnti):
    value = syndrome_start(A, rnti)
    for bit, column in zip(decoded_bits, leaf_columns(len(decoded_bits))):
        if bit:
            value ^= column
    return value


def walker_payload(decoded_bits, A):
    # The traceback word keeps bits 0 to 139 only; the walker's second pass takes the payload from it.
    K = len(decoded_bits)
    word = sum(bit << k for k, bit in enumerate(decoded_bits[:TRACEBACK_BITS]))

    # payload register cleared before the pass
    payload = [0] * A
    for degree, _ in crc_table():
        if degree < K:
            if degree >= 24:
                payload[K - 1 - degree] = word & 1
            word >>= 1
    return payload


# POLAR ENCODER

def polar_transform(u):
    d = list(u)
    N = len(d)
    half = 1
    while half < N:
        for start in range(0, N, 2 * half):
            for i in range(start, start + half):
                d[i] ^= d[i + half]
        half *= 2
    return d


def polar_encode(payload_bits, A, rnti, K, E, N):
    info = information_set(K, E, N)
    message = interleave(list(payload_bits) + dci_crc(payload_bits, rnti))
    u = [0] * N
    for position, bit in zip(info, message):
        u[position] = bit
    return polar_transform(u)


def rate_match(d, K, E, N):
    J = subblock_interleaver(N)
    y = [d[J[n]] for n in range(N)]
    if E >= N:
        return [y[k % N] for k in range(E)]
    if 16 * K <= 7 * E:
        return [y[k + N - E] for k in range(E)]
    return [y[k] for k in range(E)]


def dci_encode(payload_bits, A, rnti, al_code, scramble_cinit):
    params = code_params(A, al_code)
    K, E, N = params["K"], params["E"], params["N"]
    d = polar_encode(payload_bits, A, rnti, K, E, N)
    e = rate_match(d, K, E, N)
    c = gold_sequence(scramble_cinit, E)
    return [bit ^ s for bit, s in zip(e, c)]


def qpsk_symbol(b0, b1):
    return complex(1 - 2 * b0, 1 - 2 * b1) / math.sqrt(2)


# DEMAPPER

def candidate_skipped(candidate, bundles, A):
    if not 1 <= A <= 128:
        return True
    params = code_params(A, candidate.al_code)
    return candidate.first_cce + candidate.aggregation > bundles or not params["fits"]


def candidate_data_res(scaled, first_cce, aggregation):
    res = []
    bundles = []
    for j in range(first_cce, first_cce + aggregation):
        for rb in range(6 * j, 6 * j + 6):
            for subcarrier in DATA_SUBCARRIERS:
                res.append(scaled[12 * rb + subcarrier])
                bundles.append(j)
    return res, bundles


def equalize_llrs(res, bundles, sums, llr_shift):
    llrs = []
    for (y_i, y_q), j in zip(res, bundles):
        h_i, h_q = sums[j]
        z_i = y_i * h_i + y_q * h_q
        z_q = y_q * h_i - y_i * h_q
        llrs.append(sat8(rhu(z_i, llr_shift)))
        llrs.append(sat8(rhu(z_q, llr_shift)))
    return llrs


def descramble(llrs, scramble_cinit):
    c = gold_sequence(scramble_cinit, len(llrs))
    return [-x if s else x for x, s in zip(llrs, c)]


def rate_recover(llrs, K, E, N):
    J = subblock_interleaver(N)
    sums = [0] * N
    if E >= N:
        # Repetitions are added in order of k, saturating after each addition.
        for k in range(E):
            sums[J[k % N]] = sat8(sums[J[k % N]] + llrs[k])
        return sums
    if 16 * K <= 7 * E:
        for k in range(E):
            sums[J[k + N - E]] += llrs[k]
        return [sat8(v) for v in sums]
    for k in range(E):
        sums[J[k]] += llrs[k]
    channel = [sat8(v) for v in sums]
    for n in range(E, N):
        channel[J[n]] = 127
    return channel


def demap_candidate(scaled, sums, candidate, A, llr_shift, scramble_cinit):
    params = code_params(A, candidate.al_code)
    res, bundles = candidate_data_res(scaled, candidate.first_cce, candidate.aggregation)
    llrs = equalize_llrs(res, bundles, sums, llr_shift)
    llrs = descramble(llrs, scramble_cinit)
    return rate_recover(llrs, params["K"], params["E"], params["N"])


def llr_words(channel):
    N = len(channel)
    words = []
    for w in range(N // 32):
        word = 0
        for j in range(16):
            word |= (channel[16 * w + j] & 0xFF) << (8 * j)
            word |= (channel[N // 2 + 16 * w + j] & 0xFF) << (128 + 8 * j)
        words.append(word)
    return words


# POLAR_DECODER

METRIC_LIMIT = 4095
LIST_SIZE = 8


def f_op(a, b):
    sign = -1 if (a < 0) != (b < 0) else 1
    return sign * min(abs(a), abs(b))


def g_op(a, b, u):
    return sat6(b + (1 - 2 * u) * a)


def frozen_nodes(frozen):
    N = len(frozen)
    levels = {}
    size = 1
    flags = list(frozen)
    while size <= N:
        levels[size] = flags
        flags = [flags[2 * i] and flags[2 * i + 1] for i in range(len(flags) // 2)]
        size *= 2
    return levels


def schedule_counts(frozen):
    N = len(frozen)
    levels = frozen_nodes(frozen)
    ops = {}
    counts = {"skipped": 0, "information": 0}

    def visit(size, index):
        if levels[size][index]:
            counts["skipped"] += 1
            return
        if size == 1:
            counts["information"] += 1
            return
        half = size // 2
        ops[half] = ops.get(half, 0) + 2
        visit(half, 2 * index)
        visit(half, 2 * index + 1)

    visit(N, 0)
    counts["ops"] = ops
    counts["operations"] = sum(ops.values())
    counts["steps"] = sum(count * max(1, size // 8) for size, count in ops.items())
    return counts


class _Path:
    __slots__ = ("metric", "alpha", "left", "bits", "result", "syndrome")

    def clone(self):
        other = _Path()
        other.metric = self.metric
        other.alpha = list(self.alpha)
        other.left = list(self.left)
        other.bits = list(self.bits)
        other.result = self.result
        other.syndrome = self.syndrome
        return other


def select_path(metrics, crc_ok):
    chosen = None
    for slot in range(len(metrics)):
        if crc_ok[slot] and (chosen is None or metrics[slot] < metrics[chosen]):
            chosen = slot
    return chosen


def scl_decode(channel_llrs, K, A, N, frozen, rnti):
    levels = frozen_nodes(frozen)
    n = N.bit_length() - 1
    root = _Path()
    root.metric = 0
    root.alpha = [None] * (n + 1)
    root.left = [None] * (n + 1)
    root.alpha[0] = [sat6(x) for x in channel_llrs]
    root.bits = []
    root.result = None
    root.syndrome = syndrome_start(A, rnti)
    paths = [root]
    columns = leaf_columns(K)

    def node(depth, index):
        nonlocal paths
        size = N >> depth
        if levels[size][index]:
            for path in paths:
                penalty = sum(-a for a in path.alpha[depth] if a < 0)
                path.metric = min(path.metric + penalty, METRIC_LIMIT)
                path.result = [0] * size
            return
        if size == 1:
            offers = []
            for slot, path in enumerate(paths):
                llr = path.alpha[depth][0]
                hard = 1 if llr < 0 else 0
                for u in (0, 1):
                    delta = abs(llr) if u != hard else 0
                    offers.append((min(path.metric + delta, METRIC_LIMIT), 2 * slot + u, slot, u))
            offers.sort()
            survivors = []
            for metric, _, slot, u in offers[:min(2 * len(paths), LIST_SIZE)]:
                child = paths[slot].clone()
                child.metric = metric
                if u:
                    child.syndrome ^= columns[len(child.bits)]
                child.bits.append(u)
                child.result = [u]
                survivors.append(child)
            paths = survivors
            return
        half = size // 2
        for path in paths:
            alpha = path.alpha[depth]
            path.alpha[depth + 1] = [f_op(alpha[i], alpha[i + half]) for i in range(half)]
        node(depth + 1, 2 * index)
        for path in paths:
            alpha = path.alpha[depth]
            left = path.result
            path.left[depth] = left
            path.alpha[depth + 1] = [g_op(alpha[i], alpha[i + half], left[i]) for i in range(half)]
        node(depth + 1, 2 * index + 1)
        for path in paths:
            left = path.left[depth]
            right = path.result
            path.result = [l ^ r for l, r in zip(left, right)] + right

    node(0, 0)

    crc_ok = [path.syndrome == 0 for path in paths]
    metrics = [path.metric for path in paths]
    chosen = select_path(metrics, crc_ok)
    return {
        "passed": chosen is not None,
        "slot": chosen,
        "payload": walker_payload(paths[chosen].bits, A) if chosen is not None else None,
        "metrics": metrics,
        "crc_ok": crc_ok,
        "paths": [list(path.bits) for path in paths],
        "codeword": paths[chosen].result if chosen is not None else None,
    }


def decode_candidate(channel, A, al_code, rnti):
    params = code_params(A, al_code)
    K, E, N = params["K"], params["E"], params["N"]
    return scl_decode(channel, K, A, N, frozen_set(K, E, N), rnti)


# RB_MAPPER

RB_COUNT = 217


def rb_mask(available, set_start, set_end):
    mask = 0
    for r in range(RB_COUNT):
        hit = False
        for s in range(4):
            if available[s] and set_start[s] <= r <= set_end[s]:
                hit = True
        for s in range(3):
            if available[s] and available[s + 1] and set_end[s] < r < set_start[s + 1]:
                hit = True
        if hit:
            mask |= 1 << r
    return mask


def payload_bit(payload, index):
    return (payload >> index) & 1 if index < 128 else 0


def bits_to_int(bits):
    return sum(bit << i for i, bit in enumerate(bits))


# WHOLE BLOCK

def model_occasion(config, beats):
    n_rb = config.n_rb
    received, framing_error = receive_symbol(beats, n_rb)
    scaled = ingress(received, config.re_shift)

    c_init = dmrs_c_init(config.slot, config.symbol, config.dmrs_id)
    lanes = [dmrs_lane(scaled[s], c_init, config.first_rb[s], n_rb, config.alpha) for s in range(4)]
    outcome = [lane["outcome"] for lane in lanes]

    scramble = scramble_c_init(config.scramble_rnti, config.scramble_id)
    A = config.dci_size
    channels = {}
    decoded = []
    winner = None
    if not framing_error:
        for index, candidate in enumerate(config.candidates):
            if not candidate.enable or candidate_skipped(candidate, config.bundles, A):
                continue
            channels[index] = demap_candidate(scaled[candidate.subband],
                                              lanes[candidate.subband]["bundle_sums"],
                                              candidate, A, config.llr_shift, scramble)
        for index, llrs in channels.items():
            result = decode_candidate(llrs, A, config.candidates[index].al_code, config.dci_rnti)
            result["candidate"] = index
            result["channel"] = llrs
            decoded.append(result)
            if result["passed"]:
                winner = result
                break

    if winner is not None:
        payload = bits_to_int(winner["payload"])
        available = [payload_bit(payload, config.avail_pos + s) for s in range(4)]
    else:
        payload = 0
        available = outcome
    mask = rb_mask(available, config.set_start, config.set_end)

    outcome_value = sum(bit << s for s, bit in enumerate(outcome))
    saturation = sum(int(lane["saturated"]) << s for s, lane in enumerate(lanes))
    candidate_index = winner["candidate"] if winner is not None else 0
    result_word = (outcome_value | (int(winner is not None) << 4) | (int(winner is not None) << 5)
                   | (candidate_index << 6) | (saturation << 8) | (int(framing_error) << 12))
    return {
        "outcome": outcome_value,
        "lanes": lanes,
        "framing_error": framing_error,
        "channels": channels,
        "decoded": decoded,
        "dci_valid": winner is not None,
        "candidate": candidate_index,
        "payload": payload,
        "available": available,
        "mask": mask,
        "saturation": saturation,
        "result": result_word,
        "metric_words": [lane["metric"] & 0xFFFFFFFF for lane in lanes],
        "energy_words": [lane["energy"] for lane in lanes],
        "payload_words": [(payload >> (32 * w)) & 0xFFFFFFFF for w in range(4)],
    }


# CHANNEL AND STIMULUS

class Noise:
    def __init__(self, seed):
        self.generator = random.Random(seed)
        self.spare = None

    def uniform(self):
        return self.generator.random()

    def bit(self):
        return int(self.generator.random() < 0.5)

    def bits(self, count):
        return [self.bit() for _ in range(count)]

    def gauss(self):
        if self.spare is not None:
            value, self.spare = self.spare, None
            return value
        u1 = 1.0 - self.generator.random()
        u2 = self.generator.random()
        radius = math.sqrt(-2.0 * math.log(u1))
        self.spare = radius * math.sin(2.0 * math.pi * u2)
        return radius * math.cos(2.0 * math.pi * u2)


class SubbandChannel:
    def __init__(self, level=7000.0, phase_degrees=0.0, sigma=0.0, dmrs=True,
                 rb_gains=None, delay=0.0, transmit=True):
        self.level = level
        self.phase_degrees = phase_degrees
        self.sigma = sigma
        self.dmrs = dmrs
        self.rb_gains = rb_gains
        self.delay = delay
        self.transmit = transmit

    def gain(self, rb, subcarrier):
        value = self.level * complex(math.cos(math.radians(self.phase_degrees)),
                                     math.sin(math.radians(self.phase_degrees)))
        if self.rb_gains is not None:
            value *= self.rb_gains[rb]
        if self.delay:
            angle = 2.0 * math.pi * self.delay * (12 * rb + subcarrier)
            value *= complex(math.cos(angle), math.sin(angle))
        return value


def quantize(x):
    return sat(int(math.floor(x + 0.5)), -32768, 32767)


def build_symbol(config, channels, placements, noise):
    n_rb = config.n_rb
    c_init = dmrs_c_init(config.slot, config.symbol, config.dmrs_id)
    grid = [[None] * (12 * n_rb) for _ in range(4)]

    for s in range(4):
        signs = dmrs_signs(c_init, config.first_rb[s], n_rb)
        for rb in range(n_rb):
            for k, subcarrier in enumerate(PILOT_SUBCARRIERS):
                a, b = signs[3 * rb + k]
                if channels[s].dmrs:
                    grid[s][12 * rb + subcarrier] = complex(a, b) / math.sqrt(2)
                else:
                    grid[s][12 * rb + subcarrier] = qpsk_symbol(noise.bit(), noise.bit())

    for subband, first_cce, coded in placements:
        index = 0
        for j in range(first_cce, first_cce + len(coded) // 108):
            for rb in range(6 * j, 6 * j + 6):
                for subcarrier in DATA_SUBCARRIERS:
                    grid[subband][12 * rb + subcarrier] = qpsk_symbol(coded[2 * index], coded[2 * index + 1])
                    index += 1

    for s in range(4):
        for position in range(12 * n_rb):
            if grid[s][position] is None:
                grid[s][position] = qpsk_symbol(noise.bit(), noise.bit())

    beats = []
    for position in range(12 * n_rb):
        rb, subcarrier = beat_position(position)
        samples = []
        for s in range(4):
            channel = channels[s]
            value = 0j
            if channel.transmit:
                value = channel.gain(rb, subcarrier) * grid[s][position]
            value += complex(channel.sigma * noise.gauss(), channel.sigma * noise.gauss())
            samples.append((quantize(value.real), quantize(value.imag)))
        beats.append([int(position == 0), int(position == 12 * n_rb - 1), pack_beat(samples)])
    return beats
