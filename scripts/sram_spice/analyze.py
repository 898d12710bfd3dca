#!/usr/bin/env python3
"""Read-cycle timing from the wrdata output of a read deck."""
import sys

from front import crossing


def load(path):
    with open(path) as handle:
        names = handle.readline().split()
        rows = [[float(x) for x in line.split()] for line in handle if line.strip()]
    return {name: [row[k] for row in rows] for k, name in enumerate(names)}


def plan(path):
    info = {"cycles": []}
    for line in open(path):
        words = line.split()
        if words[0] == "cycle":
            info["cycles"].append((words[2], int(words[3], 16)))
        elif words[0] == "loads":
            info["loads"] = [float(x) for x in words[1].split(",")]
        else:
            info[words[0]] = float(words[1])
    return info


def crossings(times, values, level, start, stop):
    found = []
    for k in range(1, len(times)):
        if times[k] < start or times[k - 1] > stop:
            continue
        a, b = values[k - 1], values[k]
        if (a < level <= b) or (a > level >= b):
            found.append((times[k - 1] + (level - a) * (times[k] - times[k - 1]) / (b - a), b > a))
    return found


def main(base, pattern=0x5A3CC3A5):
    info = plan(base + ".plan")
    data = load(base + ".dat")
    times = data["time"]
    vdd, period, start = info["vdd"], info["period"], info["start"]
    width = sum(1 for name in data if name.startswith("v(dout0_"))
    mask = (1 << width) - 1
    loads = info["loads"]
    print(f"{base}: vdd {vdd} V, temp {info['temp']} C, period {period * 1e9:.1f} ns")

    clk = data["v(clk0)"]
    for index, (kind, addr) in enumerate(info["cycles"]):
        if kind != "read":
            continue
        rise_nominal = start + index * period
        rise = crossing(times, clk, vdd / 2, rise_nominal - 0.3e-9, True)
        fall = crossing(times, clk, vdd / 2, rise_nominal + period / 2 - 0.3e-9, False)
        following = rise_nominal + period
        expected = (pattern if addr & 1 == 0 else ~pattern) & mask
        line = [f"cycle {index} read {addr:#x}:"]
        for probe in ("xsram.clk_buf0", "xsram.wl_en0", "xsram.s_en0"):
            rising_after_fall = probe != "xsram.clk_buf0"
            reference = fall if rising_after_fall else rise
            when = crossing(times, data[f"v({probe})"], vdd / 2, reference, True)
            line.append(f"{probe.split('.')[-1]} rise {(when - reference) * 1e12:.0f} ps after clk0 {'fall' if rising_after_fall else 'rise'}")
        print(" ".join(line))

        read = 0
        per_load = {}
        early = []
        for bit in range(width):
            values = data[f"v(dout0_{bit})"]
            settled = values[min(range(len(times)), key=lambda k: abs(times[k] - (following - 0.05e-9)))]
            read |= (settled > vdd / 2) << bit
            for when, rising in crossings(times, values, vdd / 2, rise, fall):
                early.append((bit, (when - rise) * 1e12, "rise" if rising else "fall"))
            for when, rising in crossings(times, values, vdd / 2, fall, following):
                low = crossing(times, values, 0.1 * vdd if rising else 0.9 * vdd, when - 1e-9, rising)
                high = crossing(times, values, 0.9 * vdd if rising else 0.1 * vdd, when - 1e-9, rising)
                key = (loads[bit % len(loads)], "rise" if rising else "fall")
                per_load.setdefault(key, []).append(((when - fall) * 1e12, (high - low) * 1e12))
        status = "ok" if read == expected else "MISMATCH"
        print(f"  dout0 before next rise {read:#010x}, expected {expected:#010x} {status}")
        for (load_value, direction), rows in sorted(per_load.items()):
            delays = [d for d, _ in rows]
            slews = [s for _, s in rows]
            print(f"  load {load_value * 1e12:.4f} pF dout {direction}: clk0 fall -> dout {min(delays):.0f}..{max(delays):.0f} ps, "
                  f"transition {min(slews):.0f}..{max(slews):.0f} ps ({len(rows)} bits)")
        if early:
            bits = sorted({b for b, _, _ in early})
            print(f"  dout moves while clk0 is high (after the rise) on {len(bits)} bits, "
                  f"first at {min(t for _, t, _ in early):.0f} ps, last at {max(t for _, t, _ in early):.0f} ps after clk0 rise")


if __name__ == "__main__":
    main(sys.argv[1])
