#!/usr/bin/env python3
"""Partition unit bench vectors

Writes one vector set a scenario into build/partition/vectors. The observations
come from the model's partition vector script, some scenarios then get extra
restarts, and every set is run again through the model's Partition so that the
decided words, final taps and tap history match exactly what is offered.
"""

import argparse
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))

from model import mlsd_model  # noqa: E402

SCENARIOS = {
    # name: (model script options, restarts as (local channel, symbol), bench options)
    "round_robin16": (["--local-channels", "16", "--order", "round_robin", "--symbols", "64"], [], "+gap=0"),
    "alone": (["--local-channels", "1", "--symbols", "240", "--channel-model", "precursor"], [], "+gap=0"),
    "alternating": (["--local-channels", "2", "--order", "round_robin", "--symbols", "160",
                     "--channel-model", "rotated", "--drift", "0.01"], [], "+gap=0"),
    "random_gaps": (["--local-channels", "5", "--order", "random", "--symbols", "120", "--seed", "7"],
                    [], "+gap=-90 +midway_readback=1"),
    "restart": (["--local-channels", "3", "--order", "random", "--symbols", "120", "--seed", "3"],
                [(0, 33), (1, 47), (1, 52), (2, 90)], "+gap=0"),
    "backpressure": (["--local-channels", "6", "--order", "random", "--symbols", "100", "--seed", "11"],
                     [], "+gap=0 +ready_percent=10 +stall=14000"),
    "noisy_config": (["--local-channels", "4", "--order", "random", "--symbols", "120", "--seed", "5",
                      "--snr", "2", "--channel-model", "half_symbol",
                      "--register", "0x03=0", "--register", "0x04=60",
                      "--register", "0x05=30000", "--register", "0x06=0xfe800300"],
                     [(3, 64)], "+gap=-8"),
}


def parse_observation(line):
    value = int(line, 16)
    return (value >> 32) & 15, bool(value >> 36), mlsd_model.to_signed(value, 16), \
        mlsd_model.to_signed(value >> 16, 16)


def registers_from_file(path):
    registers = mlsd_model.Registers()
    for line in path.read_text().split("\n"):
        if line.strip():
            address, value = line.split()
            registers.write(int(address, 16), int(value, 16))
    return registers


def taps_hex(taps):
    return "".join(f"{word:08x}" for word in reversed(taps))


def build(name, options, restarts, bench_options, folder):
    source = folder / f"model_{name}"
    command = [sys.executable, str(REPOSITORY / "model" / "partition_vectors.py"), "--out", str(source)] + options
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    observations = [parse_observation(line) for line in
                    (source / "partition0_observations.hex").read_text().split()]
    model_decided = (source / "partition0_decided.hex").read_text().split()

    # Add restarts at chosen symbols of a channel
    seen = [0] * 16
    changed = []
    for local_channel, restart, y_i, y_q in observations:
        if (local_channel, seen[local_channel]) in restarts:
            restart = True
        seen[local_channel] += 1
        changed.append((local_channel, restart, y_i, y_q))

    registers = registers_from_file(source / "partition0_registers.txt")
    partition = mlsd_model.Partition(registers)
    decided = []
    history = []
    for local_channel, restart, y_i, y_q in changed:
        for word_channel, bits in partition.observe(local_channel, restart, y_i, y_q):
            decided.append(f"{(word_channel << 16) | bits:05x}")
        if local_channel == 0:
            history.append(taps_hex(partition.best_taps(0)))
    if not restarts and decided != model_decided:
        raise SystemExit(f"{name}: rerun of the model does not match its own vector script")

    used = sorted({entry[0] for entry in changed})
    final = [f"{channel:x}{taps_hex(partition.best_taps(channel))}" for channel in used]
    prefix = folder / name
    Path(f"{prefix}_observations.hex").write_text(
        "".join(f"{(int(r) << 36) | (c << 32) | ((q & 0xFFFF) << 16) | (i & 0xFFFF):010x}\n"
                for c, r, i, q in changed))
    Path(f"{prefix}_decided.hex").write_text("".join(line + "\n" for line in decided))
    Path(f"{prefix}_final_taps.hex").write_text("".join(line + "\n" for line in final))
    Path(f"{prefix}_history.hex").write_text("".join(line + "\n" for line in history))
    config = (f"+observations={len(changed)} +words={len(decided)} +channels={len(used)} "
              f"+history={len(history)} "
              f"+noise_variance={registers.noise_variance_word} +process_noise={registers.process_noise_word} "
              f"+initial_variance={registers.initial_variance_word} +initial_tap={registers.initial_tap_word} "
              f"{bench_options}")
    Path(f"{prefix}_config.txt").write_text(config + "\n")
    print(f"{name}: {len(changed)} observations, {len(decided)} words, channels {used}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the partition unit bench vectors.")
    parser.add_argument("--out", default=str(REPOSITORY / "build" / "partition" / "vectors"))
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args(argv)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in args.scenarios:
        build(name, *SCENARIOS[name], folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
