"""Mossbunker-MLSD bit-exact model"""

import argparse
import sys
from pathlib import Path

IDENTIFICATION = 0x4D4C5344
CHANNELS = 64
PARTITIONS = 4
LOCAL_CHANNELS = 16
STATES = 4
TAPS = 3
HISTORY_DEPTH = 8
DECISION_DEPTH = 128
TRACEBACK_LENGTH = 32
WORD_BITS = 16
BRANCH_METRIC_MAX = 8191
METRIC_MODULUS = 1 << 16
METRIC_HALF = 1 << 15

DEFAULT_COEFFICIENTS = (0, 4, 23, 102, 334, 812, 1468, 1973)

ADDRESS_IDENTIFICATION = 0x00
ADDRESS_CHANNEL_ENABLE_0 = 0x01
ADDRESS_CHANNEL_ENABLE_1 = 0x02
ADDRESS_NOISE_VARIANCE = 0x03
ADDRESS_PROCESS_NOISE = 0x04
ADDRESS_INITIAL_VARIANCE = 0x05
ADDRESS_INITIAL_TAP = 0x06
ADDRESS_FILTER_COEFFICIENT_0 = 0x08
ADDRESS_READBACK_CONTROL = 0x10
ADDRESS_READBACK_TAP_0 = 0x11

# Register values for error-free decisions from a few symbols after a restart.
# The reset INITIAL_VARIANCE lets the near-zero observations of the first
# symbols, while the filter history fills, pull the taps away, and channels
# then lock to a shifted or turned solution.
RECOMMENDED_REGISTERS = {ADDRESS_NOISE_VARIANCE: 2048, ADDRESS_INITIAL_VARIANCE: 64}

# Off-diagonal covariance entries in storage order
OFF_DIAGONAL = ((0, 1), (0, 2), (1, 2))


class MetricRangeError(AssertionError):
    pass


# Fixed-point helpers

def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pair(upper, lower):
    return ((upper & 0xFFFF) << 16) | (lower & 0xFFFF)


def unpack_pair(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def symbol_unit(bit, parity):
    """Power of j of x = b * j^parity, with b = +1 for bit 0 and -1 for bit 1."""
    return (parity + 2 * bit) & 3


def rotate(value, power):
    """Multiply the complex (I, Q) pair by j^power, a sign change and swap."""
    real, imag = value
    power &= 3
    if power == 0:
        return real, imag
    if power == 1:
        return -imag, real
    if power == 2:
        return -real, -imag
    return imag, -real


def modular_less(a, b):
    return ((a - b) % METRIC_MODULUS) >= METRIC_HALF


def tournament(metrics):
    first = 1 if modular_less(metrics[1], metrics[0]) else 0
    second = 3 if modular_less(metrics[3], metrics[2]) else 2
    return second if modular_less(metrics[second], metrics[first]) else first


# Reciprocal unit

SEED = tuple((1 << 30) // ((1 << 15) + 512 * index + 256) for index in range(64))


def reciprocal(divisor):
    """Return (n, r) with r * 2^-n close to 2^15 / divisor."""
    if not 1 <= divisor < (1 << 20):
        raise ValueError(f"S out of range: {divisor}")
    n = divisor.bit_length() - 1
    m = divisor << (15 - n) if n <= 15 else divisor >> (n - 15)
    r0 = SEED[(m >> 9) & 63]
    t = m * r0
    u = max((1 << 31) - t, 0) >> 15
    r = min((r0 * u) >> 15, 32767)
    return n, r


# Register file

class Registers:
    def __init__(self):
        self.readback_taps = [0, 0, 0]
        self.reset()

    def reset(self):
        self.channel_enable = [0xFFFFFFFF, 0xFFFFFFFF]
        self.noise_variance_word = 2048
        self.process_noise_word = 2
        self.initial_variance_word = 64
        self.initial_tap_word = 0x00000400
        self.coefficient_words = [c & 0xFFF for c in DEFAULT_COEFFICIENTS]
        self.readback_channel = 0
        self.readback_busy = 0

    def read(self, addr):
        addr &= 0xFF
        if addr == ADDRESS_IDENTIFICATION:
            return IDENTIFICATION
        if addr in (ADDRESS_CHANNEL_ENABLE_0, ADDRESS_CHANNEL_ENABLE_1):
            return self.channel_enable[addr - ADDRESS_CHANNEL_ENABLE_0]
        if addr == ADDRESS_NOISE_VARIANCE:
            return self.noise_variance_word
        if addr == ADDRESS_PROCESS_NOISE:
            return self.process_noise_word
        if addr == ADDRESS_INITIAL_VARIANCE:
            return self.initial_variance_word
        if addr == ADDRESS_INITIAL_TAP:
            return self.initial_tap_word
        if ADDRESS_FILTER_COEFFICIENT_0 <= addr < ADDRESS_FILTER_COEFFICIENT_0 + 8:
            return self.coefficient_words[addr - ADDRESS_FILTER_COEFFICIENT_0]
        if addr == ADDRESS_READBACK_CONTROL:
            return (self.readback_busy << 31) | self.readback_channel
        if ADDRESS_READBACK_TAP_0 <= addr < ADDRESS_READBACK_TAP_0 + 3:
            return self.readback_taps[addr - ADDRESS_READBACK_TAP_0]
        return 0

    def write(self, addr, value):
        addr &= 0xFF
        value &= 0xFFFFFFFF
        if addr in (ADDRESS_CHANNEL_ENABLE_0, ADDRESS_CHANNEL_ENABLE_1):
            self.channel_enable[addr - ADDRESS_CHANNEL_ENABLE_0] = value
        elif addr == ADDRESS_NOISE_VARIANCE:
            self.noise_variance_word = value & 0xFFFF
        elif addr == ADDRESS_PROCESS_NOISE:
            self.process_noise_word = value & 0xFFFF
        elif addr == ADDRESS_INITIAL_VARIANCE:
            self.initial_variance_word = value & 0x7FFF
        elif addr == ADDRESS_INITIAL_TAP:
            self.initial_tap_word = value
        elif ADDRESS_FILTER_COEFFICIENT_0 <= addr < ADDRESS_FILTER_COEFFICIENT_0 + 8:
            self.coefficient_words[addr - ADDRESS_FILTER_COEFFICIENT_0] = value & 0xFFF
        elif addr == ADDRESS_READBACK_CONTROL:
            self.readback_channel = value & 0x3F

    def channel_enabled(self, channel):
        return (self.channel_enable[channel >> 5] >> (channel & 31)) & 1 == 1

    @property
    def noise_variance(self):
        return to_signed(self.noise_variance_word, 16)

    @property
    def process_noise(self):
        return to_signed(self.process_noise_word, 16)

    @property
    def initial_variance(self):
        return self.initial_variance_word

    @property
    def initial_tap(self):
        real = to_signed(self.initial_tap_word, 16)
        imag = to_signed(self.initial_tap_word >> 16, 16)
        return real, imag

    @property
    def coefficients(self):
        return [to_signed(word, 12) for word in self.coefficient_words]


# Survivor and its Kalman update

class Survivor:
    """Taps as (I, Q), diagonal P as ints, off-diagonal P as (I, Q), path metric mod 2^16."""

    __slots__ = ("taps", "diagonal", "off_diagonal", "metric", "metric_exact")

    def __init__(self, taps, diagonal, off_diagonal, metric, metric_exact):
        self.taps = taps
        self.diagonal = diagonal
        self.off_diagonal = off_diagonal
        self.metric = metric
        self.metric_exact = metric_exact

    @classmethod
    def initial(cls, regs):
        variance = regs.initial_variance
        return cls([(0, 0), regs.initial_tap, (0, 0)], [variance] * 3,
                   [(0, 0)] * 3, 0, 0)

    def covariance(self, row, column):
        if row == column:
            return self.diagonal[row], 0
        if row < column:
            return self.off_diagonal[OFF_DIAGONAL.index((row, column))]
        real, imag = self.off_diagonal[OFF_DIAGONAL.index((column, row))]
        return real, -imag

    def words(self):
        """Tap memory words 0 to 3 and covariance memory words 0 to 3."""
        taps = [pack_pair(q, i) for i, q in self.taps]
        taps.append(pack_pair(self.diagonal[0], self.metric))
        covariance = [pack_pair(self.diagonal[2], self.diagonal[1])]
        covariance += [pack_pair(q, i) for i, q in self.off_diagonal]
        return taps, covariance


def kalman_update(survivor, innovation, units, regs, trace=None):
    """Return the updated taps, diagonal and off-diagonal of a survivor."""
    conjugates = [(-power) & 3 for power in units]

    # form w = P v
    gains = []
    for row in range(TAPS):
        real = imag = 0
        for column in range(TAPS):
            term = rotate(survivor.covariance(row, column), conjugates[column])
            real += term[0]
            imag += term[1]
        gains.append((sat16(real), sat16(imag)))

    # form S and its reciprocal
    s_raw = sum(rotate(gains[i], units[i])[0] for i in range(TAPS))
    divisor = max(s_raw, 0) + max(regs.noise_variance, 1)
    n, r = reciprocal(divisor)

    # update taps
    error_i, error_q = innovation
    scaled_products = []
    taps = []
    for (w_i, w_q), (h_i, h_q) in zip(gains, survivor.taps):
        product_i = w_i * error_i - w_q * error_q
        product_q = w_i * error_q + w_q * error_i
        scaled = (sat16(product_i >> n), sat16(product_q >> n))
        scaled_products.append(scaled)
        taps.append((sat16(h_i + sat16((scaled[0] * r) >> 15)),
                     sat16(h_q + sat16((scaled[1] * r) >> 15))))

    # update covariance
    process_noise = regs.process_noise
    diagonal = []
    for index in range(TAPS):
        w_i, w_q = gains[index]
        product = sat16((w_i * w_i + w_q * w_q) >> n)
        decrease = sat16((product * r) >> 15)
        value = survivor.diagonal[index] - decrease + process_noise
        diagonal.append(min(max(value, 0), 32767))
    off_diagonal = []
    for (row, column), (p_i, p_q) in zip(OFF_DIAGONAL, survivor.off_diagonal):
        a_i, a_q = gains[row]
        b_i, b_q = gains[column]
        product_i = sat16((a_i * b_i + a_q * b_q) >> n)
        product_q = sat16((a_q * b_i - a_i * b_q) >> n)
        off_diagonal.append((sat16(p_i - sat16((product_i * r) >> 15)),
                             sat16(p_q - sat16((product_q * r) >> 15))))

    if trace is not None:
        trace.update(w=gains, S=divisor, n=n, r=r, we16=scaled_products)
    return taps, diagonal, off_diagonal


# Partition

class ChannelState:
    def __init__(self, regs):
        self.survivors = [Survivor.initial(regs) for _ in range(STATES)]
        self.count = 0
        self.finished = False
        self.decisions = [0] * DECISION_DEPTH


class Partition:
    def __init__(self, regs: "Registers"):
        self.regs = regs
        self.channels = [ChannelState(regs) for _ in range(LOCAL_CHANNELS)]
        self.check_metrics = True
        self.broken_compare = False
        self.trace_channel = None
        self.trace = []

    def observe(self, local_channel: int, restart: bool, y_i: int, y_q: int) -> list:
        channel = self.channels[local_channel]
        if restart:
            self.channels[local_channel] = channel = ChannelState(self.regs)
        trace = {} if local_channel == self.trace_channel else None
        self.step(channel, (y_i, y_q), trace)
        if trace is not None:
            trace.update(channel=local_channel, restart=bool(restart), y=(y_i, y_q))
            self.trace.append(trace)
        return self.traceback(local_channel, channel)

    def branches(self, survivor, state, parity, observation):
        """Return innovation and candidate metric for branch bits 0 and 1."""
        h0, h1, h2 = survivor.taps
        tail = [a + b for a, b in zip(rotate(h1, symbol_unit(state >> 1, parity ^ 1)),
                                      rotate(h2, symbol_unit(state & 1, parity)))]
        results = []
        for bit in (0, 1):
            head = rotate(h0, symbol_unit(bit, parity))
            error = (sat16(observation[0] - head[0] - tail[0]),
                     sat16(observation[1] - head[1] - tail[1]))
            metric = min((error[0] * error[0] + error[1] * error[1]) >> 10, BRANCH_METRIC_MAX)
            results.append((error, metric))
        return results

    def compare(self, first, second):
        """Return the decision for candidates given as (metric mod 2^16, exact metric)."""
        difference = second[1] - first[1]
        if self.check_metrics and not -METRIC_HALF < difference < METRIC_HALF:
            raise MetricRangeError(f"compared candidates differ by {difference}")
        choose_second = modular_less(second[0], first[0])
        if self.broken_compare:
            choose_second = not choose_second and second[0] != first[0]
        return 1 if choose_second else 0

    def step(self, channel, observation, trace):
        parity = channel.count & 1
        branches = [self.branches(s, state, parity, observation)
                    for state, s in enumerate(channel.survivors)]

        # add, compare and select
        updated = []
        nibble = 0
        lanes = []
        for state in range(STATES):
            bit = state >> 1
            candidates = []
            for predecessor in (2 * (state & 1), 2 * (state & 1) + 1):
                old = channel.survivors[predecessor]
                metric = branches[predecessor][bit][1]
                candidates.append(((old.metric + metric) % METRIC_MODULUS,
                                   old.metric_exact + metric))
            decision = self.compare(candidates[0], candidates[1])
            nibble |= decision << state

            # update the survivor taken over from the chosen predecessor
            predecessor = 2 * (state & 1) + decision
            error = branches[predecessor][bit][0]
            units = (symbol_unit(bit, parity), symbol_unit(state & 1, parity ^ 1),
                     symbol_unit(decision, parity))
            lane = {} if trace is not None else None
            taps, diagonal, off_diagonal = kalman_update(channel.survivors[predecessor], error,
                                                         units, self.regs, lane)
            metric, exact = candidates[decision]
            survivor = Survivor(taps, diagonal, off_diagonal, metric, exact)
            updated.append(survivor)
            if lane is not None:
                lane.update(state=state, e=error,
                            bm=(branches[2 * (state & 1)][bit][1], branches[2 * (state & 1) + 1][bit][1]),
                            candidates=(candidates[0][0], candidates[1][0]), d=decision,
                            pm=metric, taps=list(taps), diagonal=list(diagonal),
                            off_diagonal=list(off_diagonal))
                lanes.append(lane)

        channel.survivors = updated
        channel.decisions[channel.count % DECISION_DEPTH] = nibble
        if self.check_metrics:
            exact = [s.metric_exact for s in updated]
            if max(exact) - min(exact) >= METRIC_HALF:
                raise MetricRangeError(f"stored metrics spread {max(exact) - min(exact)}")
        if trace is not None:
            trace.update(k=channel.count, nibble=nibble, lanes=lanes,
                         best=tournament([s.metric for s in updated]))
        channel.count += 1
        channel.finished = True

    def traceback(self, local_channel, channel):
        k = channel.count - 1
        if k & 15 != 15 or k < TRACEBACK_LENGTH - 1:
            return []
        state = tournament([s.metric for s in channel.survivors])
        word = 0
        for index in range(k, k - TRACEBACK_LENGTH, -1):
            bit = state >> 1
            if index <= k - TRACEBACK_LENGTH + WORD_BITS:
                word |= bit << (index - (k - TRACEBACK_LENGTH + 1))
            decision = (channel.decisions[index % DECISION_DEPTH] >> state) & 1
            state = 2 * (state & 1) + decision
        return [(local_channel, word)]

    def best_state(self, local_channel):
        return tournament([s.metric for s in self.channels[local_channel].survivors])

    def best_taps(self, local_channel: int) -> tuple:
        survivor = self.channels[local_channel].survivors[self.best_state(local_channel)]
        return tuple(pack_pair(q, i) for i, q in survivor.taps)

    def state(self, local_channel: int) -> dict:
        channel = self.channels[local_channel]
        survivors = []
        for survivor in channel.survivors:
            tap_words, covariance_words = survivor.words()
            survivors.append({
                "taps": list(survivor.taps),
                "P_diagonal": list(survivor.diagonal),
                "P_off_diagonal": dict(zip(("01", "02", "12"), survivor.off_diagonal)),
                "pm": survivor.metric,
                "tap_words": tap_words,
                "covariance_words": covariance_words,
            })
        return {"count": channel.count, "finished": channel.finished,
                "best": self.best_state(local_channel), "survivors": survivors}


# Top level

class ChannelHistory:
    def __init__(self):
        self.ring = [[(0, 0), (0, 0)] for _ in range(HISTORY_DEPTH)]
        self.position = 0
        self.have_first = False
        self.fill = 0
        self.restart_pending = True


def split_sample(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


class Mlsd:
    def __init__(self, broken_compare=False):
        self.registers = Registers()
        self.broken_compare = broken_compare
        self.outputs = []
        self.best_taps_history = [[] for _ in range(CHANNELS)]
        self.observations = [[] for _ in range(CHANNELS)]
        self.dispatched = [[] for _ in range(PARTITIONS)]
        self.partition_outputs = [[] for _ in range(PARTITIONS)]
        self.reset()

    def reset(self):
        # Keep the logs because words already released cannot be taken back.
        self.registers.reset()
        self.partitions = [Partition(self.registers) for _ in range(PARTITIONS)]
        for partition in self.partitions:
            partition.broken_compare = self.broken_compare
        self.histories = [ChannelHistory() for _ in range(CHANNELS)]
        self.readback_defined = False

    def write_register(self, addr, value):
        self.registers.write(addr, value)
        if addr & 0xFF == ADDRESS_READBACK_CONTROL:
            self.readback(value & 0x3F)

    def read_register(self, addr) -> int:
        return self.registers.read(addr)

    def readback(self, channel):
        # The state after the latest processed symbol; the block can lag by one symbol.
        partition = self.partitions[channel & 3]
        local_channel = channel >> 2
        self.registers.readback_taps = list(partition.best_taps(local_channel))
        self.readback_defined = partition.channels[local_channel].finished

    def sample(self, word: int) -> list:
        restart = (word >> 31) & 1
        second = (word >> 30) & 1
        channel = (word >> 24) & 0x3F
        if not self.registers.channel_enabled(channel):
            return []
        history = self.histories[channel]
        value = split_sample(word)

        if not second:
            history.ring[history.position][0] = value
            history.have_first = True
            if restart:
                history.fill = 0
                history.restart_pending = True
            return []
        if not history.have_first:
            return []

        # complete the symbol and form its observation
        history.ring[history.position][1] = value
        history.fill = min(history.fill + 1, HISTORY_DEPTH)
        history.have_first = False
        observation = self.filter(history)
        restart_flag = history.restart_pending
        history.restart_pending = False
        history.position = (history.position + 1) % HISTORY_DEPTH
        return self.dispatch(channel, restart_flag, observation)

    def filter(self, history):
        samples = []
        for j in range(HISTORY_DEPTH):
            if j < HISTORY_DEPTH - history.fill:
                samples += [(0, 0), (0, 0)]
            else:
                samples += history.ring[(history.position - 7 + j) % HISTORY_DEPTH]
        coefficients = self.registers.coefficients
        result = []
        for part in (0, 1):
            acc = sum(c * (samples[t][part] + samples[15 - t][part])
                      for t, c in enumerate(coefficients))
            result.append(sat16(acc >> 13))
        return tuple(result)

    def dispatch(self, channel, restart, observation):
        index = channel & 3
        partition = self.partitions[index]
        local_channel = channel >> 2
        self.observations[channel].append((bool(restart), observation[0], observation[1]))
        self.dispatched[index].append((local_channel, bool(restart), observation[0], observation[1]))
        words = partition.observe(local_channel, restart, observation[0], observation[1])
        self.partition_outputs[index].extend(words)
        self.best_taps_history[channel].append(partition.best_taps(local_channel))
        released = [((lc << 2) | index, bits) for lc, bits in words]
        self.outputs.extend(released)
        return released


def output_word(channel, bits):
    return ((channel & 0x3F) << 16) | (bits & 0xFFFF)


def sample_word(restart, second, channel, i, q):
    return ((restart & 1) << 31) | ((second & 1) << 30) | ((channel & 0x3F) << 24) \
        | ((q & 0xFFF) << 12) | (i & 0xFFF)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run a short demo of the Mossbunker-MLSD model on generated samples.")
    parser.add_argument("--channels", type=int, default=4, help="channels to run (default 4)")
    parser.add_argument("--symbols", type=int, default=400, help="symbols per channel")
    parser.add_argument("--snr", type=float, default=30.0, help="SNR in dB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-values", action="store_true",
                        help="keep the reset register values instead of RECOMMENDED_REGISTERS")
    args = parser.parse_args(argv)

    sys.path[0] = str(Path(__file__).resolve().parents[1])
    from model import signal as generator

    block = Mlsd()
    if not args.reset_values:
        for address, value in RECOMMENDED_REGISTERS.items():
            block.write_register(address, value)
    for address in (ADDRESS_NOISE_VARIANCE, ADDRESS_PROCESS_NOISE, ADDRESS_INITIAL_VARIANCE,
                    ADDRESS_INITIAL_TAP):
        print(f"register 0x{address:02x} = 0x{block.read_register(address):08x}")
    stimulus = generator.generate(list(range(args.channels)), args.symbols,
                                  snr_db=args.snr, seed=args.seed)
    for word in stimulus.words:
        block.sample(word)
    print(f"{len(block.outputs)} decided words from {args.channels} channels")
    failures = 0
    for channel in range(args.channels):
        errors, compared = generator.count_bit_errors(stimulus, channel, block.outputs)
        print(f"channel {channel}: {errors} bit errors in {compared} symbols")
        failures += errors
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
