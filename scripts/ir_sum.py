#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import shutil
import sys

LIMIT_PCT = 3.0


class Unreadable(Exception):
    pass


def ir_figures(report_path):
    """The supply of the corner that the ir check used, in volts, and its worst drop in millivolts."""
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report_path}: {error}")
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
    values = {name: (value.get("value") if isinstance(value, dict) else value) for name, value in figures.items()}
    percent, millivolts = values.get("ir_drop_pct"), values.get("ir_drop_mv")
    if not isinstance(percent, (int, float)) or not isinstance(millivolts, (int, float)) or percent <= 0:
        raise Unreadable(f"{report_path} gives no ir_drop_pct and ir_drop_mv, so the supply of its corner is unknown")
    return millivolts / percent * 100.0 / 1000.0, millivolts


def voltages(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    points = []
    for row in rows:
        try:
            points.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"{path} has a row without instance, location or voltage: {row}")
    if not points:
        raise Unreadable(f"{path} has no voltages")
    return points


def rails(folder):
    found = sorted(path.name[: -len(".voltage.csv")] for path in (folder / "ir").glob("*.voltage.csv"))
    if not found:
        raise Unreadable(f"no voltage file in {folder / 'ir'}")
    return found


def drop(volts, supply, ground):
    return abs(volts) if ground else supply - volts


def lower_point(top, work, supply):
    """A copy of the top's signoff folder in which g_bank[0]'s VDD point is lowered by the whole budget."""
    copy = work / "lowered_point" / top.name
    if copy.exists():
        shutil.rmtree(copy)
    (copy / "ir").mkdir(parents=True)
    shutil.copy(top / "report.json", copy / "report.json")
    for source in (top / "ir").glob("*.voltage.csv"):
        shutil.copy(source, copy / "ir" / source.name)
    target = copy / "ir" / "VDD.voltage.csv"
    if not target.exists():
        raise Unreadable(f"{top / 'ir'} has no VDD.voltage.csv to lower a point in")
    with open(target, newline="") as stream:
        rows = list(csv.reader(stream))
    instance, voltage = rows[0].index("Instance"), rows[0].index("Voltage")
    lowered = [row for row in rows[1:] if row[instance].replace("\\", "") == "g_bank[0].u_bank"]
    if not lowered:
        raise Unreadable(f"{target} has no row for g_bank[0].u_bank")
    lowered[0][voltage] = f"{float(lowered[0][voltage]) - supply * LIMIT_PCT / 100.0:.6f}"
    print(f"fault: g_bank[0].u_bank lowered to {lowered[0][voltage]} V in {target}")
    with open(target, "w", newline="") as stream:
        csv.writer(stream).writerows(rows)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Sums each bank's worst static IR drop and the top's drop at that bank's supply pins.")
    parser.add_argument("--bank", default="build/signoff/rsi_bank", help="the bank's signoff output folder")
    parser.add_argument("--top", default="build/signoff/rsi_index", help="the top's signoff output folder")
    parser.add_argument("--work", default="build/own_checks/ir_sum", help="folder for the fault copy")
    parser.add_argument("--fault", action="store_true", help="check a copy of the top's files with one bank point lowered by 3%% of the supply")
    arguments = parser.parse_args()
    bank, top, work = pathlib.Path(arguments.bank), pathlib.Path(arguments.top), pathlib.Path(arguments.work)

    try:
        supply, bank_reported = ir_figures(bank / "report.json")
        top_supply, top_reported = ir_figures(top / "report.json")
        if abs(supply - top_supply) > 0.0005:
            raise Unreadable(f"the bank was analysed at {supply:.4f} V and the top at {top_supply:.4f} V")
        print(f"supply {supply:.4f} V, from the drop figures of both report.json files")
        if arguments.fault:
            top = lower_point(top, work, supply)
        names = rails(bank)
        if rails(top) != names:
            raise Unreadable(f"the bank has rails {names} and the top {rails(top)}")
        bank_points = {net: voltages(bank / "ir" / f"{net}.voltage.csv") for net in names}
        top_points = {net: voltages(top / "ir" / f"{net}.voltage.csv") for net in names}

        # rail kinds
        ground = {}
        for net in names:
            values = [point[3] for point in bank_points[net] + top_points[net]]
            ground[net] = max(values) < supply / 2.0
            if not ground[net] and min(values) < supply / 2.0:
                raise Unreadable(f"the voltages of {net} are neither all near the supply nor all near ground")
            print(f"{net} taken as {'ground' if ground[net] else 'power'}")

        # Each level's voltage files must hold at least the worst drop of its report.
        for folder, points, reported in ((bank, bank_points, bank_reported), (top, top_points, top_reported)):
            measured = max(1e3 * drop(point[3], supply, ground[net]) for net in names for point in points[net])
            if measured < reported - 0.01:
                raise Unreadable(f"the voltage files in {folder / 'ir'} reach {measured:.3f} mV and its report.json says {reported:.3f} mV")

        misses = 0
        budget = supply * LIMIT_PCT / 100.0
        for net in names:
            worst = max(bank_points[net], key=lambda point: drop(point[3], supply, ground[net]))
            bank_drop = drop(worst[3], supply, ground[net])
            print(f"note  {net} bank worst {1e3 * bank_drop:.2f} mV at {worst[0]} ({worst[1]:g}, {worst[2]:g})")

            # The solver ties all supply pin shapes of an instance to one node, placed at the
            # centre of the shapes, and writes one row for it. The g_bank row is therefore
            # taken as the top's voltage at that bank's supply pins.
            at_pins = {}
            for point in top_points[net]:
                match = re.fullmatch(r"g_bank\[(\d+)\]\.u_bank", point[0])
                if match:
                    index = int(match[1])
                    at_pins[index] = max(at_pins.get(index, 0.0), drop(point[3], supply, ground[net]))
            if sorted(at_pins) != list(range(8)):
                raise Unreadable(f"the top's {net} voltage file has rows for g_bank {sorted(at_pins)}, not for all eight banks")

            for index in sorted(at_pins):
                total = bank_drop + at_pins[index]
                passed = total <= budget
                misses += not passed
                print(f"{'PASS' if passed else 'FAIL'}  {net} g_bank[{index}]: bank {1e3 * bank_drop:.2f} mV + top {1e3 * at_pins[index]:.2f} mV"
                      f" = {1e3 * total:.2f} mV ({100.0 * total / supply:.2f}%), limit {1e3 * budget:.1f} mV ({LIMIT_PCT:.0f}%)")
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    print(f"ir sum: {misses} failed" if misses else "ir sum: all passed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
