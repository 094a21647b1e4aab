# ----------------------------------------------------------------------
# bonny_jta_model.py
# Bit-exact reference model of Bonny-JTA
# ----------------------------------------------------------------------

import math
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

TONES = 2048
CHAINS = 4
CARRIER_TONE = 1024
PEERS = 16
DELAY_BIAS = 128
BIAS_CYCLES = 200
START_MARGIN = 144
AGE_LIMIT = 1 << 31

# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def satd(value):
    return max(0, min((1 << 31) - 1, value))


def sat12(value):
    return max(-2048, min(2047, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def leading_zeros32(value):
    return 32 - value.bit_length()


def elapsed48(later, earlier):
    return signed(later - earlier, 48)


def is_aged(d):
    return d < 0 or d >= AGE_LIMIT


def check_width(value, bits, what):
    low = -(1 << (bits - 1))
    if not low <= value < -low:
        raise OverflowError(f"{what} = {value} exceeds {bits} bits")
    return value


# ----------------------------------------------------------------------
# Rotator
# ----------------------------------------------------------------------

ROT_COS = [round_half_up(2047 * math.cos(2 * math.pi * i / 1024)) for i in range(256)]
ROT_SIN = [round_half_up(2047 * math.sin(2 * math.pi * i / 1024)) for i in range(256)]


def rotator_pair(theta):
    u = (theta & 0xFFFF) >> 6
    quadrant = u >> 8
    index = u & 0xFF
    c = ROT_COS[index]
    s = ROT_SIN[index]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


def rotate(re, im, theta):
    c, s = rotator_pair(theta)
    return (re * c - im * s + 1024) >> 11, (re * s + im * c + 1024) >> 11


def rotate_saturated(re, im, theta):
    out_re, out_im = rotate(re, im, theta)
    return sat12(out_re), sat12(out_im)


# ----------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------

CORDIC_ANGLES = [round_half_up(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]


def cordic(x, y):
    check_width(x, 36, "cordic X")
    check_width(y, 36, "cordic Y")

    # normalise
    magnitude = max(abs(x), abs(y))
    shift = max(0, magnitude.bit_length() - 22)
    x >>= shift
    y >>= shift

    # pre-rotate
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768

    # iterate
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        check_width(x, 26, "cordic X stage")
        check_width(y, 26, "cordic Y stage")

    return z & 0xFFFF


# ----------------------------------------------------------------------
# Tone ingest
# ----------------------------------------------------------------------


def sign_bits(sign_words):
    return [(sign_words[k >> 5] >> (k & 31)) & 1 for k in range(TONES)]


def negate16(value):
    return 32767 if value == -32768 else -value


def unpack_tone(data):
    chains = []
    for c in range(CHAINS):
        i = signed(data >> (32 * c), 16)
        q = signed(data >> (32 * c + 16), 16)
        chains.append((i, q))
    return chains


def pack_tone(chains):
    data = 0
    for c, (i, q) in enumerate(chains):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * c)
    return data


def ingest_symbol(tone_words, signs):
    symbol = []
    for k, data in enumerate(tone_words):
        chains = unpack_tone(data)
        if signs[k]:
            chains = [(negate16(i), negate16(q)) for i, q in chains]
        symbol.append(chains)
    return symbol


# ----------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------


@dataclass
class Estimate:
    t0: list
    t1: list
    f: list
    p: list
    t0_sum: tuple
    t1_sum: tuple
    f_sum: tuple
    p_sum: tuple
    alpha: int
    z_phase: int
    z_freq: int
    z_timing: int


def conj_product(x, y):
    return x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1]


def chain_total(per_chain):
    total = (sum(v[0] for v in per_chain), sum(v[1] for v in per_chain))
    check_width(total[0], 36, "sum re")
    check_width(total[1], 36, "sum im")
    return total


# Round to the nearest top-ten-bit value. Plain truncation leaves a bias of
# half a step that adds up coherently over a flat channel.
def top_bits(value):
    return min(511, (value + 32) >> 6)


def estimate(symbol0, symbol1, derotate=True):
    a = [[(top_bits(i), top_bits(q)) for i, q in tone] for tone in symbol0]
    b = [[(top_bits(i), top_bits(q)) for i, q in tone] for tone in symbol1]

    # cross-symbol and adjacent-tone sums
    t0 = [[0, 0] for _ in range(CHAINS)]
    t1 = [[0, 0] for _ in range(CHAINS)]
    f = [[0, 0] for _ in range(CHAINS)]
    for k in range(TONES):
        for c in range(CHAINS):
            re, im = conj_product(b[k][c], a[k][c])
            f[c][0] += re
            f[c][1] += im
            if k == 0:
                continue
            re, im = conj_product(a[k][c], a[k - 1][c])
            t0[c][0] += re
            t0[c][1] += im
            re, im = conj_product(b[k][c], b[k - 1][c])
            t1[c][0] += re
            t1[c][1] += im
    t0_sum = chain_total(t0)
    t1_sum = chain_total(t1)
    f_sum = chain_total(f)

    # slope from symbol 0
    alpha = cordic(*t0_sum)

    # de-rotated phase sum
    p = [[0, 0] for _ in range(CHAINS)]
    for k in range(TONES):
        theta = ((CARRIER_TONE - k) * alpha) & 0xFFFF if derotate else 0
        for c in range(CHAINS):
            re, im = rotate(a[k][c][0], a[k][c][1], theta)
            check_width(re, 11, "phase rotator re")
            check_width(im, 11, "phase rotator im")
            p[c][0] += re
            p[c][1] += im
    p_sum = chain_total(p)

    # angles
    timing_sum = (t0_sum[0] + t1_sum[0], t0_sum[1] + t1_sum[1])
    return Estimate(
        t0=[tuple(v) for v in t0],
        t1=[tuple(v) for v in t1],
        f=[tuple(v) for v in f],
        p=[tuple(v) for v in p],
        t0_sum=t0_sum,
        t1_sum=t1_sum,
        f_sum=f_sum,
        p_sum=p_sum,
        alpha=alpha,
        z_phase=cordic(*p_sum),
        z_freq=cordic(*f_sum),
        z_timing=cordic(*timing_sum),
    )


def estimate_sounding(symbol0_words, symbol1_words, sign_words, derotate=True):
    signs = sign_bits(sign_words)
    return estimate(ingest_symbol(symbol0_words, signs), ingest_symbol(symbol1_words, signs), derotate)


# ----------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------


def measurements(z_phase, z_freq, z_timing, freq_scale):
    phase_meas = wrap32(signed(z_phase, 16) << 16)
    freq_meas = (signed(z_freq, 16) * freq_scale) >> 5
    timing_meas = -signed(z_timing, 16) << 13
    return phase_meas, freq_meas, timing_meas


# ----------------------------------------------------------------------
# Peer tracker
# ----------------------------------------------------------------------

PHASE, FREQ, TIMING = 0, 1, 2
COVARIANCE_TERMS = ((PHASE, PHASE), (PHASE, FREQ), (FREQ, FREQ), (TIMING, TIMING), (PHASE, TIMING), (FREQ, TIMING))


@dataclass
class Config:
    freq_scale: int = 0x00041893
    rx_latency: int = 0
    tx_latency: int = 0
    leader: int = 0
    r_phase: int = 0x00008000
    r_freq: int = 0x00000080
    r_timing: int = 0x00000004
    q_phase: int = 0x00000010
    q_freq: int = 0x00000001
    q_timing: int = 0x00000001


@dataclass
class Peer:
    valid: bool = False
    phase: int = 0
    freq: int = 0
    timing: int = 0
    stamp: int = 0
    ppp: int = 0
    ppf: int = 0
    pff: int = 0
    ptt: int = 0
    ppt: int = 0
    pft: int = 0

    def matrix(self):
        return [[self.ppp, self.ppf, self.ppt],
                [self.ppf, self.pff, self.pft],
                [self.ppt, self.pft, self.ptt]]

    def set_matrix(self, p):
        self.ppp, self.ppf, self.pff = p[0][0], p[0][1], p[1][1]
        self.ptt, self.ppt, self.pft = p[2][2], p[0][2], p[1][2]

    def states(self):
        return [self.phase, self.freq, self.timing]

    def covariance(self):
        return [self.ppp, self.ppf, self.pff, self.ptt, self.ppt, self.pft]


@dataclass
class Tracker:
    config: Config = field(default_factory=Config)
    peers: list = field(default_factory=lambda: [Peer() for _ in range(PEERS)])
    updates: int = 0
    refused: int = 0

    # scalar Kalman update
    def scalar_update(self, peer, i, innovation, noise):
        p = peer.matrix()
        s = max(1, p[i][i] + noise)
        l = leading_zeros32(s)
        recip = min((1 << 31) - 1, (1 << 62) // (s << l))
        gain = [sat32((p[j][i] * recip) >> (38 - l)) for j in range(3)]
        dx = [sat32((gain[j] * innovation) >> 24) for j in range(3)]

        peer.phase = wrap32(peer.phase + (dx[PHASE] << 12))
        peer.freq = sat32(peer.freq + (dx[FREQ] << 13))
        peer.timing = sat32(peer.timing + (dx[TIMING] << 8))

        updated = [row[:] for row in p]
        for j, k in COVARIANCE_TERMS:
            value = p[j][k] - ((gain[j] * p[i][k]) >> 24)
            value = satd(value) if j == k else sat32(value)
            updated[j][k] = value
            updated[k][j] = value
        peer.set_matrix(updated)

        return {"e": innovation, "s": s, "l": l, "recip": recip, "k": gain, "dx": dx,
                "state": peer.states(), "cov": peer.covariance()}

    def predict(self, peer, d):
        config = self.config
        peer.phase = wrap32(peer.phase + ((peer.freq * d) >> 11))
        dk = d >> 10
        ppf = sat32(peer.ppf + peer.pff * dk)
        ppp = peer.ppp + peer.ppf * dk + ppf * dk + config.q_phase * dk
        pff = peer.pff + config.q_freq * dk
        ptt = peer.ptt + config.q_timing * dk
        ppt = sat32(peer.ppt + peer.pft * dk)
        pft = peer.pft

        # A variance that saturates drops its correlations, because the clamped
        # matrix is no longer positive definite and its gains would diverge.
        if ppp != satd(ppp):
            ppf = ppt = 0
        if pff != satd(pff):
            ppf = pft = 0
        if ptt != satd(ptt):
            ppt = pft = 0
        peer.ppp, peer.ppf, peer.pff = satd(ppp), ppf, satd(pff)
        peer.ptt, peer.ppt, peer.pft = satd(ptt), ppt, pft
        return dk

    def update(self, number, t_last, z_phase, z_freq, z_timing):
        config = self.config
        peer = self.peers[number]
        t_meas = (t_last - config.rx_latency) & MASK48
        phase_meas, freq_meas, timing_meas = measurements(z_phase, z_freq, z_timing, config.freq_scale)
        trace = {"peer": number, "t_meas": t_meas, "t_last": t_last,
                 "z": (z_phase, z_freq, z_timing), "meas": (phase_meas, freq_meas, timing_meas),
                 "before": (peer.valid, peer.states(), peer.stamp, peer.covariance())}

        d = elapsed48(t_meas, peer.stamp)
        trace["d"] = d
        if not peer.valid or is_aged(d):
            peer.phase, peer.freq, peer.timing = phase_meas, freq_meas, timing_meas
            peer.ppp, peer.pff, peer.ptt = config.r_phase, config.r_freq, config.r_timing
            peer.ppf = peer.ppt = peer.pft = 0
            trace["init"] = True
            trace["dk"] = 0
            trace["predicted"] = (peer.states(), peer.covariance())
            trace["scalar"] = []
        else:
            trace["init"] = False
            trace["dk"] = self.predict(peer, d)
            trace["predicted"] = (peer.states(), peer.covariance())
            scalars = []
            innovation = wrap32(phase_meas - peer.phase) >> 12
            scalars.append(self.scalar_update(peer, PHASE, innovation, config.r_phase))
            innovation = sat32((freq_meas - peer.freq) >> 13)
            scalars.append(self.scalar_update(peer, FREQ, innovation, config.r_freq))
            innovation = sat32((timing_meas - peer.timing) >> 8)
            scalars.append(self.scalar_update(peer, TIMING, innovation, config.r_timing))
            trace["scalar"] = scalars

        peer.stamp = t_meas
        peer.valid = True
        self.updates = (self.updates + 1) & 0xFFFF
        trace["snapshot"] = self.snapshot(number)
        return trace

    def snapshot(self, number):
        peer = self.peers[number]
        words = [peer.phase, peer.freq, peer.timing, peer.stamp,
                 (peer.stamp >> 32) | (int(peer.valid) << 16) | (number << 20)]
        words += peer.covariance()
        return [word & MASK32 for word in words]

    # transmit prediction
    def predict_transmit(self, now, start_time, finish=None):
        config = self.config
        peer = self.peers[config.leader]
        frame_time = (now + signed(start_time - now, 32)) & MASK48
        read_time = (frame_time - config.tx_latency - BIAS_CYCLES) & MASK48
        d = elapsed48(frame_time, peer.stamp)
        result = {"now": now, "start_time": start_time, "T": frame_time, "R": read_time, "d": d,
                  "refused": False, "step": 0, "phase": 0, "delay": 0, "phase_pred": 0,
                  "leader": (config.leader, peer.valid, peer.phase, peer.freq, peer.timing, peer.stamp),
                  "tx_latency": config.tx_latency}

        phase_pred = wrap32(peer.phase + ((peer.freq * d) >> 11))
        step = wrap32((peer.freq * 25) >> 15)
        delay = min(255, max(0, DELAY_BIAS + ((peer.timing + (1 << 15)) >> 16)))
        start = wrap32(phase_pred + (delay - DELAY_BIAS) * step)
        result["computed"] = (phase_pred, step, delay, start)

        # a refused start reports zeros beside its read time
        if not peer.valid or is_aged(d):
            result["refused"] = True
        elif finish is not None and elapsed48(read_time, finish) < START_MARGIN:
            result["refused"] = True
        else:
            result.update(step=step, phase=start, delay=delay, phase_pred=phase_pred)

        if result["refused"]:
            self.refused = min(0xFFFF, self.refused + 1)
        return result


# ----------------------------------------------------------------------
# Precompensator
# ----------------------------------------------------------------------

FRAME_END = 1 << 48


def pack_sample(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def precompensate(beats, start, step):
    rotated = []
    for n, beat in enumerate(beats):
        angle = ((start + n * step) & MASK32) >> 16
        rotated.append([rotate_saturated(i, q, angle) for i, q in beat])
    return rotated


def delay_line_words(rotated, delay):
    words = [[0] * CHAINS for _ in range(delay // 2)]
    for n in range(0, len(rotated), 2):
        word = []
        for c in range(CHAINS):
            low = pack_sample(*rotated[n][c])
            high = pack_sample(*rotated[n + 1][c]) if n + 1 < len(rotated) else 0
            word.append(low | (high << 24))
        words.append(word)
    for c in range(CHAINS):
        words[-1][c] |= FRAME_END
    return words


def dac_words(line_words, shift):
    output = []
    if shift == 0:
        for word in line_words:
            output.append([w & ((1 << 48) - 1) for w in word])
        return output

    # a shift of one sample pairs each word's low sample with the previous
    # high sample
    previous = [0] * CHAINS
    for word in line_words:
        output.append([((w & 0xFFFFFF) << 24) | previous[c] for c, w in enumerate(word)])
        previous = [(w >> 24) & 0xFFFFFF for w in word]
    output.append(previous)
    return output


def dac_bus(word):
    return sum((chain & ((1 << 48) - 1)) << (48 * c) for c, chain in enumerate(word))


def dac_word_count(samples, delay, shift):
    return delay // 2 + (samples + 1) // 2 + shift


# The shift follows from the phase of clk_tx at the frame start. Without
# one the frame is played with r = 0, that is s = D mod 2.
def transmit_frame(beats, prediction, shift=None):
    if prediction["refused"]:
        return []
    if shift is None:
        shift = prediction["delay"] % 2
    rotated = precompensate(beats, prediction["phase"], prediction["step"])
    words = delay_line_words(rotated, prediction["delay"])
    return [dac_bus(word) for word in dac_words(words, shift)]


# ----------------------------------------------------------------------
# Frame start
# ----------------------------------------------------------------------

SAMPLE_SIXTEENTHS = 25
STAMP_CONSTANT = 184
ISSUE_LEAD = 3


def clk_tx_reference(first_count, stamps):
    """C and E of the window whose first edge is first_count"""
    total = sum(stamp & 0x7FF for stamp in stamps) & 0x7FF
    return first_count & 0xFF, (2 * total - STAMP_CONSTANT) & 0xFFF


def request_quotient(v):
    """floor(v / 25) as the RTL forms it"""
    five = v + (v << 2)
    fraction = ((v << 5) - v) >> 8
    return ((five + fraction) >> 7) & 0xFF


def start_request(read_time, reference, delay):
    count, edge_time = reference
    v = (16 * read_time - edge_time + 12) & 0xFFF
    q = request_quotient(v)
    r = q & 1
    base = (count + (q >> 1)) & 0xFF
    start = (base + ((delay & 1) & r)) & 0xFF
    return {"v": v, "delta": (16 * read_time - edge_time) & 0xFFF, "q": q, "r": r,
            "count": start, "issue": (start - ISSUE_LEAD) & 0xFF, "shift": (delay + r) & 1}
