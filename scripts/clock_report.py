#!/usr/bin/env python3
"""Clock insertion delay and skew at the registers, clock gates and macros, by branch of the tree."""

import argparse
import csv
import statistics
import sys

CORNERS = ("slow", "fast")


def kind(row):
    if row["master"].startswith("RM_"):
        return "bist" if row["pin"].endswith("/A_BIST_CLK") else "macro"
    if "slgcp" in row["master"]:
        return "gate"
    if row["pin"].startswith("spare_"):
        return "spare"
    return "register"


def read(path):
    print(f"clock report: reading {path}")
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    for row in rows:
        for column in ("late_ns", "early_ns", "x_um", "y_um"):
            row[column] = float(row[column])
        row["depth"] = int(row["depth"])
    return rows


def figures(values):
    return f"{len(values):5d} {min(values):7.3f} {statistics.mean(values):7.3f} {max(values):7.3f} " \
           f"{max(values) - min(values):7.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with clock_arrival_slow.tsv and clock_arrival_fast.tsv")
    parser.add_argument("--max-insertion", type=float, required=True, help="largest insertion delay at the slow corner, ns")
    parser.add_argument("--max-skew", type=float, required=True, help="largest spread of register arrivals, ns")
    parser.add_argument("--macro-offset", type=float, required=True, help="largest macro distance from the register mean, ns")
    parser.add_argument("--bist-skew", type=float, required=True,
                        help="largest distance of each macro's A_BIST_CLK from its A_CLK at each corner, ns")
    parser.add_argument("--macro-paths", action="store_true",
                        help="add the macros' pins against their registers from macro_clock_CORNER.tsv in the folder")
    parser.add_argument("--setup-bar", type=float,
                        help="least setup slack of the test reads at the slow corner, ns (with --macro-paths)")
    parser.add_argument("--out", help="report to write")
    args = parser.parse_args()
    if args.macro_paths and args.setup_bar is None:
        parser.error("--macro-paths needs --setup-bar for the test reads")

    misses = []
    tables = {}
    for corner in CORNERS:
        rows = read(f"{args.folder}/clock_arrival_{corner}.tsv")
        if not rows:
            misses.append(f"no clock pin in the {corner} file")
        for row in rows:
            for column in ("late_ns", "early_ns"):
                if row[column] != row[column] or row[column] > 1e6:
                    misses.append(f"{row['pin']} has no arrival at the {corner} corner")
        tables[corner] = rows

    lines = ["Clock arrivals (ns, late edge)", "", "corner  kind      pins     min    mean     max  spread"]
    for corner, rows in tables.items():
        for group in ("register", "spare", "gate", "macro", "bist"):
            values = [row["late_ns"] for row in rows if kind(row) == group]
            if not values:
                if group != "spare":
                    misses.append(f"no {group} clock pin timed at the {corner} corner")
                continue
            lines.append(f"{corner:6}  {group:8} {figures(values)}")
        registers = [row["late_ns"] for row in rows if kind(row) == "register"]
        if not registers:
            continue
        spread = max(registers) - min(registers)
        if spread > args.max_skew:
            misses.append(f"register spread {spread:.3f} ns at the {corner} corner, limit {args.max_skew}")
        mean = statistics.mean(registers)
        for row in rows:
            if kind(row) == "macro" and abs(row["late_ns"] - mean) > args.macro_offset:
                misses.append(f"{row['pin']} is {row['late_ns'] - mean:+.3f} ns from the register mean at the "
                              f"{corner} corner, limit {args.macro_offset}")
        if corner == "slow":
            insertion = max(row["late_ns"] for row in rows)
            if insertion > args.max_insertion:
                misses.append(f"insertion delay {insertion:.3f} ns at the slow corner, limit {args.max_insertion}")

    # Branches: each macro pin, each gate's registers, the free registers
    slow = tables["slow"]
    fast = {row["pin"]: row for row in tables["fast"]}
    branches = {}
    for row in slow:
        if kind(row) == "register":
            branches.setdefault(row["branch"], []).append(row)
    lines += ["", "Branches at the slow corner (fast corner in the last column)", "",
              f"{'branch':52} pins     min    mean     max  spread  depth  fast mean"]
    for row in sorted((row for row in slow if kind(row) in ("macro", "bist")), key=lambda row: (kind(row), row["pin"])):
        lines.append(f"{row['pin']:52} {figures([row['late_ns']])}  {row['depth']:5d}  "
                     f"{fast[row['pin']]['late_ns'] if row['pin'] in fast else float('nan'):9.3f}")
    order = sorted(branches.items(), key=lambda item: -statistics.mean(row["late_ns"] for row in item[1]))
    for name, rows in order:
        depths = sorted({row["depth"] for row in rows})
        depth = str(depths[0]) if len(depths) == 1 else f"{depths[0]}-{depths[-1]}"
        fast_values = [fast[row["pin"]]["late_ns"] for row in rows if row["pin"] in fast]
        lines.append(f"{name[:52]:52} {figures([row['late_ns'] for row in rows])}  {depth:>5}  "
                     f"{statistics.mean(fast_values) if fast_values else float('nan'):9.3f}")

    # Spare flops apart from the functional registers, since only a metal-only change that uses one times it
    spares = sorted((row for row in slow if kind(row) == "spare"), key=lambda row: -row["late_ns"])
    if spares:
        means = {corner: statistics.mean(row["late_ns"] for row in tables[corner] if kind(row) == "register")
                 for corner in CORNERS}
        window = {corner: (min(row["late_ns"] for row in tables[corner] if kind(row) == "register"),
                           max(row["late_ns"] for row in tables[corner] if kind(row) == "register"))
                  for corner in CORNERS}
        outside = 0
        lines += ["", "Spare flops, not in the register figures (ns from the register mean at each corner; "
                  "'outside' where a spare arrives beyond the registers' earliest or latest)", "",
                  f"{'pin':32} {'x_um':>7} {'y_um':>7} {'depth':>5} {'slow':>7} {'fast':>7}  note"]
        for row in spares:
            other = fast.get(row["pin"])
            fast_late = other["late_ns"] if other else float("nan")
            if other is None:
                misses.append(f"{row['pin']} is not timed at the fast corner")
            out = [corner for corner, value in (("slow", row["late_ns"]), ("fast", fast_late))
                   if not window[corner][0] <= value <= window[corner][1]]
            outside += bool(out)
            lines.append(f"{row['pin']:32} {row['x_um']:7.1f} {row['y_um']:7.1f} {row['depth']:5d} "
                         f"{row['late_ns'] - means['slow']:+7.3f} {fast_late - means['fast']:+7.3f}  "
                         f"{'outside at ' + ' and '.join(out) if out else ''}")
        both = statistics.mean(row["late_ns"] for row in spares)
        with_spares = {}
        for corner in CORNERS:
            values = [row["late_ns"] for row in tables[corner] if kind(row) in ("register", "spare")]
            with_spares[corner] = max(values) - min(values)
            if with_spares[corner] > args.max_skew:
                misses.append(f"spread with the spare flops {with_spares[corner]:.3f} ns at the {corner} corner, "
                              f"limit {args.max_skew}")
        lines.append(f"{len(spares)} spare flops, {outside} outside the register window; with them the spread is "
                     f"{with_spares['slow']:.3f} ns slow and {with_spares['fast']:.3f} ns fast "
                     f"(spare mean {both - means['slow']:+.3f} ns slow)")

    # BIST clock pins against A_CLK at each macro, apart from the macro figures, since only the memory
    # test clocks them
    lines += ["", f"BIST clock pins against A_CLK (ns; each A_BIST_CLK within {args.bist_skew} ns of its A_CLK "
              "at each corner)", "",
              f"{'macro':16} {'A_CLK':>7} {'A_BIST_CLK':>10} {'slow':>7} {'A_CLK':>7} {'A_BIST_CLK':>10} {'fast':>7}"]
    pins = {corner: {row["pin"]: row["late_ns"] for row in tables[corner] if kind(row) in ("macro", "bist")}
            for corner in CORNERS}
    test_lateness = {}
    macros = sorted({row["pin"].rsplit("/", 1)[0] for row in slow if kind(row) == "macro"})
    for macro in macros:
        figures_line = f"{macro:16}"
        for corner in CORNERS:
            clock = pins[corner].get(f"{macro}/A_CLK")
            test_clock = pins[corner].get(f"{macro}/A_BIST_CLK")
            if clock is None or test_clock is None:
                misses.append(f"{macro}: A_CLK or A_BIST_CLK is not timed at the {corner} corner")
                figures_line += f" {'-':>7} {'-':>10} {'-':>7}"
                continue
            difference = test_clock - clock
            if corner == "slow":
                test_lateness[macro] = max(difference, 0.0)
            if abs(difference) > args.bist_skew:
                misses.append(f"{macro}/A_BIST_CLK is {difference:+.3f} ns from its A_CLK at the {corner} corner, "
                              f"limit {args.bist_skew}")
            figures_line += f" {clock:7.3f} {test_clock:10.3f} {difference:+7.3f}"
        lines.append(figures_line)

    # Tree buffers and inverters that drive no load, from clock_unloaded_CORNER.tsv
    lines += ["", "Tree cells without a load (each corner's walk of the tree)", ""]
    for corner in CORNERS:
        path = f"{args.folder}/clock_unloaded_{corner}.tsv"
        try:
            unloaded = list(csv.DictReader(open(path), delimiter="\t"))
        except OSError:
            misses.append(f"no clock_unloaded_{corner}.tsv in {args.folder}")
            continue
        if unloaded and "cell" not in unloaded[0]:
            misses.append(f"{path}: no cell column")
            continue
        lines.append(f"{corner}: {len(unloaded)} cells")
        for row in unloaded:
            lines.append(f"  {row['cell']} ({row['master']}) at ({row['x_um']}, {row['y_um']}) um, depth {row['depth']}, "
                         f"driven by {row['driver']}")
            misses.append(f"{row['cell']} ({row['master']}) is in the clock tree and drives no load ({corner} corner)")

    # Far corners: the registers nearest to each corner of the placed area
    registers = [row for row in slow if kind(row) == "register"]
    if registers:
        west, east = min(row["x_um"] for row in registers), max(row["x_um"] for row in registers)
        south, north = min(row["y_um"] for row in registers), max(row["y_um"] for row in registers)
        lines += ["", "Registers nearest the far corners (slow corner)", ""]
        for label, x, y in (("south-west", west, south), ("north-west", west, north),
                            ("south-east", east, south), ("north-east", east, north)):
            nearest = sorted(registers, key=lambda row: abs(row["x_um"] - x) + abs(row["y_um"] - y))[:8]
            values = [row["late_ns"] for row in nearest]
            lines.append(f"{label:11} near ({x:6.0f}, {y:6.0f}) um: mean {statistics.mean(values):.3f} ns, "
                         f"depth {nearest[0]['depth']}, {nearest[0]['pin']}")

    # Macro clock pins against the registers that launch into them and capture from them
    if args.macro_paths:
        lines += ["", "Macro clock pins against their registers (ns from the register mean at each corner; "
                  "setup at the slow corner, hold at the fast corner)", "",
                  f"{'macro':8} {'pins':8} {'regs':>5} {'clock':>7} {'regs mean':>9} {'min':>7} {'max':>7} "
                  f"{'setup':>7} {'clock fast':>10} {'regs fast':>9} {'hold':>7}"]
        paths = {}
        for corner in CORNERS:
            try:
                paths[corner] = {(row["macro"], row["group"]): row
                                 for row in csv.DictReader(open(f"{args.folder}/macro_clock_{corner}.tsv"), delimiter="\t")}
            except OSError:
                misses.append(f"no macro_clock_{corner}.tsv in {args.folder}")
                paths[corner] = {}
            if not paths[corner]:
                misses.append(f"no macro path timed at the {corner} corner")
        means = {corner: statistics.mean(row["late_ns"] for row in tables[corner] if kind(row) == "register")
                 for corner in CORNERS}
        for key in sorted(paths["slow"]):
            row, other = paths["slow"][key], paths["fast"].get(key)
            if other is None:
                misses.append(f"{key[0]} {key[1]}: not timed at the fast corner")
                continue
            mean = means["slow"]
            lines.append(f"{key[0].split('.')[0]:8} {key[1]:8} {int(row['registers']):5d} {float(row['clock_ns']) - mean:+7.3f} "
                         f"{float(row['mean_ns']) - mean:+9.3f} {float(row['min_ns']) - mean:+7.3f} "
                         f"{float(row['max_ns']) - mean:+7.3f} {float(row['setup_ns']):7.3f} "
                         f"{float(other['clock_ns']) - means['fast']:+10.3f} {float(other['mean_ns']) - means['fast']:+9.3f} "
                         f"{float(other['hold_ns']):7.3f}")
        lines += ["", "Designed offsets: none. The clock-tree script balances every register, clock gate and macro "
                  "to one mean; the spread above is the whole tree's."]

        # Test reads: the macros' Liberty times A_DOUT from A_CLK alone, so a read in the memory test loses
        # the late-derated amount by which A_BIST_CLK comes after A_CLK
        lines += ["", f"Test reads at the slow corner (ns; setup of the paths from A_DOUT less 1.05 times the "
                  f"lateness of A_BIST_CLK, at least {args.setup_bar} ns)", "",
                  f"{'macro':16} {'setup':>7} {'late':>7} {'test read':>9}  worst path from"]
        for macro in macros:
            row = paths["slow"].get((macro, "output"))
            if row is None or macro not in test_lateness:
                misses.append(f"{macro}: no read path or no BIST clock at the slow corner for the test read")
                continue
            setup = float(row["setup_ns"])
            test_read = setup - 1.05 * test_lateness[macro]
            if test_read < args.setup_bar:
                misses.append(f"{macro} test read {test_read:+.3f} ns at the slow corner, bar {args.setup_bar}")
            lines.append(f"{macro:16} {setup:7.3f} {test_lateness[macro]:7.3f} {test_read:+9.3f}  "
                         f"{row['worst_setup_from']}")

    lines.append("")
    lines.append(f"limits: insertion {args.max_insertion} ns at the slow corner, register spread {args.max_skew} ns "
                 f"at each corner, with the spare flops too, macros within {args.macro_offset} ns of the register mean, A_BIST_CLK within "
                 f"{args.bist_skew} ns of A_CLK, no tree cell without a load" + (f", test reads at least {args.setup_bar} ns" if args.macro_paths else ""))
    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append("PASS" if not misses else f"FAIL: {len(misses)} misses")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
