#!/usr/bin/env python3
# ==============================================================================
# signoff_verdict.py : judge a sign-off run from its report.json
# ==============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--checks", default="",
                    help="comma-separated checks that must have run and passed")
parser.add_argument("--verdicts", default="PASS",
                    help="comma-separated verdicts that are accepted")
args = parser.parse_args()

try:
    with open(args.report) as file:
        report = json.load(file)
    verdict = report["verdict"]
    checks = report["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL {args.report} cannot be read: {error}")
    sys.exit(1)

# Every check that ran must pass, whatever the verdict allows, because a
# pending row turns a failure into SIGNOFF OPEN. A check with nothing to
# judge (n/a) counts as passed, as in the verdict itself, and its reason is
# printed.
failed = []
for name, check in checks.items():
    status = check.get("status", "missing")
    print(f"{status.upper():<8} {name:<12} {check.get('seconds', 0):7.1f} s")
    if status == "n/a":
        for note in check.get("notes", []) or ["no reason given"]:
            print(f"           {note}")
    elif status != "pass":
        failed.append(name)
        for item in check.get("items", []):
            if item.get("status") != "pass":
                print(f"           {item.get('name')}: {item.get('text', '')[:300]}")

wanted = [name for name in args.checks.split(",") if name]
missing = [name for name in wanted if name not in checks]
for name in missing:
    print(f"FAIL     {name:<12} did not run")

accepted = [name for name in args.verdicts.split(",") if name]
if verdict not in accepted:
    print(f"FAIL verdict SIGNOFF {verdict}, accepted: {', '.join(accepted)}")
if failed or missing or verdict not in accepted:
    sys.exit(1)
print(f"PASS verdict SIGNOFF {verdict}, {len(checks)} checks passed or had nothing to judge")
