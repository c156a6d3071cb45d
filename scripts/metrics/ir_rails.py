#!/usr/bin/env python3
# ============================================================================
# ir_rails.py : static drop per rail summed over both levels
# ============================================================================

import hashlib
import json
import re
import sys
from pathlib import Path

# The specification's 3% per rail holds for the two levels' drops together.
RAILS     = ("VDD", "VSS")
LEVELS    = ("vqm_tile", "vqm_top")
LIMIT_PCT = 3.0

# Sign-off writes each net's drop as an item drop/NET of its check ir, whose
# text starts with the drop in percent of the supply and its bound.
ITEM_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most [0-9.eE+-]+\)")


class Missing(Exception):
    pass


def database_current(report):
    """None if the database that the report was run on is unchanged, else why not."""
    databases = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".odb")}
    if not databases:
        return "the report names no database"
    for path, digest in databases.items():
        if not Path(path).is_file():
            print(f"note: {path} does not exist, so the report was not compared with it")
            continue
        if hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            return f"the report is older than {path}"
    return None


def drops(level, path):
    """({rail: drop in percent}, None or why the report is older than its database)."""
    if not Path(path).is_file():
        raise Missing(f"no report {path}")
    try:
        report = json.loads(Path(path).read_text())
    except ValueError as error:
        raise Missing(f"{path} is not JSON ({error})")
    if report.get("name") != level:
        raise Missing(f"{path} is the report of {report.get('name')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} has no ir check")
    items = {item["name"]: item for item in check.get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{path} has no drop/{rail}")
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"drop/{rail} unread: {item.get('text')!r}")
        found[rail] = float(match.group(1))
    return found, database_current(report)


def main():
    tile_report, top_report, result = sys.argv[1:4]
    rows, failed = [], False

    # Levels
    level_drops = {}
    for level, path in zip(LEVELS, (tile_report, top_report)):
        try:
            level_drops[level], stale = drops(level, path)
        except Missing as error:
            rows.append((level, str(error), "-", "FAIL"))
            failed = True
            continue
        if stale:
            rows.append((level, stale, "-", "FAIL"))
            failed = True

    # Rails
    # The top's drop is read at its worst instance, which may not be a tile,
    # so the sum bounds every tile cell's drop from above.
    if len(level_drops) == len(LEVELS):
        for rail in RAILS:
            tile, top = (level_drops[level][rail] for level in LEVELS)
            total = tile + top
            status = "PASS" if total <= LIMIT_PCT else "FAIL"
            failed |= status == "FAIL"
            rows.append((rail, f"{total:.3f} % (tile {tile:.3f} + top {top:.3f})", f"at most {LIMIT_PCT:.1f} %", status))

    lines = [f"{'ir-rails':<11} {item:<20} {figure:<50} {limit:<24} {status}" for item, figure, limit, status in rows]
    Path(result).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
