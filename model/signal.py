"""Test signals for Mossbunker-MLSD"""

import cmath
import math
import random
from dataclasses import dataclass, field

SAMPLES_PER_SYMBOL = 2
FULL_SCALE = 2048

# Symbol m is x[m] = b[m] * j^(m mod 2), sent as a rectangular pulse of two
# samples from sample 2*m + SAMPLE_OFFSET. The matched filter puts its main
# path into observation m + DELAY + 1, so detector symbol k is transmitted
# symbol k - DELAY. DELAY must be even to keep the I and Q rails in step.
# Samples before the channel's first sample are lost, so symbol 0 is sent in
# half. The main tap comes out near 0.34 (690 LSB) at this amplitude.
PULSE = (1.0, 1.0)
DELAY = 2
SAMPLE_OFFSET = 2 * DELAY - 5
AMPLITUDE = 0.7

# Detector symbols below this are not compared, the whole first word
EXCLUDED_SYMBOLS = 16

CHANNEL_MODELS = {
    "direct": ((0, 1.0),),
    "echo": ((0, 1.0), (2, 0.35 - 0.2j)),
    "precursor": ((0, 1.0), (-2, 0.25j), (2, -0.2 + 0.1j)),
    "half_symbol": ((0, 1.0), (1, 0.2 + 0.15j), (3, -0.1j)),
    "rotated": ((0, 0.966 + 0.259j), (2, -0.3 + 0.25j)),
}


@dataclass
class Channel:
    echoes: tuple = CHANNEL_MODELS["echo"]
    drift: float = 0.0

    def gains(self, symbol):
        """Echo gains at a symbol; every echo except the first rotates by drift radians a symbol."""
        result = []
        for index, (delay, gain) in enumerate(self.echoes):
            turn = 0.0 if index == 0 else self.drift * symbol * (1 if index % 2 else -1)
            result.append((delay, complex(gain) * cmath.exp(1j * turn)))
        return result


@dataclass
class Stimulus:
    words: list
    bits: dict
    samples: dict
    delay: int = DELAY
    excluded: int = EXCLUDED_SYMBOLS
    noise_sigma: dict = field(default_factory=dict)


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


def symbols_from_bits(bits):
    return [(1 - 2 * bit) * (1j if m % 2 else 1) for m, bit in enumerate(bits)]


def transmit(symbols, slots, channel):
    """Noiseless complex samples of one channel, 2 * slots of them."""
    length = SAMPLES_PER_SYMBOL * slots
    samples = [0j] * length
    for m, x in enumerate(symbols):
        for delay, gain in channel.gains(m):
            for offset, pulse in enumerate(PULSE):
                time = SAMPLES_PER_SYMBOL * m + SAMPLE_OFFSET + delay + offset
                if 0 <= time < length:
                    samples[time] += AMPLITUDE * pulse * gain * x
    return samples


def add_noise(rng, samples, snr_db):
    """Add complex Gaussian noise; SNR is mean sample power over noise power."""
    if snr_db is None:
        return list(samples), 0.0
    power = sum(abs(s) ** 2 for s in samples) / max(len(samples), 1)
    sigma = math.sqrt(power / 10 ** (snr_db / 10) / 2)
    noisy = [s + complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for s in samples]
    return noisy, sigma


def quantize(value):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, round(value * FULL_SCALE)))


def sample_word(restart, second, channel, i, q):
    return ((restart & 1) << 31) | ((second & 1) << 30) | ((channel & 0x3F) << 24) \
        | ((q & 0xFFF) << 12) | (i & 0xFFF)


def channel_samples(rng, symbols_count, channel, snr_db):
    bits = random_bits(rng, symbols_count)
    clean = transmit(symbols_from_bits(bits), symbols_count, channel)
    noisy, sigma = add_noise(rng, clean, snr_db)
    quantized = [(quantize(s.real), quantize(s.imag)) for s in noisy]
    return bits, quantized, sigma


def interleave(rng, channels, samples, order):
    """Sample words of every channel, first and second sample of a slot in turn."""
    slots = {c: len(samples[c]) // SAMPLES_PER_SYMBOL for c in channels}
    cursor = {c: 0 for c in channels}
    words = []
    while True:
        pending = [c for c in channels if cursor[c] < slots[c]]
        if not pending:
            return words
        if order == "random":
            rng.shuffle(pending)
        for c in pending:
            slot = cursor[c]
            for second in (0, 1):
                i, q = samples[c][SAMPLES_PER_SYMBOL * slot + second]
                restart = 1 if slot == 0 and second == 0 else 0
                words.append(sample_word(restart, second, c, i, q))
            cursor[c] += 1


def generate(channels, symbols, snr_db=30.0, seed=1, channel=None, order="round_robin"):
    """Return a Stimulus for the given channel numbers, deterministic from seed.

    channel is one Channel for all, or a dict from channel number to Channel.
    snr_db None gives a noiseless signal.
    """
    rng = random.Random(seed)
    bits, samples, sigmas = {}, {}, {}
    for c in channels:
        model = channel.get(c, Channel()) if isinstance(channel, dict) else channel or Channel()
        bits[c], samples[c], sigmas[c] = channel_samples(rng, symbols, model, snr_db)
    words = interleave(rng, list(channels), samples, order)
    return Stimulus(words=words, bits=bits, samples=samples, noise_sigma=sigmas)


def decided_bits(outputs, channel):
    """Concatenate the decided words of one channel, detector symbol 0 first."""
    result = []
    for word_channel, word in outputs:
        if word_channel == channel:
            result.extend((word >> i) & 1 for i in range(16))
    return result


def count_bit_errors(stimulus, channel, outputs, excluded=None):
    """Compare detector symbols from the exclusion on against the transmitted bits."""
    excluded = stimulus.excluded if excluded is None else excluded
    decided = decided_bits(outputs, channel)
    sent = stimulus.bits[channel]
    errors = compared = 0
    for k in range(max(excluded, stimulus.delay), len(decided)):
        m = k - stimulus.delay
        if m >= len(sent):
            break
        compared += 1
        errors += decided[k] != sent[m]
    return errors, compared
