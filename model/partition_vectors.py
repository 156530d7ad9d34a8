"""Partition vector sets from the Mossbunker-MLSD model

The block model runs a generated signal and keeps what one partition sees and
releases. Every file is written into the output folder (build/model by
default) with the partition number p in its name. The hex files load with
$readmemh.

partition<p>_observations.hex
    One observation a line in the order the partition receives them, 10 hex
    digits {restart, local_channel[3:0], y_q[15:0], y_i[15:0]}.

partition<p>_decided.hex
    One decided word a line in the order the partition releases them, 5 hex
    digits {local_channel[3:0], bits[15:0]}, bit 0 the oldest symbol. Words of
    one channel are in symbol order; words of different channels are in the
    order the model processed the symbols.

partition<p>_trace_channel<c>.txt
    Written with --trace-channel, the local channel c. One line for each
    symbol, then one line for each lane (new state s'), all values signed
    decimal. Lane fields: e (I,Q) of the chosen predecessor, bm of the
    candidates from p0 and p1, cand (mod 2^16), d, pm, w0 to w2 (I,Q), S, n,
    r, we16_0 to we16_2 (I,Q), h0 to h2 (I,Q) after the update, P00 P11 P22
    and P01 P02 P12 (I,Q) after the update.

partition<p>_registers.txt
    The register values of the run as "address value" in hex.
"""

import argparse
import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path[0] = str(Path(__file__).resolve().parents[1])

from model import mlsd_model
from model import signal as test_signal

REPOSITORY = Path(__file__).resolve().parents[1]
REGISTER_ADDRESSES = (0x01, 0x02, 0x03, 0x04, 0x05, 0x06) + tuple(range(0x08, 0x10))


def observation_line(local_channel, restart, y_i, y_q):
    value = (int(restart) << 36) | (local_channel << 32) | ((y_q & 0xFFFF) << 16) | (y_i & 0xFFFF)
    return f"{value:010x}"


def decided_line(local_channel, bits):
    return f"{(local_channel << 16) | bits:05x}"


def pair(value):
    return f"{value[0]},{value[1]}"


def trace_lines(records):
    for record in records:
        yield (f"k={record['k']} restart={int(record['restart'])} y={pair(record['y'])} "
               f"nibble={record['nibble']:x} best={record['best']}")
        for lane in record["lanes"]:
            fields = [f"  lane={lane['state']}", f"e={pair(lane['e'])}",
                      f"bm={pair(lane['bm'])}", f"cand={pair(lane['candidates'])}",
                      f"d={lane['d']}", f"pm={lane['pm']}"]
            fields += [f"w{i}={pair(w)}" for i, w in enumerate(lane["w"])]
            fields += [f"S={lane['S']}", f"n={lane['n']}", f"r={lane['r']}"]
            fields += [f"we16_{i}={pair(v)}" for i, v in enumerate(lane["we16"])]
            fields += [f"h{i}={pair(h)}" for i, h in enumerate(lane["taps"])]
            fields += [f"P{i}{i}={p}" for i, p in enumerate(lane["diagonal"])]
            fields += [f"P{name}={pair(p)}" for name, p in zip(("01", "02", "12"), lane["off_diagonal"])]
            yield " ".join(fields)


def parse_register(text):
    address, value = text.split("=")
    return int(address, 0), int(value, 0)


def run(args):
    block = mlsd_model.Mlsd()
    for address, value in args.register:
        block.write_register(address, value)
    partition = block.partitions[args.partition]
    if args.trace_channel is not None:
        partition.trace_channel = args.trace_channel

    channels = [args.partition + 4 * local for local in range(args.local_channels)]
    channel_model = test_signal.Channel(test_signal.CHANNEL_MODELS[args.channel_model], args.drift)
    stimulus = test_signal.generate(channels, args.symbols, snr_db=args.snr, seed=args.seed,
                                    channel=channel_model, order=args.order)
    print(f"running {len(stimulus.words)} samples on channels {channels}")
    for word in stimulus.words:
        block.sample(word)
    return block, partition


def write_files(args, block, partition):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    prefix = folder / f"partition{args.partition}"

    observations = block.dispatched[args.partition]
    Path(f"{prefix}_observations.hex").write_text(
        "".join(observation_line(*entry) + "\n" for entry in observations))
    decided = block.partition_outputs[args.partition]
    Path(f"{prefix}_decided.hex").write_text(
        "".join(decided_line(*entry) + "\n" for entry in decided))
    Path(f"{prefix}_registers.txt").write_text(
        "".join(f"{a:02x} {block.read_register(a):08x}\n" for a in REGISTER_ADDRESSES))
    print(f"wrote {len(observations)} observations and {len(decided)} decided words to {folder}")

    if args.trace_channel is not None:
        path = Path(f"{prefix}_trace_channel{args.trace_channel}.txt")
        path.write_text("".join(line + "\n" for line in trace_lines(partition.trace)))
        print(f"wrote {len(partition.trace)} traced symbols to {path}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a partition vector set from the model.")
    parser.add_argument("--out", default=str(REPOSITORY / "build" / "model"), help="output folder")
    parser.add_argument("--partition", type=int, default=0, choices=range(4))
    parser.add_argument("--local-channels", type=int, default=4,
                        help="local channels 0 to N-1 of the partition carry a signal")
    parser.add_argument("--symbols", type=int, default=200, help="symbols per channel")
    parser.add_argument("--snr", type=float, default=20.0, help="SNR in dB")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--channel-model", default="echo", choices=sorted(test_signal.CHANNEL_MODELS))
    parser.add_argument("--drift", type=float, default=0.0, help="echo rotation in radians a symbol")
    parser.add_argument("--order", default="random", choices=("round_robin", "random"),
                        help="channel interleaving of the samples")
    parser.add_argument("--trace-channel", type=int, help="local channel to trace")
    parser.add_argument("--register", type=parse_register, action="append", default=[],
                        metavar="ADDR=VALUE", help="register write before the run, repeatable")
    args = parser.parse_args(argv)
    block, partition = run(args)
    write_files(args, block, partition)
    return 0


if __name__ == "__main__":
    sys.exit(main())
