from dataclasses import dataclass

import numpy as np

CODE_LENGTH = 1023
CODE_MODULUS = CODE_LENGTH << 22
CODES = 16
CODE_WORDS = 16

# Both registers are 10-stage Fibonacci LFSRs seeded with all ones, each
# feeding back the XOR of the listed stages and sending out stage 10.
# The polynomials 1 + x + x^2 + x^5 + x^10 and 1 + x^2 + x^6 + x^7 + x^10
# form a preferred pair, so every cross-correlation of two codes and every
# off-peak autocorrelation is -1, -65 or 63. Code k is the first sequence
# XORed with the second one advanced by DELAYS[k] chips.
FIRST_TAPS = (1, 2, 5, 10)
SECOND_TAPS = (2, 6, 7, 10)
DELAYS = (5, 71, 134, 200, 263, 331, 396, 458,
          527, 590, 652, 719, 785, 848, 910, 977)


def lfsr_sequence(taps):
    stages = [1] * 10
    out = []
    for _ in range(CODE_LENGTH):
        out.append(stages[9])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return out


def code_chips():
    first = lfsr_sequence(FIRST_TAPS)
    second = lfsr_sequence(SECOND_TAPS)
    codes = []
    for delay in DELAYS:
        codes.append([first[k] ^ second[(k + delay) % CODE_LENGTH]
                      for k in range(CODE_LENGTH)])
    return codes


def code_words(chips):
    words = []
    for word in range(CODE_WORDS):
        value = 0
        for bit in range(64):
            k = 64 * word + bit
            if k < CODE_LENGTH:
                value |= chips[k] << bit
        words.append(value)
    return words


def code_image():
    image = []
    for chips in code_chips():
        image.extend(code_words(chips))
    return image


@dataclass
class Signal:
    code: int
    code_phase: int
    code_rate: int
    carrier_frequency: int
    amplitude: float
    carrier_phase: int = 0


# fixed-point scales of the generator
AMPLITUDE_BITS = 12
TABLE_BITS = 14
TABLE_SIZE = 4096
LSB_SHIFT = AMPLITUDE_BITS + TABLE_BITS

_angles = 2.0 * np.pi * np.arange(TABLE_SIZE) / TABLE_SIZE
COS_TABLE = np.round(np.cos(_angles) * (1 << TABLE_BITS)).astype(np.int64)
SIN_TABLE = np.round(np.sin(_angles) * (1 << TABLE_BITS)).astype(np.int64)


def splitmix64(seed, count):
    # integer generator, so the noise repeats on every platform and numpy version
    with np.errstate(over="ignore"):
        state = np.arange(1, count + 1, dtype=np.uint64) * np.uint64(0x9E3779B97F4A7C15)
        state += np.uint64(seed & 0xFFFFFFFFFFFFFFFF)
        z = state
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        z = z ^ (z >> np.uint64(31))
    return z


def noise(seed, count, sigma):
    # sum of four 16-bit uniforms, close enough to a normal law here
    words = splitmix64(seed, count)
    total = np.zeros(count, dtype=np.int64)
    for field in range(4):
        total += ((words >> np.uint64(16 * field)) & np.uint64(0xFFFF)).astype(np.int64)
    total -= 2 << 16
    spread = 65536.0 / np.sqrt(3.0)
    scale = int(round(sigma * (1 << LSB_SHIFT) / spread))
    return total * scale


def make_samples(signals, count, sigma, seed, chips=None):
    if chips is None:
        chips = code_chips()
    n = np.arange(count, dtype=np.int64)
    i_sum = np.zeros(count, dtype=np.int64)
    q_sum = np.zeros(count, dtype=np.int64)

    for signal in signals:
        code = np.array(chips[signal.code], dtype=np.int64)
        phase = (signal.code_phase + signal.code_rate * n) % CODE_MODULUS
        sign = 1 - 2 * code[phase >> 22]
        carrier = (signal.carrier_phase + signal.carrier_frequency * n) & 0xFFFFFFFF
        index = carrier >> (32 - 12)
        amplitude = int(round(signal.amplitude * (1 << AMPLITUDE_BITS)))
        i_sum += sign * amplitude * COS_TABLE[index]
        q_sum += sign * amplitude * SIN_TABLE[index]

    noise_words = noise(seed, 2 * count, sigma)
    i_sum += noise_words[0::2]
    q_sum += noise_words[1::2]

    half = 1 << (LSB_SHIFT - 1)
    i_out = np.clip((i_sum + half) >> LSB_SHIFT, -8, 7)
    q_out = np.clip((q_sum + half) >> LSB_SHIFT, -8, 7)
    return i_out.astype(np.int64), q_out.astype(np.int64)
