#!/usr/bin/env python3
# ============================================================================
# dc_loop_model.py
# Drift loop model, gains and settling
# ============================================================================
"""Interval model of the dc_unit drift loop.

The loop state follows rtl/dc/dc_loop.sv bit for bit at each compare: the
phase correction and the integral are updated with the same products,
shifts and saturation. Between compares the phase correction is paid at
1 ns per cycle and the integral through a 32-bit accumulator, and the
model adds the follower's oscillator error. Each compare sees the true
error plus the capture error of the two stamps.

With --check the run fails when the error after settling leaves the given
bound or when the loop does not settle.
"""

import argparse
import random
import sys

CYCLE_NS = 10
RATE_ONE = 1 << 32          # integral unit, 2^-32 ns per cycle
I_MAX = (1 << 31) - 1
P_MAX = (1 << 31) - 1


def saturate(value, limit):
    return max(-limit, min(limit, value))


def run(ppm, interval_cycles, gp, depth_p, gi, depth_i, compares, seed, offset0,
        capture_ns, spread_ns=(), samples=None):
    rng = random.Random(seed)
    phase = 0
    integral = 0
    accumulator = 0
    error = float(offset0)          # follower system time minus reference
    history = []
    for k in range(compares):
        # Compare: both stamps carry a capture error
        measured = error + rng.uniform(-capture_ns, capture_ns) + rng.uniform(-capture_ns, capture_ns)
        for width in spread_ns:
            measured += rng.uniform(-width / 2, width / 2)
        if samples:
            measured += rng.choice(samples)
        delta = saturate(int(round(measured)), (1 << 31) - 1)
        sign = 1 if delta > 0 else -1
        magnitude = abs(delta)
        phase = saturate(phase + sign * ((magnitude * gp) >> (16 + depth_p)), P_MAX)
        integral = saturate(integral + sign * ((magnitude * gi) >> depth_i), I_MAX)

        # Interval: oscillator gain, integral steps, phase steps
        cycles = interval_cycles * (1.0 + ppm * 1e-6)
        n = int(cycles)
        total = accumulator + abs(integral) * n
        freq_steps = total // RATE_ONE
        accumulator = total % RATE_ONE
        freq_ns = freq_steps if integral > 0 else -freq_steps
        # phase steps take every second cycle at most
        paid = saturate(phase, n // 2 - freq_steps)
        phase -= paid
        peak = error
        error += CYCLE_NS * (cycles - interval_cycles) - freq_ns - paid
        history.append((k, error, max(abs(peak), abs(error))))
    return history


def settle(history, bound):
    last_out = -1
    for k, _error, peak in history:
        if peak > bound:
            last_out = k
    return last_out + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ppm", type=float, nargs="+", default=[100.0, -100.0])
    parser.add_argument("--interval-us", type=float, default=1000.0)
    parser.add_argument("--gp", type=lambda text: int(text, 0), default=0x2000)
    parser.add_argument("--depth-p", type=int, default=0)
    parser.add_argument("--gi", type=lambda text: int(text, 0), default=0x29F1)
    parser.add_argument("--depth-i", type=int, default=4)
    parser.add_argument("--compares", type=int, default=3000)
    parser.add_argument("--offset", type=float, default=1000.0)
    parser.add_argument("--capture-ns", type=float, default=5.0)
    parser.add_argument("--spread-ns", type=float, nargs="*", default=[],
                        help="widths of independent uniform spreads of the follower stamp against the frame")
    parser.add_argument("--bound", type=float, default=10.0)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    interval = int(args.interval_us * 100)
    status = 0
    for ppm in args.ppm:
        for seed in range(args.seeds):
            history = run(ppm, interval, args.gp, args.depth_p, args.gi, args.depth_i,
                          args.compares, seed, args.offset, args.capture_ns, args.spread_ns)
            settled = settle(history, args.bound)
            tail = history[len(history) // 2:]
            worst = max(peak for _k, _e, peak in tail)
            line = (f"ppm {ppm:+7.1f} seed {seed}: within {args.bound:g} ns after {settled} compares "
                    f"({settled * args.interval_us / 1000:.1f} ms), worst of the second half {worst:.2f} ns")
            print(line)
            if settled >= args.compares // 2 or worst > args.bound:
                status = 1
    if args.check and status:
        print("FAIL loop leaves the bound")
        return 1
    if args.check:
        print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
