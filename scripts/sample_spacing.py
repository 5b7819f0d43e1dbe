#!/usr/bin/env python3
# Round-trip samples of connections granted in turn

import argparse
import sys

import numpy as np

SEQUENCE_BITS = 23
RING_SLOTS = 512


def digit_xor(sequences, k, bits):
    # XOR the k-bit digits of the low bits, the last one zero-extended
    low = sequences & ((1 << bits) - 1)
    digits = np.zeros_like(sequences)
    for position in range(0, bits, k):
        digits ^= (low >> position) & ((1 << k) - 1)
    return digits


def sampled_release_1_0(sequences, k):
    return (sequences & ((1 << k) - 1)) == 0


def sampled_release_1_1(sequences, k):
    return digit_xor(sequences, k, SEQUENCE_BITS) == 0


def sampled_release_1_2(sequences, k):
    return digit_xor(sequences, k, 9 + k) == 0


RULES = {
    "release 1.0": sampled_release_1_0,
    "release 1.1": sampled_release_1_1,
    "release 1.2": sampled_release_1_2,
}


def spacing(sampled, connections):
    """Lowest share and longest run, in packets, over the connections, or None when one has no sample."""
    per_connection = (1 << SEQUENCE_BITS) // connections
    table = sampled[:per_connection * connections].reshape(per_connection, connections)
    lowest_share = 1.0
    longest_run = 0
    for connection in range(connections):
        hits = np.flatnonzero(table[:, connection])
        if len(hits) == 0:
            return None

        # count runs inside the pass only, because the connection's next packet after it is not its first
        lowest_share = min(lowest_share, len(hits) / per_connection)
        if len(hits) > 1:
            longest_run = max(longest_run, int(np.diff(hits).max()))
    return lowest_share, longest_run


def rewrite_distance(sampled, k):
    """Distances from each group's sampled sequence to that of the group 512 later, or None."""
    groups = sampled.reshape(-1, 1 << k)
    if not (groups.sum(axis=1) == 1).all():
        return None
    first = (np.arange(len(groups), dtype=np.int64) << k) + np.argmax(groups, axis=1)
    return (np.roll(first, -RING_SLOTS) - first) % (1 << SEQUENCE_BITS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-connections", type=int, default=512)
    parser.add_argument("--out")
    parser.add_argument("--judge", choices=list(RULES), default="release 1.2",
                        help="the rule that must sample every connection and rewrite each slot 512 x 2^k later")
    arguments = parser.parse_args()

    sequences = np.arange(1 << SEQUENCE_BITS, dtype=np.int64)
    lines = []
    failures = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    for k in (1, 2, 3):
        stride = 1 << k
        coverage = RING_SLOTS * stride
        for name, rule in RULES.items():
            sampled = rule(sequences, k)

            # find the counts of connections in turn that starve one of them
            starved = []
            worst_run = (0, None)
            worst_share = (1.0, None)
            for connections in range(1, arguments.max_connections + 1):
                result = spacing(sampled, connections)
                if result is None:
                    starved.append(connections)
                    continue
                share, run = result
                if run > worst_run[0]:
                    worst_run = (run, connections)
                if share < worst_share[0]:
                    worst_share = (share, connections)
            line = (f"stride {stride} {name}: {len(starved)} of {arguments.max_connections} counts leave a connection "
                    f"without samples")
            if worst_run[1] is not None:
                line += (f"; longest run without a sample {worst_run[0]} packets (N = {worst_run[1]}), "
                         f"lowest share x {stride} = {worst_share[0] * stride:.4f} (N = {worst_share[1]})")
            report(line)

            # measure how far apart the sends that write one slot are
            distances = rewrite_distance(sampled, k)
            if distances is None:
                report(f"stride {stride} {name}: a group of {stride} without exactly one sampled sequence")
                rewrite_exact = False
            else:
                short = int((distances < coverage).sum())
                rewrite_exact = bool((distances == coverage).all())
                report(f"stride {stride} {name}: slot rewritten {int(distances.min())} to {int(distances.max())} "
                       f"sequences later, sooner than {coverage} in {short:,} of {len(distances):,} groups "
                       f"({100.0 * short / len(distances):.1f}%)")

            if name == arguments.judge:
                if starved:
                    failures.append(f"stride {stride}: {len(starved)} counts starve a connection, first N = {starved[0]}")
                if not rewrite_exact:
                    failures.append(f"stride {stride}: a slot is rewritten other than {coverage} sequences later")

    for failure in failures:
        report(f"FAIL {arguments.judge} {failure}")
    report("FAIL" if failures else "PASS")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(f"# Written by scripts/sample_spacing.py --max-connections {arguments.max_connections} "
                         f"--judge \"{arguments.judge}\"\n")
            stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
