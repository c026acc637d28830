#!/usr/bin/env python3
"""Static IR drop of both levels, rail by rail, against the specification's 3%

    python3 scripts/check_ir_sum.py TOP_REPORT SLICE_REPORT    (each level's report.json)
"""
import json
import re
import sys

LIMIT_PCT = 3.0
LEVELS = ("sgm_top", "sgm_slice")


def rail_drops(path, name):
    """The drop of each supply net in percent, as the run's ir check gives it."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of {report.get('name')}, not {name}")
    if "ir" in report.get("not_run", []):
        raise ValueError(f"{path}: the run left the ir check out")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended with status {check.get('status')}")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: cannot read the drop of {match.group(1)} in '{item.get('text')}'")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check names no supply net")
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None or abs(worst - max(drops.values())) > 1e-3:
        raise ValueError(f"{path}: ir_drop_pct {worst} is not the largest drop of {drops}")
    return drops


def main(arguments):
    if len(arguments) != 2:
        print("FAIL ir sum: give the top's and the slice's report.json")
        return 1
    try:
        levels = {name: rail_drops(path, name) for name, path in zip(LEVELS, arguments)}
    except ValueError as error:
        print(f"FAIL ir sum: {error}")
        return 1
    top, slice_ = levels["sgm_top"], levels["sgm_slice"]
    if set(top) != set(slice_):
        print(f"FAIL ir sum: the top's rails {sorted(top)} differ from the slice's {sorted(slice_)}")
        return 1
    failed = False
    for rail in sorted(top):
        total = top[rail] + slice_[rail]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir sum {rail}: {total:.4f} % (top {top[rail]:.4f} % and slice {slice_[rail]:.4f} %),"
              f" at most {LIMIT_PCT} %")
    print(f"check_ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
