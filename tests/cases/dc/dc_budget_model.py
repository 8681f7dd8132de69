#!/usr/bin/env python3
# ============================================================================
# dc_budget_model.py
# Line model of the distributed clock error budget
# ============================================================================
"""Line model of the distributed clock error budget.

Terminal 0 is the reference and terminals 1 to k follow it in a line. Every
terminal has its own core grid, and a frame that reaches a port waits for
the next core edge (the capture part q) and then for its slot (the rounding
r). The receive time is the slot instant, and the frame leaves towards the
next terminal at the slot instant plus the TX phase g of that port. The
master runs the standard propagation delay measurement over the latch
telegrams, subtracts half the difference of the reported waits on each link
and takes the mean, and every follower's loop settles where the mean of its
compares is zero. The model prints the worst mean error of each terminal
against the reference. With moving phases it also prints the spread of the
single compares of each terminal, runs the drift loop of dc_loop_model.py
with that spread as its noise and adds the residual, the local time
resolution and the loop step to the per-link bounds, which gives the links
within the limit. With --check the run fails when a terminal k links behind
the reference leaves k times the per-link bound of its scheme, or when a
count of links within the limit differs from --expect.

Schemes:
  rounding  the report holds the rounding only (10 ns resolution)
  half      the report adds 5 ns when the RX edge fell in the earlier half
            of the core cycle before it was taken
  stamp     the report holds the rounding only, and the receive time gains
            5 ns when the RX edge fell in the later half
  half+tx   as half, with the TX phase also known to 5 ns and reported
  edge      as half+tx, with every compare and every delay taken at the RX
            edge, that is the receive time less the reported wait
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dc_loop_model  # noqa: E402

CYCLE = 10.0
SLOT = 40.0
SCHEMES = ("rounding", "half", "stamp", "half+tx", "edge")


def next_edge(t, phase, period):
    steps = -((phase - t) // period)
    return phase + steps * period


class Terminal:
    def __init__(self, rng, boundary):
        self.rng = rng
        self.boundary = boundary
        self.grid = rng.uniform(0.0, CYCLE)
        self.slot = [rng.randrange(4) * CYCLE for _ in range(2)]
        self.tx = [rng.uniform(0.0, CYCLE) for _ in range(2)]

    def move(self):
        self.grid = self.rng.uniform(0.0, CYCLE)

    def arrive(self, t, port, scheme):
        # Capture edge, half of the cycle before it, slot instant
        edge = next_edge(t, self.grid, CYCLE)
        wait = edge - t
        earlier = wait >= CYCLE / 2 + self.rng.uniform(-self.boundary, self.boundary)
        slot = next_edge(edge, self.grid + self.slot[port], SLOT)
        rounding = slot - edge
        half = 5.0 if earlier else 0.0
        stamp = slot
        if scheme in ("half", "half+tx", "edge"):
            report = rounding + half
        elif scheme == "stamp":
            report = rounding
            stamp = slot + 5.0 - half
        else:
            report = rounding
        return slot, stamp, report

    def tx_phase(self, port, scheme):
        # Sub-cycle TX phase and what is known of it
        g = self.tx[port]
        known = 0.0
        if scheme in ("half+tx", "edge"):
            known = 2.5 if g < CYCLE / 2 else 7.5
        return g, known


def telegram(line, links, scheme, cable):
    """One frame down the line and back: stamps, reports and known TX phases."""
    stamp = [[0.0, 0.0] for _ in line]
    report = [[0.0, 0.0] for _ in line]
    known = [[0.0, 0.0] for _ in line]
    t = 1000.0 + line[0].rng.uniform(0.0, SLOT)
    for n in range(links + 1):
        slot, stamp[n][0], report[n][0] = line[n].arrive(t, 0, scheme)
        port = 1 if n < links else 0
        g, known[n][port] = line[n].tx_phase(port, scheme)
        t = slot + g + (cable if n < links else 0.0)
    for n in range(links - 1, -1, -1):
        t += cable
        slot, stamp[n][1], report[n][1] = line[n].arrive(t, 1, scheme)
        g, known[n][0] = line[n].tx_phase(0, scheme)
        t = slot + g
    return stamp, report, known


def run(links, scheme, moving, seed, telegrams, compares, boundary, cable=55.0):
    rng = random.Random(seed)
    line = [Terminal(rng, boundary) for _ in range(links + 1)]

    # Latch telegrams: standard method, less half the report difference
    sums = [0.0] * (links + 1)
    edge = scheme == "edge"
    for _ in range(telegrams):
        if moving:
            for terminal in line:
                terminal.move()
        stamp, report, known = telegram(line, links, scheme, cable)
        delay = 0.0
        for n in range(1, links + 1):
            upstream = stamp[n - 1][1] - stamp[n - 1][0]
            inner = stamp[n][1] - stamp[n][0] if n < links else 0.0
            link = (upstream - inner) / 2.0
            link -= (report[n - 1][1] - report[n][0]) / 2.0
            if scheme in ("half+tx", "edge"):
                link -= (known[n][0] - known[n - 1][1]) / 2.0
            delay += link
            # The delay written to a terminal refers to its own RX edge
            sums[n] += delay - (report[n][0] if edge else 0.0)
    delays = [value / telegrams for value in sums]

    # Compares: each follower loop settles where its mean difference is zero,
    # so its clock error is the mean of reference stamp plus delay less its own
    singles = [[] for _ in range(links + 1)]
    for _ in range(compares):
        if moving:
            for terminal in line:
                terminal.move()
        stamp, report, _known = telegram(line, links, scheme, cable)
        for n in range(1, links + 1):
            own = stamp[n][0] - (report[n][0] if edge else 0.0)
            singles[n].append(stamp[0][0] + delays[n] - own)
    return [sum(singles[n]) / compares for n in range(1, links + 1)], singles[1:]


def bounds(scheme, boundary):
    """Worst-case link terms in ns per link, static and moving phases.

    Each end of a link leaves a capture part of half its window, and a link
    carries half the difference of two such parts and of two TX phases.
    Moving phases average the capture parts away, while the TX phase is
    fixed for the life of a link.
    """
    capture = 5.0
    tx = 5.0
    if scheme in ("half", "half+tx", "edge"):
        capture = 2.5 + boundary
    if scheme in ("half+tx", "edge"):
        tx = 2.5 + boundary
    if scheme == "stamp":
        capture = 5.0
    return capture + tx, tx


def loop_residual(samples, seeds, compares):
    """Worst error after settling of the drift loop with the given noise."""
    worst = 0.0
    for ppm in (100.0, -100.0):
        for seed in range(seeds):
            history = dc_loop_model.run(ppm, 100000, 0x2000, 0, 0x29F1, 4, compares, seed, 1000.0,
                                        0.0, (), samples)
            tail = history[len(history) // 2:]
            worst = max(worst, max(peak for _k, _e, peak in tail))
    return worst


def within(totals, limit):
    count = 0
    for value in totals:
        if value > limit:
            break
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--links", type=int, default=4)
    parser.add_argument("--scheme", choices=SCHEMES, nargs="+", default=list(SCHEMES))
    parser.add_argument("--seeds", type=int, default=300)
    parser.add_argument("--telegrams", type=int, default=16)
    parser.add_argument("--moving-frames", type=int, default=1024,
                        help="telegrams and compares averaged with moving phases")
    parser.add_argument("--boundary", type=float, default=0.5,
                        help="uncertainty of the half boundary in ns")
    parser.add_argument("--bound", action="append", default=[],
                        help="SCHEME=STATIC,MOVING replaces the per-link bounds of a scheme")
    parser.add_argument("--resolution", type=float, default=5.0,
                        help="error of the 10 ns local time steps")
    parser.add_argument("--step", type=float, default=1.0,
                        help="error of the 1 ns loop steps")
    parser.add_argument("--loop-seeds", type=int, default=6,
                        help="seeds per ppm of the drift loop run on each compare spread")
    parser.add_argument("--loop-compares", type=int, default=3000)
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--expect", action="append", default=[],
                        help="SCHEME=STATIC,MOVING links within the limit that --check requires")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    override = {}
    for item in args.bound:
        name, _sep, values = item.partition("=")
        static, moving = (float(value) for value in values.split(","))
        override[name] = (static, moving)
    expected = {}
    for item in args.expect:
        name, _sep, values = item.partition("=")
        expected[name] = tuple(int(value) for value in values.split(","))

    status = 0
    print(f"{'scheme':<9} {'phases':<7} {'per link':>8} {'within':>6}  per terminal 1 to {args.links}: "
          "worst mean error / compare spread / loop residual / total")
    for scheme in args.scheme:
        static_bound, moving_bound = override.get(scheme, bounds(scheme, args.boundary))
        counts = []
        for moving in (False, True):
            per_link = moving_bound if moving else static_bound
            frames = args.moving_frames if moving else args.telegrams
            table = [0.0] * args.links
            spread = [0.0] * args.links
            noise = [[] for _ in range(args.links)]
            for seed in range(args.seeds if not moving else max(1, args.seeds // 10)):
                errors, singles = run(args.links, scheme, moving, seed, frames, frames, args.boundary)
                for n, value in enumerate(errors):
                    table[n] = max(table[n], abs(value))
                    spread[n] = max(spread[n], max(singles[n]) - min(singles[n]))
                    noise[n].extend(single - value for single in singles[n])

            # Loop residual on each terminal's own compare spread
            residual = [loop_residual(noise[n], args.loop_seeds, args.loop_compares) for n in range(args.links)]
            totals = [args.resolution + args.step + residual[n] + (n + 1) * per_link for n in range(args.links)]
            count = within(totals, args.limit)
            counts.append(count)

            # Moving phases keep a sampling residual of the finite means
            allowance = 1.0 if moving else 0.0
            over = [n + 1 for n, value in enumerate(table) if value > (n + 1) * per_link + allowance]
            cells = "  ".join(f"{table[n]:.2f}/{spread[n]:.1f}/{residual[n]:.0f}/{totals[n]:.0f}"
                              for n in range(args.links))
            phases = "moving" if moving else "static"
            print(f"{scheme:<9} {phases:<7} {per_link:8.2f} {count:6d}  {cells}")
            if over:
                status = 1
                print(f"FAIL {scheme} {phases}: terminals {over} exceed {per_link:g} ns per link")
        if scheme in expected and tuple(counts) != expected[scheme]:
            status = 1
            print(f"FAIL {scheme}: {counts[0]} static and {counts[1]} moving links within {args.limit:g} ns, "
                  f"expected {expected[scheme][0]} and {expected[scheme][1]}")
    if args.check:
        print("FAIL the model leaves a bound" if status else "PASS")
        return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
