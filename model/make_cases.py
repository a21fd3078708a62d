#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import os
import sys

import numpy as np

import kinsale_model as model

SIGMA = 3.0
STEP = model.STEP_SAMPLES
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Deadline decisions closer than this to their limit would depend on cycle
# counts the model only estimates, so the cases keep clear of them.
DECISION_MARGIN = 1000


class Scenario:
    def __init__(self, name, steps, seed, purpose):
        self.name = name
        self.steps = steps
        self.seed = seed
        self.purpose = purpose
        self.generator = np.random.default_rng(seed)
        self.bursts = []
        self.notes = []
        self.measure_from = 0

    @property
    def length(self):
        return (self.steps + 1) * STEP

    def add(self, start, snr, phase=None, crc_error=False, label=""):
        if phase is None:
            phase = self.generator.uniform(0.0, 2.0 * np.pi)
        payload = int(self.generator.integers(0, 1 << 48))
        burst = model.Burst(start, model.gain_for(snr, SIGMA, phase), payload, crc_error, label)
        burst.snr = snr
        burst.phase = phase
        self.bursts.append(burst)
        return burst

    def free(self, start):
        """No burst closer than 34 samples, and none on the symbol grid of an overlapping one."""
        for burst in self.bursts:
            distance = start - burst.start
            if abs(distance) < 34:
                return False
            if abs(distance) < model.BURST_SAMPLES + 40 and distance % 32 in (0, 1, 31):
                return False
        return True

    def pick(self, low, high, parity=None):
        for _ in range(100000):
            start = int(self.generator.integers(low, high))
            if parity is not None and start % 2 != parity:
                continue
            if self.free(start):
                return start
        raise RuntimeError("no free start in %d..%d for %s" % (low, high, self.name))


# Scenarios

def ramp_step(scenario, step, low=0.0, slope=0.8, slots=range(16)):
    base = step * STEP
    for slot in slots:
        start = scenario.pick(base + 256 * slot + 8, base + 256 * slot + 208)
        snr = low + slope * slot + scenario.generator.uniform(-0.3, 0.3)
        scenario.add(start, snr, label="slot %d" % slot)


def workload():
    scenario = Scenario("workload", 6, 104, "full load, 16 bursts in every step")
    scenario.measure_from = 1
    retry_step = 3
    for step in range(scenario.steps + 1):
        if step != retry_step:
            ramp_step(scenario, step)
            continue

        # One burst of the first group fails against an aligned, stronger
        # group mate and passes in round two once that mate is cancelled.
        base = step * STEP
        ramp_step(scenario, step, slope=8.0 / 11.0, slots=range(12))
        weak_start = base + 3222
        phase = scenario.generator.uniform(0.0, 2.0 * np.pi)
        scenario.add(weak_start, 9.5, phase, label="retry (fails in round one)")
        scenario.add(weak_start + 640, 17.0, phase, label="aligned mate of the retry")
        scenario.add(scenario.pick(base + 3328, base + 3536), 10.5, label="slot 13")
        scenario.add(scenario.pick(base + 3584, base + 3792), 11.5, label="slot 14")
    scenario.notes.append("Step %d: the burst at offset 3222 fails in round one because the "
                          "burst at 3862, 7.5 dB stronger and on its symbol grid 20 symbols "
                          "later, is despread in the same group; it passes in round two." % retry_step)
    return scenario


def quarter(name="quarter", steps=6, seed=202):
    scenario = Scenario(name, steps, seed, "quarter load, two strong and two weak bursts a step")
    scenario.measure_from = 1
    for step in range(scenario.steps + 1):
        base = step * STEP
        for offset, snr, label in ((700, 14.0, "weak"), (1100, 14.0, "weak"),
                                   (1700, 25.0, "strong"), (2400, 25.0, "strong")):
            scenario.add(scenario.pick(base + offset, base + offset + 150), snr, label=label)
    return scenario


def idle():
    return Scenario("idle", 6, 303, "noise only")


def worst():
    scenario = Scenario("worst", 4, 423, "deadline worst case and step-edge starts")
    base = 2 * STEP

    # light steps around the worst one
    scenario.add(scenario.pick(600, 1500), 6.0, label="light")
    scenario.add(scenario.pick(1600, 2400), 4.0, label="light")
    scenario.add(scenario.pick(STEP + 500, STEP + 900), 6.0, label="light")
    scenario.add(scenario.pick(STEP + 1100, STEP + 1400), 4.0, label="light")
    scenario.add(base - 1, 17.0, label="offset 4095 of step 1, S_k - 1 of step 2")

    # Every group of the worst step has a head near offset 0 and a tail near
    # 4095, so each cancel span is close to the longest, 6,656 samples.
    levels = (12.0, 9.5, 7.0, 4.5)
    scenario.add(base, levels[0], label="head at level 1, S_k")
    scenario.add(base + STEP - 1, levels[0], label="tail at level 1, S_k + 4095")
    scenario.add(base + 64, 3.0, label="on the grid of S_k, found in round two")
    scenario.add(base + STEP - 1 - 96, 3.0, label="on the grid of S_k + 4095, found in round two")
    # The heads and tails below are even but for the last head, so that with
    # five or six lanes some group holds more than four bursts of one parity.
    for group, level in enumerate(levels):
        pairs = 1 if group in (0, 3) else 2
        for _ in range(pairs):
            head_parity = 1 if group == 3 else 0
            scenario.add(scenario.pick(base + 2, base + 420, parity=head_parity), level,
                         label="head at level %d" % (group + 1))
            scenario.add(scenario.pick(base + 3680, base + 4094, parity=0), level,
                         label="tail at level %d" % (group + 1))

    scenario.add(scenario.pick(3 * STEP + 2700, 3 * STEP + 3000), 6.0, label="light")
    scenario.add(scenario.pick(3 * STEP + 3200, 3 * STEP + 3500), 4.0, label="light")
    return scenario


def review1():
    scenario = Scenario("review1", 3, 505, "second-review case 1, a burst lost at a step edge")
    scenario.add(STEP + 1100, 8.0, label="helper, so that step 1 runs round two")
    phase = scenario.generator.uniform(0.0, 2.0 * np.pi)
    scenario.add(2 * STEP - 10, 2.0, phase, label="W at S_2 - 10")
    scenario.add(2 * STEP + 10, 18.0, phase + np.pi / 2, label="X at S_2 + 10, 16 dB stronger")
    scenario.notes.append("W (step 1, offset 4086) fails in both rounds of step 1 because X is "
                          "still in the residual. Step 2 cancels X but searches only from its "
                          "offset 0, so W is lost by design.")
    return scenario


def review5():
    scenario = Scenario("review5", 2, 507, "second-review case 5, a weak burst one symbol into a failing one")
    scenario.add(STEP + 600, 10.0, crc_error=True, label="A, wrong CRC")
    scenario.add(STEP + 600 + 2528, 9.0, label="B, 1 dB weaker, m = 79")
    scenario.notes.append("A fails in both rounds of step 1 because its CRC is wrong. B is "
                          "delivered in round one because the echo bound for m = 79 is P >> 7, "
                          "where the plain echo rule would drop it in both rounds.")
    return scenario


def short():
    scenario = quarter("short", 3, 606)
    scenario.purpose = "three steps of quarter load for the reset and configuration runs"
    return scenario


SCENARIOS = {
    "workload": workload,
    "quarter": quarter,
    "idle": idle,
    "worst": worst,
    "review1": review1,
    "review5": review5,
    "short": short,
}


# Running and checking

def run(scenario, config, lead=None):
    adc_i, adc_q = model.channel(scenario.bursts, scenario.length, SIGMA, scenario.seed)
    receiver = model.Receiver(config)
    results = receiver.run(adc_i, adc_q, scenario.steps, lead)
    return adc_i, adc_q, results, receiver


def owner(scenario, step, message):
    start = step * STEP + message.offset
    for burst in scenario.bursts:
        if burst.start == start and burst.payload == message.payload:
            return burst
    return None


def check(scenario, config, results):
    """Every message is a sent burst, once; returns the bursts that were delivered."""
    delivered = {}
    for result in results:
        for message in result.messages:
            burst = owner(scenario, result.step, message)
            if burst is None or burst.crc_error:
                raise AssertionError("%s step %d: message at offset %d matches no burst"
                                     % (scenario.name, result.step, message.offset))
            if message.crc_field != burst.crc_field:
                raise AssertionError("%s: CRC field differs at offset %d" % (scenario.name, message.offset))
            if id(burst) in delivered:
                raise AssertionError("%s: burst at %d delivered twice" % (scenario.name, burst.start))
            delivered[id(burst)] = (result.step, message)

    for result in results:
        for kind, margin in result.decisions:
            if margin is not None and abs(margin) < DECISION_MARGIN:
                raise AssertionError("%s step %d: %s decision %d cycles from its limit"
                                     % (scenario.name, result.step, kind, margin))
        if result.end_cycle > result.deadline_cycle:
            raise AssertionError("%s step %d: deadline missed" % (scenario.name, result.step))
    return delivered


def sent_in(scenario, step):
    return [burst for burst in scenario.bursts if step * STEP <= burst.start < (step + 1) * STEP]


def expect(scenario, results, delivered, lanes):
    """The outcome each case is built to show."""
    counts = [len(result.messages) for result in results]
    name = scenario.name
    if name == "workload":
        assert counts == [16] * scenario.steps, counts
        retry = [burst for burst in scenario.bursts if burst.label.startswith("retry")][0]
        assert delivered[id(retry)][1].round_index == 1, "retry burst not in round two"
    elif name in ("quarter", "short"):
        assert counts == [4] * scenario.steps, counts
        for result in results:
            base = result.step * STEP
            sent = {burst.start - base for burst in sent_in(scenario, result.step)}
            false_lanes = sum(1 for group in result.groups for entry in group.entries
                              if entry[0] not in sent)
            assert false_lanes == 0, "%s step %d spends a lane on a false detection" % (name, result.step)
    elif name == "idle":
        assert counts == [0] * scenario.steps, counts
        assert all(not result.groups for result in results), "idle step runs a group"
    elif name == "worst":
        assert counts == [2, 3, 16, 2], counts
        step = results[2]
        if lanes == 4:
            assert len(step.groups) == 5, len(step.groups)
            assert all(group.span and group.span[1] - group.span[0] >= 6000 for group in step.groups)
        else:
            widest = max(max(sum(1 for entry, passed in zip(group.entries, group.passed)
                                 if passed and entry[0] % 2 == parity) for parity in (0, 1))
                         for group in step.groups)
            assert widest > 4, "no group passes more than four bursts of one parity"
    elif name == "review1":
        labels = {burst.label: burst for burst in scenario.bursts}
        assert id(labels["W at S_2 - 10"]) not in delivered
        assert id(labels["X at S_2 + 10, 16 dB stronger"]) in delivered
        step = results[1]
        assert any(entry[0] == 4086 for entry in step.lists[0]) and len(step.lists) == 2
        assert any(entry[0] == 4086 for entry in step.lists[1]), "W not tried in round two"
    elif name == "review5":
        labels = {burst.label: burst for burst in scenario.bursts}
        assert id(labels["A, wrong CRC"]) not in delivered
        assert id(labels["B, 1 dB weaker, m = 79"]) in delivered
        plain = model.Config(lanes=lanes, power_bound=False)
        _, _, other, _ = run(scenario, plain)
        assert not any(message.offset == 3128 for result in other for message in result.messages)


def lead_independent(scenario, config, results):
    """The first step must not depend on the ring words written before sample 0."""
    words = model.message_words(results)
    generator = np.random.default_rng(scenario.seed + 1)
    for _ in range(3):
        lead_i = generator.integers(-32768, 32768, model.LEAD)
        lead_q = generator.integers(-32768, 32768, model.LEAD)
        _, _, other, _ = run(scenario, config, (lead_i, lead_q))
        if model.message_words(other) != words:
            raise AssertionError("%s depends on the ring contents before sample 0" % scenario.name)


# Files

def header(scenario, what, lanes):
    return ("// generated by model/make_cases.py (python3 model/make_cases.py --lanes %d): "
            "%s, %s\n" % (lanes, scenario.name, what))


def write_samples(path, scenario, adc_i, adc_q, lanes):
    with open(path, "w") as handle:
        handle.write(header(scenario, "%d samples {adc_i[9:0], adc_q[9:0]}, line 1 is sample 0"
                            % scenario.length, lanes))
        for value_i, value_q in zip(adc_i, adc_q):
            handle.write("%05x\n" % (((int(value_i) & 0x3FF) << 10) | (int(value_q) & 0x3FF)))


def write_expected(path, scenario, keys, words, lanes):
    with open(path, "w") as handle:
        handle.write(header(scenario, "%d expected message words in FIFO order" % len(words), lanes))
        for key, value in keys:
            handle.write("// %s: %s\n" % (key, value))
        for word in words:
            handle.write("%08x\n" % word)


def describe(burst):
    return "snr %5.1f dB  phase %5.2f  payload %012x  crc %04x%s" % (
        burst.snr, burst.phase % (2 * np.pi), burst.payload, burst.crc_field,
        "  (wrong CRC)" if burst.crc_error else "")


def write_summary(path, scenario, config, results, delivered, lanes):
    lines = [header(scenario, "summary", lanes).rstrip("\n").lstrip("/ "), ""]
    lines.append("Purpose: %s." % scenario.purpose)
    lines.append("Noise sigma %.1f ADC LSB per part, DET_SHIFT %d, DET_THRESHOLD 0x%X, CONTROL 0x3, LANES %d."
                 % (SIGMA, config.det_shift, config.det_threshold, lanes))
    lines.append("Samples: %d (steps 0 to %d are processed)." % (scenario.length, scenario.steps - 1))
    lines.append("")
    lines.append("step  packets  round two  groups  lanes failed  repeats  cycles left at step end")
    for result in results:
        lines.append("%4d  %7d  %9d  %6d  %12d  %7d  %d" % (
            result.step, len(result.messages), sum(1 for m in result.messages if m.round_index == 1),
            len(result.groups), result.crc_fail, result.repeats, result.deadline_cycle - result.end_cycle))
    lines.append("total packets %d, message words %d" % (
        sum(len(result.messages) for result in results), 4 * sum(len(result.messages) for result in results)))
    lines.append("")

    lines.append("Sent bursts (absolute start, step, offset) and outcome:")
    for burst in sorted(scenario.bursts, key=lambda item: item.start):
        step = burst.start // STEP
        if step >= scenario.steps:
            outcome = "after the last processed step"
        elif id(burst) in delivered:
            done_step, message = delivered[id(burst)]
            outcome = "delivered, round %d, lane %d" % (message.round_index + 1, message.lane)
        else:
            outcome = "LOST"
        lines.append("  %6d  step %d  offset %4d  %s  %s  [%s]" % (
            burst.start, step, burst.start - step * STEP, describe(burst), outcome, burst.label))
    lines.append("")

    lines.append("Groups (round, lane offsets with CRC result, cancel span, cycles, deadline margin):")
    for result in results:
        for index, entries in enumerate(result.lists):
            lines.append("  step %d round %d list: %s" % (
                result.step, index + 1, " ".join("%d/%d" % entry for entry in entries) or "empty"))
        for group in result.groups:
            span = "%d..%d" % (group.span[0] - result.step * STEP, group.span[1] - result.step * STEP - 1) \
                if group.span else "none"
            lanes_text = " ".join("%d%s" % (entry[0], "+" if passed else "-")
                                  for entry, passed in zip(group.entries, group.passed))
            lines.append("  step %d round %d: %s  span %s  %d cycles  margin %d" % (
                result.step, group.round_index + 1, lanes_text, span, group.cycles, group.margin))
        for kind, margin in result.decisions:
            if kind == "round two":
                lines.append("  step %d round two: %s" % (
                    result.step, "not needed" if margin is None else "margin %d cycles" % margin))
    lines.append("")

    losses = [burst for burst in scenario.bursts
              if burst.start // STEP < scenario.steps and id(burst) not in delivered]
    lines.append("Known losses predicted by the model: %s" % (
        ", ".join("offset %d of step %d (%s)" % (burst.start % STEP, burst.start // STEP, burst.label)
                  for burst in losses) or "none"))
    lines.extend(scenario.notes)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(name, lanes, folder):
    scenario = SCENARIOS[name]()
    config = model.Config(lanes=lanes)
    adc_i, adc_q, results, _ = run(scenario, config)
    delivered = check(scenario, config, results)
    expect(scenario, results, delivered, lanes)
    lead_independent(scenario, config, results)

    words = model.message_words(results)
    write_samples(os.path.join(folder, name + ".samples"), scenario, adc_i, adc_q, lanes)
    keys = [
        ("steps", scenario.steps),
        ("measure_from", scenario.measure_from),
        ("lanes", lanes),
        ("packets", sum(len(result.messages) for result in results)),
        ("crc_fail", sum(result.crc_fail for result in results)),
        ("repeats", sum(result.repeats for result in results)),
        ("det_shift", config.det_shift),
        ("det_threshold", "0x%X" % config.det_threshold),
        ("control", 3),
    ]
    write_expected(os.path.join(folder, name + ".expected"), scenario, keys, words, lanes)
    write_summary(os.path.join(folder, name + ".summary"), scenario, config, results, delivered, lanes)
    return scenario, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4, choices=(4, 5, 6))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.cases:
        scenario, results = build(name, arguments.lanes, arguments.out)
        print("%-9s %6d samples, packets per step %s" % (
            name, scenario.length, [len(result.messages) for result in results]))


if __name__ == "__main__":
    sys.exit(main())
