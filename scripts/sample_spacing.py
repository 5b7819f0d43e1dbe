#!/usr/bin/env python3
# Round-trip samples of connections granted in turn

import argparse
import sys

import numpy as np

SEQUENCE_BITS = 23


def sampled_release_1_0(sequences, k):
    return (sequences & ((1 << k) - 1)) == 0


def sampled_release_1_1(sequences, k):
    digits = np.zeros_like(sequences)
    for position in range(0, SEQUENCE_BITS, k):
        digits ^= (sequences >> position) & ((1 << k) - 1)
    return digits == 0


def spacing(sampled, connections):
    """Lowest share times 2^k and longest gap, in packets, over the connections."""
    per_connection = (1 << SEQUENCE_BITS) // connections
    table = sampled[:per_connection * connections].reshape(per_connection, connections)
    lowest_share = 1.0
    longest_gap = 0
    for connection in range(connections):
        hits = np.flatnonzero(table[:, connection])
        lowest_share = min(lowest_share, len(hits) / per_connection)
        if len(hits) == 0:
            return 0.0, None
        gaps = np.diff(hits)
        wrap = hits[0] + per_connection - hits[-1]
        longest_gap = max(longest_gap, int(gaps.max()) if len(gaps) else 0, int(wrap))
    return lowest_share, longest_gap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-connections", type=int, default=512)
    parser.add_argument("--out")
    parser.add_argument("--judge", choices=["release 1.0", "release 1.1"], default="release 1.1",
                        help="the rule that must leave no connection without samples")
    arguments = parser.parse_args()

    sequences = np.arange(1 << SEQUENCE_BITS, dtype=np.int64)
    lines = []
    failed = False
    for k in (1, 2, 3):
        for name, rule in (("release 1.0", sampled_release_1_0), ("release 1.1", sampled_release_1_1)):
            sampled = rule(sequences, k)
            starved = []
            worst_gap = (0, None)
            worst_share = (1.0, None)
            for connections in range(1, arguments.max_connections + 1):
                share, gap = spacing(sampled, connections)
                if gap is None:
                    starved.append(connections)
                    continue
                if gap > worst_gap[0]:
                    worst_gap = (gap, connections)
                if share < worst_share[0]:
                    worst_share = (share, connections)
            line = (f"stride {1 << k} {name}: {len(starved)} of {arguments.max_connections} counts leave a connection "
                    f"without samples")
            if worst_gap[1] is not None:
                line += (f"; longest run without a sample {worst_gap[0]} packets (N = {worst_gap[1]}), "
                         f"lowest share x {1 << k} = {worst_share[0] * (1 << k):.4f} (N = {worst_share[1]})")
            print(line, flush=True)
            lines.append(line)
            if name == arguments.judge and starved:
                failed = True
    lines.append("FAIL" if failed else "PASS")
    print(lines[-1])
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("# Written by scripts/sample_spacing.py --max-connections %d\n" % arguments.max_connections)
            stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
