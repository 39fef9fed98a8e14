#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["8_place", "9_cts", "10_groute"]


def stage_figures(path):
    figures = {}
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2:
            figures[words[0]] = words[1].strip()
    return figures


# Top-level figures are plain numbers, a check's figures carry their value in a table.
def signoff_figure(report, name):
    if name in report.get("figures", {}):
        return float(report["figures"][name])
    for check in report.get("checks", {}).values():
        figure = check.get("figures", {}).get(name)
        if figure is not None:
            return float(figure["value"] if isinstance(figure, dict) else figure)
    return None


def same_layout(report, layout):
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    return report.get("inputs", {}).get(os.path.relpath(os.path.abspath(layout), ROOT)) == digest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, help="the flow's stage reports")
    parser.add_argument("signoff_report", type=Path, help="report.json of a whole sign-off run")
    parser.add_argument("--layout", type=Path, help="final DEF that the sign-off run must have read")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--limit-ps", type=float, required=True, help="most that the flow may read better")
    args = parser.parse_args()

    try:
        report = json.loads(args.signoff_report.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the sign-off report: {error}")
        return 1
    # A run limited by --only serves if its slack check ran; an early run has no extracted slack.
    if report.get("early") or "slack" not in report.get("checks", {}):
        print(f"FAIL {args.signoff_report} is of an early run or did not run the slack check")
        return 1
    if args.layout and not same_layout(report, args.layout):
        print(f"FAIL {args.signoff_report} was not made from this {args.layout}")
        return 1
    name = f"setup_slack_{args.mode}_{args.corner}_ns"
    signoff_slack = signoff_figure(report, name)
    if signoff_slack is None:
        print(f"FAIL the sign-off report has no {name}")
        return 1
    signoff_ps = 1000.0 * signoff_slack

    failed = False
    print(f"{'stage':<12} {'flow WNS':>10} {'sign-off WNS':>13} {'difference':>11}  result")
    for stage in STAGES:
        path = args.reports / f"{stage}.txt"
        try:
            flow_ps = float(stage_figures(path)["setup_wns_ps"])
        except (OSError, KeyError, ValueError) as error:
            print(f"{stage:<12} {'-':>10} {signoff_ps:>13.1f} {'-':>11}  FAIL ({path}: {error!r})")
            failed = True
            continue
        difference = flow_ps - signoff_ps
        passed = difference <= args.limit_ps
        failed |= not passed
        print(f"{stage:<12} {flow_ps:>10.1f} {signoff_ps:>13.1f} {difference:>11.1f}  {'pass' if passed else 'FAIL'}")
    print(f"setup slack in ps; sign-off {name}; the flow may read at most {args.limit_ps:.0f} ps better")
    print("stage margins", "failed" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
