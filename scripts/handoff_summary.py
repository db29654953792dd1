#!/usr/bin/env python3
"""Results of one revision for the channel top, from its sign-off reports."""

import argparse
import csv
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"missing or empty: {path}")
    return path


def item(report, check, name):
    checks = report.get("checks", {})
    if check not in checks:
        raise Missing(f"report.json has no check '{check}'")
    for entry in checks[check]["items"]:
        if entry["name"] == name:
            return entry
    raise Missing(f"report.json check '{check}' has no item '{name}'")


def status(report, check):
    checks = report.get("checks", {})
    if check not in checks:
        raise Missing(f"report.json has no check '{check}'")
    return checks[check]["status"]


def figure(report, name):
    if name not in report.get("figures", {}):
        raise Missing(f"report.json has no figure '{name}'")
    return report["figures"][name]


def worst_node(path, rail):
    """Node of the rail furthest from its supply: lowest on VDD, highest on VSS."""
    worst = None
    with open(need(path)) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            if worst is None or (voltage < worst[0] if rail == "VDD" else voltage > worst[0]):
                worst = (voltage, row)
    if worst is None:
        raise Missing(f"no nodes in {path}")
    voltage, row = worst
    return (f"{row['Instance']}/{row['Terminal']} on {row['Layer']} at ({float(row['X location']):.3f}, "
            f"{float(row['Y location']):.3f}) um, {voltage:.5f} V")


def net_capacitance(path):
    """Nets and their total capacitance in pF, from the D_NET lines."""
    nets, total = 0, 0.0
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                raise Missing(f"{path}: capacitance unit is not 1 PF")
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
    if not nets:
        raise Missing(f"{path}: no nets")
    return nets, total


def changes(path):
    added, removed = [], []
    current = None
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("added", "removed") and len(words) == 2:
                current = added if words[0] == "added" else removed
                expected = int(words[1])
                current.append(expected)
            elif words[0] in ("moved", "rerouted"):
                current = None
            elif current is not None:
                current.append(words[0].replace("\\", "") + (f" ({words[1]})" if len(words) > 1 else ""))
    for kind, cells in (("added", added), ("removed", removed)):
        if not cells or cells[0] != len(cells) - 1:
            raise Missing(f"{path}: the count of cells {kind} does not match its list")
    return added[1:], removed[1:]


def summary(args):
    reports = args.reports
    report = json.load(open(need(os.path.join(reports, "report.json"))))
    lines = [f"Pasni-DET hand-off, {args.revision} revision: results of the sign-off",
             f"Sign-off verdict: {report.get('verdict', 'none')} (configuration {report.get('name', '?')})", ""]

    # Timing
    lines.append("Timing with extracted parasitics and 5% OCV (slack in ps; worst end in the report)")
    lines.append(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8}  worst setup path")
    for mode in MODES:
        for corner in CORNERS:
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns") * 1000
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns") * 1000
            path = item(report, "slack", f"setup/{mode}/{corner}")["text"].split(", ", 1)[-1]
            lines.append(f"{mode:6} {corner:6} {setup:8.1f} {hold:8.1f}  {path}")
    ports = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("output_setup", "output_hold"):
                text = item(report, "slack", f"{check}/{mode}/{corner}")["text"]
                ports.append(f"  {check.replace('_', ' ')} {mode} {corner}: {text}")
    lines.append("Worst output ports:")
    lines.extend(ports)
    lines.append("")

    # Static IR drop
    lines.append("Static IR drop per rail (limit 3% each)")
    for rail in RAILS:
        entry = item(report, "ir", f"drop/{rail}")
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([^)]*)\)", entry["text"])
        if not match:
            raise Missing(f"cannot read the IR item drop/{rail}: {entry['text']}")
        percent, limit, millivolts, instance, place = match.groups()
        lines.append(f"  {rail}: {entry['status']}, {percent}% ({millivolts} mV, limit {limit}%), worst at {instance} ({place}) um")
        lines.append(f"       worst node: {worst_node(os.path.join(reports, 'ir', f'{rail}.voltage.csv'), rail)}")
    lines.append("")

    # Parasitics
    # The kit has one set of RC rules, so the slow and fast files must be the
    # same extraction; they are held to the sign-off's own extraction in total.
    lines.append("Parasitics of the hand-off (SPEF), against the sign-off's extraction")
    for note in report["checks"].get("corners", {}).get("notes", []):
        lines.append(f"  sign-off: {note}")
    slow, fast = need(args.spef_slow), need(args.spef_fast)
    with open(slow, "rb") as first, open(fast, "rb") as second:
        same = first.read() == second.read()
    if not same:
        raise Missing(f"{slow} and {fast} differ, though the kit has one set of RC rules")
    nets, total = net_capacitance(slow)
    for corner in ("SS", "FF"):
        signoff_nets, signoff_total = net_capacitance(os.path.join(reports, "parasitics", f"{corner}.spef"))
        lines.append(f"  {corner}: hand-off {nets} nets, {total:.2f} pF; sign-off {signoff_nets} nets, {signoff_total:.2f} pF "
                     f"({100 * (total / signoff_total - 1):+.1f}%)")
    lines.append("  the SS and FF files of the hand-off are one extraction")
    lines.append("")

    # Physical checks
    drc = report["checks"].get("drc")
    if drc is None:
        raise Missing("report.json has no check 'drc'")
    markers = f"{figure(report, 'drc_violations')} violations, {figure(report, 'drc_stock_markers')} markers in rules that stock blocks break too"
    need(os.path.join(reports, "drc", "violations.txt"))
    lines.append(f"DRC: {status(report, 'drc')} ({markers})")
    lines.append(f"LVS: {status(report, 'lvs')} ({item(report, 'lvs', 'shorts')['text']}, {item(report, 'lvs', 'opens')['text']})")
    lines.append(f"Equivalence with the synthesized netlist (sign-off): {status(report, 'equiv')}")

    # ECO
    if args.equivalence:
        proof = json.load(open(need(args.equivalence)))
        if "verdict" not in proof or "exit_code" not in proof:
            raise Missing(f"{args.equivalence} has no verdict")
        lines.append(f"Equivalence of the ECO netlist with the patched RTL (make eco_equivalence): {proof['verdict']}, "
                     f"exit {proof['exit_code']}, {len(proof.get('assumes', []))} assumptions: {'; '.join(proof.get('assumes', []))}")
        lines.append(f"Frozen base (sign-off): {status(report, 'frozen')}")
    if args.changes:
        added, removed = changes(args.changes)
        with open(need(args.frozen)) as handle:
            excepted = re.findall(r'"([^"]+)"', handle.read())
        names = {cell.split()[0] for cell in added + removed}
        unknown = [name for name in excepted if name not in names]
        if unknown:
            raise Missing(f"{args.frozen} excepts cells that the ECO neither added nor removed: {' '.join(unknown)}")
        lines.append("")
        lines.append(f"Cells added by the ECO ({len(added)}), with their masters:")
        lines.extend(f"  {cell}" for cell in added)
        lines.append(f"Cells removed by the ECO ({len(removed)}):")
        lines.extend(f"  {cell}" for cell in removed)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--reports", required=True, help="folder of the sign-off run")
    parser.add_argument("--spef-slow", required=True, help="hand-off parasitics for SS")
    parser.add_argument("--spef-fast", required=True, help="hand-off parasitics for FF")
    parser.add_argument("--equivalence", help="report of the ECO's own equivalence proof")
    parser.add_argument("--changes", help="cells that the ECO added and removed")
    parser.add_argument("--frozen", help="names that the ECO's [frozen] check lets change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        summary(args)
    except (Missing, KeyError, ValueError) as error:
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"handoff summary: {error}")


if __name__ == "__main__":
    main()
