"""Compare two outputs of scripts/clock_paths.tcl: one tree under two kinds of parasitics,
or two trees.

For the core_clk sinks whose clock path is the same in both, it prints each side's arrival
range, the correlation of the arrivals, the spread of B - A, and the clock stages (driver to
driver) whose delay changed most. Not a check.

    python3 scripts/clock_compare.py A.txt B.txt [--stages N]
"""
import argparse
import statistics
import sys


def load(path):
    sinks, stages = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 5:
                sys.exit(f"{path}:{number}: fewer than five fields")
            chain = [cell.split(":") for cell in fields[5:]]
            if any(len(cell) != 6 for cell in chain):
                sys.exit(f"{path}:{number}: a clock cell without six fields")
            sinks[fields[0]] = (fields[1], float(fields[2]), tuple(cell[0] for cell in chain))
            for upper, lower in zip(chain, chain[1:]):
                stages[(upper[0], lower[0])] = (float(lower[2]) - float(upper[2]), upper, lower)
    if not sinks:
        sys.exit(f"{path}: no sinks")
    return sinks, stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--stages", type=int, default=10)
    args = parser.parse_args()
    a, a_stages = load(args.a)
    b, b_stages = load(args.b)
    common = [pin for pin in a if pin in b and a[pin][0] == "core_clk"]
    same = [pin for pin in common if a[pin][2] == b[pin][2]]
    if len(same) < 2:
        sys.exit("fewer than two core_clk sinks with the same clock path in both")
    xa = [a[pin][1] for pin in same]
    xb = [b[pin][1] for pin in same]
    delta = sorted(y - x for x, y in zip(xa, xb))
    n = len(delta)
    print(f"core_clk sinks with the same clock path: {n} of {len(common)}")
    print(f"A {min(xa):.3f} to {max(xa):.3f} ns, B {min(xb):.3f} to {max(xb):.3f} ns")
    print(f"correlation {statistics.correlation(xa, xb):.3f}")
    print(f"B - A: min {delta[0]:+.3f}, 5% {delta[n // 20]:+.3f}, median {delta[n // 2]:+.3f}, "
          f"95% {delta[19 * n // 20]:+.3f}, max {delta[-1]:+.3f} ns")
    rows = sorted((b_stages[key][0] - a_stages[key][0], key) for key in b_stages if key in a_stages)
    print(f"stages whose delay changed most (B - A, of {len(rows)} in both):")
    for change, key in rows[-args.stages:][::-1]:
        _, upper, lower = b_stages[key]
        print(f"  {change:+.3f} ns  {upper[0]} ({upper[1]}, {int(upper[5]) - 1} loads) at {upper[3]},{upper[4]} "
              f"-> {lower[0]} at {lower[3]},{lower[4]}: {a_stages[key][0]:.3f} -> {b_stages[key][0]:.3f} ns")


if __name__ == "__main__":
    main()
