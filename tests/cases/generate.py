#!/usr/bin/env python3
"""Mossbunker-MLSD testbench vectors"""

import argparse
import copy
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model import mlsd_model  # noqa: E402
from model import signal as test_signal  # noqa: E402

CHANNELS = 64

# Command codes, as in the testbench
OP_SAMPLES = 0x01
OP_IDLE = 0x02
OP_BITS = 0x03
OP_NOTE = 0x04
OP_TEST_MODE = 0x05
OP_WRITE = 0x10
OP_READ = 0x11
OP_READ_EITHER = 0x12
OP_TAPS_KEPT = 0x13
OP_READBACK = 0x14
OP_WAIT = 0x15
OP_CONFIG = 0x16
OP_RESET = 0x20
OP_REGRST_WRITE = 0x21
OP_RST_WRITE = 0x22
OP_RST_READ = 0x23
OP_DRAIN = 0x30
OP_MEASURE = 0x31
OP_READY_WATCH = 0x32
OP_END = 0x3F

NO_WAIT = 1 << 48

HEADER = "// Written by tests/cases/generate.py from the model; do not edit\n"

# Register map
IDENTIFICATION = 0x00
CHANNEL_ENABLE_0 = 0x01
CHANNEL_ENABLE_1 = 0x02
NOISE_VARIANCE = 0x03
PROCESS_NOISE = 0x04
INITIAL_VARIANCE = 0x05
INITIAL_TAP = 0x06
FILTER_COEFFICIENT_0 = 0x08
READBACK_CONTROL = 0x10
READBACK_TAP_0 = 0x11

LISTED = [IDENTIFICATION, CHANNEL_ENABLE_0, CHANNEL_ENABLE_1, NOISE_VARIANCE, PROCESS_NOISE,
          INITIAL_VARIANCE, INITIAL_TAP] + list(range(FILTER_COEFFICIENT_0, FILTER_COEFFICIENT_0 + 8)) \
    + [READBACK_CONTROL]
WRITABLE_BITS = {CHANNEL_ENABLE_0: 0xFFFFFFFF, CHANNEL_ENABLE_1: 0xFFFFFFFF, NOISE_VARIANCE: 0xFFFF,
                 PROCESS_NOISE: 0xFFFF, INITIAL_VARIANCE: 0x7FFF, INITIAL_TAP: 0xFFFFFFFF}
WRITABLE_BITS.update({FILTER_COEFFICIENT_0 + t: 0xFFF for t in range(8)})
DATAPATH_REGISTERS = {NOISE_VARIANCE, PROCESS_NOISE, INITIAL_VARIANCE, INITIAL_TAP} \
    | set(range(FILTER_COEFFICIENT_0, FILTER_COEFFICIENT_0 + 8))

# Cycles without samples after which every symbol has been processed, as the
# interface bounds it (section Readback of a channel estimate)
SETTLE_CYCLES = 1000

# Samples of other channels between a channel's last sample and a change of its enable bit
ENABLE_GAP = 64
CHANNEL_SHAPES = list(test_signal.CHANNEL_MODELS.values())

# Cycles without samples after which a partition has taken two symbols from an empty queue
DRAIN_CYCLES = 120

# Bench timing in ns
# The bench takes the reg_clk period from +reg_period_ns, so SLOW_REG_PERIOD must match
# the plusargs of reset_slow_reg in designs/mlsd.json.
CLK_PERIOD = 7.142
DRIVE_DELAY = 0.2
SLOW_REG_PERIOD = 175.0


class Traffic:
    """Per-channel sample streams, handed out symbol by symbol."""

    def __init__(self, channels, symbols, seed, snr_db=24.0):
        shapes = {c: test_signal.Channel(echoes=CHANNEL_SHAPES[c % len(CHANNEL_SHAPES)],
                                         drift=0.002 * (c % 3)) for c in channels}
        stimulus = test_signal.generate(list(channels), symbols, snr_db=snr_db, seed=seed,
                                        channel=shapes)
        self.samples = stimulus.samples
        self.cursor = {c: 0 for c in channels}
        self.restart_next = set()

    def symbol(self, channel, part=None):
        """Sample words of the next symbol of a channel; part 0 or 1 gives one half."""
        slot = self.cursor[channel]
        if 2 * slot + 1 >= len(self.samples[channel]):
            raise ValueError(f"channel {channel} has no symbol {slot} left")
        result = []
        for second in (0, 1) if part is None else (part,):
            i, q = self.samples[channel][2 * slot + second]
            restart = 0
            if second == 0 and (slot == 0 or channel in self.restart_next):
                restart = 1
                self.restart_next.discard(channel)
            result.append(test_signal.sample_word(restart, second, channel, i, q))
        if part is None or part == 1:
            self.cursor[channel] += 1
        return result

    def round_robin(self, channels, symbols):
        words = []
        for _ in range(symbols):
            for c in channels:
                words += self.symbol(c)
        return words

    def frame(self, channels, symbols):
        words = []
        for _ in range(symbols):
            firsts = [self.symbol(c, 0)[0] for c in channels]
            seconds = [self.symbol(c, 1)[0] for c in channels]
            words += firsts + seconds
        return words


class Case:
    """Command stream of one run with the model's expectations."""

    def __init__(self, name, watchdog):
        self.name = name
        self.watchdog = watchdog
        self.model = mlsd_model.Mlsd()
        self.commands = []
        self.samples = []
        self.segments = [[[] for _ in range(CHANNELS)]]
        self.history = [[] for _ in range(CHANNELS)]
        self.consumed = [0] * CHANNELS
        self.floor = [0] * CHANNELS
        self.read_back = set()
        self.pending_bounds = []
        self.guarded = set()
        self.quiet = True
        self.control_known = True
        self.last_sent = [-1] * CHANNELS
        self.settled = 0
        self.raced = set()

    # Stimulus

    def send(self, words, gap_percent=0, max_gap=0):
        for word in words:
            channel = (word >> 24) & 0x3F
            if channel in self.raced:
                assert word >> 31, f"channel {channel} continues after a racing write without a restart"
                self.raced.discard(channel)
            assert channel not in self.guarded, f"channel {channel} sent while its enable is changing"
            self.last_sent[channel] = len(self.samples)
            self.samples.append(word)
            for released_channel, bits in self.model.sample(word):
                self.segments[-1][released_channel].append(bits)
            produced = self.model.best_taps_history[channel]
            while self.consumed[channel] < len(produced):
                self.history[channel].append(produced[self.consumed[channel]])
                self.consumed[channel] += 1
        if not words:
            return
        self.quiet = False
        settings = (gap_percent << 32) | (max_gap << 40)
        last = self.commands[-1] if self.commands else None
        if last is not None and last >> 56 == OP_SAMPLES and last & ~0xFFFFFFFF == (OP_SAMPLES << 56) | settings:
            self.commands[-1] = last + len(words)
        else:
            self.commands.append((OP_SAMPLES << 56) | settings | len(words))

    def idle(self, cycles):
        self.commands.append((OP_IDLE << 56) | cycles)
        if cycles >= SETTLE_CYCLES:
            self.quiet = True
            self.settled = len(self.samples)

    def bits(self, first_low=0, max_low=0, max_high=1):
        self.commands.append((OP_BITS << 56) | first_low)
        self.commands.append((max_high << 32) | max_low)

    def note(self, text):
        data = text.encode("ascii")[:7].ljust(7, b"\0")
        self.commands.append((OP_NOTE << 56) | int.from_bytes(data, "big"))

    def test_mode(self, on):
        self.commands.append((OP_TEST_MODE << 56) | int(on))

    # Register port

    def write(self, address, value, wait=True):
        if address in DATAPATH_REGISTERS:
            assert self.quiet, f"{self.name}: write of {address:#x} while symbols may be in flight"
        if address in (CHANNEL_ENABLE_0, CHANNEL_ENABLE_1):
            changed = self.model.read_register(address) ^ value
            base = 32 * (address - CHANNEL_ENABLE_0)
            changed = {base + bit for bit in range(32) if (changed >> bit) & 1}
            limit = max(self.settled, len(self.samples) - ENABLE_GAP)
            late = [c for c in changed if self.last_sent[c] >= limit]
            assert not late, f"{self.name}: enable of channels {late} changes too soon after their samples"
            if not wait:
                self.guarded |= changed
        if address == READBACK_CONTROL:
            self.control_known = True
        self.model.write_register(address, value)
        self.commands.append((OP_WRITE << 56) | (0 if wait else NO_WAIT) | (address << 32) | value)

    def race(self, words, address, value, delay):
        """Send the last symbol of a channel, then write a datapath register delay cycles later.

        The symbol may be processed with either value, so the taps that the new value gives are
        kept as one more entry beside those of the old value. The channel must restart next.
        """
        channel = (words[0] >> 24) & 0x3F
        assert all((word >> 24) & 0x3F == channel for word in words)
        other = copy.deepcopy(self.model)
        other.write_register(address, value)
        for word in words:
            assert not other.sample(word), f"{self.name}: a racing symbol releases a word"
        self.history[channel].append(other.best_taps_history[channel][-1])
        self.send(words)
        self.raced.add(channel)
        self.idle(delay)
        self.model.write_register(address, value)
        self.commands.append((OP_WRITE << 56) | NO_WAIT | (address << 32) | value)

    def read(self, address, wait=True, mask=0xFFFFFFFF):
        if READBACK_TAP_0 <= address < READBACK_TAP_0 + 3:
            raise ValueError("tap registers are read with taps_kept")
        if address == READBACK_CONTROL:
            mask &= 0x7FFFFFFF if self.control_known else 0x7FFFFFC0
        expected = self.model.read_register(address) & mask
        self.commands.append((OP_READ << 56) | (0 if wait else NO_WAIT) | (address << 32) | expected)
        self.commands.append(mask)

    def read_either(self, address, first, second, mask=0xFFFFFFFF, wait=True):
        self.commands.append((OP_READ_EITHER << 56) | (0 if wait else NO_WAIT) | (address << 32) | first)
        self.commands.append((mask << 32) | second)

    def taps_kept(self, wait=True):
        self.commands.append((OP_TAPS_KEPT << 56) | (0 if wait else NO_WAIT))

    def read_all(self, wait=True):
        for address in LISTED:
            self.read(address, wait=False)
        self.taps_kept(wait=False)
        if wait:
            self.wait()

    def readback(self, channel, second=None, wait=False, exact=False):
        """Readback of a channel; with second, another write follows while busy.

        exact is for a channel that has been idle: the taps must then come from
        its last symbol or the one before, which the stored state may lag by.
        """
        self.read_back.add(channel)
        word = (OP_READBACK << 56) | (0 if wait else NO_WAIT) | channel
        if second is not None:
            self.read_back.add(second)
            word |= (1 << 16) | (second << 8)
        self.commands.append(word)
        for target in [channel] + ([] if second is None else [second]):
            count = len(self.history[target])
            floor = max(self.floor[target], count - 2 if exact else 0)
            assert count > self.floor[target], f"channel {target} has no symbol since its reset"
            self.commands.append((floor << 32) | count)
            if not wait:
                self.pending_bounds.append((len(self.commands) - 1, target))
        self.model.write_register(READBACK_CONTROL, channel)
        self.control_known = second is None
        if second is not None:
            self.model.write_register(READBACK_CONTROL, second)
            self.control_known = False
        if wait:
            self.wait()

    def wait(self):
        self.commands.append(OP_WAIT << 56)
        for index, target in self.pending_bounds:
            self.commands[index] = (self.commands[index] & ~0xFFFFFFFF) | len(self.history[target])
        self.pending_bounds = []
        self.guarded = set()

    # Resets

    def reset(self, clk_reset=True, reg_reset=False, clk_cycles=4, reg_cycles=2, access=None,
              during=False, concurrent=False):
        """Reset pulse; access is ("write", address, value) or ("read", address)."""
        assert not self.pending_bounds and not self.guarded
        if clk_reset and self.quiet:
            self.drain()
        word = (OP_RESET << 56) | (clk_reset << 0) | (reg_reset << 1) | (clk_cycles << 8) \
            | (reg_cycles << 16) | (concurrent << 26)
        if access is not None:
            word |= 1 << (24 if during else 25)
        self.commands.append(word)
        if clk_reset:
            self.core_reset()
        if access is not None:
            if access[0] == "write":
                _, address, value = access
                self.model.write_register(address, value)
                self.commands.append((OP_WRITE << 56) | (address << 32) | value)
            else:
                address = access[1]
                mask = 0xFFFFFFFF
                if address == READBACK_CONTROL:
                    mask = 0x7FFFFFFF
                self.commands.append((OP_READ << 56) | (address << 32) | (self.model.read_register(address) & mask))
                self.commands.append(mask)

    def core_reset(self):
        self.model.reset()
        self.consumed = [len(h) for h in self.model.best_taps_history]
        self.segments.append([[] for _ in range(CHANNELS)])
        self.floor = [len(h) for h in self.history]
        self.control_known = True
        self.quiet = True

    def rst_access(self, kind, address, value, delay, clk_cycles, next_address=IDENTIFICATION):
        """Access with rst_n pulsed delay clk cycles after its request rises.

        A write holds the written value if the pulse cut it off, else the reset value. A
        read returns the reset value if the pulse cut it off, else the value before it.
        Straight after the access the bench reads next_address, whose value must differ
        from the read data around it. A write is then read back and written again so the
        model stays exact.
        """
        assert WRITABLE_BITS.get(address) == 0xFFFFFFFF and next_address != address
        assert self.quiet and not self.pending_bounds and not self.guarded
        if kind == "read":
            self.write(address, value)
        opcode = OP_RST_WRITE if kind == "write" else OP_RST_READ
        self.commands.append((opcode << 56) | (delay << 40) | (address << 32) | value)
        self.core_reset()
        self.commands.append((clk_cycles << 32) | self.model.read_register(address))
        next_value = self.model.read_register(next_address)
        assert next_value not in (value, self.model.read_register(address))
        self.commands.append((next_address << 32) | next_value)
        if kind == "write":
            self.write(address, value)

    def regrst_write(self, address, value, delay, wait=True):
        """Write cut by reg_rst_n delay clk cycles after its request, read back, then restored."""
        assert address in WRITABLE_BITS
        mask = WRITABLE_BITS[address]
        old = self.model.read_register(address)
        self.commands.append((OP_REGRST_WRITE << 56) | (0 if wait else NO_WAIT) | (delay << 40)
                             | (address << 32) | value)
        self.commands.append((mask << 32) | old)
        self.commands.append((OP_WRITE << 56) | (0 if wait else NO_WAIT) | (address << 32) | old)

    # Checks and figures

    def drain(self, timeout=20000):
        self.commands.append((OP_DRAIN << 56) | timeout)

    def measure(self, start_words, end_words, figure):
        self.commands.append((OP_MEASURE << 56) | (figure << 32) | (end_words << 16) | start_words)

    def ready_watch(self, on, at_least=0):
        self.commands.append((OP_READY_WATCH << 56) | (at_least << 8) | int(on))

    def end(self, timeout=20000):
        assert not self.pending_bounds, "readback bounds left open"
        self.commands.append((OP_END << 56) | timeout)

    # Files

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        commands = [(0x434D4453 << 32) | len(self.commands), self.watchdog] + self.commands
        samples = [0x534D504C, len(self.samples)] + self.samples

        table, entries = [], []
        base = 2 + 2 * CHANNELS * len(self.segments)
        for segment in self.segments:
            for channel, bits in enumerate(segment):
                table += [base + len(entries), len(bits)]
                entries += [(channel << 16) | word for word in bits]
        words = [0x57524453, len(self.segments)] + table + entries

        tap_table, tap_entries = [], []
        base = 2 + 2 * CHANNELS
        for channel in range(CHANNELS):
            kept = self.history[channel] if channel in self.read_back else []
            tap_table += [base + len(tap_entries), len(kept)]
            for entry in kept:
                tap_entries += list(entry)
        taps = [0x54415053, 0] + tap_table + tap_entries

        total = 0
        for name, values, digits in (("commands", commands, 16), ("samples", samples, 8),
                                     ("words", words, 8), ("taps", taps, 8)):
            path = folder / f"{name}.hex"
            path.write_text(HEADER + "".join(f"{value:0{digits}x}\n" for value in values))
            total += path.stat().st_size
            print(f"  {path.relative_to(HERE.parents[1])}: {len(values)} entries")
        expected = sum(len(bits) for segment in self.segments for bits in segment)
        print(f"  {len(self.samples)} samples, {expected} expected words in "
              f"{len(self.segments)} segments, {total} bytes")
        return total


class PartitionCase:
    """Command stream of one partition-level run with the model's expectations.

    The samples go through the block model, and the bench drives what partition 0
    receives from the dispatch straight onto the partition's ports.
    """

    def __init__(self, name, watchdog, partition=0):
        self.name = name
        self.watchdog = watchdog
        self.partition = partition
        self.model = mlsd_model.Mlsd()
        self.commands = []
        self.observations = []
        self.words = [[] for _ in range(mlsd_model.LOCAL_CHANNELS)]
        self.taps = []
        self.dispatched = 0
        self.released = 0
        self.quiet = True

    # Stimulus

    def send(self, words, gap_percent=0, max_gap=0):
        for word in words:
            assert (word >> 24) & 3 == self.partition, f"{self.name}: channel of another partition"
            self.model.sample(word)
        received = self.model.dispatched[self.partition]
        for local_channel, restart, y_i, y_q in received[self.dispatched:]:
            self.observations.append((local_channel << 33) | (int(restart) << 32)
                                     | ((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF))
        count = len(received) - self.dispatched
        self.dispatched = len(received)
        outputs = self.model.partition_outputs[self.partition]
        for local_channel, bits in outputs[self.released:]:
            self.words[local_channel].append(bits)
        self.released = len(outputs)
        if count:
            self.quiet = False
            self.commands.append((OP_SAMPLES << 56) | (max_gap << 40) | (gap_percent << 32) | count)

    def idle(self, cycles):
        self.commands.append((OP_IDLE << 56) | cycles)
        if cycles >= SETTLE_CYCLES:
            self.quiet = True

    def bits(self, max_low=0, max_high=1):
        self.commands.append((OP_BITS << 56) | (max_high << 32) | max_low)

    def note(self, text):
        data = text.encode("ascii")[:7].ljust(7, b"\0")
        self.commands.append((OP_NOTE << 56) | int.from_bytes(data, "big"))

    def config(self, noise_variance, process_noise, initial_variance, initial_tap):
        assert self.quiet, f"{self.name}: settings changed while symbols may be in flight"
        for address, value in ((NOISE_VARIANCE, noise_variance), (PROCESS_NOISE, process_noise),
                               (INITIAL_VARIANCE, initial_variance), (INITIAL_TAP, initial_tap)):
            self.model.write_register(address, value)
        self.commands.append((OP_CONFIG << 56) | ((initial_variance & 0x7FFF) << 32)
                             | ((process_noise & 0xFFFF) << 16) | (noise_variance & 0xFFFF))
        self.commands.append(initial_tap & 0xFFFFFFFF)

    # Readback

    def best_taps(self, local_channel):
        partition = self.model.partitions[self.partition]
        assert partition.channels[local_channel].finished, f"channel {local_channel} has no symbol"
        return partition.best_taps(local_channel)

    def readback(self, first, second=None, delay=0):
        """Request the first channel, then the second delay cycles after the first is taken."""
        assert self.quiet, f"{self.name}: readback while the stored state may lag"
        expected = [self.best_taps(first)]
        word = (OP_READBACK << 56) | (delay << 24) | first
        if second is not None:
            expected.append(self.best_taps(second))
            assert expected[0] != expected[1], f"channels {first} and {second} have the same taps"
            word |= (1 << 16) | (second << 8)
        self.commands.append(word)
        for taps in expected:
            self.taps += list(taps)

    def end(self, timeout=20000):
        self.commands.append((OP_END << 56) | timeout)

    # Files

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        commands = [(0x434D4453 << 32) | len(self.commands), self.watchdog] + self.commands
        observations = [0x4F425356, len(self.observations)] + self.observations

        table, entries = [], []
        base = 2 + 2 * len(self.words)
        for local_channel, bits in enumerate(self.words):
            table += [base + len(entries), len(bits)]
            entries += [(local_channel << 16) | word for word in bits]
        words = [0x57524453, len(self.words)] + table + entries
        taps = [0x54415053, len(self.taps) // 3] + self.taps

        total = 0
        for name, values, digits in (("commands", commands, 16), ("observations", observations, 10),
                                     ("words", words, 8), ("taps", taps, 8)):
            path = folder / f"{name}.hex"
            path.write_text(HEADER + "".join(f"{value:0{digits}x}\n" for value in values))
            total += path.stat().st_size
            print(f"  {path.relative_to(HERE.parents[1])}: {len(values)} entries")
        print(f"  {len(self.observations)} observations, {len(entries)} expected words, "
              f"{len(self.taps) // 3} readbacks, {total} bytes")
        return total


# Runs

def workload():
    case = Case("workload", watchdog=110000)
    traffic = Traffic(range(CHANNELS), 84, seed=101)
    case.note("warm-up")
    case.measure(64, 256, 0)
    case.send(traffic.round_robin(range(CHANNELS), 84))
    case.end()
    return case


def frame():
    case = Case("frame", watchdog=90000)
    traffic = Traffic(range(CHANNELS), 68, seed=202)
    case.note("frames")
    case.measure(64, 192, 1)
    case.ready_watch(True)
    case.send(traffic.frame(range(CHANNELS), 68))
    case.ready_watch(False)
    case.end()
    return case


def readback():
    case = Case("readback", watchdog=45000)
    channels = [5, 4, 8, 9, 10]
    traffic = Traffic(channels, 140, seed=303)

    # one channel alone
    case.note("single")
    case.send(traffic.round_robin([5], 40))
    for _ in range(4):
        for _ in range(3):
            case.readback(5)
        case.send(traffic.round_robin([5], 24))
        case.wait()
    case.idle(SETTLE_CYCLES)
    case.readback(5, wait=True, exact=True)

    # two channels of partition 0 in turn, the instance that the partition's bench watches
    case.note("pair")
    case.send(traffic.round_robin([4, 8], 40))
    for _ in range(3):
        case.readback(4)
        case.readback(8)
        case.readback(4, second=8)
        case.send(traffic.round_robin([4, 8], 24))
        case.wait()
    case.idle(SETTLE_CYCLES)
    case.readback(8, wait=True, exact=True)
    case.readback(4, wait=True, exact=True)
    case.read(READBACK_CONTROL)

    # two channels of different partitions in turn
    case.note("split")
    case.send(traffic.round_robin([9, 10], 40))
    for _ in range(3):
        case.readback(10)
        case.readback(9)
        case.send(traffic.round_robin([9, 10], 24))
        case.wait()
    case.idle(SETTLE_CYCLES)
    case.readback(9, wait=True, exact=True)
    case.taps_kept()
    case.end()
    return case


def backpressure():
    case = Case("backpressure", watchdog=120000)
    channels = list(range(16))
    traffic = Traffic(channels, 330, seed=404)
    case.note("stall")
    case.bits(first_low=42000, max_low=3000, max_high=400)
    case.ready_watch(True)
    case.send(traffic.round_robin(channels, 320), gap_percent=2, max_gap=3)
    case.ready_watch(False, at_least=1000)
    case.note("release")
    case.bits(max_low=40, max_high=40)
    case.send(traffic.round_robin(channels, 10))
    case.drain(40000)
    case.bits()
    case.end()
    return case


def channels():
    case = Case("channels", watchdog=180000)
    active = list(range(16)) + [33]
    traffic = Traffic(active, 280, seed=505)
    rng = random.Random(505)

    # datapath settings written while idle
    case.note("config")
    case.write(NOISE_VARIANCE, 500)
    case.write(PROCESS_NOISE, 5)
    case.write(INITIAL_VARIANCE, 4000)
    case.write(INITIAL_TAP, (0x0100 << 16) | 0x0380)
    for t in range(8):
        case.write(FILTER_COEFFICIENT_0 + t, round(2047 * 2.718281828 ** (-((7.5 - t) / 2.2) ** 2)) & 0xFFF)
    case.read_all()
    case.send(traffic.round_robin(range(16), 40), gap_percent=10, max_gap=4)
    case.idle(SETTLE_CYCLES)
    case.readback(7, wait=True, exact=True)

    # channels disabled while idle
    case.note("disable")
    case.write(CHANNEL_ENABLE_0, 0xFFFFFFFF & ~((1 << 1) | (1 << 6) | (1 << 12)))
    case.write(CHANNEL_ENABLE_1, 0xFFFFFFFF & ~(1 << 1))
    case.send(traffic.round_robin(active, 20))

    # enables changed while running
    case.note("running")
    others = [c for c in active if c not in (1, 3)]
    case.send(traffic.round_robin(others, 3))
    case.write(CHANNEL_ENABLE_0, 0xFFFFFFFF & ~((1 << 3) | (1 << 6) | (1 << 12)), wait=False)
    case.send(traffic.round_robin(others, 2))
    case.wait()
    case.send(traffic.round_robin(active, 12))
    others = [c for c in active if c != 33]
    case.send(traffic.round_robin(others, 3))
    case.write(CHANNEL_ENABLE_1, 0xFFFFFFFF, wait=False)
    case.send(traffic.round_robin(others, 2))
    case.wait()
    case.send(traffic.round_robin(active, 12))

    # enable changes between the two samples of a symbol
    case.note("halves")
    case.send(traffic.symbol(6, 0) + traffic.symbol(7, 0))
    others = [c for c in active if c not in (6, 7)]
    case.send(traffic.round_robin(others, 3))
    case.write(CHANNEL_ENABLE_0, 0xFFFFFFFF & ~((1 << 3) | (1 << 7) | (1 << 12)), wait=False)
    case.send(traffic.round_robin(others, 2))
    case.wait()
    case.send(traffic.symbol(6, 1) + traffic.symbol(7, 1))
    case.send(traffic.round_robin([c for c in active if c != 7], 8))
    others = [c for c in active if c not in (3, 7, 12)]
    case.send(traffic.round_robin(others, 3))
    case.write(CHANNEL_ENABLE_0, 0xFFFFFFFF)
    case.send(traffic.round_robin(active, 24))

    # restart while earlier symbols of the channel are queued
    case.note("restart")
    case.send(traffic.round_robin([4], 10))
    traffic.restart_next.add(4)
    case.send(traffic.round_robin([4], 3))
    traffic.restart_next.add(11)
    order = list(active)
    for _ in range(36):
        rng.shuffle(order)
        case.send(traffic.round_robin(order, 1))
    case.idle(SETTLE_CYCLES)
    case.readback(4, wait=True, exact=True)

    # restart every other channel while its neighbors run
    # The fill count of a channel sets how many of its history words read as zero. Eight
    # symbols on all 64 channels fill every ring first, so for seven symbols after the even
    # channels restart, each channel follows one in the sample order whose count differs from
    # its own, and a count taken from the wrong channel changes the observation.
    case.note("stagger")
    everyone = list(range(CHANNELS))
    staggered = Traffic(everyone, 16, seed=515)
    case.send(staggered.round_robin(everyone, 8))
    staggered.restart_next.update(everyone[::2])
    case.send(staggered.round_robin(everyone, 8))
    case.idle(SETTLE_CYCLES)
    for channel in everyone:
        case.readback(channel, wait=True, exact=True)

    # extreme settings, each taking effect through restarts
    settings = [
        {NOISE_VARIANCE: 0x7FFF, PROCESS_NOISE: 0x7FFF, INITIAL_VARIANCE: 0x7FFF, INITIAL_TAP: 0x7FFF8000,
         **{FILTER_COEFFICIENT_0 + t: (0x800 if t % 2 else 0x7FF) for t in range(8)}},
        {NOISE_VARIANCE: 0x8000, PROCESS_NOISE: 0x8000, INITIAL_VARIANCE: 0, INITIAL_TAP: 0x80000C00,
         **{FILTER_COEFFICIENT_0 + t: 0x7FF for t in range(8)}},
    ]
    restarted = [0, 5, 10, 15, 33]
    for index, values in enumerate(settings):
        case.note(f"corner{index}")
        for address, value in values.items():
            case.write(address, value)
        traffic.restart_next.update(restarted)
        case.send(traffic.round_robin(restarted, 34))
        case.idle(SETTLE_CYCLES)
        case.readback(restarted[index], wait=True, exact=True)

    # noise variance written while a symbol is in the lanes
    # A process noise of -1 makes the covariance indefinite, and in the fifth symbol after the
    # restart S_raw of the best survivor (state 3 of partition 1) is below zero, so S is R alone.
    # That symbol may use either R, but its shift and its reciprocal must come from the same one.
    # The two values differ in both. Delays of 20 to 67 cycles move the write from before the
    # symbol's S step to after its last reciprocal, and the host's own delay spreads them further.
    case.note("race")
    case.write(PROCESS_NOISE, 0x8000)
    case.write(INITIAL_VARIANCE, 0x2000)
    case.write(INITIAL_TAP, 0x400)
    for t, value in enumerate(mlsd_model.DEFAULT_COEFFICIENTS):
        case.write(FILTER_COEFFICIENT_0 + t, value & 0xFFF)
    words = Traffic([1], 5, seed=2).round_robin([1], 5)
    for delay in range(20, 68):
        case.write(NOISE_VARIANCE, 2048)
        case.send(words[:8])
        case.idle(200)
        case.race(words[8:], NOISE_VARIANCE, 1500, delay)
        case.idle(SETTLE_CYCLES)
        case.readback(1, wait=True, exact=True)
    case.end()
    return case


def reset():
    case = Case("reset", watchdog=75000)
    active = list(range(16))
    traffic = Traffic(active, 240, seed=606)

    case.note("traffic")
    case.send(traffic.round_robin(active, 36))
    case.idle(SETTLE_CYCLES)
    case.readback(3, wait=True, exact=True)
    case.write(NOISE_VARIANCE, 900)
    case.write(INITIAL_TAP, 0x00200300)
    case.write(FILTER_COEFFICIENT_0 + 6, 1400)
    case.write(CHANNEL_ENABLE_0, 0xFFFF7FFF)
    case.send(traffic.round_robin(active, 20))

    # rst_n between the two samples of channel 9
    case.note("rst mid")
    case.send(traffic.round_robin(range(9), 1) + traffic.symbol(9, 0))
    case.reset(clk_cycles=5)
    case.send(traffic.symbol(9, 1) + traffic.round_robin(range(10, 16), 1))
    case.read_all(wait=False)
    case.send(traffic.round_robin(active, 8))
    case.wait()
    case.send(traffic.round_robin(active, 30))

    # request raised while rst_n is low
    case.note("rst req")
    case.idle(SETTLE_CYCLES)
    case.reset(clk_cycles=12, access=("write", INITIAL_TAP, 0x00100280), during=True)
    case.wait()
    case.read(INITIAL_TAP)
    case.send(traffic.round_robin(active, 34))
    case.idle(SETTLE_CYCLES)
    case.readback(3, wait=True, exact=True)

    # access in the first reg_clk cycle after rst_n, minimum length
    case.note("rst min")
    case.write(NOISE_VARIANCE, 1200)
    case.send(traffic.round_robin(active, 6))
    case.reset(clk_cycles=2, access=("read", NOISE_VARIANCE))
    case.send(traffic.round_robin(active, 4))
    case.wait()
    case.read_all(wait=False)
    case.send(traffic.round_robin(active, 34))
    case.wait()

    # rst_n in each clk cycle around the end of a write and of a read, short and long
    # The access is acknowledged about 20 clk cycles after its request, and the register
    # file finishes it about 8 cycles before that. The host drops csr_req on the
    # acknowledge and reads IDENTIFICATION at once, which a late acknowledge of the
    # access, run again, would answer with old read data.
    case.note("rst reg")
    case.idle(SETTLE_CYCLES)
    case.drain()
    rng = random.Random(606)
    for clk_cycles in (2, 40):
        for kind in ("write", "read"):
            for delay in range(4, 28):
                value = 0x0000FFFF | (rng.getrandbits(16) << 16)
                case.rst_access(kind, CHANNEL_ENABLE_0, value, delay, clk_cycles)
    case.read_all()

    # both resets together, minimum length
    case.note("both")
    case.reset(clk_cycles=8, reg_reset=True, reg_cycles=2, access=("read", INITIAL_TAP))
    case.send(traffic.round_robin(active, 34))
    case.wait()
    case.idle(SETTLE_CYCLES)
    case.readback(12, wait=True, exact=True)
    case.read_all()
    case.end()
    return case


def last_reg_period(reg_period):
    """Start and end, in clk periods after csr_req, of the reg_clk period that ends as csr_ack rises.

    csr_req rises just after a reg_clk edge, the front end takes it two edges later and
    the clk side acknowledges within 5 clk periods. csr_ack rises on the third edge after
    that, behind the acknowledge synchronizer.
    """
    arrival = 2 * reg_period + 5 * CLK_PERIOD
    rise = math.ceil(arrival / reg_period) + 2
    return [(edge * reg_period - DRIVE_DELAY) / CLK_PERIOD for edge in (rise - 1, rise)]


def reset_slow_reg():
    case = Case("reset_slow_reg", watchdog=120000)
    rng = random.Random(1313)

    # rst_n for 2 cycles in each clk cycle of the last reg_clk period before csr_ack
    # rises, and 4 cycles either side. The clk side leaves reset with the request
    # still high, because the front end sees no reg_clk edge before then.
    start, end = last_reg_period(SLOW_REG_PERIOD)
    first, last = math.floor(start) - 4, math.floor(end) + 4
    print(f"  csr_ack rises {end:.2f} clk cycles after csr_req at a {SLOW_REG_PERIOD} ns reg_clk, "
          f"one reg_clk period after {start:.2f}")
    print(f"  rst_n swept over clk cycles {first} to {last} after csr_req")
    case.note("slow")
    for kind in ("read", "write"):
        for delay in range(first, last + 1):
            # bit 8 clear to differ from the reset value and IDENTIFICATION
            value = rng.getrandbits(32) & ~0x100
            case.rst_access(kind, CHANNEL_ENABLE_1, value, delay, 2)
    case.read_all()
    case.end()
    return case


def reg_reset():
    case = Case("reg_reset", watchdog=160000)
    active = list(range(48))
    traffic = Traffic(active, 120, seed=707)
    rng = random.Random(707)

    # reg_rst_n alone while symbols flow
    case.note("traffic")
    case.send(traffic.round_robin(active, 20))
    case.reset(clk_reset=False, reg_reset=True, reg_cycles=3, concurrent=True)
    case.send(traffic.round_robin(active, 4))
    case.read_all(wait=False)
    case.send(traffic.round_robin(active, 8))
    case.wait()

    # reg_rst_n inside writes of the enables of idle channels
    case.note("in write")
    for delay in (3, 9, 15):
        value = 0x0000FFFF | (rng.getrandbits(16) << 16)
        case.regrst_write(CHANNEL_ENABLE_1, value, delay, wait=False)
        case.read_all(wait=False)
        case.send(traffic.round_robin(active, 2))
        case.wait()

    # minimum length with an access straight after
    case.note("minimum")
    case.reset(clk_reset=False, reg_reset=True, reg_cycles=2, access=("read", IDENTIFICATION))
    case.send(traffic.round_robin(active, 4))
    case.wait()

    # sweep the reset over every clk cycle of a write
    case.note("sweep")
    case.idle(SETTLE_CYCLES)
    targets = [NOISE_VARIANCE, PROCESS_NOISE, INITIAL_VARIANCE, INITIAL_TAP, CHANNEL_ENABLE_0,
               FILTER_COEFFICIENT_0 + 7]
    for delay in range(32):
        address = targets[delay % len(targets)]
        old = case.model.read_register(address)
        value = (~old & WRITABLE_BITS[address]) | (rng.getrandbits(32) & ~WRITABLE_BITS[address])
        case.regrst_write(address, value, delay)
        case.read_all()

    # traffic keeps its words
    case.note("after")
    case.send(traffic.round_robin(active, 36))
    case.end()
    return case


def registers():
    case = Case("registers", watchdog=110000)
    rng = random.Random(808)
    traffic = Traffic(range(8), 100, seed=808)

    # values after reset
    case.note("reset")
    case.read_all()

    # write and read every writable register
    case.note("rw")
    writable = [a for a in LISTED if a in WRITABLE_BITS]
    for _ in range(3):
        for address in writable:
            case.write(address, rng.getrandbits(32))
            case.read(address)
    for address in writable:
        case.write(address, 0xFFFFFFFF)
        case.read(address)
        case.write(address, 0)
        case.read(address)
    defaults = mlsd_model.Registers()
    for address in writable:
        case.write(address, defaults.read(address))
    case.read_all()

    # read-only and unlisted addresses
    case.note("unlist")
    case.write(IDENTIFICATION, 0x12345678)
    case.read(IDENTIFICATION)
    for address in [0x07] + list(range(0x14, 0x100)):
        case.write(address, rng.getrandbits(32), wait=False)
        case.read(address, wait=False)
    case.wait()
    case.read_all()

    # readback control and its taps
    case.note("readbk")
    case.send(traffic.round_robin(range(8), 40))
    case.idle(SETTLE_CYCLES)
    case.readback(6, wait=True, exact=True)
    for t in range(3):
        case.write(READBACK_TAP_0 + t, rng.getrandbits(32))
    case.taps_kept()
    case.read(READBACK_CONTROL)
    case.readback(1, second=5, wait=True, exact=True)
    case.send(traffic.round_robin(range(8), 20))
    case.idle(SETTLE_CYCLES)
    case.readback(2, wait=True, exact=True)
    case.read_all()

    # synchronizers bypassed in test mode
    case.note("test")
    case.idle(SETTLE_CYCLES)
    case.test_mode(True)
    case.reset(reg_reset=True, clk_cycles=8, reg_cycles=2)
    case.read_all()
    case.send(traffic.round_robin(range(8), 36))
    case.drain()
    case.test_mode(False)
    case.reset(reg_reset=True, clk_cycles=8, reg_cycles=2, access=("read", NOISE_VARIANCE))
    case.end()
    return case


def full_scale_symbols(rng, channels, symbols, scale):
    """Uniform random samples on both rails, the first symbol of each channel with a restart."""
    words = []
    for k in range(symbols):
        for c in channels:
            for second in (0, 1):
                i, q = (max(-2048, min(2047, round(rng.uniform(-scale, scale)))) for _ in range(2))
                words.append(test_signal.sample_word(int(k == 0 and second == 0), second, c, i, q))
    return words


def metrics():
    case = Case("metrics", watchdog=60000)
    channels = list(range(16))
    rng = random.Random(909)

    # every compare a tie
    # A zero covariance holds the taps still. At zero taps every survivor has the same innovation,
    # so every pair of candidates ties, every decision keeps p0 and every released word is zero.
    case.note("ties")
    case.write(INITIAL_VARIANCE, 0)
    case.write(PROCESS_NOISE, 0)
    case.write(INITIAL_TAP, 0)
    case.send(full_scale_symbols(rng, channels, 48, 2047))
    case.idle(SETTLE_CYCLES)

    # branch metrics at the limit of the sum
    # With fixed taps each innovation is the observation less a fixed prediction, and many have
    # both rails below 2896 but a sum of squares above 2^23.
    case.note("bm sat")
    case.write(INITIAL_TAP, (2000 << 16) | 2000)
    case.send(full_scale_symbols(rng, channels, 48, 1200))
    case.idle(SETTLE_CYCLES)
    case.readback(13, wait=True, exact=True)

    # survivors apart beyond the traceback
    # Taps near full scale with a small noise variance keep the paths of states 0 and 1 apart for
    # more than 32 symbols, so the released bits depend on the best state.
    for index, (tap, seed) in enumerate(((0x80008000, 86), (0x80007FFF, 81))):
        case.note(f"paths{index}")
        case.write(NOISE_VARIANCE, 16)
        case.write(PROCESS_NOISE, 2)
        case.write(INITIAL_VARIANCE, 64)
        case.write(INITIAL_TAP, tap)
        traffic = Traffic(channels, 64, seed=seed, snr_db=30.0)
        case.send(traffic.round_robin(channels, 64))
        case.idle(SETTLE_CYCLES)
        for channel in (4 + index, 9, 14 - index, 3):
            case.readback(channel, wait=True, exact=True)

    # covariance no longer positive
    # Without process noise the rounding of the update drives S_raw below zero, and S is R alone.
    # The taps grow until innovations overflow. In channel 9 the survivor of state 3 then takes
    # over an innovation in range while its own branch-0 innovation had overflowed, so the
    # overflow flag must be cleared at the exchange.
    case.note("indef")
    case.write(NOISE_VARIANCE, 2048)
    case.write(PROCESS_NOISE, 0)
    case.write(INITIAL_VARIANCE, 0x7FFF)
    case.write(INITIAL_TAP, 0x400)
    traffic = Traffic(channels, 40, seed=910)
    case.send(traffic.round_robin(channels, 40))
    case.idle(SETTLE_CYCLES)
    for channel in (0, 5, 9, 10, 15):
        case.readback(channel, wait=True, exact=True)

    # compares decided by the limit of the branch metric
    # With the outer coefficient alone and every first sample zero, an observation is its second
    # sample divided by -4. The fixed middle tap and these observations make each odd symbol leave
    # the metrics of states 1 and 3 one unit below those of 0 and 2, and give states 0 and 1 of the
    # next symbol a sum of squares less than 128 above 2^23, which must saturate. The released bits
    # then follow the compare that this one unit decides.
    case.note("bm edge")
    case.write(INITIAL_TAP, (2095 << 16) | 1996)
    case.write(INITIAL_VARIANCE, 0)
    case.write(PROCESS_NOISE, 0)
    for t in range(8):
        case.write(FILTER_COEFFICIENT_0 + t, 0x800 if t == 0 else 0)
    pattern = ((-112, -115), (-61, 58))
    words = []
    for k in range(40):
        y_i, y_q = pattern[k % 2]
        for c in channels:
            words.append(test_signal.sample_word(int(k == 0), 0, c, 0, 0))
            words.append(test_signal.sample_word(0, 1, c, -4 * y_i, -4 * y_q))
    case.send(words)
    case.idle(SETTLE_CYCLES)

    # branch innovations with different overflow
    # Full-scale middle taps and flat coefficients give survivor 0 of channel 2 a head tap near
    # 16000 by the sixth symbol. Its branch-0 Q innovation then overflows (32991) while that of
    # branch 1 is 1293, and the metric of branch 1 decides the best state, 2 by 186 units over 3.
    case.note("q ovf")
    case.write(NOISE_VARIANCE, 16)
    case.write(PROCESS_NOISE, 2)
    case.write(INITIAL_VARIANCE, 64)
    case.write(INITIAL_TAP, 0x80008000)
    for t in range(8):
        case.write(FILTER_COEFFICIENT_0 + t, 0x7FF)
    case.send(full_scale_symbols(random.Random(6), [2], 6, 2047))
    case.idle(SETTLE_CYCLES)
    case.readback(2, wait=True, exact=True)

    for t, value in enumerate(mlsd_model.DEFAULT_COEFFICIENTS):
        case.write(FILTER_COEFFICIENT_0 + t, value & 0xFFF)
    case.read_all()
    case.end()
    return case


def restart_gap():
    case = Case("restart_gap", watchdog=40000)
    kept, restarted = 12, 40
    traffic = Traffic([kept, restarted], 160, seed=1313)

    # prime the kept channel
    case.note("prime")
    case.send(traffic.round_robin([kept], 40))
    case.idle(SETTLE_CYCLES)
    case.readback(kept, wait=True, exact=True)

    # restart after an idle slot, then the kept channel
    # Both channels belong to partition 0. After an idle slot the transfer buffer still
    # holds the kept channel's last symbol until the restart's initial fill overwrites it,
    # and the kept channel's next symbol must then load its state from the SRAMs. The slot
    # phase cannot be seen at the ports, so the gap is swept over three slots in steps of
    # 4 cycles, each time from an empty partition, to give no, one or two idle slots.
    case.note("gap")
    for gap in range(0, 100, 4):
        traffic.restart_next.add(restarted)
        case.send(traffic.symbol(kept))
        case.idle(gap)
        case.send(traffic.symbol(restarted) + traffic.symbol(kept))
        case.idle(DRAIN_CYCLES)
    case.idle(SETTLE_CYCLES)
    case.readback(kept, wait=True, exact=True)
    case.readback(restarted, wait=True, exact=True)

    # the same after a long idle stretch
    case.note("settled")
    traffic.restart_next.add(restarted)
    case.send(traffic.symbol(restarted) + traffic.symbol(kept))
    case.idle(SETTLE_CYCLES)
    case.readback(kept, wait=True, exact=True)

    # release the words that follow the restarts
    case.note("flush")
    case.send(traffic.round_robin([kept], 32))
    case.end()
    return case


def partition_readback():
    case = PartitionCase("partition_readback", watchdog=60000)
    channels = [0, 4, 8, 12]
    traffic = Traffic(channels + [20], 80, seed=1212)

    # four channels with the output stalling now and then
    case.note("traffic")
    case.config(2048, 2, 64, 0x00000400)
    case.bits(max_low=6, max_high=12)
    case.send(traffic.round_robin(channels, 40), gap_percent=10, max_gap=5)
    case.idle(SETTLE_CYCLES)

    # a second request offered in the cycle after the first is taken, and later
    case.note("pairs")
    case.readback(0)
    for first, second, delay in ((1, 2, 0), (3, 0, 0), (2, 1, 3), (0, 3, 12), (1, 3, 40)):
        case.readback(first, second, delay)

    # a restart of one channel and a new channel, then the pairs again
    case.note("restart")
    traffic.restart_next.add(8)
    case.send(traffic.round_robin(channels + [20], 40), gap_percent=10, max_gap=5)
    case.idle(SETTLE_CYCLES)
    for first, second, delay in ((5, 2, 0), (2, 5, 0), (1, 0, 1), (3, 5, 20)):
        case.readback(first, second, delay)
    case.end()
    return case


PARTITION_RUNS = {
    "partition_readback": partition_readback,
}


RUNS = {
    "workload": workload,
    "frame": frame,
    "readback": readback,
    "backpressure": backpressure,
    "channels": channels,
    "reset": reset,
    "reset_slow_reg": reset_slow_reg,
    "reg_reset": reg_reset,
    "registers": registers,
    "metrics": metrics,
    "restart_gap": restart_gap,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench vectors under tests/cases.")
    parser.add_argument("runs", nargs="*",
                        help=f"runs to write (default all: {', '.join([*RUNS, *PARTITION_RUNS])})")
    args = parser.parse_args(argv)
    runs = {**RUNS, **PARTITION_RUNS}
    total = 0
    for name in args.runs or runs:
        print(f"{name}:")
        case = runs[name]()
        total += case.write_files(HERE / name)
    print(f"{total} bytes written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
