"""Mossbunker-MLSD model self-test"""

import random
import sys
import time
from fractions import Fraction
from pathlib import Path

if __package__ in (None, ""):
    sys.path[0] = str(Path(__file__).resolve().parents[1])

from model import mlsd_model as mm
from model import signal as generator

BROKEN = False

BER_MODELS = ("direct", "echo", "precursor", "half_symbol", "rotated")
BER_CHANNELS = (0, 5, 22, 63)
BER_SYMBOLS = 300
BER_SNR_DB = 30.0


def make_block(recommended=False):
    block = mm.Mlsd(broken_compare=BROKEN)
    if recommended:
        for address, value in mm.RECOMMENDED_REGISTERS.items():
            block.write_register(address, value)
    return block


def make_partition(regs=None):
    partition = mm.Partition(regs or mm.Registers())
    partition.broken_compare = BROKEN
    return partition


def word(restart, second, channel, i, q=0):
    return mm.sample_word(restart, second, channel, i, q)


def send_symbol(block, channel, first, second, restart=0):
    block.sample(word(restart, 0, channel, *first))
    return block.sample(word(0, 1, channel, *second))


def expected_observation(samples, coefficients):
    """Filter the last 16 samples since the restart, zero before it."""
    window = ([(0, 0)] * 16 + samples)[-16:]
    full = list(coefficients) + list(reversed(coefficients))
    result = []
    for part in (0, 1):
        acc = sum(c * s[part] for c, s in zip(full, window))
        result.append(mm.sat16(acc >> 13))
    return tuple(result)


# Reciprocal unit

def test_seed_table():
    assert len(mm.SEED) == 64
    for index, seed in enumerate(mm.SEED):
        midpoint = 2 ** 15 + 512 * index + 256
        assert seed * midpoint <= 2 ** 30 < (seed + 1) * midpoint, index
        assert seed == int(Fraction(2 ** 30, midpoint)), index
        assert 2 ** 14 <= seed < 2 ** 15, index
    assert mm.SEED[0] == 32513 and mm.SEED[1] == 32017 and mm.SEED[63] == 16448
    assert all(a > b for a, b in zip(mm.SEED, mm.SEED[1:]))


def test_reciprocal():
    # One Newton step from a 6-bit seed leaves at most 2 LSB; the truncations take up to 2 more.
    values = list(range(1, 1 << 17)) + list(range(1 << 17, 1 << 20, 37)) + [(1 << 20) - 1]
    worst_low = worst_high = 0.0
    for divisor in values:
        n, r = mm.reciprocal(divisor)
        assert 2 ** n <= divisor < 2 ** (n + 1)
        error = r - Fraction(2 ** (15 + n), divisor)
        worst_low = min(worst_low, error)
        worst_high = max(worst_high, error)
        assert -4 < error < 1, (divisor, n, r, float(error))
    print(f"    reciprocal error over {len(values)} values: {float(worst_low):.3f} to {float(worst_high):.3f} LSB")


# Sample history, fill count and restart

def test_fill_count_and_ring():
    block = make_block()
    coefficients = block.registers.coefficients
    rng = random.Random(7)
    samples = []
    for symbol in range(12):
        first = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        second = (rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
        samples += [first, second]
        send_symbol(block, 9, first, second)
        restart, y_i, y_q = block.observations[9][-1]
        assert restart == (symbol == 0)
        assert (y_i, y_q) == expected_observation(samples, coefficients), symbol
        assert block.histories[9].fill == min(symbol + 1, 8)

    # restart hides the old history
    samples = []
    for symbol in range(3):
        first, second = (1500 - symbol, -700), (-1200, 900 + symbol)
        samples += [first, second]
        send_symbol(block, 9, first, second, restart=1 if symbol == 0 else 0)
        restart, y_i, y_q = block.observations[9][-1]
        assert restart == (symbol == 0)
        assert (y_i, y_q) == expected_observation(samples, coefficients), symbol


def test_have_first_rules():
    block = make_block()

    # drop a second sample with no first after reset
    block.sample(word(0, 1, 3, 1000))
    assert block.observations[3] == []

    # replace a first sample by a later one
    block.sample(word(0, 0, 3, 2000, 100))
    block.sample(word(0, 0, 3, -1000, 50))
    block.sample(word(0, 1, 3, 300, -20))
    assert len(block.observations[3]) == 1
    assert block.observations[3][0] == (True,) + expected_observation([(-1000, 50), (300, -20)],
                                                                       block.registers.coefficients)

    # ignore the restart flag of a second sample
    block.sample(word(0, 0, 3, 10))
    block.sample(word(1, 1, 3, 20))
    assert block.observations[3][-1][0] is False
    assert block.histories[3].fill == 2

    # keep the restart of a first sample that is replaced
    block.sample(word(1, 0, 3, 10))
    block.sample(word(0, 0, 3, 11))
    block.sample(word(0, 1, 3, 12))
    assert block.observations[3][-1][0] is True
    assert block.histories[3].fill == 1

    # drop the second sample after a first dropped while disabled
    block.write_register(mm.ADDRESS_CHANNEL_ENABLE_0, 0xFFFFFFFF & ~(1 << 3))
    block.sample(word(0, 0, 3, 500))
    block.sample(word(0, 1, 3, 500))
    block.write_register(mm.ADDRESS_CHANNEL_ENABLE_0, 0xFFFFFFFF)
    block.sample(word(0, 1, 3, 600))
    assert len(block.observations[3]) == 3

    # disable a channel of the upper enable register
    block.write_register(mm.ADDRESS_CHANNEL_ENABLE_1, ~(1 << 8) & 0xFFFFFFFF)
    send_symbol(block, 40, (1, 1), (1, 1))
    send_symbol(block, 41, (1, 1), (1, 1))
    assert block.observations[40] == [] and len(block.observations[41]) == 1


def test_reset_restarts_every_channel():
    block = make_block()
    for symbol in range(10):
        send_symbol(block, 17, (1800, -1800), (-1800, 1800), restart=int(symbol == 0))
    block.write_register(mm.ADDRESS_NOISE_VARIANCE, 99)
    block.reset()
    assert block.read_register(mm.ADDRESS_NOISE_VARIANCE) == 2048
    block.sample(word(0, 1, 17, 700))
    assert len(block.observations[17]) == 10
    send_symbol(block, 17, (700, 0), (0, 700))
    restart, y_i, y_q = block.observations[17][-1]
    assert restart is True
    assert (y_i, y_q) == expected_observation([(700, 0), (0, 700)], block.registers.coefficients)
    assert block.partitions[1].state(4)["count"] == 1


# Trellis, compare-select and traceback

def test_tournament():
    assert mm.tournament([10, 20, 30, 40]) == 0
    assert mm.tournament([40, 30, 20, 10]) == 3
    assert mm.tournament([5, 5, 5, 5]) == 0
    assert mm.tournament([7, 5, 5, 9]) == 1
    assert mm.tournament([65530, 5, 100, 200]) == 0
    assert mm.tournament([100, 200, 65000, 300]) == 2


def test_compare_select():
    partition = make_partition()
    assert partition.compare((100, 100), (100, 100)) == 0
    assert partition.compare((100, 100), (99, 99)) == 1
    assert partition.compare((99, 99), (100, 100)) == 0
    assert partition.compare((65530, 65530), (4, 65540)) == 0
    assert partition.compare((4, 65540), (65530, 65530)) == 1


def test_traceback_rebuilds_path():
    rng = random.Random(3)
    partition = make_partition()
    channel = partition.channels[6]
    bits = [rng.getrandbits(1) for _ in range(48)]
    k = 47
    for j in range(2, k + 1):
        state = 2 * bits[j] + bits[j - 1]
        nibble = rng.getrandbits(4) & ~(1 << state)
        channel.decisions[j] = nibble | (bits[j - 2] << state)
    best = 2 * bits[k] + bits[k - 1]
    for state, survivor in enumerate(channel.survivors):
        survivor.metric = 1000 if state == best else 1500
    channel.count = k + 1
    words = partition.traceback(6, channel)
    expected = sum(bit << i for i, bit in enumerate(bits[k - 31:k - 15]))
    assert words == [(6, expected)], (words, hex(expected))


def clean_observations(symbols, seed):
    stimulus = generator.generate([0], symbols, snr_db=None, seed=seed,
                                    channel=generator.Channel(generator.CHANNEL_MODELS["direct"]))
    block = make_block(recommended=True)
    for sample in stimulus.words:
        block.sample(sample)
    return stimulus, block


def test_word_release_timing():
    stimulus, block = clean_observations(80, seed=11)
    partition = make_partition(block.registers)
    release = []
    for k, (restart, y_i, y_q) in enumerate(block.observations[0]):
        words = partition.observe(2, restart, y_i, y_q)
        release += [k] * len(words)
    assert release == [31, 47, 63, 79], release

    # the next restart starts the count again
    release = []
    for k, (restart, y_i, y_q) in enumerate(block.observations[0][:40]):
        words = partition.observe(2, k == 0, y_i, y_q)
        release += [k] * len(words)
    assert release == [31], release


def test_state_words():
    partition = make_partition()
    state = partition.state(0)
    survivor = state["survivors"][0]
    assert survivor["tap_words"] == [0, 0x00000400, 0, (64 << 16) | 0]
    assert survivor["covariance_words"] == [(64 << 16) | 64, 0, 0, 0]
    assert partition.best_taps(0) == (0, 0x00000400, 0)


def zero_halves(survivor):
    """P01 I, P02 Q and P12 I, which the alternating rails leave at zero."""
    (p01_i, _), (_, p02_q), (p12_i, _) = survivor.off_diagonal
    return p01_i, p02_q, p12_i


def test_covariance_halves_stay_zero():
    # x0 and x2 share a rail and x1 takes the other, so every update keeps P01 and P12
    # imaginary and P02 real whatever the bits, settings and saturation.
    rng = random.Random(11)
    regs = mm.Registers()

    def extreme():
        return rng.choice([-32768, 32767, 0, rng.randrange(-32768, 32768)])

    # update random survivors with extreme entries
    for _ in range(20000):
        regs.write(mm.ADDRESS_NOISE_VARIANCE, rng.choice([0, 1, rng.randrange(1 << 16)]))
        regs.write(mm.ADDRESS_PROCESS_NOISE, rng.randrange(1 << 16))
        survivor = mm.Survivor([(extreme(), extreme()) for _ in range(3)],
                               [rng.randrange(32768) for _ in range(3)],
                               [(0, extreme()), (extreme(), 0), (0, extreme())], 0, 0)
        parity = rng.randrange(2)
        units = [mm.symbol_unit(rng.randrange(2), parity), mm.symbol_unit(rng.randrange(2), parity ^ 1),
                 mm.symbol_unit(rng.randrange(2), parity)]
        _, _, off_diagonal = mm.kalman_update(survivor, (extreme(), extreme()), units, regs)
        survivor.off_diagonal = off_diagonal
        assert zero_halves(survivor) == (0, 0, 0), (units, off_diagonal)

    # run noisy channels from restart with a large initial variance and no process noise
    block = make_block()
    block.write_register(mm.ADDRESS_INITIAL_VARIANCE, 32767)
    block.write_register(mm.ADDRESS_PROCESS_NOISE, 0)
    channels = [0, 4, 9, 14]
    stimulus = generator.generate(channels, 200, snr_db=6.0, seed=8,
                                  channel=generator.Channel(generator.CHANNEL_MODELS["precursor"], 0.01))
    other_halves = 0
    for sample in stimulus.words:
        block.sample(sample)
        channel = (sample >> 24) & 0x3F
        for survivor in block.partitions[channel & 3].channels[channel >> 2].survivors:
            assert zero_halves(survivor) == (0, 0, 0), channel
            other_halves += any(value for pair in survivor.off_diagonal for value in pair)
    print(f"    {other_halves} survivor states with other off-diagonal halves set")
    assert other_halves


def test_metric_assertion():
    partition = make_partition()
    partition.observe(1, True, 100, -100)
    for state, survivor in enumerate(partition.channels[1].survivors):
        survivor.metric_exact = 40000 if state == 1 else 0
        survivor.metric = survivor.metric_exact % 65536
    try:
        partition.observe(1, False, 100, -100)
    except mm.MetricRangeError as error:
        print(f"    raised as expected: {error}")
    else:
        raise AssertionError("candidates 40000 apart were accepted")


def test_metric_wraps_without_error():
    # Compare every modular decision against the exact metrics while the path metrics wrap.
    stimulus = generator.generate([0], 1500, snr_db=3.0, seed=5)
    block = make_block(recommended=True)
    decisions = []
    partition = block.partitions[0]
    plain_compare = partition.compare

    def checked_compare(first, second):
        decision = plain_compare(first, second)
        decisions.append(decision == (1 if second[1] < first[1] else 0))
        return decision
    partition.compare = checked_compare
    for sample in stimulus.words:
        block.sample(sample)
    highest = max(s.metric_exact for s in partition.channels[0].survivors)
    print(f"    path metric reached {highest}, {highest // 65536} wraps, {len(decisions)} compares")
    assert highest >= 2 * 65536
    assert all(decisions)


# Registers

def test_registers():
    block = make_block()
    resets = {0x00: 0x4D4C5344, 0x01: 0xFFFFFFFF, 0x02: 0xFFFFFFFF, 0x03: 2048, 0x04: 2,
              0x05: 64, 0x06: 0x400, 0x10: 0, 0x07: 0, 0x14: 0, 0xFF: 0}
    resets.update({0x08 + t: c for t, c in enumerate(mm.DEFAULT_COEFFICIENTS)})
    for address, value in resets.items():
        assert block.read_register(address) == value, hex(address)

    block.write_register(0x00, 0)
    block.write_register(0x03, 0x12345678)
    block.write_register(0x05, 0xFFFF)
    block.write_register(0x0F, 0xFFFFF800)
    block.write_register(0x07, 5)
    assert block.read_register(0x00) == 0x4D4C5344
    assert block.read_register(0x03) == 0x5678
    assert block.read_register(0x05) == 0x7FFF
    assert block.read_register(0x0F) == 0x800 and block.registers.coefficients[7] == -2048
    assert block.read_register(0x07) == 0


def test_readback():
    stimulus = generator.generate([6], 40, snr_db=30.0, seed=2)
    block = make_block()
    for sample in stimulus.words:
        block.sample(sample)
    block.write_register(mm.ADDRESS_READBACK_CONTROL, 0xFFFFFFC6)
    assert block.read_register(mm.ADDRESS_READBACK_CONTROL) == 6
    taps = tuple(block.read_register(mm.ADDRESS_READBACK_TAP_0 + i) for i in range(3))
    assert taps == block.best_taps_history[6][-1]
    assert len(block.best_taps_history[6]) == 40
    block.reset()
    assert tuple(block.read_register(mm.ADDRESS_READBACK_TAP_0 + i) for i in range(3)) == taps


# Bit errors

def run_ber(echoes, drift=0.0, registers=None, seed=1, snr=BER_SNR_DB):
    block = make_block(recommended=True)
    for address, value in (registers or {}).items():
        block.write_register(address, value)
    stimulus = generator.generate(BER_CHANNELS, BER_SYMBOLS, snr_db=snr, seed=seed,
                                  channel=generator.Channel(echoes, drift), order="random")
    for sample in stimulus.words:
        block.sample(sample)
    results = [generator.count_bit_errors(stimulus, c, block.outputs) for c in BER_CHANNELS]
    errors = sum(e for e, _ in results)
    compared = sum(n for _, n in results)
    return errors, compared


def test_bit_errors_high_snr():
    cases = [(model, generator.CHANNEL_MODELS[model], 0.0, None) for model in BER_MODELS]
    cases.append(("echo drifting", generator.CHANNEL_MODELS["echo"], 0.01, None))

    # turn the main path by 90 degrees and INITIAL_TAP with it
    cases.append(("direct quarter turn", ((0, 1j),), 0.0, {mm.ADDRESS_INITIAL_TAP: 0x04000000}))

    failed = []
    for seed, (label, echoes, drift, registers) in enumerate(cases, start=1):
        errors, compared = run_ber(echoes, drift, registers, seed)
        print(f"    {label}: {errors} errors in {compared} symbols")
        if errors or compared < len(BER_CHANNELS) * 200:
            failed.append(label)
    assert not failed, failed


def test_broken_model_is_caught():
    global BROKEN
    saved = BROKEN
    BROKEN = True
    caught = []
    try:
        for check in (test_compare_select, test_bit_errors_high_snr):
            try:
                check()
            except AssertionError:
                caught.append(check.__name__)
    finally:
        BROKEN = saved
    print(f"    flipped compare caught by {caught}")
    assert caught


TESTS = [value for name, value in list(globals().items()) if name.startswith("test_") and callable(value)]


def main(argv):
    global BROKEN
    if "--help" in argv or "-h" in argv:
        print("usage: test_model.py [--broken]\n  --broken  run every check on a model with a flipped compare")
        return 0
    BROKEN = "--broken" in argv
    tests = [t for t in TESTS if not (BROKEN and t is test_broken_model_is_caught)]
    if BROKEN:
        print("running with a flipped compare, failures expected")
    passed = failed = 0
    for test in tests:
        start = time.time()
        print(f"{test.__name__} ...")
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"  ok ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
