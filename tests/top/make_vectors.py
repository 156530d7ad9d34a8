#!/usr/bin/env python3
"""Write the command and expectation files for the top-level unit bench."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import mlsd_model  # noqa: E402
from model import signal as test_signal  # noqa: E402


class Script:
    def __init__(self, block, readback):
        self.block = block
        self.readback = readback
        self.commands = []
        self.observations = []
        self.words = []
        self.seen_observations = [0] * mlsd_model.CHANNELS

    def collect(self):
        for channel in range(mlsd_model.CHANNELS):
            recorded = self.block.observations[channel]
            for restart, y_i, y_q in recorded[self.seen_observations[channel]:]:
                self.observations.append((channel, int(restart), y_i & 0xFFFF, y_q & 0xFFFF))
            self.seen_observations[channel] = len(recorded)

    def sample(self, word):
        self.commands.append(f"S {word:08x}")
        for channel, bits in self.block.sample(word):
            self.words.append((channel, bits))
        self.collect()

    def write(self, address, value):
        self.commands.append(f"W {address:02x} {value:08x}")
        self.block.write_register(address, value)

    def read(self, address):
        self.commands.append(f"R {address:02x} {self.block.read_register(address):08x}")

    def drain(self):
        self.commands.append(f"N {len(self.observations)} {len(self.words)}")

    def core_reset(self):
        # Drain first, so that nothing in flight is lost against the model.
        self.drain()
        self.commands.append("X")
        self.block.reset()
        # start over if the model clears its observation log at a reset
        for channel in range(mlsd_model.CHANNELS):
            if len(self.block.observations[channel]) < self.seen_observations[channel]:
                self.seen_observations[channel] = 0

    def readback_channel(self, channel):
        if not self.readback:
            return
        # Let the partition finish and store its last symbols.
        self.drain()
        self.commands.append("D 3000")
        self.write(mlsd_model.ADDRESS_READBACK_CONTROL, channel)
        self.commands.append("P")
        for index in range(3):
            self.read(mlsd_model.ADDRESS_READBACK_TAP_0 + index)


def stream(script, rng, channels, symbols, seed, extras):
    stimulus = test_signal.generate(channels, symbols, snr_db=25.0, seed=seed, order="random")
    for word in stimulus.words:
        if extras and rng.random() < 0.01:
            # unpaired second sample, or a first sample that is replaced
            channel = rng.choice(channels)
            second = rng.getrandbits(1)
            script.sample(mlsd_model.sample_word(rng.getrandbits(1), second, channel,
                                                 rng.getrandbits(12), rng.getrandbits(12)))
        script.sample(word)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--symbols", type=int, default=120)
    parser.add_argument("--no-readback", action="store_true",
                        help="leave out readback checks (for a partition without state)")
    args = parser.parse_args(argv)
    rng = random.Random(args.seed)

    block = mlsd_model.Mlsd()
    script = Script(block, not args.no_readback)

    print("writing register checks")
    # READBACK_TAP_0 to 2 have no reset value
    for address in list(range(0x00, 0x11)) + [0x20, 0xFF]:
        script.read(address)
    script.write(0x00, 0x12345678)
    script.read(0x00)
    script.write(0x30, 0xFFFFFFFF)
    script.read(0x30)
    script.write(mlsd_model.ADDRESS_READBACK_TAP_0, 0x11111111)

    print("writing stream with default coefficients")
    stream(script, rng, list(range(0, 64, 5)), args.symbols, args.seed, True)
    script.readback_channel(5)
    script.readback_channel(10)

    print("writing stream with new coefficients and disabled channels")
    script.drain()
    for index in range(8):
        script.write(mlsd_model.ADDRESS_FILTER_COEFFICIENT_0 + index, rng.randrange(-2048, 2048) & 0xFFF)
    script.write(mlsd_model.ADDRESS_CHANNEL_ENABLE_0, 0xFFFF7FFF)
    script.write(mlsd_model.ADDRESS_CHANNEL_ENABLE_1, 0xFFFFFFFE)
    for index in range(0x08, 0x10):
        script.read(index)
    stream(script, rng, [1, 15, 32, 33, 40, 63], args.symbols, args.seed + 1, True)
    script.write(mlsd_model.ADDRESS_CHANNEL_ENABLE_0, 0xFFFFFFFF)
    script.write(mlsd_model.ADDRESS_CHANNEL_ENABLE_1, 0xFFFFFFFF)
    stream(script, rng, [15, 32, 2], args.symbols // 2, args.seed + 2, True)

    print("writing stream after a core reset")
    script.core_reset()
    script.read(mlsd_model.ADDRESS_FILTER_COEFFICIENT_0 + 7)
    stream(script, rng, list(range(0, 64, 7)) + [1, 2, 3], args.symbols, args.seed + 3, False)
    script.readback_channel(7)
    script.drain()

    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "commands.txt").write_text("\n".join(script.commands) + "\nE\n")
    (args.output / "observations.txt").write_text(
        "".join(f"{c:02x} {r:x} {i:04x} {q:04x}\n" for c, r, i, q in script.observations))
    (args.output / "words.txt").write_text(
        "".join(f"{c:02x} {bits:04x}\n" for c, bits in script.words))
    print(f"{len(script.commands)} commands, {len(script.observations)} observations, "
          f"{len(script.words)} decided words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
