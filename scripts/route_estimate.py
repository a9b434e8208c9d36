#!/usr/bin/env python3
"""Hold slack at the global routes against extraction"""

import argparse
import math
import os
import re
import sys

CLASSES = ["sram", "scan", "data", "output", "other"]
CLASS_TITLES = {
    "sram": "SRAM input pins",
    "scan": "scan SI pins",
    "data": "other register D pins",
    "output": "output ports",
    "other": "other pins",
}
HEADER = re.compile(r"^# route_estimate (global_route|extracted) (\S+) (\S+) (\S+)$")
COLUMNS = "# endpoint class slack_ps startpoint"
RECORD = re.compile(r"^(\S+) (" + "|".join(CLASSES) + r") (-?\d+\.\d+) (\S+)$")
TRAILER = re.compile(r"^# end (\d+) endpoints$")


class Failure(Exception):
    pass


def read_endpoints(path, parasitics, corner):
    """Read one session's file; every line must be understood."""
    if not os.path.isfile(path):
        raise Failure(f"no endpoint file {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3:
        raise Failure(f"{path}: {len(lines)} lines, too short for a header and a trailer")
    header = HEADER.match(lines[0])
    if not header:
        raise Failure(f"{path} line 1: not a route_estimate header: {lines[0]!r}")
    if header.group(1) != parasitics or header.group(2) != corner:
        raise Failure(f"{path}: holds {header.group(1)} at {header.group(2)}, expected {parasitics} at {corner}")
    if lines[1] != COLUMNS:
        raise Failure(f"{path} line 2: unexpected column line {lines[1]!r}")
    trailer = TRAILER.match(lines[-1])
    if not trailer:
        raise Failure(f"{path} line {len(lines)}: no end line, the file is cut short: {lines[-1]!r}")
    endpoints = {}
    for number, line in enumerate(lines[2:-1], start=3):
        record = RECORD.match(line)
        if not record:
            raise Failure(f"{path} line {number}: cannot parse {line!r}")
        name, kind, slack, start = record.groups()
        if name in endpoints:
            raise Failure(f"{path} line {number}: endpoint {name} repeats")
        endpoints[name] = (kind, float(slack), start)
    if len(endpoints) != int(trailer.group(1)):
        raise Failure(f"{path}: {len(endpoints)} endpoints, the end line says {trailer.group(1)}")
    return header.group(3), endpoints


def percentile(values, share):
    """Linear interpolation between the closest ranks."""
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return None
    return {
        "count": len(values),
        "mean": sum(values) / len(values),
        "median": percentile(values, 0.5),
        "p90": percentile(values, 0.9),
        "p95": percentile(values, 0.95),
        "p99": percentile(values, 0.99),
        "max": max(values),
    }


def spread_line(label, stats):
    if stats is None:
        return f"{label:<34} {0:>6}"
    figures = " ".join(f"{stats[key]:>7.1f}" for key in ("mean", "median", "p90", "p95", "p99", "max"))
    return f"{label:<34} {stats['count']:>6} {figures}"


def compare(corner, estimate_file, extracted_file, limit, near_low, near_high):
    """Join one corner's two sessions by endpoint name."""
    estimate_db, estimate = read_endpoints(estimate_file, "global_route", corner)
    extracted_db, extracted = read_endpoints(extracted_file, "extracted", corner)
    print(f"route_estimate: {corner}: {len(estimate)} endpoints at the global routes ({estimate_db}), "
          f"{len(extracted)} extracted ({extracted_db})")
    rows = []
    for name in sorted(set(estimate) | set(extracted)):
        if name not in estimate or name not in extracted:
            known = estimate.get(name) or extracted.get(name)
            if known[1] < limit:
                side = "global route" if name not in estimate else "extracted"
                raise Failure(f"{corner}: endpoint {name} ({known[1]:.2f} ps) has no {side} path")
            continue
        kind, estimate_slack, start = estimate[name]
        extracted_kind, extracted_slack, _ = extracted[name]
        if kind != extracted_kind:
            raise Failure(f"{corner}: endpoint {name} is {kind} at the global routes and {extracted_kind} extracted")
        if estimate_slack < limit or extracted_slack < limit:
            rows.append((name, kind, estimate_slack, extracted_slack, estimate_slack - extracted_slack, start))
    if not rows:
        raise Failure(f"{corner}: no endpoint below {limit:g} ps in either session")
    near = [row for row in rows if near_low <= row[2] <= near_high]
    return rows, near


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "ESTIMATE", "EXTRACTED"),
                        help="one corner's global-route and extracted endpoint files")
    parser.add_argument("--out", required=True, help="folder for the joined tables and the summary")
    parser.add_argument("--limit", type=float, default=60.0, help="endpoints below this slack in either session")
    parser.add_argument("--near", type=float, nargs=2, default=[0.0, 30.0], help="estimated slack range near the margin")
    parser.add_argument("--margin-corner", default="FF")
    args = parser.parse_args()
    near_low, near_high = args.near

    lines = []
    proposal = None
    try:
        os.makedirs(args.out, exist_ok=True)
        for corner, estimate_file, extracted_file in args.pair:
            rows, near = compare(corner, estimate_file, extracted_file, args.limit, near_low, near_high)

            # Write the joined endpoints, most optimistic first
            table = os.path.join(args.out, f"route_estimate_{corner}.txt")
            with open(table, "w") as handle:
                handle.write(f"# hold slack at {corner}, endpoints below {args.limit:g} ps in either session\n")
                handle.write("# endpoint class estimate_ps extracted_ps difference_ps startpoint\n")
                for name, kind, estimate_slack, extracted_slack, difference, start in \
                        sorted(rows, key=lambda row: -row[4]):
                    handle.write(f"{name} {kind} {estimate_slack:.2f} {extracted_slack:.2f} {difference:.2f} {start}\n")

            # Summarize the difference by class
            lines.append(f"{corner}: estimate - extraction in ps (positive: the estimate is optimistic)")
            lines.append(f"{'endpoints':<34} {'count':>6} {'mean':>7} {'median':>7} {'p90':>7} {'p95':>7} {'p99':>7} {'max':>7}")
            lines.append(spread_line(f"below {args.limit:g} ps in either", spread([row[4] for row in rows])))
            for kind in CLASSES:
                lines.append(spread_line(f"  {CLASS_TITLES[kind]}", spread([row[4] for row in rows if row[1] == kind])))
            lines.append(spread_line("  launched at input ports", spread([row[4] for row in rows if "/" not in row[5]])))
            lines.append(spread_line(f"estimate {near_low:g} to {near_high:g} ps", spread([row[4] for row in near])))
            for kind in CLASSES:
                lines.append(spread_line(f"  {CLASS_TITLES[kind]}", spread([row[4] for row in near if row[1] == kind])))
            lines.append(spread_line("  launched at input ports", spread([row[4] for row in near if "/" not in row[5]])))
            misses = [row for row in rows if row[2] >= 0 and row[3] < 0]
            lines.append(f"worst slack {min(row[2] for row in rows):.1f} ps at the global routes, "
                         f"{min(row[3] for row in rows):.1f} ps extracted, "
                         f"{len(misses)} endpoints met at the global routes and missed extracted")
            lines.append("")
            print(f"route_estimate: {corner}: {len(rows)} endpoints below {args.limit:g} ps in either, "
                  f"{len(near)} with an estimate of {near_low:g} to {near_high:g} ps, {table}")
            if corner == args.margin_corner:
                near_stats = spread([row[4] for row in near])
                if near_stats is None:
                    raise Failure(f"{corner}: no endpoint with an estimate of {near_low:g} to {near_high:g} ps")
                proposal = (math.ceil(near_stats["p99"]), near_stats, near)
        if proposal is None:
            raise Failure(f"no pair for the margin corner {args.margin_corner}")
    except (Failure, OSError) as problem:
        print(f"FAIL route_estimate: {problem}")
        return 1

    margin, stats, near = proposal
    lines.append(f"margin {margin} ps: the 99th percentile of estimate - extraction at {args.margin_corner}, "
                 f"{stats['p99']:.1f} ps over the {stats['count']} endpoints estimated at {near_low:g} to {near_high:g} ps, "
                 f"rounded up")
    for kind in CLASSES:
        differences = [row[4] for row in near if row[1] == kind]
        if differences:
            over = sum(1 for difference in differences if difference > margin)
            lines.append(f"  {CLASS_TITLES[kind]}: {over} of {len(differences)} more optimistic than {margin} ps")
    summary = os.path.join(args.out, "route_estimate.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"route_estimate: summary in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
