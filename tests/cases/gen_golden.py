# ============================================================================
# gen_golden.py : golden vector generator for the top testbench
# ============================================================================

# This script generates golden_config.hex, golden_dims.hex, golden_stim.hex and
# golden_expect.hex beside it. Rerun it with "python3 tests/cases/gen_golden.py"
# after a change to the model or the scene.

import argparse
import math
import os
import random
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import sap_model as model

# ============================================================================
# Scene
# ============================================================================

PINGS           = 2
SNAPSHOTS       = 12
SEED            = 7031

SECTOR_SPAN     = (52.0, 56.0, 55.0, 50.0)
SECTOR_TILT     = (0.8, -0.4, 0.3, -0.9)
DET_ON          = (0x01000, 0x01400, 0x00E00, 0x01000)
DET_OFF         = (0x00300, 0x00A00, 0x00E00, 0x00600)
DET_BLANK       = (2, 2, 0, 3)

NADIR_TIME      = (2.4, 2.9)
SWATH_ANGLE     = 75.0
ECHO_LEVEL      = 4000.0
NOISE_LEVEL     = 2
SECTOR_GAIN     = ((0.9, 2.5, 1.4, 0.8),
                   (1.1, 0.9, 1.2, 1.3))


def steering_steps(sector):
    steps = []
    for beam in range(model.BEAMS):
        angle = SECTOR_TILT[sector] + SECTOR_SPAN[sector] * (2 * beam / (model.BEAMS - 1) - 1)
        steps.append(round(32768 * math.sin(math.radians(angle))) % 65536)
    return steps


def shadings(sector):
    n = numpy.arange(model.ELEMENTS)
    if sector == 0:
        weights = numpy.ones(model.ELEMENTS)
    elif sector == 1:
        weights = 0.3 + 0.7 * numpy.sin(numpy.pi * (n + 0.5) / model.ELEMENTS) ** 2
    elif sector == 2:
        weights = 0.54 - 0.46 * numpy.cos(2 * numpy.pi * n / (model.ELEMENTS - 1))
    else:
        weights = 0.2 + 0.8 * numpy.cos(numpy.pi * (n - 15.5) / model.ELEMENTS)
    shades = [min(0xFFFF, int(round(65535 * w))) for w in weights]

    # a dead and a barely live element
    if sector == 3:
        shades[13] = 0
        shades[0] = 1
    return shades


def configuration(snapshots):
    writes = []
    for sector in range(model.SECTORS):
        base = sector * 0x200
        for beam, step in enumerate(steering_steps(sector)):
            writes.append((base + model.CFG_STEP + beam, step))
        for element, shade in enumerate(shadings(sector)):
            writes.append((base + model.CFG_SHADE + element, shade))
        writes.append((base + model.CFG_DET_ON, DET_ON[sector]))
        writes.append((base + model.CFG_DET_OFF, DET_OFF[sector]))
        writes.append((base + model.CFG_DET_BLANK, DET_BLANK[sector]))
        writes.append((base + model.CFG_WINDOW, snapshots % 256))
    return writes

# ----------------------------------------------------------------------------
# Bottom echo per beam
# ----------------------------------------------------------------------------

class Echo:
    def __init__(self, arrival, duration, peak, centre, slope, carrier, drift):
        self.arrival = arrival
        self.duration = duration
        self.peak = peak
        self.centre = centre
        self.slope = slope
        self.carrier = carrier
        self.drift = drift

    def envelope(self, k):
        x = (k - self.arrival) / self.duration
        if x < 0 or x > 1:
            return 0.0
        return self.peak * math.sin(math.pi * x) ** 0.7

    def difference(self, k):
        return 2 * math.pi * self.slope * (k - self.centre)

    def carrier_phase(self, k):
        return self.carrier + self.drift * k


def bottom_echoes(ping, sector, rng):
    echoes = []
    for beam in range(model.BEAMS):
        across = (63 * sector + beam - 126) / 126
        angle = math.radians(SWATH_ANGLE * across)
        arrival = NADIR_TIME[ping] / math.cos(angle) + rng.uniform(-0.25, 0.25)
        duration = 2.4 + 8 * across ** 2 + 24 * across ** 6
        peak = ECHO_LEVEL * SECTOR_GAIN[ping][sector] * (0.45 + 0.55 * math.cos(angle) ** 2)
        centre = arrival + duration * rng.uniform(0.35, 0.6)
        slope = math.copysign(min(0.22, 0.5 / duration), across or 1.0)
        echoes.append(Echo(arrival, duration, peak, centre, slope,
                           rng.uniform(0, 2 * math.pi), rng.uniform(-0.6, 0.6)))
    return echoes


def beam_amplitudes(echoes, k):
    half_a = numpy.zeros(model.BEAMS, dtype=complex)
    half_b = numpy.zeros(model.BEAMS, dtype=complex)
    for beam, echo in enumerate(echoes):
        level = echo.envelope(k)
        if level == 0.0:
            continue
        carrier = echo.carrier_phase(k)
        difference = echo.difference(k)
        half_a[beam] = level * numpy.exp(1j * (carrier + difference / 2))
        half_b[beam] = level * numpy.exp(1j * (carrier - difference / 2))
    return half_a, half_b

# ----------------------------------------------------------------------------
# Special cases
# ----------------------------------------------------------------------------

def add_water_column_target(ping, sector, k, half_a, half_b):
    # A target ahead of the late outer bottom has a phase ramp that crosses zero before the ping starts, so T < 0.
    if ping == 0 and sector == 0 and 3 <= k <= 6:
        difference = 2 * math.pi * 0.04 * (k + 6)
        half_a[6] += 8000 * numpy.exp(1j * (0.2 * k + difference / 2))
        half_b[6] += 8000 * numpy.exp(1j * (0.2 * k - difference / 2))


def add_outcrop(ping, sector, k, half_a, half_b):
    # A rock outcrop in the uniformly shaded sector drives the inputs to full scale and saturates its beams.
    if ping == 1 and sector == 0 and 5 <= k <= 8:
        difference = 0.5 * (k - 6.6)
        half_a[31] += 60000 * numpy.exp(1j * (0.3 * k + difference / 2))
        half_b[31] += 60000 * numpy.exp(1j * (0.3 * k - difference / 2))


def add_ring_down(ping, sector, k, half_a, half_b):
    # Sector 2 has no blanking, so ring-down in a few beams opens gates at snapshot 0.
    if ping == 1 and sector == 2 and k <= 1:
        for beam in range(40, 43):
            level = 5000 / (1 + 3 * k)
            half_a[beam] += level * numpy.exp(1j * (0.4 * beam + 0.9 * k))
            half_b[beam] += level * numpy.exp(1j * (0.4 * beam - 0.3 + 0.2 * beam * k))


# Half-aperture B fades to a few LSB for one snapshot, which leaves cross products small enough for n = 17.
def half_b_dropout(ping, sector, k):
    return ping == 1 and sector == 3 and k == 5


# The last snapshot of ping 0 holds the gate of beam 48 in sector 0 open with a
# weak pair. Its cross product equals half A, so n = 17, and CORDIC iteration 7
# meets y = -1 exactly, where x may move by +1 only. The low DET_OFF of sector 0
# keeps the pair inside the gate.
WEAK_PAIR       = (-472, -403, 1, 0)
WEAK_PAIR_BEAM  = 48


def weak_pair_snapshot(ping, sector, k):
    return ping == 0 and sector == 0 and k == SNAPSHOTS - 1


# Element 0 has a real weight in every beam, so a change of element 0 moves
# one beam to an exact pair and shifts every other beam by the same amount.
def steer_beam(elements, sector, beam, pair):
    steps = steering_steps(sector)
    shades = shadings(sector)
    weights = model.beam_weights(tuple(steps), tuple(shades))[beam]
    w_re, w_im = weights[0]
    if w_im != 0:
        sys.exit("gen_golden: element 0 of sector %d has a complex weight" % sector)

    first = list(elements[0])
    for lane in range(2):
        rest_re = sum(e[2 * lane] * w[0] - e[2 * lane + 1] * w[1] for e, w in zip(elements[1:], weights[1:]))
        rest_im = sum(e[2 * lane] * w[1] + e[2 * lane + 1] * w[0] for e, w in zip(elements[1:], weights[1:]))
        for part, rest in enumerate((rest_re, rest_im)):
            goal = pair[2 * lane + part] * (1 << 20) + (1 << 19)
            first[2 * lane + part] = round((goal - rest) / w_re)
    if any(value < -32768 or value > 32767 for value in first):
        sys.exit("gen_golden: element 0 cannot steer beam %d of sector %d to %s" % (beam, sector, pair))

    steered = [tuple(first)] + list(elements[1:])
    if tuple(model.beamform(steered, steps, shades)[beam]) != tuple(pair):
        sys.exit("gen_golden: beam %d of sector %d misses %s" % (beam, sector, pair))
    return steered

# ----------------------------------------------------------------------------
# Element data
# ----------------------------------------------------------------------------

def quantize(values, rng):
    noise = [complex(rng.randint(-NOISE_LEVEL, NOISE_LEVEL), rng.randint(-NOISE_LEVEL, NOISE_LEVEL)) for _ in values]
    real = numpy.clip(numpy.round(values.real + numpy.real(noise)), -32768, 32767).astype(int)
    imag = numpy.clip(numpy.round(values.imag + numpy.imag(noise)), -32768, 32767).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


def stimulus(pings, snapshots):
    rng = random.Random(SEED)
    words = []
    for ping in range(pings):
        for sector in range(model.SECTORS):
            steps = numpy.array(steering_steps(sector), dtype=float)
            manifold = numpy.exp(2j * numpy.pi * numpy.outer(numpy.arange(model.ELEMENTS), steps) / 65536)
            echoes = bottom_echoes(ping % len(NADIR_TIME), sector, rng)

            for k in range(snapshots):
                half_a, half_b = beam_amplitudes(echoes, k)
                add_water_column_target(ping, sector, k, half_a, half_b)
                add_outcrop(ping, sector, k, half_a, half_b)
                add_ring_down(ping, sector, k, half_a, half_b)

                elements_a = quantize(manifold @ half_a, rng)
                elements_b = quantize(manifold @ half_b / (8192 if half_b_dropout(ping, sector, k) else 1), rng)
                elements = [a + b for a, b in zip(elements_a, elements_b)]
                if weak_pair_snapshot(ping, sector, k):
                    elements = steer_beam(elements, sector, WEAK_PAIR_BEAM, WEAK_PAIR)
                for element in elements:
                    words.append(model.pack_pair(*element))
    return words

# ============================================================================
# Summary and coverage
# ============================================================================

# y entering each CORDIC iteration, as model.cordic_phase forms it
def cordic_inputs(x0, y0):
    x, y = (-x0, -y0) if x0 < 0 else (x0, y0)
    inputs = []
    for i in range(len(model.ATAN_TABLE)):
        inputs.append(y)
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return inputs


def summarize(top, stream, stimulus_words, snapshots):
    soundings = [model.unpack_sounding(word) for word in stream]
    detected = [s for s in soundings if s["detected"]]
    entries = [entry for sector in top.sectors for entry in sector.entries if entry.detected]
    gated = [pair for entry in entries for pair in entry.samples]
    lengths = sorted(s["len"] for s in detected)

    counts = {
        "soundings":        len(soundings),
        "detections":       len(detected),
        "no detections":    len(soundings) - len(detected),
        "truncations":      sum(s["truncated"] for s in detected),
        "length limit":     sum(s["len"] == model.GATE_LIMIT and not s["truncated"] for s in detected),
        "fits":             sum(s["fit_ok"] for s in detected),
        "fit failures":     sum(not s["fit_ok"] for s in detected),
        "failures len 1":   sum(not s["fit_ok"] and s["len"] == 1 for s in detected),
        "failures len > 1": sum(not s["fit_ok"] and s["len"] > 1 for s in detected),
        "opened at 0":      sum(s["t0"] == 0 for s in detected),
    }

    left = right = ties = 0
    for ping in range(len(stream) // model.STORE_WORDS):
        words = soundings[ping * model.STORE_WORDS:(ping + 1) * model.STORE_WORDS]
        for sector in range(model.SECTORS - 1):
            edge = words[sector * model.BEAMS + model.BEAMS - 1]
            start = words[(sector + 1) * model.BEAMS]
            if edge["handover"]:
                left += 1
            elif edge["quality"] == start["quality"]:
                ties += 1
            else:
                right += 1
    counts["handover s beam 63"] = left
    counts["handover s+1 beam 0"] = right
    counts["handover ties"] = ties

    elements = [value for word in stimulus_words for value in model.unpack_pair(word)]
    normalized = [model.normalize(*model.cross_product(pair)) for pair in gated]
    counts["full-scale inputs"] = sum(value in (-32768, 32767) for value in elements)
    counts["near-zero inputs"] = sum(abs(value) <= 2 for value in elements)
    counts["saturated gated"] = sum(any(v in (-32768, 32767) for v in pair) for pair in gated)
    counts["gated n = 17"] = sum(n == 17 for n, _, _ in normalized)
    counts["gated x0 < 0"] = sum(x0 < 0 for _, x0, _ in normalized)
    counts["gated y7 = -1"] = sum(cordic_inputs(x0, y0)[7] == -1 for _, x0, y0 in normalized)

    print("scene: %d pings, %d snapshots per ping, gate lengths %s" % (len(stream) // model.STORE_WORDS, snapshots,
          " ".join("%d:%d" % (n, lengths.count(n)) for n in sorted(set(lengths)))))
    for name, count in counts.items():
        print("  %-20s %5d" % (name, count))

    # The long outer echoes truncate in a short window and reach the length limit in a long one.
    required = ["detections", "no detections", "fit failures", "failures len 1", "failures len > 1",
                "opened at 0", "handover s beam 63", "handover s+1 beam 0", "full-scale inputs", "near-zero inputs",
                "saturated gated", "gated n = 17", "gated x0 < 0", "gated y7 = -1"]
    if snapshots - max(DET_BLANK) > model.GATE_LIMIT:
        required.append("length limit")
    else:
        required.append("truncations")
    missing = [name for name in required if counts[name] == 0]
    if counts["fits"] * 2 <= counts["detections"]:
        missing.append("most fits succeed")
    if missing:
        sys.exit("gen_golden: the scene lost coverage of %s" % ", ".join(missing))

# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Generate the golden vectors of the top testbench.")
    parser.add_argument("--out", default=HERE, help="directory for the .hex files")
    args = parser.parse_args()

    try:
        model.self_check()
    except model.CheckFailure as failure:
        sys.exit("gen_golden: model self-check FAILED: %s" % failure)

    config = model.config_words(configuration(SNAPSHOTS))
    dims = [PINGS, SNAPSHOTS]
    words = stimulus(PINGS, SNAPSHOTS)

    top = model.run_vectors(config, dims, words)
    stream = [word for word, _ in top.stream]
    if len(stream) != PINGS * model.STORE_WORDS:
        sys.exit("gen_golden: model streamed %d words, expected %d" % (len(stream), PINGS * model.STORE_WORDS))

    summarize(top, stream, words, SNAPSHOTS)

    model.write_hex(os.path.join(args.out, "golden_config.hex"), config)
    model.write_hex(os.path.join(args.out, "golden_dims.hex"), dims)
    model.write_hex(os.path.join(args.out, "golden_stim.hex"), words)
    model.write_hex(os.path.join(args.out, "golden_expect.hex"), stream)


if __name__ == "__main__":
    main()
