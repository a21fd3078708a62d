#!/usr/bin/env python3
"""Bit-true lane arithmetic and the burst cases for the lane testbench.

The lane calculation follows the specification's lane section: symbol sums
of the first sample of every chip, the preamble estimate, decisions against
the truncated estimate, CRC-16/CCITT-FALSE and the regeneration estimate.
Run it to rewrite the cases in tests/cases/lane/.
"""

import argparse
import os

import numpy as np

CODE = 0x0EA4
PREAMBLE = 0x2983
CHIPS = [1 - 2 * ((CODE >> (15 - j)) & 1) for j in range(16)]
PREAMBLE_SIGNS = [1 - 2 * ((PREAMBLE >> (15 - i)) & 1) for i in range(16)]
RING_SAMPLES = 8192
RING_WORDS = 4096
BURST_SAMPLES = 2560


def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = ((crc >> 15) & 1) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def burst_bits(payload):
    bits = [(payload >> (47 - i)) & 1 for i in range(48)]
    crc = crc16(bits)
    return bits + [(crc >> (15 - i)) & 1 for i in range(16)]


def burst_chips(payload):
    symbols = PREAMBLE_SIGNS + [1 - 2 * b for b in burst_bits(payload)]
    return np.array([symbols[n // 16] * CHIPS[n % 16] for n in range(1280)])


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def lane_reference(ring_i, ring_q, start):
    """Lane results for a burst at ring sample index start."""
    def sample(s):
        return int(ring_i[s % RING_SAMPLES]), int(ring_q[s % RING_SAMPLES])

    sums = []
    for m in range(80):
        yi = 0
        yq = 0
        for j in range(16):
            xi, xq = sample(start + 2 * (16 * m + j))
            yi += CHIPS[j] * xi
            yq += CHIPS[j] * xq
        sums.append((yi, yq))

    hpi = sum(PREAMBLE_SIGNS[i] * sums[i][0] for i in range(16))
    hpq = sum(PREAMBLE_SIGNS[i] * sums[i][1] for i in range(16))
    hqi = hpi >> 12
    hqq = hpq >> 12

    bits = []
    decisions = []
    for m in range(64):
        yi, yq = sums[16 + m]
        d = (yi >> 4) * hqi + (yq >> 4) * hqq
        decisions.append(d)
        bits.append(1 if d < 0 else 0)

    crc = crc16(bits[:48])
    crc_field = 0
    for b in bits[48:]:
        crc_field = (crc_field << 1) | b
    payload = 0
    for b in bits[:48]:
        payload = (payload << 1) | b

    ai = hpi
    aq = hpq
    for m in range(64):
        s = -1 if bits[m] else 1
        ai += s * sums[16 + m][0]
        aq += s * sums[16 + m][1]
    hi = sat((ai * 205) >> 18, 16)
    hq = sat((aq * 205) >> 18, 16)

    signs = 0
    for i in range(16):
        if PREAMBLE_SIGNS[i] < 0:
            signs |= 1 << i
    for m in range(64):
        if bits[m]:
            signs |= 1 << (16 + m)

    return {
        "payload": payload,
        "crc_field": crc_field,
        "crc_ok": int(crc == crc_field),
        "h_i": hi,
        "h_q": hq,
        "signs": signs,
        "estimate": (hpi, hpq),
        "decisions": decisions,
    }


def ring_words(ring_i, ring_q):
    """Pack the ring into its 4,096 words (two samples of one parity each)."""
    words = []
    for w in range(RING_WORDS):
        q = w // 2
        parity = w % 2
        first = 4 * q + parity
        second = first + 2
        value = (int(ring_i[first]) & 0xFFFF)
        value |= (int(ring_q[first]) & 0xFFFF) << 16
        value |= (int(ring_i[second]) & 0xFFFF) << 32
        value |= (int(ring_q[second]) & 0xFFFF) << 48
        words.append(value)
    return words


def adc_ring(rng, start, payload, gain, sigma):
    """Ring of stored samples: one burst through the channel, ADC and scaling."""
    noise_i = rng.normal(0.0, sigma, RING_SAMPLES)
    noise_q = rng.normal(0.0, sigma, RING_SAMPLES)
    wave = np.zeros(RING_SAMPLES, dtype=complex)
    chips = burst_chips(payload)
    for n, chip in enumerate(chips):
        for e in range(2):
            wave[(start + 2 * n + e) % RING_SAMPLES] = gain * chip
    adc_i = np.clip(np.round(wave.real) + np.round(noise_i), -512, 511).astype(int)
    adc_q = np.clip(np.round(wave.imag) + np.round(noise_q), -512, 511).astype(int)
    return adc_i * 16, adc_q * 16


def residual_ring(rng, start, payload, gain, sigma, fill):
    """Ring of 16-bit residual samples, as left behind by cancellation."""
    if fill == "extreme":
        ring_i = rng.choice([-32768, 32767], RING_SAMPLES)
        ring_q = rng.choice([-32768, 32767], RING_SAMPLES)
    else:
        ring_i = rng.integers(-32768, 32768, RING_SAMPLES)
        ring_q = rng.integers(-32768, 32768, RING_SAMPLES)
    chips = burst_chips(payload)
    for n, chip in enumerate(chips):
        for e in range(2):
            s = (start + 2 * n + e) % RING_SAMPLES
            ring_i[s] = sat(int(round(gain.real * chip + rng.normal(0.0, sigma))), 16)
            ring_q[s] = sat(int(round(gain.imag * chip + rng.normal(0.0, sigma))), 16)
    return ring_i, ring_q


# name, start, payload, gain, sigma, kind, clean, grant loss in percent
CASES = [
    ("aligned even start", 1000, 0xA5C3_0F1E_7B29, 40 * np.exp(0.7j), 20.0, "adc", True, 10),
    ("odd start", 1001, 0x0123_4567_89AB, 25 * np.exp(2.5j), 16.0, "adc", True, 10),
    ("even start in second half", 2002, 0xFFFF_0000_FFFF, 60 * np.exp(-1.9j), 30.0, "adc", True, 25),
    ("odd start in second half", 3003, 0x8000_0000_0001, 12 * np.exp(-0.3j), 8.0, "adc", True, 10),
    ("ring wrap", 7001, 0x5A5A_A5A5_3C3C, 90 * np.exp(3.1j), 40.0, "adc", True, 40),
    ("last ring sample", 8191, 0x1357_9BDF_2468, 30 * np.exp(1.2j), 15.0, "adc", True, 10),
    ("ADC clipping", 4094, 0xDEAD_BEEF_CAFE, 700 * np.exp(0.4j), 60.0, "adc", True, 10),
    ("weak burst with errors", 5126, 0x0F0F_F0F0_1234, 4 * np.exp(0.9j), 50.0, "adc", False, 10),
    ("strong residual, saturated estimate", 6143, 0x6C6C_9393_0FF0, 32767 + 0j, 0.0, "extreme", False, 10),
    ("negative saturated estimate", 2, 0x7E57_0000_C0DE, -32768 + 0j, 0.0, "extreme", False, 10),
    ("random residual", 4567, 0x0000_0000_0000, 9000 * np.exp(-2.2j), 3000.0, "random", False, 10),
    ("full-scale residual noise", 1234, 0x3333_CCCC_5555, 0j, 30000.0, "random", False, 0),
]


def write_case(directory, index, case, rng):
    name, start, payload, gain, sigma, kind, clean, loss = case
    if kind == "adc":
        ring_i, ring_q = adc_ring(rng, start, payload, gain, sigma)
    else:
        ring_i, ring_q = residual_ring(rng, start, payload, gain, sigma, kind)
    words = ring_words(ring_i, ring_q)
    result = lane_reference(ring_i, ring_q, start)
    if clean:
        assert result["payload"] == payload and result["crc_ok"] == 1, name

    first_word = ((start >> 2) * 2 + (start & 1)) % RING_WORDS
    count = 640 + ((start >> 1) & 1)
    header = "// generated by tests/unit/lane_ref.py: case {} ({})\n".format(index, name)
    with open(os.path.join(directory, "case_{}.mem".format(index)), "w") as f:
        f.write(header)
        for k in range(count):
            w = (first_word + 2 * k) % RING_WORDS
            f.write("@{:03x} {:016x}\n".format(w, words[w]))
    expect = [
        start,
        result["payload"],
        result["crc_field"],
        result["crc_ok"],
        result["h_i"] & 0xFFFF,
        result["h_q"] & 0xFFFF,
        result["signs"],
        int(clean),
        payload,
        loss,
    ]
    with open(os.path.join(directory, "case_{}.expect".format(index)), "w") as f:
        f.write(header)
        f.write("// start, payload, crc field, crc ok, h_i, h_q, signs, clean, sent payload, grant loss %\n")
        for value in expect:
            f.write("{:020x}\n".format(value))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "cases", "lane"))
    parser.add_argument("--seed", type=int, default=20240611)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    for index, case in enumerate(CASES):
        result = write_case(args.out, index, case, rng)
        print("case {:2d} {:38s} crc_ok {} h ({:6d}, {:6d})".format(
            index, case[0], result["crc_ok"], result["h_i"], result["h_q"]))
    with open(os.path.join(args.out, "cases.hex"), "w") as f:
        f.write("// generated by tests/unit/lane_ref.py: number of cases\n")
        f.write("{:x}\n".format(len(CASES)))


if __name__ == "__main__":
    main()
