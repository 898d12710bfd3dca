#!/usr/bin/env python3
"""Writes the vectors of the rake, combiner, equalizer and picker unit tests from the reference model."""

import argparse
import glob
import os
import random
import sys

REPOSITORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, REPOSITORY)

from model import stikine_model as model  # noqa: E402

FINGERS = 8
PICKER_FINGERS = 10


def write_hex(path, values, bits):
    mask = (1 << bits) - 1
    digits = (bits + 3) // 4
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value & mask:0{digits}x}\n")


def tag_bits(pulse):
    return (pulse.packet_last << 3) | (pulse.group_last << 2) | (pulse.half << 1) | pulse.z


def random_fingers(rng):
    delays = rng.sample(range(32), FINGERS)
    table = []
    for delay in delays:
        w_i = rng.choice([-32, 31, rng.randint(-32, 31)])
        w_q = rng.choice([-32, 31, rng.randint(-32, 31)])
        table.append(model.Finger(delay, w_i, w_q))
    return table


def rake_vectors(rng, folder):
    # mode changes between packets, so the first word often meets a stale rate
    plan = [(model.HPRF, 3), (model.BPRF, 2), (model.BPRF, 1), (model.HPRF, 2), (model.HPRF, 1), (model.BPRF, 2),
            (model.BPRF, 40), (model.HPRF, 20)]
    meta, fingers, chips, descs, expect = [], [], [], [], []
    for mode, length in plan:
        table = random_fingers(rng)
        pulse_list = model.pulses(length, rng.randint(1, 0x7FFF), mode)
        count = pulse_list[-1].chip + 32
        count += -count % 12 + 12 * rng.randint(0, 2)
        aligned = [(rng.randint(-8, 7), rng.randint(-8, 7)) for _ in range(count)]
        values = model.rake(aligned, pulse_list, table)
        meta += [int(mode == model.BPRF), count, len(pulse_list)]
        fingers += [(f.delay << 12) | ((f.w_i & 63) << 6) | (f.w_q & 63) for f in table]
        chips += [(value_i & 15) | ((value_q & 15) << 4) for value_i, value_q in aligned]
        descs += [(p.chip << 4) | tag_bits(p) for p in pulse_list]
        expect += values
    write_hex(os.path.join(folder, "rake_meta.hex"), [len(plan)] + meta, 20)
    write_hex(os.path.join(folder, "rake_fingers.hex"), fingers, 17)
    write_hex(os.path.join(folder, "rake_chips.hex"), chips, 8)
    write_hex(os.path.join(folder, "rake_desc.hex"), descs, 24)
    write_hex(os.path.join(folder, "rake_expect.hex"), expect, 16)
    return len(plan)


def combiner_vectors(rng, folder):
    plan = [(model.HPRF, 4), (model.BPRF, 3), (model.HPRF, 1), (model.BPRF, 1), (model.HPRF, 2)]
    limit = 504 * FINGERS
    meta, tags, values, expect = [], [], [], []
    for mode, length in plan:
        pulse_list = model.pulses(length, rng.randint(1, 0x7FFF), mode)
        pulse_values = [rng.choice([limit, -limit, rng.randint(-limit, limit)]) for _ in pulse_list]
        outputs = model.combiner(pulse_values, pulse_list, mode)
        meta += [int(mode == model.BPRF), len(pulse_list), len(outputs)]
        tags += [tag_bits(p) for p in pulse_list]
        values += pulse_values
        expect += outputs
    write_hex(os.path.join(folder, "comb_meta.hex"), [len(plan)] + meta, 20)
    write_hex(os.path.join(folder, "comb_tags.hex"), tags, 4)
    write_hex(os.path.join(folder, "comb_values.hex"), values, 16)
    write_hex(os.path.join(folder, "comb_expect.hex"), expect, 18)
    return len(plan)


def dfe_vectors(rng, folder):
    # mode, enable, step, soft shift, count, amplitude of y
    plan = [
        (model.HPRF, 1, 4, 4, 400, 3000),
        (model.HPRF, 1, 15, 0, 300, (1 << 17) - 1),
        (model.HPRF, 1, 0, 9, 300, 40000),
        (model.HPRF, 0, 6, 2, 100, 2000),
        (model.BPRF, 1, 6, 5, 100, 20000),
        (model.HPRF, 1, 10, 15, 300, (1 << 17) - 1),
        (model.HPRF, 1, 12, 7, 300, 60000),
    ]
    meta, y_all, expect = [], [], []
    for mode, enable, step, shift, count, amplitude in plan:
        # a channel-like sequence: data symbols with echoes and noise, clipped to 18 bits
        symbols = [rng.choice([-1, 1]) for _ in range(count)]
        echo = [rng.randint(-amplitude // 3, amplitude // 3) for _ in range(3)]
        y_values = []
        for j in range(count):
            y = symbols[j] * amplitude // 2
            for i in range(3):
                if j > i:
                    y += echo[i] * symbols[j - 1 - i]
            y += rng.randint(-amplitude // 8, amplitude // 8)
            if rng.random() < 0.05:
                y = rng.choice([(1 << 17) - 1, -(1 << 17)])
            y_values.append(max(-(1 << 17), min((1 << 17) - 1, y)))
        soft = model.dfe(y_values, enable, step, shift, mode)
        meta += [int(mode == model.BPRF), enable, step, shift, count]
        y_all += y_values
        expect += soft
    write_hex(os.path.join(folder, "dfe_meta.hex"), [len(plan)] + meta, 20)
    write_hex(os.path.join(folder, "dfe_y.hex"), y_all, 18)
    write_hex(os.path.join(folder, "dfe_expect.hex"), expect, 8)
    return len(plan)


def random_cir(rng, case):
    amplitude = [32767, 4000, 60][case % 3]
    cir = [(rng.randint(-amplitude // 2, amplitude // 2), rng.randint(-amplitude // 2, amplitude // 2))
           for _ in range(model.CIR_TAPS)]
    # peaks at both ends, the most negative value, and equal magnitudes in the span
    if case % 4 == 0:
        cir[rng.randint(0, 7)] = (-32768, 32767)
    elif case % 4 == 1:
        cir[model.CIR_TAPS - 1 - rng.randint(0, 7)] = (32767, -32768)
    elif case % 4 == 2:
        peak = rng.randint(8, model.CIR_TAPS - 9)
        for offset in range(-6, 7, 3):
            cir[peak + offset] = (amplitude, -amplitude)
    return cir


def picker_vectors(rng, folder):
    # the model cases' CIRs, then random ones; the testbench compares the first FINGERS entries
    cirs = []
    for path in sorted(glob.glob(os.path.join(REPOSITORY, "tests", "cases", "*_cir.hex"))):
        with open(path) as text:
            words = [int(line, 16) for line in text if line.strip() and not line.startswith("//")]
        cirs.append(model.cir_from_words(words))
    cirs += [random_cir(rng, case) for case in range(12)]
    words, expect = [], []
    for cir in cirs:
        result = model.picker(cir, PICKER_FINGERS)
        words += model.cir_words(cir)
        expect += [result.peak, result.span_start]
        expect += [(f.delay << 12) | ((f.w_i & 63) << 6) | (f.w_q & 63) for f in result.fingers]
    write_hex(os.path.join(folder, "picker.cir.hex"), words, 64)
    write_hex(os.path.join(folder, "picker.expect.hex"), expect, 17)
    return len(cirs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = random.Random(args.seed)
    counts = (rake_vectors(rng, args.folder), combiner_vectors(rng, args.folder), dfe_vectors(rng, args.folder),
              picker_vectors(rng, args.folder))
    print("packets: rake %d, combiner %d, equalizer %d; picker cases %d" % counts)


if __name__ == "__main__":
    main()
