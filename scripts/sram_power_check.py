#!/usr/bin/env python3
# SRAM power in a sign-off run's power report

import argparse
import csv
import json
import os
import sys


def fail(message):
    print("FAIL %s" % message)
    print("FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of a sign-off run")
    parser.add_argument("--cell", default="fakeregfile_128x64")
    parser.add_argument("--count", type=int, required=True, help="SRAMs the level holds")
    parser.add_argument("--mw", type=float, required=True, help="power that each SRAM must count")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    arguments = parser.parse_args()

    # Read the run's macro power and each instance's own power
    report_path = os.path.join(arguments.run, "report.json")
    instances_path = os.path.join(arguments.run, "power", "instances.tsv")
    print("Reading %s and %s" % (report_path, instances_path))
    try:
        with open(report_path) as stream:
            figures = json.load(stream).get("figures", {})
        with open(instances_path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, ValueError) as error:
        return fail("unreadable input: %s" % error)
    if "macro_power_mw" not in figures:
        return fail("%s gives no macro_power_mw" % report_path)
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        return fail("%s has no instance, cell and total_w columns" % instances_path)

    # Each SRAM counts its own power, which its view gives, and the power that the
    # configuration adds to each instance of the macro
    srams = [row for row in rows if row["cell"] == arguments.cell]
    if len(srams) != arguments.count:
        return fail("%d instances of %s, expected %d" % (len(srams), arguments.cell, arguments.count))
    own_mw = {row["instance"]: 1000.0 * float(row["total_w"]) for row in srams}
    added_mw = (figures["macro_power_mw"] - sum(own_mw.values())) / arguments.count
    print("macro power %.4f mW in all, %.4f mW added to each of %d SRAMs" % (
        figures["macro_power_mw"], added_mw, arguments.count))
    failed = 0
    for instance, own in sorted(own_mw.items()):
        counted = own + added_mw
        verdict = "ok" if abs(counted - arguments.mw) <= arguments.tolerance_mw else "FAIL"
        print("%s %s counts %.4f mW (%.4f mW of its own)" % (verdict, instance, counted, own))
        failed |= verdict != "ok"
    print("FAIL" if failed else "PASS")
    return int(failed)


if __name__ == "__main__":
    sys.exit(main())
