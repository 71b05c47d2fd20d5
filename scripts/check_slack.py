#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py  Stage slack against the open items
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

# Stages and their report names
STAGES = {"place": "placement", "cts": "cts", "grt": "grt", "route": "route", "eco": "eco"}
MODES = ("func", "shift")
SCAN_ENABLE_STAGES = ("eco",)
ELECTRICAL_STAGES = ("eco",)
CORNERS = ("slow", "fast")


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) == 3:
            key = words[1]
        elif len(words) == 4:
            key = f"{words[1]}.{words[2]}"
        elif len(words) == 5 and words[1] == "cells":
            key = "cells"
        else:
            raise ValueError(f"{path}:{number}: unread line: {line}")
        try:
            figures[key] = float(words[-1])
        except ValueError:
            raise ValueError(f"{path}:{number}: no number: {line}") from None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stages", default="place,cts,grt,route,eco")
    parser.add_argument("--level", default="", help="prefix of the keys, for a level other than the flat block")
    parser.add_argument("--scan-enable-stages", default=",".join(SCAN_ENABLE_STAGES),
                        help="stages timed in the scan_enable mode, empty for a level without that mode")
    arguments = parser.parse_args()

    reports = pathlib.Path(arguments.reports)
    pending = read_pending(pathlib.Path(arguments.pending))
    passed = 0
    failed = 0

    prefix = f"{arguments.level}." if arguments.level else ""

    def judge(key, value, ok):
        nonlocal passed, failed
        key = prefix + key
        listed = key in pending
        if ok and listed:
            print(f"FAIL {key}: {value:.1f} ps passes but is listed in signoff/pending")
            failed += 1
        elif ok:
            print(f"PASS {key}: {value:.1f} ps")
            passed += 1
        elif listed:
            print(f"OPEN {key}: {value:.1f} ps, listed in signoff/pending")
            passed += 1
        else:
            print(f"FAIL {key}: {value:.1f} ps, negative and not listed in signoff/pending")
            failed += 1

    # Setup by mode and hold by corner
    for stage in arguments.stages.split(","):
        hold = {corner: [] for corner in CORNERS}
        for mode in MODES:
            path = reports / f"{STAGES[stage]}_{mode}.summary"
            if not path.exists():
                print(f"FAIL {prefix}flow.{stage}.setup.{mode}: no report {path}")
                failed += 1
                continue
            try:
                figures = read_summary(path)
            except ValueError as error:
                print(f"FAIL {prefix}flow.{stage}.setup.{mode}: {error}")
                failed += 1
                continue
            needed = ["wns_ps"] + [f"hold_wns_ps_{corner}" for corner in CORNERS]
            missing = [name for name in needed if name not in figures]
            if missing:
                print(f"FAIL {prefix}flow.{stage}.setup.{mode}: {path} lacks {', '.join(missing)}")
                failed += 1
                continue
            judge(f"flow.{stage}.setup.{mode}", figures["wns_ps"], figures["wns_ps"] >= 0.0)
            for corner in CORNERS:
                hold[corner].append(figures[f"hold_wns_ps_{corner}"])
        # Hold with ideal clocks before the tree says nothing of the built
        # tree's skew, so placement is judged on setup alone
        if stage == "place":
            continue
        for corner in CORNERS:
            if len(hold[corner]) == len(MODES):
                worst = min(hold[corner])
                judge(f"flow.{stage}.hold.{corner}", worst, worst >= 0.0)

    # Test inputs at one tester cycle, the reason for the layout's multicycle
    # on them, on the last stage that the run reached
    scan_enable_stages = [stage for stage in arguments.scan_enable_stages.split(",") if stage]
    for stage in arguments.stages.split(","):
        if stage not in scan_enable_stages:
            continue
        key = f"{prefix}flow.{stage}.scan_enable"
        path = reports / f"{STAGES[stage]}_scan_enable.summary"
        if not path.exists():
            print(f"FAIL {key}: no report {path}")
            failed += 1
            continue
        try:
            figures = read_summary(path)
        except ValueError as error:
            print(f"FAIL {key}: {error}")
            failed += 1
            continue
        if "scan_en_slack_ps" not in figures:
            print(f"FAIL {key}: {path} has no path from scan_en")
            failed += 1
            continue
        judge(f"flow.{stage}.scan_enable", figures["scan_en_slack_ps"], figures["scan_en_slack_ps"] >= 0.0)

    # Slew, load and fanout limits of the last stage, from its violator list
    for stage in arguments.stages.split(","):
        if stage not in ELECTRICAL_STAGES:
            continue
        for mode in MODES:
            key = f"{prefix}flow.{stage}.electrical.{mode}"
            path = reports / f"{STAGES[stage]}_{mode}.electrical"
            if not path.exists():
                print(f"FAIL {key}: no report {path}")
                failed += 1
                continue
            violations = [line.split()[0] for line in path.read_text().splitlines() if "VIOLATED" in line]
            if not violations:
                print(f"PASS {key}: no pin over its slew, load or fanout limit")
                passed += 1
            elif key in pending:
                print(f"OPEN {key}: {len(violations)} pins over their limits, listed in signoff/pending")
                passed += 1
            else:
                print(f"FAIL {key}: {len(violations)} pins over their limits ({', '.join(violations[:4])})")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
