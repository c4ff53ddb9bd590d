import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
PEAK_SCALE = 1.25

# The tile's own VDD is the top's VDD_TRIG, and VSS is one net at both levels.
RAILS = {
    "VDD_TRIG": {"tile": "VDD", "top": "VDD_TRIG"},
    "VDD": {"top": "VDD"},
    "VSS": {"tile": "VSS", "top": "VSS"},
}


class Unreadable(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path.read_text()


def find(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise Unreadable(f"no {what}")
    return match


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{what} is '{text}', not a number")


def check(report, name, path):
    entry = report.get("checks", {}).get(name)
    if not isinstance(entry, dict) or entry.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path}: the {name} check did not run")
    return entry


def item_text(entry, name, path):
    for item in entry.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Unreadable(f"{path}: no item {name}")


# LEVEL REPORTS
def read_level(folder):
    report_path = folder / "report.json"
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report_path}: {error}")

    power = check(report, "power", report_path)
    total = item_text(power, "total", report_path)
    basis = find(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", total, f"power basis in '{total}'")
    figures = {key: value.get("value") for key, value in power.get("figures", {}).items()}
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Unreadable(f"{report_path}: no figure {key}")
    level = {
        "power_mw": figures["power_mw"],
        "run": basis.group(1),
        "mode": basis.group(2),
        "corner": basis.group(3),
        "notes": power.get("notes", []),
        "figures": figures,
    }

    # The activity run's command shows whether the power covers a window of the run or all of it.
    command = read_text(folder / "activity" / "run.log.cmd")
    start = re.search(r"\+so_from_ns=(\S+)", command)
    end = re.search(r"\+so_to_ns=(\S+)", command)
    level["window"] = f"{start.group(1) if start else 0} to {end.group(1) if end else 'end'} ns" if start or end else None

    ir = check(report, "ir", report_path)
    level["drops"] = {}
    for item in ir.get("items", []):
        net = item.get("name", "").removeprefix("drop/")
        if not item.get("name", "").startswith("drop/"):
            continue
        text = item.get("text", "")
        figure = find(r"^([\d.]+) % ", text, f"drop figure in '{text}'")
        log = read_text(folder / "ir" / f"{net}.log")
        rail_watts = find(r"Total power\s*:\s*(\S+) W", log, f"total power in {folder}/ir/{net}.log")
        level["drops"][net] = {
            "pct": number(figure.group(1), f"drop of {net}"),
            "rail_mw": 1e3 * number(rail_watts.group(1), f"power of {net}"),
        }
    if not level["drops"]:
        raise Unreadable(f"{report_path}: the ir check has no drop items")
    return level


# SRAM SHARE
# Each fakeram_256x64 counts with its typical-only view's power plus the
# budget that signoff adds, so the power figures of the top are estimates.
def sram_power(folder, level):
    table = read_text(folder / "power" / "instances.tsv").splitlines()
    if not table or not table[0].startswith("instance\tcell"):
        raise Unreadable(f"{folder}/power/instances.tsv has no header")
    views = {}
    blocks = []
    for line in table[1:]:
        fields = line.split("\t")
        if len(fields) < 6:
            raise Unreadable(f"{folder}/power/instances.tsv: short line '{line}'")
        if fields[1] == "fakeram_256x64":
            views[fields[0]] = 1e3 * number(fields[5], "SRAM power")
        if fields[1] == "dtf_tile":
            blocks.append(fields[0])
    tile_note = [note for note in level["notes"] if "dtf_tile counts with" in note]
    if not tile_note:
        raise Unreadable(f"{folder}: no note of the power each dtf_tile counts with")
    tile_mw = number(find(r"([\d.]+) mW", tile_note[0], "tile power in the note").group(1), "tile power")

    # A rail rests on the SRAMs' estimate when its solve loads an SRAM.
    rails = set()
    for net in level["drops"]:
        solve = read_text(folder / "ir" / f"{net}.tcl")
        if any(f'"{name}"' in solve for name in views):
            rails.add(net)
    return list(views.values()), tile_mw, len(blocks), rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=Path, default=Path("build/signoff/dtf_tile"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/dtf_top"))
    arguments = parser.parse_args()

    try:
        levels = {"tile": read_level(arguments.tile), "top": read_level(arguments.top)}
        views, tile_mw, tiles, sram_rails = sram_power(arguments.top, levels["top"])
        for rail, nets in RAILS.items():
            for where, net in nets.items():
                if net not in levels[where]["drops"]:
                    raise Unreadable(f"{where} report has no drop on {net}")
    except Unreadable as error:
        print(f"FAIL inputs: {error}")
        return 1

    failures = []

    # POWER BASIS
    for where, level in levels.items():
        span = f"window {level['window']}" if level["window"] else f"whole run of {level['figures']['workload_ns']:.0f} ns"
        print(f"power {where:4} {level['power_mw']:7.3f} mW on {level['run']}, mode {level['mode']}, corner {level['corner']}, {span}")
    if levels["tile"]["run"] != levels["top"]["run"] or levels["tile"]["corner"] != levels["top"]["corner"]:
        failures.append("the levels' power comes from different runs or corners")
    if abs(tile_mw - levels["tile"]["power_mw"]) > 0.0015:
        failures.append(f"the top counts each tile at {tile_mw} mW, the tile's report gives {levels['tile']['power_mw']:.4f} mW")
    print(f"power top  {tiles} tiles at {tile_mw:.3f} mW on VDD_TRIG")
    if views:
        added_mw = (levels["top"]["figures"]["macro_power_mw"] - tiles * levels["tile"]["power_mw"] - sum(views)) / len(views)
        print(f"power top  {len(views)} SRAMs at {sum(views) / len(views):.3f} mW from the typical-only view "
              f"and {added_mw:.3f} mW of budget each, an estimate")
    unwindowed = [where for where, level in levels.items() if not level["window"]]
    if unwindowed:
        print(f"note: the power of the {' and '.join(unwindowed)} is the average over the whole run, "
              "not a window on its sustained part")

    # DROP AT 1.25 TIMES PEAK
    print(f"{'rail':9} {'top mW':>7} {'tile %':>7} {'top %':>7} {'sum %':>7} {'x1.25 %':>8} {'limit %':>8} {'headroom':>9}")
    for rail, nets in RAILS.items():
        tile = levels["tile"]["drops"][nets["tile"]]["pct"] if "tile" in nets else 0.0
        top = levels["top"]["drops"][nets["top"]]["pct"]
        scaled = PEAK_SCALE * (tile + top)
        estimate = " estimate" if nets["top"] in sram_rails else ""
        passed = scaled <= LIMIT_PCT
        headroom = LIMIT_PCT / scaled if scaled > 0 else float("inf")
        tile_column = f"{tile:7.3f}" if "tile" in nets else f"{'-':>7}"
        rail_mw = levels["top"]["drops"][nets["top"]]["rail_mw"]
        print(f"{rail:9} {rail_mw:7.2f} {tile_column} {top:7.3f} {tile + top:7.3f} {scaled:8.3f} "
              f"{LIMIT_PCT:8.1f} {headroom:8.2f}x {'PASS' if passed else 'FAIL'}{estimate}")
        if not passed:
            failures.append(f"{rail} {scaled:.3f}% at 1.25 times peak")

    if failures:
        print("FAIL ir_peak: " + "; ".join(failures))
        return 1
    print(f"PASS ir_peak: every rail within {LIMIT_PCT}% at {PEAK_SCALE} times the {levels['top']['run']} power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
