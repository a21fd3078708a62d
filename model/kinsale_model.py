"""Bit-true reference model of the Kinsale-SIC receiver and its test channel."""

import os
from dataclasses import dataclass, field

# The model's arrays are small, so BLAS threads only cost time.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

CODE = 0x0EA4
PREAMBLE = 0x2983
CHIPS = np.array([1 - 2 * ((CODE >> (15 - j)) & 1) for j in range(16)], dtype=np.int64)
PATTERN = np.array([1 - 2 * ((PREAMBLE >> (15 - i)) & 1) for i in range(16)], dtype=np.int64)

BURST_SYMBOLS = 80
BURST_CHIPS = 1280
BURST_SAMPLES = 2560
STEP_SAMPLES = 4096
RING_SAMPLES = 8192
RING_WORDS = 4096
CYCLES_PER_SAMPLE = 15

ADC_MIN = -512
ADC_MAX = 511

# Cycle budgets of the sequencer
DETECT_CYCLES = 4700
DESPREAD_CYCLES = 700
HANDOFF_CYCLES = 40
DEADLINE_MARGIN = 240

# Samples ahead of sample 0 that the first step's detector reads
LEAD = 8


def wrap(value, bits):
    """Two's complement wrap of an integer or an int64 array to a signed width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    half = 1 << (bits - 1)
    return np.clip(value, -half, half - 1)


# Burst format

def crc16(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def payload_bits(payload):
    return np.array([(payload >> (47 - m)) & 1 for m in range(48)], dtype=np.int64)


def bits_value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def burst_bits(payload, crc_error=False):
    """The 64 data bits b[0..63]; crc_error inverts the CRC field."""
    data = payload_bits(payload)
    crc = crc16(data)
    if crc_error:
        crc ^= 0xFFFF
    crc_bits = np.array([(crc >> (15 - m)) & 1 for m in range(16)], dtype=np.int64)
    return np.concatenate([data, crc_bits])


def symbol_signs(bits):
    return np.concatenate([PATTERN, 1 - 2 * np.asarray(bits, dtype=np.int64)])


def chip_signs(signs):
    return (np.asarray(signs, dtype=np.int64)[:, None] * CHIPS[None, :]).reshape(-1)


def sample_signs(signs):
    return np.repeat(chip_signs(signs), 2)


@dataclass
class Burst:
    start: int
    gain: complex
    payload: int
    crc_error: bool = False
    label: str = ""

    @property
    def bits(self):
        return burst_bits(self.payload, self.crc_error)

    @property
    def crc_field(self):
        return bits_value(self.bits[48:])

    def waveform(self):
        return self.gain * sample_signs(symbol_signs(self.bits))


# Channel and ADC

def gain_for(snr_db, sigma, phase):
    """Complex gain whose sample power is snr_db above the complex noise power 2 sigma^2."""
    return np.sqrt(2.0 * sigma * sigma * 10.0 ** (snr_db / 10.0)) * np.exp(1j * phase)


def channel(bursts, length, sigma, seed):
    """ADC samples (adc_i, adc_q) for the bursts in white noise, rounded once and saturated."""
    generator = np.random.default_rng(seed)
    analog = sigma * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    for burst in bursts:
        first = max(burst.start, 0)
        last = min(burst.start + BURST_SAMPLES, length)
        if first >= last:
            continue
        wave = burst.waveform()
        analog[first:last] += wave[first - burst.start:last - burst.start]
    adc_i = np.clip(np.floor(analog.real + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)
    adc_q = np.clip(np.floor(analog.imag + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)
    return adc_i, adc_q


def ideal_residual(bursts, length, sigma, seed, keep):
    """Noise plus the bursts in keep, in residual units and without rounding."""
    generator = np.random.default_rng(seed)
    analog = sigma * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    for burst in bursts:
        if burst not in keep:
            continue
        first = max(burst.start, 0)
        last = min(burst.start + BURST_SAMPLES, length)
        if first < last:
            analog[first:last] += burst.waveform()[first - burst.start:last - burst.start]
    return 16.0 * analog


# Residual store

class Residual:
    """Residual samples by absolute index; the ring mapping is implied because no
    step touches a sample that the ADC has already overwritten."""

    def __init__(self, adc_i, adc_q, lead_i=None, lead_q=None):
        count = len(adc_i)
        self.length = count
        self.i = np.zeros(count + LEAD, dtype=np.int64)
        self.q = np.zeros(count + LEAD, dtype=np.int64)
        self.i[LEAD:] = np.asarray(adc_i, dtype=np.int64) * 16
        self.q[LEAD:] = np.asarray(adc_q, dtype=np.int64) * 16
        if lead_i is not None:
            self.i[:LEAD] = lead_i
            self.q[:LEAD] = lead_q

    def read(self, indices):
        indices = np.asarray(indices) + LEAD
        return self.i[indices], self.q[indices]

    def span(self, first, end):
        return self.i[first + LEAD:end + LEAD], self.q[first + LEAD:end + LEAD]


def word_address(sample):
    return ((sample // 4) * 2 + (sample % 2)) % RING_WORDS


# Detector

def pass_power(residual, origin, count, shift):
    """Correlation power of one pass at offsets origin, origin+2, .. (count of them)."""
    sample_i, sample_q = residual.read(origin + 2 * np.arange(count + 255))
    quant_i = np.clip(sample_i >> shift, -8, 7)
    quant_q = np.clip(sample_q >> shift, -8, 7)

    filtered_i = np.zeros(count + 240, dtype=np.int64)
    filtered_q = np.zeros(count + 240, dtype=np.int64)
    for j in range(16):
        filtered_i += CHIPS[j] * quant_i[j:j + count + 240]
        filtered_q += CHIPS[j] * quant_q[j:j + count + 240]

    corr_i = np.zeros(count, dtype=np.int64)
    corr_q = np.zeros(count, dtype=np.int64)
    for i in range(16):
        corr_i += PATTERN[i] * filtered_i[16 * i:16 * i + count]
        corr_q += PATTERN[i] * filtered_q[16 * i:16 * i + count]
    return corr_i * corr_i + corr_q * corr_q


def detect(residual, step_base, shift, threshold):
    """Candidates (offset within the step, power) in arrival order: even pass, then odd pass.
    Each pass also computes the neighbour beyond either end for the local-maximum test."""
    candidates = []
    for parity in (0, 1):
        origin = step_base - 2 - parity
        power = pass_power(residual, origin, 2050 + parity, shift)
        middle = power[1:-1]
        peak = (middle >= threshold) & (middle > power[:-2]) & (middle >= power[2:])
        for n in np.nonzero(peak)[0] + 1:
            candidates.append((int(origin + 2 * n - step_base), int(power[n])))
    return candidates


def detector_power(residual, step_base, shift):
    """Correlation power at every offset S_k-3 .. S_k+4097 (index = offset + 3)."""
    power = np.zeros(4101, dtype=np.int64)
    for parity in (0, 1):
        count = 2050 + parity
        power[1 - parity + 2 * np.arange(count)] = pass_power(residual, step_base - 2 - parity, count, shift)
    return power


# Sorter

# Off-grid detections near a stronger entry are its chip-shift sidelobes, at
# most about 13 dB below it, so they are held to a bound 9 dB lower.
SIDELOBE_SHIFT = 3

ECHO_SHIFT = {1: 7, 2: 5, 3: 4, 4: 3, 5: 3, 6: 2, 7: 2, 8: 1, 9: 1, 10: 1, 11: 1}


def echo_overlap(m):
    if m < 0:
        return 16 + m
    if m <= 64:
        return 16
    return 80 - m


def echo_shift(m):
    return ECHO_SHIFT.get(echo_overlap(m), 0)


def stronger(first, second):
    """True if entry first ranks ahead of second (power descending, then smaller offset)."""
    return first[1] > second[1] or (first[1] == second[1] and first[0] < second[0])


def echo_bound_shift(distance, power_bound=True, sidelobe_rule=True):
    """Shift of the stronger power that bounds a detection at this distance, or None."""
    m = distance // 32
    residue = distance % 32
    if m < -15 or m > 79:
        return None
    shift = echo_shift(m) if power_bound else 0
    if residue <= 1:
        return None if m == 0 else shift
    if not sidelobe_rule:
        return None
    return shift + SIDELOBE_SHIFT


def is_echo(weak, strong, power_bound=True, sidelobe_rule=True):
    shift = echo_bound_shift(weak[0] - strong[0], power_bound, sidelobe_rule)
    return shift is not None and weak[1] <= (strong[1] >> shift)


class Sorter:
    """Round list of detections; an entry is (offset, power, paired), paired once
    both copies of the burst (one from each pass) have met."""

    CAPACITY = 16

    def __init__(self, echo_rule=True, power_bound=True, sidelobe_rule=True, pair_rule=True,
                 capacity=CAPACITY):
        self.echo_rule = echo_rule
        self.power_bound = power_bound
        self.sidelobe_rule = sidelobe_rule
        self.pair_rule = pair_rule
        self.capacity = capacity
        self.clear()

    def clear(self):
        self.list = []
        self.power_minus_one = 0

    def _order(self):
        self.list.sort(key=lambda entry: (-entry[1], entry[0]))

    def _is_echo(self, weak, strong):
        return is_echo(weak, strong, self.power_bound, self.sidelobe_rule)

    def push(self, offset, power):
        candidate = (offset, power, False)

        # boundary offset
        if offset == -1:
            self.power_minus_one = power
            return

        # merge with a neighbour
        neighbours = [entry for entry in self.list if abs(entry[0] - offset) == 1]
        if neighbours:
            target = neighbours[0]
            for entry in neighbours[1:]:
                if stronger(entry, target):
                    target = entry
            self.list.remove(target)
            candidate = (min(target[0], offset), max(target[1], power), True)
        elif offset == STEP_SAMPLES - 1:
            candidate = (offset, power, True)
        elif self.pair_rule and offset % 2 == 1:
            # The even copy was dropped, and if the burst starts there this copy
            # alone would start it one sample late. Offset 4095 is exempt
            # because its partner 4096 is never reported.
            return

        # echo rule, both ways
        if self.echo_rule:
            for entry in self.list:
                if stronger(entry, candidate) and self._is_echo(candidate, entry):
                    return
            self.list = [entry for entry in self.list
                         if not (stronger(candidate, entry) and self._is_echo(entry, candidate))]

        # insert, dropping the weakest when full
        self.list.append(candidate)
        self._order()
        if len(self.list) > self.capacity:
            self.list.pop()

    def finish(self):
        """Boundary rule, then the pair rule for even entries that no odd copy met."""
        self.list = [entry for entry in self.list
                     if not (entry[0] == 0 and self.power_minus_one >= entry[1])
                     and (entry[2] or not self.pair_rule)]

    def entries(self):
        return [(entry[0], entry[1]) for entry in self.list]

    def pop(self):
        entry = self.list.pop(0)
        return entry[0], entry[1]

    def __len__(self):
        return len(self.list)


# Lane

@dataclass
class LaneResult:
    start: int
    crc_ok: bool
    payload: int
    crc_field: int
    h_i: int
    h_q: int
    signs: np.ndarray


def despread(residual, start):
    indices = start + 2 * np.arange(BURST_CHIPS)
    sample_i, sample_q = residual.read(indices)
    symbol_i = wrap(sample_i.reshape(BURST_SYMBOLS, 16) @ CHIPS, 20)
    symbol_q = wrap(sample_q.reshape(BURST_SYMBOLS, 16) @ CHIPS, 20)

    estimate_i = wrap(int(PATTERN @ symbol_i[:16]), 24)
    estimate_q = wrap(int(PATTERN @ symbol_q[:16]), 24)
    decision = (symbol_i[16:] >> 4) * (estimate_i >> 12) + (symbol_q[16:] >> 4) * (estimate_q >> 12)
    bits = (decision < 0).astype(np.int64)
    crc_ok = crc16(bits[:48]) == bits_value(bits[48:])

    data_signs = 1 - 2 * bits
    amplitude_i = wrap(estimate_i + int(data_signs @ symbol_i[16:]), 28)
    amplitude_q = wrap(estimate_q + int(data_signs @ symbol_q[16:]), 28)
    h_i = int(saturate((amplitude_i * 205) >> 18, 16))
    h_q = int(saturate((amplitude_q * 205) >> 18, 16))
    return LaneResult(start, crc_ok, bits_value(bits[:48]), bits_value(bits[48:]),
                      h_i, h_q, np.concatenate([PATTERN, data_signs]))


def signs_word(signs):
    """signs[79:0] as the lane drives it: bit = 1 for -1, bit index = symbol."""
    return sum(1 << index for index, sign in enumerate(signs) if sign < 0)


# Canceller

def cancel_span(starts):
    first = (min(starts) // 4) * 4
    end = ((max(starts) + BURST_SAMPLES + 3) // 4) * 4
    return first, end


def cancel(residual, lanes):
    """Subtract every lane's regenerated burst over the group's span; returns (first, end)."""
    first, end = cancel_span([lane.start for lane in lanes])
    total_i = np.zeros(end - first, dtype=np.int64)
    total_q = np.zeros(end - first, dtype=np.int64)
    for lane in lanes:
        signs = sample_signs(lane.signs)
        position = lane.start - first
        total_i[position:position + BURST_SAMPLES] += signs * lane.h_i
        total_q[position:position + BURST_SAMPLES] += signs * lane.h_q
    span_i, span_q = residual.span(first, end)
    span_i[:] = saturate(span_i - total_i, 16)
    span_q[:] = saturate(span_q - total_q, 16)
    return first, end


# Messages

def packet_words(round_index, lane, step, offset, payload, crc_field, power):
    return [
        (0x1 << 28) | (round_index << 27) | (lane << 24) | ((step & 0xFFF) << 12) | offset,
        (payload >> 16) & 0xFFFFFFFF,
        ((payload & 0xFFFF) << 16) | crc_field,
        power & 0xFFFFFF,
    ]


# Sequencer

@dataclass
class Config:
    lanes: int = 4
    det_shift: int = 5
    det_threshold: int = 0x4000
    enable: bool = True
    round_two: bool = True
    echo_rule: bool = True
    power_bound: bool = True
    sidelobe_rule: bool = True
    pair_rule: bool = True
    repeat_rule: bool = True

    @property
    def group_max_cycles(self):
        return 3100 if self.lanes <= 4 else 3800

    @property
    def packet_limit(self):
        return 4 * self.lanes


@dataclass
class Message:
    step: int
    round_index: int
    lane: int
    offset: int
    payload: int
    crc_field: int
    power: int

    def words(self):
        return packet_words(self.round_index, self.lane, self.step, self.offset,
                            self.payload, self.crc_field, self.power)


@dataclass
class Group:
    round_index: int
    entries: list
    passed: list
    start_cycle: int
    cycles: int
    margin: int
    span: tuple = None


@dataclass
class StepResult:
    step: int
    messages: list = field(default_factory=list)
    groups: list = field(default_factory=list)
    lists: list = field(default_factory=list)
    decisions: list = field(default_factory=list)
    crc_fail: int = 0
    repeats: int = 0
    end_cycle: int = 0
    deadline_cycle: int = 0
    skipped: bool = False


def stored_at(cycle):
    """N, the samples stored by core cycle `cycle`; the ADC writes four at a time."""
    return 4 * ((cycle + CYCLES_PER_SAMPLE) // (4 * CYCLES_PER_SAMPLE))


def cycle_when_stored(count):
    return CYCLES_PER_SAMPLE * count - CYCLES_PER_SAMPLE


class Receiver:
    def __init__(self, config=None, step_configs=None):
        self.config = config or Config()
        self.step_configs = step_configs or {}

    def config_for(self, step):
        return self.step_configs.get(step, self.config)

    def steps_in(self, length):
        return max(0, (length - RING_SAMPLES) // STEP_SAMPLES + 1)

    def run(self, adc_i, adc_q, steps=None, lead=None):
        residual = Residual(adc_i, adc_q, *(lead or (None, None)))
        if steps is None:
            steps = self.steps_in(len(adc_i))
        results = [self.run_step(residual, step) for step in range(steps)]
        self.residual = residual
        return results

    def run_step(self, residual, step):
        config = self.config_for(step)
        base = step * STEP_SAMPLES
        result = StepResult(step)
        deadline = base + RING_SAMPLES
        result.deadline_cycle = cycle_when_stored(deadline)
        if not config.enable:
            result.skipped = True
            return result

        def remaining(cycle):
            return (deadline - stored_at(cycle)) * CYCLES_PER_SAMPLE

        sorter = Sorter(config.echo_rule, config.power_bound, config.sidelobe_rule, config.pair_rule)
        cycle = cycle_when_stored(base + 4608)
        passed_total = 0
        cancelled_round_one = 0
        reported = set()

        for round_index in (0, 1):
            if round_index == 1:
                need = DETECT_CYCLES + config.group_max_cycles + DEADLINE_MARGIN
                left = remaining(cycle)
                run_round_two = (config.round_two and cancelled_round_one > 0
                                 and passed_total < config.packet_limit)
                result.decisions.append(("round two", left - need if run_round_two else None))
                if not run_round_two or left < need:
                    break

            # detection round
            sorter.clear()
            for offset, power in detect(residual, base, config.det_shift, config.det_threshold):
                sorter.push(offset, power)
            sorter.finish()
            result.lists.append(sorter.entries())
            cycle += DETECT_CYCLES
            if round_index == 0:
                cycle = max(cycle, cycle_when_stored(base + 6656))

            # groups
            while len(sorter) and passed_total < config.packet_limit:
                left = remaining(cycle)
                margin = left - (config.group_max_cycles + DEADLINE_MARGIN)
                result.decisions.append(("group", margin))
                if margin < 0:
                    break
                take = min(config.lanes, len(sorter))
                entries = [sorter.pop() for _ in range(take)]
                lanes = [despread(residual, base + offset) for offset, _ in entries]
                group_cycles = DESPREAD_CYCLES
                parities = [sum(1 for offset, _ in entries if offset % 2 == parity) for parity in (0, 1)]
                if max(parities) > 4:
                    group_cycles *= 2
                passing = [(lane_index, entry, lane) for lane_index, (entry, lane)
                           in enumerate(zip(entries, lanes)) if lane.crc_ok]
                result.crc_fail += take - len(passing)
                span = None
                if passing:
                    span = cancel(residual, [lane for _, _, lane in passing])
                    group_cycles += (span[1] - span[0]) // 4
                    if round_index == 0:
                        cancelled_round_one += len(passing)
                group_cycles += HANDOFF_CYCLES
                for lane_index, entry, lane in passing:
                    # A burst cancelled with a biased amplitude can pass again
                    # from its residual; it is cancelled again but not reported.
                    if config.repeat_rule and entry[0] in reported:
                        result.repeats += 1
                        continue
                    reported.add(entry[0])
                    result.messages.append(Message(step, round_index, lane_index, entry[0],
                                                   lane.payload, lane.crc_field, entry[1]))
                    passed_total += 1
                result.groups.append(Group(round_index, entries, [lane.crc_ok for lane in lanes],
                                           cycle, group_cycles, margin, span))
                cycle += group_cycles

        result.end_cycle = cycle
        return result


def message_words(results):
    words = []
    for result in results:
        for message in result.messages:
            words.extend(message.words())
    return words
