# ============================================================================
# sap_model.py : bit-exact transaction model of Cromerel-SAP
# ============================================================================

import argparse
import functools
import math
import random
import sys

# ============================================================================
# Constants
# ============================================================================

SECTORS         = 4
BEAMS           = 64
ELEMENTS        = 32
SLOTS           = 32
GATE_LIMIT      = 24
PING_MODULUS    = 16
STORE_WORDS     = SECTORS * BEAMS

SINE_TABLE      = [math.floor(32767 * math.sin(math.pi / 2 * i / 64) + 0.5) for i in range(65)]
ATAN_TABLE      = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# sector configuration addresses
CFG_STEP        = 0x000
CFG_DETSTATE    = 0x040
CFG_SHADE       = 0x100
CFG_DET_ON      = 0x120
CFG_DET_OFF     = 0x121
CFG_DET_BLANK   = 0x122
CFG_WINDOW      = 0x123
CFG_STATUS      = 0x124
CFG_STALLS      = 0x125
CFG_SNAPSHOTS   = 0x126
CFG_ID          = 0x127
SECTOR_ID       = 0x5A5C0000

# top register offsets
TOP_ID          = 0x00
TOP_CONTROL     = 0x01
TOP_DROPPED     = 0x02
TOP_DISCARDED   = 0x03
TOP_STATUS      = 0x04
TOP_SENT        = 0x05
TOP_ID_VALUE    = 0x5A700001

# gate states
IDLE            = 0
OPEN            = 1
CLOSED          = 2

# ============================================================================
# Arithmetic
# ============================================================================

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return wrap(value, 16)


def sat16(value):
    return max(-32768, min(32767, value))


def sign(value):
    return (value > 0) - (value < 0)


def rsb33(value):
    value = wrap(value, 33)
    if value < 0:
        value = ~value
    return 32 - value.bit_length()


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_field(word, low, width):
    return wrap(field(word, low, width), width)

# ============================================================================
# Word formats
# ============================================================================

def pack_pair(a_i, a_q, b_i, b_q):
    return ((b_q & 0xFFFF) << 48) | ((b_i & 0xFFFF) << 32) | ((a_q & 0xFFFF) << 16) | (a_i & 0xFFFF)


def unpack_pair(word):
    return (signed_field(word, 0, 16),
            signed_field(word, 16, 16),
            signed_field(word, 32, 16),
            signed_field(word, 48, 16))


def pack_sounding(ping, beam, detected, truncated, fit_ok, handover, sector, crossing, quality, t0, length):
    return ((ping & 0xF) << 60
            | (beam & 0x3F) << 54
            | (detected & 1) << 53
            | (truncated & 1) << 52
            | (fit_ok & 1) << 51
            | (handover & 1) << 50
            | (sector & 0x3) << 48
            | (crossing & 0xFFFF) << 32
            | (quality & 0xFFFF) << 16
            | (t0 & 0xFF) << 8
            | (length & 0x1F))


def unpack_sounding(word):
    return {
        "ping":      field(word, 60, 4),
        "beam":      field(word, 54, 6),
        "detected":  field(word, 53, 1),
        "truncated": field(word, 52, 1),
        "fit_ok":    field(word, 51, 1),
        "handover":  field(word, 50, 1),
        "sector":    field(word, 48, 2),
        "crossing":  field(word, 32, 16),
        "quality":   field(word, 16, 16),
        "t0":        field(word, 8, 8),
        "reserved":  field(word, 5, 3),
        "len":       field(word, 0, 5),
    }

# ============================================================================
# Weight generator and MAC lanes
# ============================================================================

def weight(step, element, shade):
    phase = (element * step) % 65536
    p = phase >> 8
    quadrant = p >> 6
    r = p & 0x3F

    if quadrant == 0:
        sin, cos = SINE_TABLE[r], SINE_TABLE[64 - r]
    elif quadrant == 1:
        sin, cos = SINE_TABLE[64 - r], -SINE_TABLE[r]
    elif quadrant == 2:
        sin, cos = -SINE_TABLE[r], -SINE_TABLE[64 - r]
    else:
        sin, cos = -SINE_TABLE[64 - r], SINE_TABLE[r]

    w_re = (shade * cos) >> 16
    w_im = (shade * -sin) >> 16
    return w_re, w_im


def mac_lane(samples, weights):
    acc_re = 0
    acc_im = 0
    for (x_i, x_q), (w_re, w_im) in zip(samples, weights):
        p_re = x_i * w_re - x_q * w_im
        p_im = x_i * w_im + x_q * w_re
        acc_re = wrap(acc_re + p_re, 38)
        acc_im = wrap(acc_im + p_im, 38)
    return sat16(acc_re >> 20), sat16(acc_im >> 20)


@functools.lru_cache(maxsize=64)
def beam_weights(steps, shades):
    return [[weight(steps[beam], n, shades[n]) for n in range(ELEMENTS)] for beam in range(BEAMS)]


def beamform(elements, steps, shades):
    lane_a = [(a_i, a_q) for a_i, a_q, _, _ in elements]
    lane_b = [(b_i, b_q) for _, _, b_i, b_q in elements]
    all_weights = beam_weights(tuple(steps), tuple(shades))
    pairs = []
    for beam in range(BEAMS):
        weights = all_weights[beam]
        beam_a_i, beam_a_q = mac_lane(lane_a, weights)
        beam_b_i, beam_b_q = mac_lane(lane_b, weights)
        pairs.append((beam_a_i, beam_a_q, beam_b_i, beam_b_q))
    return pairs

# ============================================================================
# Amplitude and phase
# ============================================================================

def amplitude(pair):
    a_i, a_q, b_i, b_q = pair
    return abs(a_i + b_i) + abs(a_q + b_q)


def cross_product(pair):
    a_i, a_q, b_i, b_q = pair
    c_re = wrap(a_i * b_i + a_q * b_q, 33)
    c_im = wrap(a_q * b_i - a_i * b_q, 33)
    return c_re, c_im


def normalize(c_re, c_im):
    n = min(rsb33(c_re), rsb33(c_im), 17)
    x0 = wrap(c_re << n, 33) >> 17
    y0 = wrap(c_im << n, 33) >> 17
    return n, x0, y0


def cordic_phase(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 32768
    else:
        x, y, z = x0, y0, 0

    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = wrap(x, 20)
        y = wrap(y, 20)

    return wrap16(z)


def pair_phase(pair):
    c_re, c_im = cross_product(pair)
    _, x0, y0 = normalize(c_re, c_im)
    return cordic_phase(x0, y0)

# ============================================================================
# Zero-phase-crossing fit
# ============================================================================

def unwrap(phases):
    unwrapped = [phases[0]]
    for k in range(1, len(phases)):
        unwrapped.append(unwrapped[-1] + wrap16(phases[k] - phases[k - 1]))
    return unwrapped


def fit_crossing(phases, t0):
    """Return (fit_ok, crossing, quality) for the phases of one gate."""
    length = len(phases)
    u = unwrap(phases)

    su = sum(u)
    sku = sum(k * u_k for k, u_k in enumerate(u))
    sk = length * (length - 1) // 2
    skk = (length - 1) * length * (2 * length - 1) // 6
    n = sk * sku - su * skk
    m = length * sku - sk * su

    if m == 0:
        return False, 0, 0

    q = sign(n) * sign(m) * min(abs(n) * 256 // abs(m), 65535)
    crossing = t0 * 256 + q
    if crossing < 0 or crossing > 65535:
        return False, 0, 0

    roughness = sum(abs(wrap16(phases[k] - 2 * phases[k - 1] + phases[k - 2])) for k in range(2, length))
    quality = max(0, min(65535, 2048 * length - roughness))
    return True, crossing, quality

# ============================================================================
# Partition sap_sector
# ============================================================================

class QueueEntry:
    def __init__(self, detected, truncated, beam, ping, slot0, t0, length):
        self.detected = detected
        self.truncated = truncated
        self.beam = beam
        self.ping = ping
        self.slot0 = slot0
        self.t0 = t0
        self.length = length
        self.samples = []


class Sector:
    """One partition. Its sounding words collect in soundings, in queue order."""

    def __init__(self, lanes=1):
        self.lanes = lanes
        self.beam_table = [None] * 256
        self.shades = [0xFFFF] * ELEMENTS
        self.det_on = 0x01000
        self.det_off = 0x00800
        self.det_blank = 2
        self.window = 64

        self.series = [[None] * SLOTS for _ in range(BEAMS)]
        self.snapshot_count = 0
        self.ping = None
        self.ping_snapshots = 0
        self.elements = []

        self.gate_valid = [False] * BEAMS
        self.done = [False] * BEAMS

        self.strobe_seen = False
        self.last_sidx = 0
        self.soundings = []
        self.entries = []

    # ------------------------------------------------------------------------
    # Configuration port
    # ------------------------------------------------------------------------

    def write(self, address, data):
        address &= 0x1FF
        data &= 0xFFFFFFFF
        if address < CFG_DETSTATE:
            self.beam_table[address] = data & 0xFFFF
        elif address < 0x080:
            self.beam_table[address] = data & 0x7FFFF
        elif address < 0x100:
            self.beam_table[address] = data
        elif address < CFG_SHADE + ELEMENTS:
            self.shades[address - CFG_SHADE] = data & 0xFFFF
        elif address == CFG_DET_ON:
            self.det_on = data & 0x3FFFF
        elif address == CFG_DET_OFF:
            self.det_off = data & 0x3FFFF
        elif address == CFG_DET_BLANK:
            self.det_blank = data & 0xFF
        elif address == CFG_WINDOW:
            self.window = data & 0xFF

    def read(self, address):
        """Read a configuration word. STALLS depends on timing and reads as None."""
        address &= 0x1FF
        if address < 0x100:
            return self.beam_table[address]
        if address < CFG_SHADE + ELEMENTS:
            return self.shades[address - CFG_SHADE]
        status = (self.ping or 0) | self.strobe_seen << 4 | self.last_sidx << 8
        registers = {
            CFG_DET_ON:    self.det_on,
            CFG_DET_OFF:   self.det_off,
            CFG_DET_BLANK: self.det_blank,
            CFG_WINDOW:    self.window,
            CFG_STATUS:    status,
            CFG_STALLS:    None,
            CFG_SNAPSHOTS: self.snapshot_count & 0xFFFF,
            CFG_ID:        SECTOR_ID + self.lanes,
        }
        return registers.get(address, 0)

    def step(self, beam):
        word = self.beam_table[CFG_STEP + beam]
        if word is None:
            raise ValueError("STEP[%d] is used before it is written" % beam)
        return word & 0xFFFF

    # ------------------------------------------------------------------------
    # Sector input and ping start
    # ------------------------------------------------------------------------

    def strobe(self, ping):
        if self.ping is not None:
            self.close_ping()
        self.ping = ping & 0xF
        self.ping_snapshots = 0
        self.elements = []
        self.gate_valid = [False] * BEAMS
        self.done = [False] * BEAMS
        self.strobe_seen = True

    def beat(self, word):
        if self.ping is None:
            return
        self.elements.append(unpack_pair(word))
        if len(self.elements) == ELEMENTS:
            elements = self.elements
            self.elements = []
            self.snapshot(elements)

    # ------------------------------------------------------------------------
    # Beamforming, series store and gate
    # ------------------------------------------------------------------------

    def snapshot(self, elements):
        sidx = min(self.ping_snapshots, 255)
        slot = self.snapshot_count % SLOTS
        steps = [self.step(beam) for beam in range(BEAMS)]
        pairs = beamform(elements, steps, self.shades)

        for beam, pair in enumerate(pairs):
            self.series[beam][slot] = pair
            if sidx < self.window_length():
                self.gate(beam, pair, sidx, slot)

        self.ping_snapshots += 1
        self.snapshot_count += 1
        self.last_sidx = sidx
        return pairs

    def window_length(self):
        return self.window if self.window else 256

    def gate_state(self, beam):
        if self.done[beam]:
            return CLOSED
        word = self.beam_table[CFG_DETSTATE + beam]
        if self.gate_valid[beam] and word is not None and field(word, 18, 1):
            return OPEN
        return IDLE

    def detector_word(self, beam):
        word = self.beam_table[CFG_DETSTATE + beam]
        return field(word, 0, 8), field(word, 8, 5), field(word, 13, 5)

    def set_detector_word(self, beam, t0, length, slot0, is_open):
        self.beam_table[CFG_DETSTATE + beam] = t0 | length << 8 | slot0 << 13 | is_open << 18
        self.gate_valid[beam] = True

    def gate(self, beam, pair, sidx, slot):
        amp = amplitude(pair)
        state = self.gate_state(beam)

        if state == IDLE:
            if sidx >= self.det_blank and amp >= self.det_on:
                self.set_detector_word(beam, sidx, 1, slot, 1)
        elif state == OPEN:
            t0, length, slot0 = self.detector_word(beam)
            if amp < self.det_off:
                self.close_gate(beam, truncated=False)
            else:
                length += 1
                self.set_detector_word(beam, t0, length, slot0, 1)
                if length >= GATE_LIMIT:
                    self.close_gate(beam, truncated=False)

        # window end
        if sidx == self.window_length() - 1:
            state = self.gate_state(beam)
            if state == OPEN:
                self.close_gate(beam, truncated=True)
            elif state == IDLE:
                self.queue_no_detection(beam)

    def close_gate(self, beam, truncated):
        t0, length, slot0 = self.detector_word(beam)
        self.set_detector_word(beam, t0, length, slot0, 0)
        self.done[beam] = True
        self.queue(QueueEntry(True, truncated, beam, self.ping, slot0, t0, length))

    def queue_no_detection(self, beam):
        self.done[beam] = True
        self.queue(QueueEntry(False, False, beam, self.ping, 0, 0, 0))

    def close_ping(self):
        for beam in range(BEAMS):
            state = self.gate_state(beam)
            if state == OPEN:
                self.close_gate(beam, truncated=True)
            elif state == IDLE:
                self.queue_no_detection(beam)

    # ------------------------------------------------------------------------
    # Zero-phase-crossing search
    # ------------------------------------------------------------------------

    def queue(self, entry):
        self.entries.append(entry)
        self.soundings.append(self.search(entry))

    def gate_samples(self, entry):
        return [self.series[entry.beam][(entry.slot0 + k) % SLOTS] for k in range(entry.length)]

    def search(self, entry):
        if not entry.detected:
            return pack_sounding(entry.ping, entry.beam, 0, 0, 0, 0, 0, 0, 0, 0, 0)
        entry.samples = self.gate_samples(entry)
        phases = [pair_phase(pair) for pair in entry.samples]
        fit_ok, crossing, quality = fit_crossing(phases, entry.t0)
        return pack_sounding(entry.ping, entry.beam, 1, entry.truncated, fit_ok, 0, 0,
                             crossing, quality, entry.t0, entry.length)

# ============================================================================
# Top sap_top
# ============================================================================

def handover_rank(word):
    """Rank of a sounding in its handover pair: fit_ok first, then quality."""
    return field(word, 51, 1) << 16 | field(word, 16, 16)


def apply_handover(words):
    """Set the handover flag on the lower-ranked beam of each overlapping pair of one assembled ping."""
    words = list(words)
    for sector in range(SECTORS - 1):
        left = sector * BEAMS + BEAMS - 1
        right = (sector + 1) * BEAMS
        if handover_rank(words[left]) < handover_rank(words[right]):
            words[left] |= 1 << 50
        else:
            words[right] |= 1 << 50
    return words


class Top:
    """The top with four partitions, without back-pressure on the stream, so that no store is busy."""

    def __init__(self):
        self.sectors = [Sector() for _ in range(SECTORS)]
        self.strobe_enable = 0
        self.ping_counters = [0] * SECTORS
        self.oldest = 0
        self.finished = 0
        self.assembly = {}
        self.collected = [0] * SECTORS
        self.delivered = [0] * SECTORS
        self.lost = set()
        self.dropped = 0
        self.discarded = 0
        self.sent = 0
        self.stream = []

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, data):
        address &= 0xFFF
        if address & 0x800:
            if address & 0xFF == TOP_CONTROL:
                self.strobe_enable = data & 1
        else:
            self.sectors[(address >> 9) & 3].write(address & 0x1FF, data)

    def read(self, address):
        address &= 0xFFF
        if not address & 0x800:
            return self.sectors[(address >> 9) & 3].read(address & 0x1FF)
        status = self.oldest
        for ping in self.assembly:
            status |= 1 << (4 + 2 * (ping % 2))
        registers = {
            TOP_ID:        TOP_ID_VALUE,
            TOP_CONTROL:   self.strobe_enable,
            TOP_DROPPED:   min(self.dropped, 0xFFFF),
            TOP_DISCARDED: min(self.discarded, 0xFFFF),
            TOP_STATUS:    status,
            TOP_SENT:      self.sent & 0xFFFF,
        }
        return registers.get(address & 0xFF, 0)

    # ------------------------------------------------------------------------
    # Strobes and sector ports
    # ------------------------------------------------------------------------

    def strobe(self, sector):
        if not self.strobe_enable:
            return
        self.sectors[sector].strobe(self.ping_counters[sector])
        self.ping_counters[sector] = (self.ping_counters[sector] + 1) % PING_MODULUS
        self.collect()

    def beat(self, sector, word):
        self.sectors[sector].beat(word)
        self.collect()

    # ------------------------------------------------------------------------
    # Assembly, handover and stream
    # ------------------------------------------------------------------------

    def collect(self):
        for sector, partition in enumerate(self.sectors):
            while self.collected[sector] < len(partition.soundings):
                word = partition.soundings[self.collected[sector]]
                self.collected[sector] += 1
                self.store(sector, word)

    def store(self, sector, word):
        ping = field(word, 60, 4)
        self.delivered[sector] += 1
        if ping not in (self.oldest, (self.oldest + 1) % PING_MODULUS):
            self.discarded += 1
            if ping not in self.lost:
                self.lost.add(ping)
                self.dropped += 1
        elif ping not in self.lost:
            words = self.assembly.setdefault(ping, [None] * STORE_WORDS)
            address = sector * BEAMS + field(word, 54, 6)
            if words[address] is not None:
                raise ValueError("ping %d sector %d beam %d arrived twice" % (ping, sector, address % BEAMS))
            words[address] = word | sector << 48

        # Ping k is finished once every sector has delivered its 64 soundings
        while min(self.delivered) >= BEAMS * (self.finished + 1):
            if self.oldest in self.lost:
                self.lost.discard(self.oldest)
                self.assembly.pop(self.oldest, None)
            else:
                self.send(apply_handover(self.assembly.pop(self.oldest)))
            self.finished += 1
            self.oldest = self.finished % PING_MODULUS

    def send(self, words):
        for address, word in enumerate(words):
            self.stream.append((word, address == STORE_WORDS - 1))
        self.sent += 1

# ============================================================================
# Vector files
# ============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%016X\n" % word)


def config_words(writes):
    return [(address & 0xFFF) << 32 | (data & 0xFFFFFFFF) for address, data in writes] + [(1 << 64) - 1]


def run_vectors(config, dims, stimulus):
    """Apply the golden vectors to a new Top in the testbench's order and return it."""
    pings, snapshots = dims[0], dims[1]
    words = pings * SECTORS * snapshots * ELEMENTS
    if len(stimulus) != words:
        raise ValueError("stimulus holds %d words, dims ask for %d" % (len(stimulus), words))

    top = Top()
    for word in config:
        if word == (1 << 64) - 1:
            break
        top.write(field(word, 32, 12), field(word, 0, 32))
    top.write(0x800 | TOP_CONTROL, 1)

    index = 0
    for _ in range(pings):
        for sector in range(SECTORS):
            top.strobe(sector)
            for _ in range(snapshots * ELEMENTS):
                top.beat(sector, stimulus[index])
                index += 1
    return top


def describe(word):
    fields = unpack_sounding(word)
    return ("ping %(ping)2d sector %(sector)d beam %(beam)2d det %(detected)d trunc %(truncated)d "
            "fit %(fit_ok)d hand %(handover)d T %(crossing)5d q %(quality)5d t0 %(t0)3d len %(len)2d" % fields)

# ============================================================================
# Self-check
# ============================================================================

class CheckFailure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def check_tables():
    expect(SINE_TABLE[0] == 0 and SINE_TABLE[32] == 23170 and SINE_TABLE[64] == 32767, "sine table end points")
    expect(all(a < b for a, b in zip(SINE_TABLE, SINE_TABLE[1:])), "sine table not rising")
    for i, angle in enumerate(ATAN_TABLE):
        expect(angle == round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)), "atan[%d] = %d" % (i, angle))


def check_weights(rng):
    worst = 0.0
    for _ in range(4000):
        step = rng.randrange(65536)
        element = rng.randrange(ELEMENTS)
        shade = rng.choice((0, 1, 0xFFFF, rng.randrange(65536)))
        w_re, w_im = weight(step, element, shade)
        turns = (((element * step) % 65536) >> 8) / 256
        ideal = shade * 32767 / 65536 * complex(math.cos(2 * math.pi * turns), -math.sin(2 * math.pi * turns))
        worst = max(worst, abs(w_re - ideal.real), abs(w_im - ideal.imag))
    expect(worst < 1.6, "weight differs from shade * exp(-j phase) by %.2f" % worst)


def check_beamformer(rng):
    import numpy

    for _ in range(40):
        amplitude_limit = rng.choice((2, 300, 9000))
        elements = [tuple(rng.randint(-amplitude_limit, amplitude_limit) for _ in range(4)) for _ in range(ELEMENTS)]
        steps = [rng.randrange(65536) for _ in range(BEAMS)]
        shades = [rng.randrange(65536) for _ in range(ELEMENTS)]
        pairs = beamform(elements, steps, shades)

        weights = numpy.array([[complex(*w) for w in row] for row in beam_weights(tuple(steps), tuple(shades))])
        lane_a = numpy.array([complex(e[0], e[1]) for e in elements])
        lane_b = numpy.array([complex(e[2], e[3]) for e in elements])
        for lane, offset in ((lane_a, 0), (lane_b, 2)):
            beams = weights @ lane / 2.0 ** 20
            for b in range(BEAMS):
                got = complex(pairs[b][offset], pairs[b][offset + 1])
                want = beams[b]
                expect(math.floor(want.real) == got.real and math.floor(want.imag) == got.imag,
                       "beam %d lane %d: %s against floor of %s" % (b, offset // 2, got, want))

    # full scale matched to the weights
    steps = [57344] * BEAMS
    shades = [0xFFFF] * ELEMENTS
    full = []
    for n in range(ELEMENTS):
        w_re, w_im = weight(steps[0], n, shades[n])
        a_i = 32767 if w_re >= 0 else -32768
        a_q = -32768 if w_im >= 0 else 32767
        full.append((a_i, a_q, -1 - a_i, -1 - a_q))
    pairs = beamform(full, steps, shades)
    expect(pairs[0][0] == 32767 and pairs[0][2] == -32768, "full-scale beam not saturated: %s" % (pairs[0],))


def check_rsb():
    cases = {0: 32, -1: 32, 1: 31, -2: 31, 2 ** 31: 0, -2 ** 31: 1, 2 ** 32 - 1: 0, -2 ** 32: 0, 32767: 17, -32768: 17}
    for value, redundant in cases.items():
        expect(rsb33(value) == redundant, "rsb of %d is %d, not %d" % (value, rsb33(value), redundant))


def check_cordic(rng):
    worst = 0.0
    for _ in range(20000):
        scale = rng.choice((4, 300, 32768))
        pair = tuple(max(-32768, min(32767, rng.randint(-scale, scale))) for _ in range(4))
        c_re, c_im = cross_product(pair)
        n, x0, y0 = normalize(c_re, c_im)
        phase = pair_phase(pair)

        # Rotate again without the 20-bit wrap, so that an overflow shows as a mismatch.
        x, y, z = (-x0, -y0, 32768) if x0 < 0 else (x0, y0, 0)
        for i, angle in enumerate(ATAN_TABLE):
            rotate = 1 if y >= 0 else -1
            x, y, z = x + rotate * (y >> i), y - rotate * (x >> i), z + rotate * angle
            expect(-2 ** 19 <= x < 2 ** 19 and -2 ** 19 <= y < 2 ** 19, "CORDIC overflow for (%d, %d)" % (x0, y0))
        expect(wrap16(z) == phase, "CORDIC wraps for (%d, %d)" % (x0, y0))

        if n < 17:
            expect(max(abs(x0), abs(y0)) >= 2 ** 14, "normalization of (%d, %d) too small" % (c_re, c_im))
            ideal = math.atan2(c_im, c_re) * 65536 / (2 * math.pi)
            worst = max(worst, abs((phase - ideal + 32768) % 65536 - 32768))
    # last rotation, table rounding and shift truncation
    expect(worst <= 9, "CORDIC phase off atan2 by %.2f" % worst)


def ramp_pairs(start, slope, magnitude, length):
    pairs = []
    for k in range(length):
        angle = 2 * math.pi * (start + slope * k) / 65536
        a = magnitude
        b = magnitude * complex(math.cos(angle), -math.sin(angle))
        pairs.append((a, 0, round(b.real), round(b.imag)))
    return pairs


def check_fit(rng):
    import numpy

    # fit against float least squares
    for _ in range(3000):
        length = rng.randint(2, GATE_LIMIT)
        t0 = rng.randint(0, 200)
        phases = [rng.randint(-32768, 32767) for _ in range(length)] if rng.random() < 0.3 else \
            [wrap16(int(rng.uniform(-20000, 20000) + rng.uniform(-4000, 4000) * k + rng.uniform(-300, 300)))
             for k in range(length)]
        fit_ok, crossing, quality = fit_crossing(phases, t0)
        u = numpy.array(unwrap(phases), dtype=float)
        k = numpy.arange(length, dtype=float)
        slope, offset = numpy.polyfit(k, u, 1)
        if abs(slope) < 1e-6:
            expect(not fit_ok, "flat phase fitted")
            continue
        zero = -offset / slope
        ideal = t0 * 256 + max(-65535, min(65535, zero * 256))
        if 0.5 < ideal < 65534.5 and abs(zero * 256) < 65534:
            expect(fit_ok and abs(crossing - ideal) < 1.0 + 1e-6,
                   "T = %d against least squares %.3f (len %d)" % (crossing, ideal, length))
        elif ideal < -1 or ideal > 65536:
            expect(not fit_ok, "T = %d accepted against least squares %.3f" % (crossing, ideal))

    # end to end on clean ramps
    for _ in range(300):
        length = rng.randint(3, GATE_LIMIT)
        slope = rng.choice((-1, 1)) * rng.uniform(1500, 6000)
        zero = rng.uniform(0.2, min(length - 1.2, 30000 / abs(slope)))
        t0 = rng.randint(0, 100)
        magnitude = rng.randint(2000, 30000)
        pairs = ramp_pairs(-slope * zero, slope, magnitude, length)
        phases = [pair_phase(pair) for pair in pairs]
        fit_ok, crossing, quality = fit_crossing(phases, t0)
        ideal = (t0 + zero) * 256
        expect(fit_ok and abs(crossing - ideal) <= 3, "ramp crossing %d against %.2f" % (crossing, ideal))
        expect(quality > 2048 * length - 40 * length, "ramp quality %d for length %d" % (quality, length))

    expect(fit_crossing([1234], 5) == (False, 0, 0), "gate of length 1 fitted")
    expect(fit_crossing([500, 500, 500], 5) == (False, 0, 0), "constant phase fitted")
    expect(fit_crossing([-100, 100], 0) == (True, 128, 4096), "two-sample fit")
    expect(fit_crossing([30000, -32536, -29536], 20) == (True, 2560, 6144), "fit across the phase wrap")


def detector_sector(window, det_blank=2):
    sector = Sector()
    for beam in range(BEAMS):
        sector.write(CFG_STEP + beam, 0)
    sector.write(CFG_WINDOW, window)
    sector.write(CFG_DET_BLANK, det_blank)
    return sector


def feed_amplitudes(sector, values):
    """Feed one snapshot whose beams all have the amplitude values[k] (step 0, uniform shading)."""
    for value in values:
        element = pack_pair(value // 2, 0, value // 2, 0)
        for _ in range(ELEMENTS):
            sector.beat(element)


def sounding_of(sector, beam):
    found = [unpack_sounding(word) for word in sector.soundings if field(word, 54, 6) == beam]
    expect(len(found) == 1, "beam %d gave %d soundings" % (beam, len(found)))
    return found[0]


def check_detector():
    high = 0x1400
    low = 0x0400

    # length limit
    sector = detector_sector(64)
    sector.strobe(3)
    feed_amplitudes(sector, [low] * 3 + [high] * 30)
    expect(len(sector.soundings) == BEAMS, "limit closure gave %d soundings" % len(sector.soundings))
    sounding = sounding_of(sector, 7)
    expect(sounding["detected"] and not sounding["truncated"] and sounding["len"] == GATE_LIMIT
           and sounding["t0"] == 3 and sounding["ping"] == 3, "length limit: %s" % sounding)

    # DET_OFF closure and blanking
    sector = detector_sector(64, det_blank=4)
    sector.strobe(0)
    feed_amplitudes(sector, [high] * 6 + [0x0900, 0x07FF] + [high] * 4)
    sounding = sounding_of(sector, 0)
    expect(sounding["t0"] == 4 and sounding["len"] == 3 and not sounding["truncated"], "DET_OFF closure: %s" % sounding)

    # window end, W of 0 meaning 256
    for window, length in ((10, 10), (0, 256)):
        sector = detector_sector(window)
        sector.strobe(1)
        feed_amplitudes(sector, [low] * (length - 3) + [high] * 3)
        sounding = sounding_of(sector, 63)
        expect(sounding["truncated"] and sounding["len"] == 3 and sounding["t0"] == length - 3,
               "truncation at W = %d: %s" % (window, sounding))

    # no detection and gate length 1 at the window end
    sector = detector_sector(5)
    sector.strobe(2)
    feed_amplitudes(sector, [low] * 4 + [high])
    sounding = sounding_of(sector, 20)
    expect(sounding["truncated"] and sounding["len"] == 1 and not sounding["fit_ok"], "gate of length 1: %s" % sounding)
    sector = detector_sector(5)
    sector.strobe(2)
    feed_amplitudes(sector, [low] * 6)
    sounding = sounding_of(sector, 20)
    expect(not sounding["detected"] and sounding == unpack_sounding(pack_sounding(2, 20, 0, 0, 0, 0, 0, 0, 0, 0, 0)),
           "no detection: %s" % sounding)

    # closing at the next ping, ping without snapshot, slot across pings
    sector = detector_sector(64)
    sector.strobe(5)
    feed_amplitudes(sector, [low] * 2 + [high] * 5)
    sector.strobe(6)
    sector.beat(pack_pair(high, 0, high, 0))
    sector.strobe(7)
    expect(len(sector.soundings) == 2 * BEAMS, "closing sweeps gave %d soundings" % len(sector.soundings))
    first = unpack_sounding(sector.soundings[0])
    expect(first["ping"] == 5 and first["truncated"] and first["len"] == 5, "closing at next ping: %s" % first)
    expect(all(not unpack_sounding(word)["detected"] and unpack_sounding(word)["ping"] == 6
               for word in sector.soundings[BEAMS:]), "ping without snapshot not swept as no detection")
    feed_amplitudes(sector, [low] * 22 + [high] * 6 + [low])
    entry = sector.entries[-1]
    expect(entry.detected and entry.slot0 == 29 and entry.length == 6, "slot does not run on across pings")
    expect(all(amplitude(pair) >= sector.det_on for pair in sector.gate_samples(entry)), "gate read across slot 31")


def check_handover():
    # Release 1.0.1 compared quality alone and flagged the right beam in the first two cases.
    # (left detected, fit_ok, quality, right detected, fit_ok, quality, flag on the left beam)
    cases = (
        (0, 0, 0, 1, 1, 0, True),
        (1, 0, 0, 1, 1, 0, True),
        (1, 0, 0, 1, 1, 800, True),
        (1, 1, 0, 0, 0, 0, False),
        (1, 1, 900, 1, 0, 0, False),
        (0, 0, 0, 0, 0, 0, False),
        (1, 0, 0, 1, 0, 0, False),
        (1, 1, 300, 1, 1, 500, True),
        (1, 1, 500, 1, 1, 300, False),
        (1, 1, 700, 1, 1, 700, False),
        (1, 1, 0, 1, 1, 0, False),
    )
    for left_detected, left_fit, left_quality, right_detected, right_fit, right_quality, left_flag in cases:
        words = [pack_sounding(0, b % BEAMS, 0, 0, 0, 0, b // BEAMS, 0, 0, 0, 0) for b in range(STORE_WORDS)]
        expected = []
        for sector in range(SECTORS - 1):
            left = sector * BEAMS + BEAMS - 1
            right = left + 1
            words[left] = pack_sounding(0, BEAMS - 1, left_detected, 0, left_fit, 0, sector,
                                        256 * left_fit, left_quality, 2 * left_detected, 3 * left_detected)
            words[right] = pack_sounding(0, 0, right_detected, 0, right_fit, 0, sector + 1,
                                         256 * right_fit, right_quality, 2 * right_detected, 3 * right_detected)
            expected.append(left if left_flag else right)
        flagged = [address for address, word in enumerate(apply_handover(words)) if field(word, 50, 1)]
        expect(flagged == expected, "handover flags on %s, expected on %s for left %s and right %s"
               % (flagged, expected, describe(words[63]), describe(words[64])))


def self_check():
    rng = random.Random(20240613)
    checks = (
        ("tables", check_tables),
        ("weights", lambda: check_weights(rng)),
        ("beamformer", lambda: check_beamformer(rng)),
        ("rsb", check_rsb),
        ("cordic", lambda: check_cordic(rng)),
        ("fit", lambda: check_fit(rng)),
        ("detector", check_detector),
        ("handover", check_handover),
    )
    for name, check in checks:
        check()
        print("self-check %-10s passed" % name)

# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Bit-exact transaction model of Cromerel-SAP.")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("check", help="run the self-check")

    run = commands.add_parser("run", help="apply golden vectors and write or compare the stream")
    run.add_argument("config")
    run.add_argument("dims")
    run.add_argument("stimulus")
    run.add_argument("--expect", help="stream file to compare against")
    run.add_argument("--out", help="stream file to write")

    decode = commands.add_parser("decode", help="print the fields of stream words")
    decode.add_argument("stream")

    args = parser.parse_args(argv)

    if args.command == "check":
        try:
            self_check()
        except CheckFailure as failure:
            print("self-check FAILED: %s" % failure)
            return 1
        return 0

    if args.command == "decode":
        for word in read_hex(args.stream):
            print("%016X  %s" % (word, describe(word)))
        return 0

    top = run_vectors(read_hex(args.config), read_hex(args.dims), read_hex(args.stimulus))
    stream = [word for word, _ in top.stream]
    if args.out:
        write_hex(args.out, stream)
    if args.expect:
        expected = read_hex(args.expect)
        mismatches = [i for i in range(max(len(stream), len(expected)))
                      if i >= len(stream) or i >= len(expected) or stream[i] != expected[i]]
        for i in mismatches[:10]:
            got = "%016X" % stream[i] if i < len(stream) else "missing"
            want = "%016X" % expected[i] if i < len(expected) else "missing"
            print("word %d: model %s, file %s" % (i, got, want))
        print("%d stream words, %d mismatches" % (len(stream), len(mismatches)))
        return 1 if mismatches else 0
    if not args.out:
        for word in stream:
            print("%016X  %s" % (word, describe(word)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
