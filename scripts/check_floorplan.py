import json
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BASE = pathlib.Path(os.environ.get("FLOW_WORK", ROOT / "build/flow"))
REPORT = BASE / "reports/asap7/gordes_itu/base/3_place_floorplan.json"
OUTLINE = BASE / "objects/asap7/gordes_itu/base/outline.mk"
CHAINS = BASE / "results/asap7/gordes_itu/base/scan.chains"
SETTINGS = ROOT / "flow/config.mk"

EDGE_TOLERANCE = 0.1
CORNER_SPAN = 45.0
UTILIZATION_TOLERANCE = 0.005
CHANNEL = (7.0, 9.0)
SCAN_GROUPS = 4
GROUP_TOLERANCE = 0.05
GLOBAL = os.environ.get("PLACE_STAGE") == "global"


def settings(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"export (\w+) = (.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def edge(box, die):
    left, bottom, right, top = box
    if left <= die[0] + EDGE_TOLERANCE:
        return "west"
    if right >= die[2] - EDGE_TOLERANCE:
        return "east"
    if bottom <= die[1] + EDGE_TOLERANCE:
        return "south"
    if top >= die[3] - EDGE_TOLERANCE:
        return "north"
    return "inside"


def group_failures(path, stitched_flops):
    if not path.is_file():
        return [f"chains are stitched but there is no chain definition at {path}"]
    failures = []
    stated = {}
    counted = [0] * SCAN_GROUPS
    chain_group = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] == "design":
            continue
        if fields[0] == "group" and len(fields) == 6 and fields[4] == "flops":
            stated[int(fields[1])] = int(fields[5])
        elif fields[0] == "chain" and len(fields) >= 4 and fields[2] == "group":
            chain_group[int(fields[1])] = int(fields[3])
        elif fields[0] == "flop" and len(fields) == 5 and int(fields[1]) in chain_group:
            counted[chain_group[int(fields[1])]] += 1
        else:
            failures.append(f"unreadable line in {path.name}: {line}")
    if sorted(stated) != list(range(SCAN_GROUPS)):
        failures.append(f"{path.name} states groups {sorted(stated)}, expected 0 to {SCAN_GROUPS - 1}")
        return failures
    total = sum(counted)
    if total != stitched_flops:
        failures.append(f"{path.name} chains {total} flops, the placed design stitches {stitched_flops}")
    for group in range(SCAN_GROUPS):
        if stated[group] != counted[group]:
            failures.append(f"group {group} states {stated[group]} flops and chains {counted[group]}")
        share = counted[group] * SCAN_GROUPS / total - 1.0 if total else 1.0
        print(f"scan group {group}: {counted[group]} flops, {100.0 * share:+.2f} % from a quarter of {total}")
        if abs(share) > GROUP_TOLERANCE:
            failures.append(f"scan group {group} is {100.0 * share:+.2f} % from a quarter, outside 5 %")
    return failures


def check(report, outline, config, chains=CHAINS):
    failures = []
    die = report["die"]
    core = report["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE
    # Once frozen, the outline is held to its frozen size and the utilization is only reported, since the RTL and
    # synthesis may change the area after freeze.
    utilization = (float(outline["SYNTH_CELL_AREA"]) + float(outline["SYNTH_MACRO_AREA"])) / core_area
    target = float(config["OUTLINE_UTILIZATION"])
    if config.get("OUTLINE_CORE"):
        width, height = (float(value) for value in config["OUTLINE_CORE"].split())
        if abs(core[2] - core[0] - width) > 0.01 or abs(core[3] - core[1] - height) > 0.01:
            failures.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, frozen at {width} x {height}")
        print(f"note: utilization at floorplan {utilization:.4f} in the frozen outline (planned {target} at freeze)")
    elif abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization at floorplan {utilization:.4f}, planned {target}")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if abs(ratio - 1.5) > 0.015:
        failures.append(f"die aspect {ratio:.3f} (east-west over north-south), planned 1.5")

    # MACROS
    macros = report["macros"]
    data = sorted((m for m in macros if m["master"] == "fakeram_256x64"), key=lambda m: m["box"][0])
    tags = sorted((m for m in macros if m["master"] == "fakeram7_64x28"), key=lambda m: -m["box"][1])
    if len(data) != 8 or len(tags) != 4:
        failures.append(f"{len(data)} data and {len(tags)} tag macros, expected 8 and 4")
        return failures
    for macro in macros:
        if macro["status"] not in ("FIRM", "LOCKED"):
            failures.append(f"{macro['name']} is {macro['status']}, not fixed")
        if report["rows_over_macros"][macro["name"]]:
            failures.append(f"{macro['name']} has standard-cell rows over it")
        if report["cells_in_halo"][macro["name"]] and not GLOBAL:
            failures.append(f"{macro['name']} has {report['cells_in_halo'][macro['name']]} cells within 1 um")
    # Global placement ignores the halos and the legalizer honours them, so before legalization the halo setting is
    # judged instead of the cells.
    if GLOBAL:
        halo = [float(value) for value in config["MACRO_PLACE_HALO"].split()]
        if min(halo) < 1.0:
            failures.append(f"macro halo {halo} um, expected at least 1 um on each side")
        print("note: globally placed cells are not legal yet, so cells within 1 um of a macro are not judged")
    one_row = len({round(m["box"][1], 3) for m in data}) == 1
    if one_row:
        for macro in data:
            if core[3] - macro["box"][3] > 0.6:
                failures.append(f"{macro['name']} does not reach the north edge of the core")
        for pair in range(4):
            first, second = data[2 * pair], data[2 * pair + 1]
            if (first["orient"], second["orient"]) != ("MY", "R0"):
                failures.append(f"pair {pair} is {first['orient']} and {second['orient']}, expected MY and R0")
            channel = second["box"][0] - first["box"][2]
            if not CHANNEL[0] <= channel <= CHANNEL[1]:
                failures.append(f"pair {pair} has a pin channel of {channel:.2f} um")
            soft = [b for b in report["blockages"] if b["soft"] and b["box"][0] >= first["box"][2] - 0.01
                    and b["box"][2] <= second["box"][0] + 0.01]
            if not soft:
                failures.append(f"pair {pair} has no soft keep-out in its pin channel")
        middle_left, middle_right = data[3]["box"][2], data[4]["box"][0]
        for tag in tags:
            if not (middle_left <= tag["box"][0] and tag["box"][2] <= middle_right):
                failures.append(f"{tag['name']} is not between the second and third pairs")
            if abs(tag["box"][0] - tags[0]["box"][0]) > 0.01:
                failures.append(f"{tag['name']} is not in the stack")
    else:
        for macro in data:
            if macro["box"][2] < (core[0] + core[2]) / 2 or macro["box"][1] < (core[1] + core[3]) / 2 - 50:
                failures.append(f"{macro['name']} is outside the north-east block of the fallback")
    macro_bottom = min(m["box"][1] for m in macros)

    # PINS
    signal_layers = {"M4", "M6"}
    signal_pins = [pin for pin in report["pins"] if pin["name"] not in ("VDD", "VSS")]
    for pin in signal_pins:
        name = pin["name"]
        side = edge(pin["box"], die)
        if name.startswith("ee_"):
            if side != "west" or pin["layer"] not in signal_layers:
                failures.append(f"{name} is on the {side} edge on {pin['layer']}, expected west on M4 or M6")
        elif name.startswith("dc_"):
            if side != "east" or pin["layer"] not in signal_layers:
                failures.append(f"{name} is on the {side} edge on {pin['layer']}, expected east on M4 or M6")
            elif pin["box"][3] > macro_bottom:
                failures.append(f"{name} stands beside the macro row")
        else:
            x, y = pin["box"][0] - die[0], pin["box"][1] - die[1]
            if side not in ("south", "west") or max(x, y) > CORNER_SPAN:
                failures.append(f"{name} is not at the south-west corner ({x:.1f}, {y:.1f})")

    # LAYERS
    if report["routing_layers"] != [config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]] \
            or config["MAX_ROUTING_LAYER"] != "M7":
        failures.append(f"signals route on {report['routing_layers']}, expected up to M7")
    for net, layers in report["special_layers"].items():
        if net not in ("VDD", "VSS") and {"M8", "M9"} & set(layers):
            failures.append(f"{net} has special wires on {sorted(set(layers) & {'M8', 'M9'})}")
    for net in ("VDD", "VSS"):
        missing = {"M1", "M8", "M9"} - set(report["special_layers"].get(net, []))
        if missing:
            failures.append(f"{net} has no straps on {sorted(missing)}")
    for pin in signal_pins:
        if pin["layer"] in ("M8", "M9"):
            failures.append(f"{pin['name']} is on {pin['layer']}, which carries power only")

    # SCAN
    plain = {cell: count for cell, count in report["flops"].items() if not cell.startswith("SDF")}
    if plain:
        failures.append(f"flops without scan: {plain}")
    if report["scan_enable_elsewhere"]:
        failures.append(f"{report['scan_enable_elsewhere']} scan flops have SE off test_se")
    if report["scan_input"].get("unstitched"):
        failures.append(f"{report['scan_input']['unstitched']} scan flops are not stitched")
    failures += group_failures(chains, report["scan_input"].get("stitched", 0))
    return failures


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--chains":
        path = pathlib.Path(sys.argv[2])
        flops = sum(1 for line in path.read_text().splitlines() if line.startswith("flop ")) if path.is_file() else 0
        failures = group_failures(path, flops)
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"scan groups: {len(failures)} failures in {path.name}")
        sys.exit(1 if failures else 0)
    report_path = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else REPORT
    outline_path = pathlib.Path(sys.argv[2]) if len(sys.argv) > 2 else OUTLINE
    chains_path = pathlib.Path(sys.argv[3]) if len(sys.argv) > 3 else CHAINS
    if not report_path.is_file():
        print(f"FAIL no floorplan report at {report_path}: make place writes it")
        sys.exit(1)
    failures = check(json.loads(report_path.read_text()), settings(outline_path), settings(SETTINGS), chains_path)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan: {len(failures)} failures in {report_path.name}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
