#!/usr/bin/env python3
"""Each clock gate's enable duty over a bench run, against the bound that its table row gives.

The run prints 'GATE DUTY PATH ENABLED CYCLES' for every gate. Each gate must match one row of
the table (a shell pattern on its path below the design, and the highest share of cycles with
the enable high); a gate above its bound, a gate that no row matches, a row that matches no
gate, or a run with no gate line fails.
"""
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("table")
    arguments = parser.parse_args()

    rows = []
    with open(arguments.table) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            pattern, bound = line.split()[:2]
            rows.append([pattern, float(bound), 0])
    gates = []
    with open(arguments.log) as text:
        for line in text:
            match = re.match(r"GATE DUTY (\S+) (\d+) (\d+)$", line.strip())
            if match:
                path = re.sub(r"^.*?\.u_core\.", "u_core.", match.group(1))
                path = re.sub(r"\.u_duty$", "", path)
                gates.append((path, int(match.group(2)), int(match.group(3))))
    if not gates:
        sys.exit("FAIL no gate lines in %s" % arguments.log)
    failures = 0
    for path, enabled, cycles in gates:
        duty = enabled / cycles if cycles else 1.0
        row = next((row for row in rows if fnmatch.fnmatchcase(path, row[0])), None)
        if row is None:
            print("FAIL %s: no row of the table matches (duty %.3f)" % (path, duty))
            failures += 1
            continue
        row[2] += 1
        if duty > row[1]:
            print("FAIL %s: enable high in %.3f of %d cycles, above %.3f" % (path, duty, cycles, row[1]))
            failures += 1
    for pattern, bound, matched in rows:
        print("%-60s %4d gates, bound %.3f" % (pattern, matched, bound))
        if matched == 0:
            print("FAIL row %s matches no gate" % pattern)
            failures += 1
    if failures:
        sys.exit("FAIL %d gate(s) or row(s)" % failures)
    print("pass: %d gates within their bounds" % len(gates))


if __name__ == "__main__":
    main()
