import math
import random

from tfm_model import ELEMENTS, SAMPLES, clamp

SAMPLES_PER_CYCLE = 8
PULSE_CYCLES = 3
FUNDAMENTAL = 900.0
HARMONIC = 260.0
NOISE = 3


def element_positions(pitch=64):
    return [(2 * e - 15) * pitch // 2 for e in range(ELEMENTS)]


def pulse(t, sign):
    """Echo shape at t samples after its onset; sign -1 inverts the fundamental."""
    length = PULSE_CYCLES * SAMPLES_PER_CYCLE
    if t <= 0 or t >= length:
        return 0.0
    window = 0.5 - 0.5 * math.cos(2 * math.pi * t / length)
    phase = 2 * math.pi * t / SAMPLES_PER_CYCLE
    return window * (sign * FUNDAMENTAL * math.sin(phase) + HARMONIC * math.sin(2 * phase + 0.6))


def arrivals(elements, scatterers, transmit, receive, t0):
    """Echo onsets in samples for one transmit and receive element."""
    times = []
    tx = elements[transmit]
    rx = elements[receive]
    for x, z, amplitude in scatterers:
        path = math.hypot(x - tx, z) + math.hypot(x - rx, z) - t0
        times.append((path / 16.0, amplitude))
    return times


def firing(elements, scatterers, transmit, t0, sign, lags, rng):
    """Raw 12-bit samples of one firing, as 256 beats of 16 channels.

    The inverted firing arrives lags[e]/16 samples early, which is the lag that
    aligns it with the first.
    """
    beats = [[0] * ELEMENTS for _ in range(SAMPLES)]
    for e in range(ELEMENTS):
        shift = lags[e] / 16.0 if sign < 0 else 0.0
        echoes = arrivals(elements, scatterers, transmit, e, t0)
        for m in range(SAMPLES):
            value = sum(a * pulse(m + shift - onset, sign) for onset, a in echoes)
            value += rng.randint(-NOISE, NOISE)
            beats[m][e] = clamp(int(round(value)), -2048, 2047) & 0xFFF
    return beats


def pair(elements, scatterers, transmit, t0, true_lags, seed):
    rng = random.Random(seed)
    first = firing(elements, scatterers, transmit, t0, +1, true_lags, rng)
    second = firing(elements, scatterers, transmit, t0, -1, true_lags, rng)
    return first, second


def noise_block(seed):
    rng = random.Random(seed)
    return [[rng.randint(-40, 40) & 0xFFF for _ in range(ELEMENTS)] for _ in range(SAMPLES)]


def fundamental_residual(words, first, last):
    """Energy of the 5 MHz component of the summed trace over words first to last."""
    from tfm_model import signed
    cosine = 0.0
    sine = 0.0
    for n in range(first, last + 1):
        y = signed(words[n], 16)
        cosine += y * math.cos(2 * math.pi * n / SAMPLES_PER_CYCLE)
        sine += y * math.sin(2 * math.pi * n / SAMPLES_PER_CYCLE)
    return cosine * cosine + sine * sine
