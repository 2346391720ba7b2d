#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner, as a reStructuredText table for a run record."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SIGNOFF_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CHECKS = [("setup", "max"), ("hold", "min")]
STAGE_COUNT = 3
CELL_PREFIX = "sky130_fd_sc_hd__"

# Arrival lines that carry no pin
LABELS = [
    re.compile(r"clock \S+ \((rise|fall) edge\)"),
    re.compile(r"clock source latency"),
    re.compile(r"clock network delay \((ideal|propagated)\)"),
    re.compile(r"input external delay"),
    re.compile(r"time (given to|borrowed from) startpoint"),
]
PIN_LINE = re.compile(r"(\S+) \((.+)\)")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.(\d+))\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def header_name(block, key):
    for line in block:
        if line.startswith(key + ":"):
            text = line[len(key) + 1:].strip()
            if not text:
                raise ReportError(f"empty {key} line")
            return text.split(" (")[0]
    raise ReportError(f"no {key} line")


def arrival_rows(block):
    """Pin rows of the arrival section: (pin, cell, delay, is_cell_stage)."""
    rows = []
    started = False
    for line in block:
        if not started:
            started = line.startswith("-----")
            continue
        if line.strip().endswith("data arrival time"):
            return rows
        tokens = line.split()
        if not tokens:
            continue
        count = 0
        while count < len(tokens) and is_number(tokens[count]):
            count += 1
        numbers = [float(token) for token in tokens[:count]]
        rest = tokens[count:]
        edge = rest[:1] in (["^"], ["v"])
        description = " ".join(rest[1:] if edge else rest)
        if any(label.fullmatch(description) for label in LABELS):
            continue
        pin_match = PIN_LINE.fullmatch(description)
        if not edge or not pin_match or len(numbers) not in (3, 5):
            raise ReportError(f"unparsed line: {line.strip()}")
        rows.append((pin_match.group(1), pin_match.group(2), numbers[-2], len(numbers) == 5))
    raise ReportError("no data arrival time line" if started else "no column header")


def is_number(token):
    try:
        float(token)
    except ValueError:
        return False
    return True


def parse_path(block, path_type):
    startpoint = header_name(block, "Startpoint")
    endpoint = header_name(block, "Endpoint")
    group = next((line.split(":", 1)[1].strip() for line in block if line.startswith("Path Group:")), None)
    kind = next((line.split(":", 1)[1].strip() for line in block if line.startswith("Path Type:")), None)
    if group is None or kind is None:
        raise ReportError(f"path from {startpoint} has no path group or type")
    if kind != path_type:
        raise ReportError(f"path from {startpoint} is of type {kind}, not {path_type}")
    slack = None
    for line in block:
        match = SLACK_LINE.match(line)
        if match:
            slack = (float(match.group(1)), len(match.group(2)))
    if slack is None:
        raise ReportError(f"path from {startpoint} to {endpoint} has no slack line")

    rows = arrival_rows(block)
    first = next((index for index, row in enumerate(rows)
                  if row[0] == startpoint or row[0].startswith(startpoint + "/")), None)
    if first is None:
        raise ReportError(f"path from {startpoint} never reaches its startpoint's pin")

    # A port starts the data path itself, a cell's clock pin ends the launch clock
    data = rows[first:] if rows[first][0] == startpoint else rows[first + 1:]
    if not data:
        raise ReportError(f"path from {startpoint} has no data stages")
    return {"startpoint": startpoint, "endpoint": endpoint, "group": group,
            "slack": slack[0], "digits": slack[1], "stages": data}


def worst_path(report, path_type):
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    lines = report.read_text().splitlines()
    blocks = []
    for line in lines:
        if line.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
    if not blocks:
        raise ReportError(f"{report}: no path")
    if sum(1 for line in lines if SLACK_LINE.match(line)) != len(blocks):
        raise ReportError(f"{report}: {len(blocks)} paths but a different count of slack lines")
    paths = []
    for block in blocks:
        try:
            paths.append(parse_path(block, path_type))
        except ReportError as error:
            raise ReportError(f"{report}: {error}")
    return min(paths, key=lambda path: path["slack"])


def agree(path, expected, report, source):
    tolerance = 0.5 * 10 ** -path["digits"] + 1e-9
    if not math.isclose(path["slack"], expected, abs_tol=tolerance):
        raise ReportError(f"{report}: worst slack {path['slack']} but {source} gives {expected}")


def stage_text(pin, cell, delay, is_cell):
    if cell == "in":
        return f"input ``{pin}`` {delay:.3f}"
    if is_cell:
        return f"``{pin}`` {cell.removeprefix(CELL_PREFIX)} {delay:.3f}"
    return f"net to ``{pin}`` {delay:.3f}"


def table(rows):
    """Simple table, the costliest stages one to a line in the last column."""
    heads = ["mode", "corner", "check", "group", "slack", "startpoint", "endpoint", "costliest stages (ns)"]
    cells = []
    for row in rows:
        path = row["path"]
        stages = sorted(path["stages"], key=lambda stage: -stage[2])[:STAGE_COUNT]
        texts = [stage_text(*stage) for stage in stages]
        cells.append([row["mode"], row["corner"], row["check"], path["group"],
                      f"{path['slack']:.3f}", f"``{path['startpoint']}``", f"``{path['endpoint']}``", texts])
    widths = [max(len(heads[index]), *(len(cell[index]) for cell in cells)) for index in range(7)]
    widths.append(max(len(heads[7]), *(len(text) for cell in cells for text in cell[7])))
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for cell in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(cell[:7] + [cell[7][0]], widths)).rstrip())
        indent = sum(width + 2 for width in widths[:7])
        lines.extend(" " * indent + text for text in cell[7][1:])
    lines.append(rule)
    return "\n".join(lines)


def modes_of(config):
    """Mode names of a sign-off configuration and the files it includes."""
    if not config.is_file():
        raise ReportError(f"{config}: missing")
    data = tomllib.loads(config.read_text())
    names = [mode["name"] for mode in data.get("mode", [])]
    include = data.get("include")
    if include:
        names += modes_of(Path(include))
    return names


def sta_worst(facts, side):
    if not facts.is_file():
        raise ReportError(f"{facts}: missing")
    with facts.open() as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["worst", side] and len(fields) == 3:
                return float(fields[2])
    raise ReportError(f"{facts}: no worst {side} slack")


def signoff_rows(folder, config, corners, errors):
    modes = modes_of(config)
    if not modes:
        raise ReportError(f"{config}: no mode")
    rows = []
    for mode in modes:
        for corner in corners:
            here = folder / "timing" / mode / corner
            for check, side in CHECKS:
                report = here / f"{check}.rpt"
                try:
                    path = worst_path(report, side)
                    agree(path, sta_worst(here / "sta.tsv", side), report, "sta.tsv")
                    rows.append({"mode": mode, "corner": corner, "check": check, "path": path})
                except ReportError as error:
                    errors.append(str(error))
    return rows


def flat_rows(folder, errors):
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise ReportError(f"{summary}: missing")
    lines = summary.read_text().splitlines()
    head = next((index for index, line in enumerate(lines) if line.split()[:2] == ["mode", "corner"]), None)
    if head is None:
        raise ReportError(f"{summary}: no header line")
    columns = lines[head].split()
    if "setup" not in columns or "hold" not in columns:
        raise ReportError(f"{summary}: no setup or hold column")
    rows = []
    for line in lines[head + 1:]:
        fields = line.split()
        if not fields:
            break
        if len(fields) != len(columns):
            raise ReportError(f"{summary}: unparsed line: {line}")
        values = dict(zip(columns, fields))
        here = folder / values["mode"] / values["corner"]
        for check, side in CHECKS:
            report = here / f"{check}.rpt"
            try:
                path = worst_path(report, side)
                agree(path, float(values[check]), report, "summary.txt")
                rows.append({"mode": values["mode"], "corner": values["corner"], "check": check, "path": path})
            except (ReportError, ValueError) as error:
                errors.append(str(error))
    if not rows and not errors:
        raise ReportError(f"{summary}: no mode")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=["signoff", "flat"])
    parser.add_argument("folder", type=Path, help="build/signoff/LEVEL or build/flat_timing")
    parser.add_argument("--config", type=Path, help="sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--corners", nargs="+", default=SIGNOFF_CORNERS, help="sign-off corners")
    arguments = parser.parse_args()

    errors = []
    try:
        if arguments.kind == "signoff":
            config = arguments.config or Path("signoff") / f"{arguments.folder.resolve().name}.toml"
            rows = signoff_rows(arguments.folder, config, arguments.corners, errors)
        else:
            rows = flat_rows(arguments.folder, errors)
    except (ReportError, tomllib.TOMLDecodeError) as error:
        errors.append(str(error))
    if errors:
        for error in errors:
            print(f"path_excerpt: {error}", file=sys.stderr)
        print(f"path_excerpt: failed, {len(errors)} errors", file=sys.stderr)
        return 1
    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
