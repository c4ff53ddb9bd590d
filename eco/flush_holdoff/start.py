#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--odb-key", required=True)
    parser.add_argument("--release-sha", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        start = sha256(args.odb)
    except (OSError, ValueError) as error:
        print(f"FAIL start: {error}")
        return 1

    # The released top's own run, whole, on this very database
    problems = []
    if report.get("verdict") != "PASS":
        problems.append(f"verdict {report.get('verdict')}")
    if report.get("not_run"):
        problems.append("checks not run: " + ", ".join(report["not_run"]))
    record = report.get("checks", {}).get("record", {})
    if record.get("status") != "pass":
        problems.append(f"record check {record.get('status', 'missing')}")
    judged = report.get("inputs", {}).get(args.odb_key)
    if judged != start:
        problems.append(f"the run judged {judged or 'no database'} as {args.odb_key}")

    print(f"start {start}")
    print(f"release record {args.release_sha} ({'equal' if start == args.release_sha else 'different'})")
    if problems:
        for problem in problems:
            print(f"FAIL start: {problem}")
        return 1
    print("PASS start: the released top's sign-off passed on this database with its record check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
