#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import os
import re
import sys

# Targets of the specification's floorplan, power grid and scan sections
CORE_UM = (3654.72, 1595.16)
DIE_UM = (3775.68, 1716.12)
DIE_RATIO = 2.2
DIE_RATIO_TOLERANCE = 0.001
MAX_START_UTILIZATION = 0.56
PLANNED_CELLS = 30000
PLANNED_CELLS_TOLERANCE = 0.2
# Filler cells, which the routed layout adds and the planned size leaves out
FILL_CELLS = re.compile(r"^sg13g2_fill_\d+$")
HALO_UM = 20.0
CHANNEL_UM = 150.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TAP_TOLERANCE_UM = 10.0
LINE_BUFFER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SMALL_MACROS = {
    "u_label_map": "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "u_cand_mem": "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "u_cost_mem": "RM_IHPSG13_1P_256x48_c2_bm_bist",
}
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d$")
SPARE_CELLS = re.compile(r"^spare_c\d+_")
PIN_SIDES = [
    (re.compile(r"^in_"), "west", False),
    (re.compile(r"^out_"), "east", False),
    (re.compile(r"^(ahb_|clk$|rst_n$|hclk$|hresetn$)"), "north", True),
    (re.compile(r"^(test_mode|scan_en|scan_in|scan_out|bist_)"), "south", True),
]

results = {"passed": 0, "failed": 0}


def check(name, ok, detail=""):
    state = "pass" if ok else "FAIL"
    results["passed" if ok else "failed"] += 1
    print(f"check {name}: {state}{' (' + detail + ')' if detail else ''}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "routed_layers": set()}
    section = None
    current_pin = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                design["components"][words[1].replace("\\", "")] = {
                    "master": words[2],
                    "x": float(place.group(1)) if place else None,
                    "y": float(place.group(2)) if place else None,
                    "orient": place.group(3) if place else None,
                }
            elif section == "PINS":
                if words[0] == "-":
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    current_pin = {"net": words[4], "ports": [], "direction": direction.group(1) if direction else None}
                    design["pins"][words[1]] = current_pin
                elif words[:2] == ["+", "LAYER"]:
                    current_pin["ports"].append({"layer": words[2]})
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED", "FIRM", "COVER"):
                    current_pin["ports"][-1]["x"] = float(words[3])
                    current_pin["ports"][-1]["y"] = float(words[4])
            elif section == "BLOCKAGES" and words[0] == "-":
                partial = re.search(r"PARTIAL (\S+)", line)
                box = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for value in value]
                design["blockages"].append({"density": float(partial.group(1)) if partial else 0.0, "box": box})
            elif section == "NETS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+)", statement)
                    if match:
                        pins = [(instance.replace("\\", ""), pin)
                                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
                        design["nets"][match.group(1)] = pins
                        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                            design["routed_layers"].add(layer)
                    statement = ""
    return design


def read_settings(path):
    settings = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def core_box(design):
    boxes = []
    for row in design["rows"]:
        x, y = float(row[3]), float(row[4])
        count, step = int(row[7]), float(row[11])
        boxes.append((x, y, x + count * step, y))
    row_height = min(b[1] for b in boxes[1:] if b[1] > boxes[0][1]) - boxes[0][1] if len(boxes) > 1 else 0
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
            max(b[1] for b in boxes) + row_height)


def macro_box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    return (component["x"], component["y"], component["x"] + width * dbu, component["y"] + height * dbu)


def covered(design, x, y, hard=False):
    for blockage in design["blockages"]:
        llx, lly, urx, ury = blockage["box"]
        if llx <= x <= urx and lly <= y <= ury and (not hard or blockage["density"] == 0.0):
            return True
    return False


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d$")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"_sync\.first_stage")
CORE_CHAINS = 7
CHAIN_BALANCE = 0.02
SCAN_ENABLE_FANOUT = 8


def read_chains(path):
    """Chains of the stitching report: {index: (clock, [flop, ...])}, in shift order."""
    chains = {}
    current = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = (words[2], [], int(words[3]))
            elif current is not None:
                chains[current][1].append(words[0].replace("\\", ""))
    return chains


def connectivity(design):
    """Driver and loads of every net, and the net on each pin."""
    drivers, loads, net_of = {}, {}, {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            port = design["pins"].get(pin) if instance == "PIN" else None
            if (port and port["direction"] == "INPUT") or (instance != "PIN" and pin in OUTPUT_PINS):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads, net_of


def check_chains(design, chains):
    components = design["components"]
    drivers, loads, net_of = connectivity(design)

    def master(instance):
        return components.get(instance, {}).get("master", "")

    def reached(net):
        """Loads that a net reaches through repeaters alone. A routed net can spread through hundreds of repair
        buffers, so every net of the tree is visited once, however many there are."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance != "PIN" and REPEATER.match(master(instance)) and pin == "A":
                    nets.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    def clock_of(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            instance, pin = drivers.get(net, (None, None))
            if instance is None:
                return None
            if instance == "PIN":
                return pin
            if CLOCK_GATE.match(master(instance)):
                net = net_of.get((instance, "CLK"))
            elif REPEATER.match(master(instance)):
                net = net_of.get((instance, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, c in components.items() if SCAN_FLOPS.match(c["master"]) and not SPARE_CELLS.match(name)}
    listed = [flop for _, flops, _ in chains.values() for flop in flops]
    check("scan chains: eight, numbered 0 to 7", sorted(chains) == list(range(CORE_CHAINS + 1)),
          ", ".join(str(index) for index in sorted(chains)))
    check("scan chains: every scan flop once", set(listed) == scan_flops and len(listed) == len(set(listed)),
          f"{len(listed)} listed, {len(set(listed))} distinct, {len(scan_flops)} scan flops")
    check("scan chains: lengths as headed", all(len(flops) == count for _, flops, count in chains.values()))
    core = [len(chains[index][1]) for index in range(CORE_CHAINS) if index in chains]
    if core:
        check("scan chains: core chains balanced", max(core) - min(core) <= CHAIN_BALANCE * max(core),
              f"{min(core)} to {max(core)} flops")

    for index, (clock, flops, _) in sorted(chains.items()):
        if not flops:
            check(f"scan chain {index} has flops", False)
            continue
        expected = "hclk" if index == CORE_CHAINS else "clk"
        clocks = {clock_of(flop) for flop in flops}
        check(f"scan chain {index}: one clock domain, {expected}", clocks == {expected} and clock == expected,
              ", ".join(sorted(str(name) for name in clocks)))

        # Each link from scan_in through the flops to scan_out, over repeaters alone
        broken = []
        scan_in = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        if (flops[0], "SCD") not in reached(scan_in):
            broken.append(f"scan_in[{index}]")
        for previous, flop in zip(flops, flops[1:]):
            if (flop, "SCD") not in reached(net_of.get((previous, "Q"))):
                broken.append(previous)
        if ("PIN", f"scan_out[{index}]") not in reached(net_of.get((flops[-1], "Q"))):
            broken.append(flops[-1])
        check(f"scan chain {index}: stitched in order", not broken,
              f"{len(broken)} broken links, first after {broken[0]}" if broken else f"{len(flops)} flops")

        # A synchronizer's first stage may feed its own second stage alone
        stray = []
        for position, flop in enumerate(flops):
            if not SYNCHRONIZER_FIRST_STAGE.search(flop):
                continue
            follower = flops[position + 1] if position + 1 < len(flops) else None
            if follower is None or net_of.get((follower, "D")) != net_of.get((flop, "Q")):
                stray.append(flop)
        check(f"scan chain {index}: synchronizers kept whole", not stray, ", ".join(stray[:3]))

    # The scan enable tree keeps the cells' fanout limit
    over = []
    nets = [design["pins"].get("scan_en", {}).get("net")]
    while nets:
        net = nets.pop()
        fanout = loads.get(net, [])
        if len(fanout) > SCAN_ENABLE_FANOUT:
            over.append(f"{net} ({len(fanout)})")
        for instance, pin in fanout:
            if instance != "PIN" and REPEATER.match(master(instance)) and pin == "A":
                nets.append(net_of.get((instance, "X")) or net_of.get((instance, "Y")))
    check(f"scan_en tree fanout at most {SCAN_ENABLE_FANOUT}", not over, ", ".join(over[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/clover_pva/results")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--placed", default="3_4_detail.def")
    parser.add_argument("--scan", default="2_2_scan.def")
    parser.add_argument("--chains", help="stitching report; default reports/scan_chains.txt beside the results")
    args = parser.parse_args()
    chains_path = args.chains or os.path.join(os.path.dirname(os.path.abspath(args.results)), "reports",
                                               "scan_chains.txt")

    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(views, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(views, master + ".lef") for master in [LINE_BUFFER] + list(SMALL_MACROS.values())]
    print("check: reading views and layouts", flush=True)
    sizes = read_lef_sizes(lefs)
    settings = read_settings(args.settings)
    scan = read_def(os.path.join(args.results, args.scan))
    placed = read_def(os.path.join(args.results, args.placed))
    dbu = placed["dbu"]

    # Settings of the flow
    check("settings core", (float(settings["core_width"]), float(settings["core_height"])) == CORE_UM,
          f'{settings["core_width"]} x {settings["core_height"]} um')
    check("settings halo", abs(float(settings["macro_halo"]) - HALO_UM) < 1e-9, settings["macro_halo"])
    check("settings channel", abs(float(settings["channel_width"]) - CHANNEL_UM) < 1e-9, settings["channel_width"])
    low, high = settings["signal_layers"].split("-")
    check("settings signal layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], settings["signal_layers"])

    # Fixed outline, and the starting utilization that the scan netlist gives it
    core = core_box(placed)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    check("core outline", abs(core_width - CORE_UM[0]) < 1e-6 and abs(core_height - CORE_UM[1]) < 1e-6,
          f"{core_width:.2f} x {core_height:.2f} um")
    die = placed["die"]
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    check("die outline", abs(die_width - DIE_UM[0]) < 1e-6 and abs(die_height - DIE_UM[1]) < 1e-6,
          f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2")
    ratio = die_width / die_height
    check("die ratio 2.2:1, long east-west", abs(ratio / DIE_RATIO - 1) <= DIE_RATIO_TOLERANCE,
          f"{ratio:.4f}:1 (core {core_width / core_height:.4f}:1)")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in scan["components"].values())
    start = area / (core_width * core_height)
    check("starting utilization", start <= MAX_START_UTILIZATION, f"{100 * start:.1f} %")
    cells = sum(1 for c in placed["components"].values()
                if c["master"] in sizes and not c["master"].startswith("RM_IHPSG13") and not FILL_CELLS.match(c["master"]))
    check("planned size", abs(cells - PLANNED_CELLS) <= PLANNED_CELLS_TOLERANCE * PLANNED_CELLS,
          f"{cells} placed cells against about {PLANNED_CELLS}")
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in placed["components"].values()
                      if c["master"] in sizes and not FILL_CELLS.match(c["master"]))
    print(f"check: placed utilization {100 * placed_area / (core_width * core_height):.1f} %", flush=True)
    unplaced = [name for name, c in placed["components"].items() if c["x"] is None]
    check("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")

    # Line buffers: two rows of four, unrotated, pin edges facing the spine, bank 0 in the west
    def find(pattern, master):
        found = [(name, c) for name, c in placed["components"].items()
                 if c["master"] == master and re.search(pattern, name)]
        check(f"macro {pattern} found once", len(found) == 1, ", ".join(name for name, _ in found))
        return found[0][1] if len(found) == 1 else None

    rows = {"prev": [], "next": []}
    for frame, orient in (("prev", "N"), ("next", "FS")):
        for bank in range(4):
            macro = find(rf"(^|\.)u_line_{frame}{bank}\.", LINE_BUFFER)
            if macro is None:
                continue
            box = macro_box(macro, sizes, dbu)
            rows[frame].append(box)
            check(f"u_line_{frame}{bank} orientation", macro["orient"] == orient, macro["orient"])
            edge_ok = abs(box[3] - core[3]) <= 4 * dbu if frame == "prev" else abs(box[1] - core[1]) <= 1
            check(f"u_line_{frame}{bank} on the {'north' if frame == 'prev' else 'south'} edge", edge_ok)
    for frame in rows:
        order = [box[0] for box in rows[frame]]
        check(f"{frame} banks west to east", order == sorted(order) and len(order) == 4)
    if len(rows["prev"]) == 4 and len(rows["next"]) == 4:
        spine = (rows["next"][0][3], rows["prev"][0][1])
        centre = (spine[0] + spine[1]) / 2
        channel = (rows["prev"][1][2], rows["prev"][2][0])
        check("north channel width", abs((channel[1] - channel[0]) / dbu - CHANNEL_UM) < 1.0,
              f"{(channel[1] - channel[0]) / dbu:.1f} um")
        south_channel = (rows["next"][1][2], rows["next"][2][0])
        check("south channel width", abs((south_channel[1] - south_channel[0]) / dbu - CHANNEL_UM) < 1.0)

        # Small macros in the spine, pin edges facing the centre line
        for name, master in SMALL_MACROS.items():
            macro = find(rf"(^|\.){name}\.", master)
            if macro is None:
                continue
            box = macro_box(macro, sizes, dbu)
            inside = spine[0] <= box[1] and box[3] <= spine[1]
            check(f"{name} in the spine", inside)
            if macro["orient"] == "N":
                facing = box[1] >= centre
            elif macro["orient"] == "FS":
                facing = box[3] <= centre
            else:
                facing = False
            check(f"{name} pins face the spine centre", facing, macro["orient"])

        # Keep-outs: halos round every macro, hard gaps between banks, partial channels
        core_half = HALO_UM / 2 * dbu
        for name, c in placed["components"].items():
            if c["master"] not in [LINE_BUFFER] + list(SMALL_MACROS.values()):
                continue
            box = macro_box(c, sizes, dbu)
            probes = [((box[0] + box[2]) / 2, box[1] - core_half), ((box[0] + box[2]) / 2, box[3] + core_half),
                      (box[0] - core_half, (box[1] + box[3]) / 2), (box[2] + core_half, (box[1] + box[3]) / 2)]
            probes = [(x, y) for x, y in probes if core[0] < x < core[2] and core[1] < y < core[3]]
            check(f"halo round {name}", all(covered(placed, x, y) for x, y in probes))
        for frame in rows:
            for left, right in ((0, 1), (2, 3)):
                gap_x = (rows[frame][left][2] + rows[frame][right][0]) / 2
                gap_y = (rows[frame][left][1] + rows[frame][left][3]) / 2
                check(f"hard blockage between {frame} banks {left} and {right}", covered(placed, gap_x, gap_y, hard=True))
        for label, (x0, x1), row in (("north", channel, rows["prev"]), ("south", south_channel, rows["next"])):
            probe = ((x0 + x1) / 2, (row[1][1] + row[1][3]) / 2)
            check(f"partial blockage in the {label} channel", covered(placed, *probe) and not covered(placed, *probe, hard=True))

        # Signal pins by side and layer
        die = placed["die"]
        for name, pin in placed["pins"].items():
            if pin["net"] in ("VDD", "VSS"):
                continue
            port = pin["ports"][0]
            side = {die[0]: "west", die[2]: "east"}.get(port["x"]) or {die[1]: "south", die[3]: "north"}.get(port["y"])
            if side is None:
                side = min((abs(port["x"] - die[0]), "west"), (abs(port["x"] - die[2]), "east"),
                           (abs(port["y"] - die[1]), "south"), (abs(port["y"] - die[3]), "north"))[1]
            for pattern, expected, in_channel in PIN_SIDES:
                if pattern.search(name):
                    ok = side == expected and port["layer"] in SIGNAL_LAYERS
                    if ok and in_channel:
                        ok = channel[0] <= port["x"] <= channel[1]
                    if not ok:
                        check(f"pin {name}", False, f"{side} on {port['layer']} at x {port['x'] / dbu:.1f}")
                    break
            else:
                check(f"pin {name} has a side", False)
        check("signal pins by side, channel and layer", True, f"{len(placed['pins']) - 2} pins read")

        # Supply taps: five TopMetal1 pins a rail, VDD north at W/6, W/2, 5W/6 and south at W/3, 2W/3
        width = core[2] - core[0]
        for net, north, south in (("VDD", (1, 3, 5), (2, 4)), ("VSS", (2, 4), (1, 3, 5))):
            ports = [port for pin in placed["pins"].values() if pin["net"] == net for port in pin["ports"]]
            found = []
            for edge, sixths in (("north", north), ("south", south)):
                for k in sixths:
                    x = core[0] + k * width / 6
                    match = [p for p in ports if p["layer"] == "TopMetal1" and abs(p["x"] - x) <= TAP_TOLERANCE_UM * dbu
                             and (p["y"] > core[3] if edge == "north" else p["y"] < core[1])]
                    found.append(bool(match))
            check(f"{net} taps", all(found) and len(ports) == 5, f"{len(ports)} pins")

    # Signal routing stays on Metal1 to Metal5
    stray = placed["routed_layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"}
    check("signal wiring on Metal1 to Metal5", not stray, ", ".join(sorted(stray)))

    # Scan: every flop is a scan flop and its enable comes from scan_en through buffers and inverter pairs alone
    masters = [c["master"] for c in placed["components"].values()]
    plain = sum(1 for m in masters if PLAIN_FLOPS.match(m))
    scan_flops = [name for name, c in placed["components"].items() if SCAN_FLOPS.match(c["master"])]
    check("no flop left without scan", plain == 0 and len(scan_flops) > 0, f"{len(scan_flops)} scan flops, {plain} plain")
    driver = {}
    net_of = {}
    for net, pins in placed["nets"].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == "PIN" or pin in ("X", "Y", "Q", "Q_N", "L_LO", "L_HI"):
                driver[net] = (instance, pin)
    components = placed["components"]

    # Spare flops stay out of the chains, every input held by a tie cell of their own cluster
    spares = [name for name in scan_flops if SPARE_CELLS.match(name)]
    scan_flops = [name for name in scan_flops if not SPARE_CELLS.match(name)]
    loose = []
    for flop in spares:
        for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
            source = driver.get(net_of.get((flop, pin)))
            cluster = SPARE_CELLS.match(flop).group(0)
            if source is None or not source[0].startswith(cluster) or not components[source[0]]["master"].startswith("sg13g2_tie"):
                loose.append(f"{flop}/{pin}")
    if spares:
        check("spare flops tied", not loose, f"{len(spares)} spare flops" + (", loose: " + ", ".join(loose[:3]) if loose else ""))
    unreached = 0
    for flop in scan_flops:
        net = net_of.get((flop, "SCE"))
        inversions = 0
        for _ in range(64):
            source = driver.get(net)
            if source is None or source == ("PIN", "scan_en"):
                break
            master = components.get(source[0], {}).get("master", "")
            if not re.match(r"^sg13g2_(buf|inv)_\d+$", master):
                source = None
                break
            inversions += master.startswith("sg13g2_inv_")
            net = net_of.get((source[0], "A"))
        if source != ("PIN", "scan_en") or inversions % 2:
            unreached += 1
    check("scan enables from scan_en", unreached == 0, f"{unreached} of {len(scan_flops)} not reached")

    # Scan chains as stitched, against the stitching report
    print(f"check: reading {chains_path}", flush=True)
    check_chains(placed, read_chains(chains_path))

    print(f"{results['passed']} passed, {results['failed']} failed", flush=True)
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
