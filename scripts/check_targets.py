#!/usr/bin/env python3
"""Check the targets that sign-off does not measure against their limits."""

import argparse
import json
import re
import sys
import tomllib

LEVELS = ("rll_link", "rll_top")


class Missing(Exception):
    pass


class Figures:
    """Figures of one database, written by target_figures.tcl, or why there are none."""

    def __init__(self, path):
        self.values = {}
        self.database = ""
        self.missing = None
        try:
            if not path:
                raise Missing("no figures file named")
            try:
                with open(path) as handle:
                    lines = handle.read().splitlines()
            except OSError as error:
                raise Missing(f"cannot read {path} ({error.strerror})")
            for line in lines:
                words = line.split()
                if words:
                    self.values.setdefault(words[0], []).append(words[1:])
            if "database" not in self.values:
                raise Missing(f"{path} names no database")
            self.database = self.values["database"][0][0]
            if "error" in self.values:
                raise Missing(f"{self.database}: {' '.join(self.values['error'][0])}")
        except Missing as missing:
            self.missing = missing

    def get(self, name):
        if self.missing:
            raise self.missing
        if name not in self.values:
            raise Missing(f"{self.database} gave no {name}")
        return self.values[name][0]

    def all(self, name):
        if self.missing:
            raise self.missing
        return self.values.get(name, [])


def read_drop(path):
    """Static drop of a sign-off report, from a run whose ir check ran."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"cannot read {path} ({error.strerror})")
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON ({error.msg})")
    value = report.get("figures", {}).get("ir_drop_pct")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}) or value is None:
        raise Missing(f"{path} has no ir figure")
    return float(value)


def missing_figure(missing):
    def measure():
        raise missing
    return measure


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Missing(f"{name} is no metal layer")
    return int(match.group(1))


class Table:
    def __init__(self):
        self.rows = []

    def add(self, name, measure, limit, source):
        """measure() gives the figure as text and whether it passed."""
        try:
            text, passed = measure()
        except Missing as missing:
            text, passed, source = "no figure", False, str(missing)
        self.rows.append((name, text, limit, "PASS" if passed else "FAIL", source))

    def print(self):
        widths = [max(len(row[column]) for row in self.rows) for column in range(4)]
        for row in self.rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)), " ", row[4])
        failed = sum(row[3] == "FAIL" for row in self.rows)
        if failed:
            print(f"TARGETS FAIL {failed} of {len(self.rows)}")
        else:
            print(f"TARGETS PASS {len(self.rows)} checks")
        return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--floorplan", help="figures of the partition after scan insertion")
    parser.add_argument("--placed-top", help="figures of the placed top")
    parser.add_argument("--final", action="append", default=[], metavar="LEVEL=FILE",
                        help="figures of a level's final database")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="sign-off report.json of a level")
    arguments = parser.parse_args()

    try:
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        utilization = float(limits["utilization_pct"])
        tolerance = float(limits["utilization_tolerance_pct"])
        channel_max = float(limits["channel_max_um"])
        slvt_max = float(limits["slvt_max_pct"])
        layers = {level: limits["layers"][level] for level in LEVELS}
        drop_max = float(limits["ir"]["max_pct"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        print(f"check_targets: cannot read the limits {arguments.limits}: {error}")
        print("TARGETS FAIL the limits can't be read")
        return 1
    finals = dict(item.split("=", 1) for item in arguments.final)
    reports = dict(item.split("=", 1) for item in arguments.report)
    table = Table()

    # Partition utilization
    floorplan = Figures(arguments.floorplan)

    def measure_utilization():
        value = float(floorplan.get("utilization_pct")[0])
        return f"{value:.2f} %", abs(value - utilization) <= tolerance

    table.add("rll_link utilization", measure_utilization, f"{utilization:g} +- {tolerance:g} %", floorplan.database)

    # Channels between partitions
    placed_top = Figures(arguments.placed_top)
    try:
        channels = placed_top.all("channel_um")
        if not channels:
            raise Missing(f"{placed_top.database} has no two partitions side by side")
    except Missing as missing:
        table.add("rll_top channels", missing_figure(missing), f"<= {channel_max:g} um", "")
        channels = []
    for name, width in channels:
        width = float(width)
        table.add(f"rll_top channel {name}", lambda width=width: (f"{width:.2f} um", width <= channel_max),
                  f"<= {channel_max:g} um", placed_top.database)

    # SLVT share and layers of each level
    for level in LEVELS:
        final = Figures(finals.get(level))
        limit = layers[level]

        def measure_slvt(final=final):
            cells = int(final.get("cells")[0])
            slvt = int(final.get("slvt_cells")[0])
            if cells == 0:
                raise Missing(f"{final.database} has no cells")
            share = 100.0 * slvt / cells
            return f"{share:.1f} % ({slvt} of {cells})", share <= slvt_max

        table.add(f"{level} SLVT share", measure_slvt, f"<= {slvt_max:g} %", final.database)

        def measure_signal(final=final, limit=limit):
            used = final.get("signal_layers")
            if not used:
                raise Missing(f"{final.database} has no routed signal wires")
            highest = max(layer_number(layer) for layer in used)
            return " ".join(used), highest <= layer_number(limit["signal_top"])

        table.add(f"{level} signal layers", measure_signal, f"M1 to {limit['signal_top']}", final.database)

        def measure_supply(final=final, limit=limit):
            used = final.get("supply_layers")
            if not used:
                raise Missing(f"{final.database} has no supply wires")
            highest = max(layer_number(layer) for layer in used)
            passed = highest <= layer_number(limit["supply_top"])
            passed = passed and all(layer in used for layer in limit.get("supply_mesh", []))
            return " ".join(used), passed

        mesh = limit.get("supply_mesh")
        supply_limit = f"mesh on {' and '.join(mesh)}" if mesh else f"M1 to {limit['supply_top']}"
        table.add(f"{level} supply layers", measure_supply, supply_limit, final.database)

    # Static drop of both levels
    def measure_drop():
        drops = [read_drop(reports.get(level, "")) for level in LEVELS]
        total = sum(drops)
        parts = " + ".join(f"{drop:.2f}" for drop in drops)
        return f"{parts} = {total:.2f} %", total <= drop_max

    table.add("static drop, both levels", measure_drop, f"<= {drop_max:g} %",
              " and ".join(reports.get(level, f"no report of {level}") for level in LEVELS))

    return 1 if table.print() else 0


if __name__ == "__main__":
    sys.exit(main())
