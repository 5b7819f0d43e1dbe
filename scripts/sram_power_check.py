#!/usr/bin/env python3
# SRAM power in a sign-off power report

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--cell", default="fakeregfile_128x64")
    parser.add_argument("--count", type=int, required=True, help="SRAMs the level holds")
    parser.add_argument("--mw", type=float, required=True, help="power that each SRAM must count")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    arguments = parser.parse_args()

    # Read each instance of the cell
    print("Reading %s" % arguments.report)
    try:
        with open(arguments.report, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        print("FAIL missing input %s (%s)" % (arguments.report, error.strerror))
        print("FAIL")
        return 1
    needed = {"instance", "cell", "total_w"}
    if not rows or not needed <= set(rows[0]):
        print("FAIL %s has no columns %s" % (arguments.report, ", ".join(sorted(needed))))
        print("FAIL")
        return 1

    # Judge each SRAM's total
    failed = 0
    srams = [row for row in rows if row["cell"] == arguments.cell]
    for row in srams:
        try:
            total_mw = 1000.0 * float(row["total_w"])
        except ValueError:
            print("FAIL %s: unreadable total %r" % (row["instance"], row["total_w"]))
            failed = 1
            continue
        verdict = "ok" if abs(total_mw - arguments.mw) <= arguments.tolerance_mw else "FAIL"
        print("%s %s counts %.4f mW" % (verdict, row["instance"], total_mw))
        if verdict != "ok":
            failed = 1
    if len(srams) != arguments.count:
        print("FAIL %d instances of %s, expected %d" % (len(srams), arguments.cell, arguments.count))
        failed = 1
    print("FAIL" if failed else "PASS")
    return failed


if __name__ == "__main__":
    sys.exit(main())
