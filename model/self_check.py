#!/usr/bin/env python3
"""Checks the model against itself: CRC, decoding, cancellation and the committed cases."""

import argparse
import os
import sys
import tempfile

import kinsale_model as model
import make_cases
import numpy as np

STEP = model.STEP_SAMPLES


def check_crc():
    text_bits = [int(bit) for byte in b"123456789" for bit in format(byte, "08b")]
    assert model.crc16(text_bits) == 0x29B1, "CRC-16/CCITT-FALSE check value"
    assert model.CHIPS.tolist() == [1, 1, 1, 1, -1, -1, -1, 1, -1, 1, -1, 1, 1, -1, 1, 1]
    assert model.PATTERN.tolist() == [1, 1, -1, 1, -1, 1, 1, -1, -1, 1, 1, 1, 1, 1, -1, -1]
    print("crc and sequences: ok")


def check_single_bursts(trials=200):
    """A lone burst at 0 dB is decoded, and its cancellation leaves about the noise."""
    generator = np.random.default_rng(17)
    errors = []
    for _ in range(trials):
        start = int(generator.integers(600, 1400))
        burst = model.Burst(start, model.gain_for(0.0, make_cases.SIGMA, generator.uniform(0, 2 * np.pi)),
                            int(generator.integers(0, 1 << 48)))
        adc_i, adc_q = model.channel([burst], 2 * STEP, make_cases.SIGMA, int(generator.integers(1 << 30)))
        residual = model.Residual(adc_i, adc_q)
        lane = model.despread(residual, start)
        assert lane.crc_ok and lane.payload == burst.payload, "lone 0 dB burst not decoded"
        model.cancel(residual, [lane])
        span_i, span_q = residual.span(start, start + model.BURST_SAMPLES)
        power = np.mean(span_i.astype(float) ** 2 + span_q.astype(float) ** 2)
        errors.append(10 * np.log10(power / (256 * 2 * make_cases.SIGMA ** 2)))
    print("lone 0 dB bursts: %d decoded, residual %.2f dB from the noise (worst %.2f dB)"
          % (trials, float(np.mean(errors)), float(np.max(errors))))
    assert max(errors) < 0.5


def check_case(name):
    """Messages are the sent payloads; the residual error is well below the noise."""
    scenario = make_cases.SCENARIOS[name]()
    config = model.Config()
    _, _, results, receiver = make_cases.run(scenario, config)
    delivered = make_cases.check(scenario, config, results)
    kept = [burst for burst in scenario.bursts if id(burst) not in delivered]
    ideal = model.ideal_residual(scenario.bursts, scenario.length, make_cases.SIGMA, scenario.seed, kept)
    residual = receiver.residual.i[model.LEAD:] + 1j * receiver.residual.q[model.LEAD:]
    noise = 256 * 2 * make_cases.SIGMA ** 2
    worst = -99.0
    for burst in scenario.bursts:
        if id(burst) not in delivered:
            continue
        window = slice(burst.start, burst.start + model.BURST_SAMPLES)
        error = np.mean(np.abs(residual[window] - ideal[window]) ** 2)
        worst = max(worst, 10 * np.log10(error / noise))
    line = "%-9s %3d packets, all payloads and CRC fields match" % (name, len(delivered))
    if delivered:
        line += ", cancellation error at least %.1f dB below the noise" % -worst
        assert worst < -3.0, "cancellation leaves more than half the noise power"
    print(line)


def check_files(folder):
    """The committed files equal a fresh generation."""
    with tempfile.TemporaryDirectory() as scratch:
        for name in make_cases.SCENARIOS:
            make_cases.build(name, 4, scratch)
        for entry in sorted(os.listdir(scratch)):
            with open(os.path.join(scratch, entry)) as fresh, open(os.path.join(folder, entry)) as committed:
                assert fresh.read() == committed.read(), "%s differs from a fresh generation" % entry
    print("tests/cases: equal to a fresh generation")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default=os.path.join(make_cases.ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    check_crc()
    check_single_bursts()
    for name in make_cases.SCENARIOS:
        check_case(name)
    check_files(arguments.files)
    print("SELF CHECK PASS")


if __name__ == "__main__":
    sys.exit(main())
