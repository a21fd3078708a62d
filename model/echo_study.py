#!/usr/bin/env python3
"""False detections per burst against burst power, for three sorter rule sets."""

import argparse

import kinsale_model as model
import make_cases
import numpy as np

SIGMA = 3.0
STEP = model.STEP_SAMPLES
STEPS = 6
MEASURED = range(1, STEPS - 1)

RULES = {
    "none": dict(echo_rule=False, sidelobe_rule=False, pair_rule=False),
    "grid": dict(echo_rule=True, sidelobe_rule=False, pair_rule=False),
    "full": dict(echo_rule=True, sidelobe_rule=True, pair_rule=True),
}


class CountingReceiver(model.Receiver):
    """Counts round-one detections with an unlimited list before running each step."""

    def __init__(self, config, starts):
        super().__init__(config)
        self.starts = starts
        self.false = 0
        self.late = 0
        self.missed = 0
        self.sent = 0

    def run_step(self, residual, step):
        if step in MEASURED:
            base = step * STEP
            config = self.config
            sorter = model.Sorter(config.echo_rule, config.power_bound, config.sidelobe_rule,
                                  config.pair_rule, capacity=10 ** 6)
            for offset, power in model.detect(residual, base, config.det_shift, config.det_threshold):
                sorter.push(offset, power)
            sorter.finish()
            starts = {start - base for start in self.starts if base <= start < base + STEP}
            offsets = [offset for offset, _ in sorter.entries()]
            self.false += sum(1 for offset in offsets if offset not in starts)
            self.late += sum(1 for offset in offsets if offset not in starts and offset - 1 in starts)
            result = super().run_step(residual, step)
            listed = {offset for offset, _ in result.lists[0]}
            self.missed += len(starts - listed)
            self.sent += len(starts)
            return result
        return super().run_step(residual, step)


def trial(powers, rules, seed):
    generator = np.random.default_rng(seed)
    bursts = []
    for step in range(STEPS + 1):
        for snr in powers:
            start = step * STEP + int(generator.integers(8, STEP))
            gain = model.gain_for(snr, SIGMA, generator.uniform(0.0, 2.0 * np.pi))
            bursts.append(model.Burst(start, gain, int(generator.integers(0, 1 << 48))))
    adc_i, adc_q = model.channel(bursts, (STEPS + 1) * STEP, SIGMA, seed + 1)
    counts = {}
    for name, flags in rules.items():
        receiver = CountingReceiver(model.Config(**flags), [burst.start for burst in bursts])
        receiver.run(adc_i, adc_q, STEPS)
        counts[name] = (receiver.false, receiver.late, receiver.missed, receiver.sent)
    return counts


CASE_RULES = {
    "specified": dict(sidelobe_rule=False, pair_rule=False, repeat_rule=False),
    "sidelobe": dict(pair_rule=False, repeat_rule=False),
    "sidelobe, pair": dict(repeat_rule=False),
    "all": dict(),
}


def case_outcomes():
    """Delivered bursts, repeated messages, groups and lanes spent on false detections."""
    print("%-9s %-15s %9s %8s %7s %12s" % ("case", "rules", "delivered", "repeated", "groups", "false lanes"))
    for name, build in make_cases.SCENARIOS.items():
        for rules, flags in CASE_RULES.items():
            scenario = build()
            _, _, results, _ = make_cases.run(scenario, model.Config(**flags))
            seen = set()
            repeated = 0
            for result in results:
                for message in result.messages:
                    burst = make_cases.owner(scenario, result.step, message)
                    if burst is None or id(burst) in seen:
                        repeated += 1
                    else:
                        seen.add(id(burst))
            sent = sum(1 for burst in scenario.bursts
                       if burst.start // STEP < scenario.steps and not burst.crc_error)
            starts = {burst.start for burst in scenario.bursts}
            false_lanes = sum(1 for result in results for group in result.groups for entry in group.entries
                              if result.step * STEP + entry[0] not in starts)
            print("%-9s %-15s %5d/%-3d %8d %7d %12d" % (
                name, rules, len(seen), sent, repeated, sum(len(result.groups) for result in results),
                false_lanes))


def pair_study(trials=300):
    """A weak burst near the grid of a stronger one: how often it is reported a sample late."""
    print("%-15s %8s %18s %16s" % ("rules", "residue", "late or repeated", "trials"))
    for rules, flags in (("specified", CASE_RULES["specified"]), ("all", CASE_RULES["all"])):
        generator = np.random.default_rng(11)
        late = {}
        count = {}
        for _ in range(trials):
            residue = int(generator.choice([31, 0, 1, 2]))
            m = int(generator.integers(-14, 79))
            strong_start = STEP + 500 + int(generator.integers(0, 2))
            weak_start = strong_start + 32 * m + residue
            weak_db = float(generator.uniform(-12.0, -1.0))
            phases = generator.uniform(0.0, 2.0 * np.pi, 2)
            payloads = generator.integers(0, 1 << 48, 2)
            if m == 0 or not STEP <= weak_start < 2 * STEP:
                continue
            bursts = [model.Burst(strong_start, model.gain_for(12.0, SIGMA, phases[0]), int(payloads[0])),
                      model.Burst(weak_start, model.gain_for(12.0 + weak_db, SIGMA, phases[1]), int(payloads[1]))]
            adc_i, adc_q = model.channel(bursts, 4 * STEP, SIGMA, int(generator.integers(1 << 30)))
            results = model.Receiver(model.Config(**flags)).run(adc_i, adc_q, 3)
            reports = [STEP + message.offset for message in results[1].messages
                       if message.payload == bursts[1].payload]
            count[residue] = count.get(residue, 0) + 1
            if len(reports) > 1 or any(start != weak_start for start in reports):
                late[residue] = late.get(residue, 0) + 1
        for residue in sorted(count):
            print("%-15s %8d %18d %16d" % (rules, residue, late.get(residue, 0), count[residue]))


def noise_study(steps=60):
    """Noise-only candidates per step and the noise power mean, against sigma."""
    print("%-6s %10s %14s %14s %18s" % ("sigma", "DET_SHIFT", "DET_THRESHOLD", "threshold/mean", "candidates/step"))
    generator = np.random.default_rng(3)
    for sigma in (2.5, 3.0, 3.5, 4.0, 4.5):
        for shift, threshold in ((5, 0x4000), (5, 0x8000), (6, 0x2000)):
            candidates = 0
            means = []
            for _ in range(steps // 6):
                adc_i, adc_q = model.channel([], 7 * STEP, sigma, int(generator.integers(1 << 30)))
                residual = model.Residual(adc_i, adc_q)
                for step in range(6):
                    candidates += len(model.detect(residual, step * STEP, shift, threshold))
                means.append(model.detector_power(residual, STEP, shift).mean())
            print("%-6.1f %10d %14s %11.1f dB %18.3f" % (
                sigma, shift, "0x%X" % threshold, 10 * np.log10(threshold / np.mean(means)), candidates / steps))


def decode_study(trials=200):
    """CRC pass rate of a lone burst in noise against its power."""
    print("%-8s %10s" % ("power", "decoded"))
    generator = np.random.default_rng(5)
    for snr in (-6, -5, -4, -3, -2, 0):
        decoded = 0
        for _ in range(trials):
            start = int(generator.integers(600, 1400))
            burst = model.Burst(start, model.gain_for(snr, SIGMA, generator.uniform(0.0, 2.0 * np.pi)),
                                int(generator.integers(0, 1 << 48)))
            adc_i, adc_q = model.channel([burst], 2 * STEP, SIGMA, int(generator.integers(1 << 30)))
            lane = model.despread(model.Residual(adc_i, adc_q), start)
            decoded += lane.crc_ok and lane.payload == burst.payload
        print("%-8s %9.1f%%" % ("%d dB" % snr, 100.0 * decoded / trials))


def profile_study(seeds=10):
    """Full load of 16 bursts a step under four power profiles."""
    print("%-22s %6s %6s %6s %10s" % ("profile", "LANES", "sent", "lost", "round two"))
    runs = [("rising, 0 to 12 dB", "rising", 4), ("rising, 0 to 12 dB", "rising", 5),
            ("rising, 0 to 12 dB", "rising", 6), ("flat, 0 dB", "flat", 4),
            ("shuffled, 0 to 12 dB", "shuffled", 4), ("falling, 12 to 0 dB", "falling", 4)]
    for label, kind, lanes in runs:
        sent = lost = second = 0
        for seed in range(seeds):
            scenario = make_cases.Scenario("profile", 6, 100 + seed, label)
            for step in range(scenario.steps + 1):
                make_cases.ramp_step(scenario, step, slope=0.0 if kind == "flat" else 0.8)
                bursts = scenario.bursts[-16:]
                gains = [burst.gain for burst in bursts]
                if kind == "shuffled":
                    scenario.generator.shuffle(gains)
                elif kind == "falling":
                    gains.reverse()
                for burst, gain in zip(bursts, gains):
                    burst.gain = gain
            _, _, results, _ = make_cases.run(scenario, model.Config(lanes=lanes))
            for result in results:
                delivered = {id(make_cases.owner(scenario, result.step, message)) for message in result.messages}
                step_bursts = make_cases.sent_in(scenario, result.step)
                sent += len(step_bursts)
                lost += sum(1 for burst in step_bursts if id(burst) not in delivered)
                second += sum(1 for message in result.messages if message.round_index == 1)
        print("%-22s %6d %6d %6d %10d" % (label, lanes, sent, lost, second), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=12)
    parser.add_argument("--cases", action="store_true", help="outcome of the bench cases under each rule set")
    parser.add_argument("--pairs", action="store_true", help="weak bursts next to the grid of a strong one")
    parser.add_argument("--noise", action="store_true", help="noise-only candidates against sigma")
    parser.add_argument("--decode", action="store_true", help="lone-burst CRC pass rate against power")
    parser.add_argument("--profile", action="store_true", help="full load under four power profiles")
    arguments = parser.parse_args()
    if arguments.profile:
        profile_study()
        return
    if arguments.decode:
        decode_study()
        return
    if arguments.noise:
        noise_study()
        return
    if arguments.cases:
        case_outcomes()
        return
    if arguments.pairs:
        pair_study()
        return

    rows = [("%g dB" % snr, [snr] * 4) for snr in (-3, 0, 3, 6, 10, 14, 18, 22, 25)]
    rows.append(("25 and 14 dB", [25, 25, 14, 14]))
    print("Four bursts a step, %d trials of %d measured steps, sigma %.1f, DET_SHIFT 5, "
          "DET_THRESHOLD 0x4000." % (arguments.trials, len(MEASURED), SIGMA))
    print("Columns per rule set: false detections per burst, of them one sample late, "
          "bursts missing from the round-one list per burst.")
    print("%-13s" % "power" + "".join("  %-22s" % name for name in RULES))
    for label, powers in rows:
        totals = {name: np.zeros(4) for name in RULES}
        for index in range(arguments.trials):
            for name, counts in trial(powers, RULES, 7919 * index + int(10 * powers[0]) + 1000).items():
                totals[name] += counts
        cells = []
        for name in RULES:
            false, late, missed, sent = totals[name]
            cells.append("  %6.2f %6.2f %6.2f     " % (false / sent, late / sent, missed / sent))
        print("%-13s" % label + "".join(cells), flush=True)


if __name__ == "__main__":
    main()
