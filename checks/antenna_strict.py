#!/usr/bin/env python3
# Strict antenna reading of a merged GDS

import argparse
import json
import os
import re
import resource
import signal
import subprocess
import sys
import time

# Text of the kit's deck that the strict copy rewrites. Every piece must be
# found exactly once, so that a changed deck stops the run rather than give
# the kit's own reading under the strict name.
LAYER_RATIO = '''    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"'''
DIODE_FLAG = re.compile(r'''"put\('has_diode', area\(d\) > ([0-9.]+) \? 1 : 0\)"''')
SCRIPT_DIR = re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)
NETS_DONE = "\nar_all_layers.forget\n"
METAL_STEP = re.compile(r"\{ met_name: '(\w+)',\s+ratio: \"(\w+)\"")
VIA_STEP = re.compile(r"\{ via_name: '(\w+)',\s+ratio: \"(\w+)\"")
SINGLE_RULE = re.compile(r"\.output\('(Ant\.[a-z])'")

# Ruby put ahead of the deck's last use of the net table. It writes the
# largest value of every net property over all gate shapes as JSON.
LARGEST_RATIOS = '''
if $ratios
  logger.info('Collecting the largest ratio of every net')
  largest = {}
  shapes = 0
  ar_all_layers.data.each do |shape|
    shapes += 1
    shape.properties.each do |key, value|
      name = key.to_s
      next unless value.is_a?(Numeric)
      if !largest[name] || value > largest[name]['value']
        centre = shape.bbox.center
        largest[name] = { 'value' => value, 'x' => centre.x * dbu, 'y' => centre.y * dbu }
      end
    end
  end
  File.write($ratios, JSON.generate({ 'gate_shapes' => shapes, 'largest' => largest }))
  logger.info("Largest ratios of #{shapes} gate shapes written to #{$ratios}")
end
'''

# Per-layer values, which each net carries into every rule alike
LAYER_SHARE = re.compile(r"(m|v|tm|tv)([0-9])_ratio")
LAYER_NAMES = {"m": "Metal", "v": "Via", "tm": "TopMetal", "tv": "TopVia"}

# Lines of the deck's log that show its progress
PROGRESS = ("Loading", "Total", "Executing", "Evaluating", "Collecting", "Largest")

PLACEMENTS_SHOWN = 64
UNRATED_SHOWN = 50

# A marker up to this share of its limit may stand (220 against 200)
STAND_FACTOR = 1.1


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"the kit's deck has {count} copies of {what}, expected 1")
    return text.replace(old, new)


def make_deck(args):
    try:
        with open(args.kit) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the kit's deck: {error}")

    # Threshold of a protecting diffusion, as the kit reads it
    flags = DIODE_FLAG.findall(text)
    if len(flags) != 1:
        fail(f"the kit's deck has {len(flags)} diode presence lines, expected 1")
    diode_um2 = flags[0]

    # Count each layer only while no diffusion is joined up to that layer
    text = replace_once(
        text, LAYER_RATIO,
        "    { var => eval(layer.to_s), 'sd' => diode },\n"
        f"    \"put('#{{ratio_name}}', area(sd) > {diode_um2} ? 0 : area(#{{var}}) / area)\"",
        "the per-layer ratio expression")

    # Hold every net to the limits without a diode
    text = DIODE_FLAG.sub(lambda match: '''"put('has_diode', 0)"''', text)

    # Point the rule values at the installed deck's folder
    kit_dir = os.path.dirname(os.path.abspath(args.kit))
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{kit_dir}'", text)
    if count != 1:
        fail(f"the kit's deck has {count} script_dir lines, expected 1")

    text = replace_once(text, NETS_DONE, LARGEST_RATIOS + NETS_DONE, "the end of the net table")

    # Rules that the report must hold
    metals = METAL_STEP.findall(text)
    vias = VIA_STEP.findall(text)
    singles = SINGLE_RULE.findall(text)
    if not metals or not vias or not singles:
        fail("the kit's deck lists no metal steps, via steps or single rules")
    for pattern in ('ant_b.output("Ant.b_#{met_name}"', 'ant_e.output("Ant.e_#{met_name}"',
                    'ant_d.output("Ant.d_#{via_name}"', 'ant_f.output("Ant.f_#{via_name}"'):
        replace_once(text, pattern, pattern, pattern)
    rules = {}
    for prefix, steps in (("Ant.b", metals), ("Ant.d", vias), ("Ant.e", metals), ("Ant.f", vias)):
        for layer, key in steps:
            rules[f"{prefix}_{layer}"] = {"layer": layer, "ratio": key}
    for name in singles:
        rules[name] = {"layer": None, "ratio": None}

    # Keep an unchanged deck's time, so that a finished run's report stays newer
    text = f"# Strict antenna deck, generated from {args.kit}\n" + text
    if not os.path.isfile(args.out) or open(args.out).read() != text:
        with open(args.out, "w") as handle:
            handle.write(text)
    with open(args.rules, "w") as handle:
        json.dump({"kit_deck": args.kit, "diode_um2": float(diode_um2), "rules": rules}, handle, indent=2)
    say(f"deck {args.out}: {len(metals)} metal and {len(vias)} via rules, "
        f"a diffusion over {diode_um2} um2 protects a layer only when joined through it or below")


def run_klayout(args, report, ratios):
    command = ["klayout", "-b", "-r", args.deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"ratios={ratios}", "-rd", f"threads={args.threads}",
               "-rd", f"log={os.path.join(args.out, 'deck.log')}"]
    say("running " + " ".join(command))
    start = time.time()
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        # Stop the run at the time-out. The session is klayout's own, so
        # only its processes get the signal.
        def stop(signum, frame):
            os.killpg(process.pid, signal.SIGKILL)
        signal.signal(signal.SIGALRM, stop)
        signal.alarm(args.timeout)

        for line in process.stdout:
            log.write(line)
            log.flush()
            message = line.rstrip().split(" : ", 1)[-1]
            if message.startswith(PROGRESS) or "rror" in line:
                say(f"{(time.time() - start) / 60:6.1f} min  {message}")
        status = process.wait()
        signal.alarm(0)
    return {"status": status, "seconds": time.time() - start,
            "peak_mb": resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024}


def klayout_version():
    try:
        return subprocess.run(["klayout", "-v"], capture_output=True, text=True, timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"


def read_layout(gds, top_name):
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    return layout, top


def check_merged(gds, top_name):
    layout, top = read_layout(gds, top_name)

    # Every cell placed in the top must hold shapes somewhere below it, or
    # the GDS has abstracts in place of the lanes
    empty = []
    blocks = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if all(cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
            empty.append(cell.name)
        elif cell.child_cells() > 0 and not cell.name.startswith("VIA_"):
            blocks.append(cell.name)
    if empty:
        fail(f"{gds} places cells without contents in {top_name}: {', '.join(sorted(empty))}")
    say(f"{len(list(top.each_child_cell()))} cells placed in {top_name}, every one with contents; "
        f"blocks with cells inside: {', '.join(sorted(blocks)) or 'none'}")


def rule_limit(description):
    numbers = re.findall(r"[0-9]+(?:\.[0-9]+)?", description.split(":", 1)[-1])
    return float(numbers[-1]) if numbers else None


def read_report(report, rules):
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("antenna")
    try:
        database.load(report)
    except Exception as error:
        fail(f"cannot read the report {report}: {error}")

    categories = {category.name(): category for category in database.each_category()}
    missing = [name for name in rules if name not in categories]
    if missing:
        fail(f"the report has no section for {', '.join(missing)}")

    limits = {}
    markers = []
    for name, rule in rules.items():
        category = categories[name]
        limits[name] = rule_limit(category.description)
        if rule["ratio"] and limits[name] is None:
            fail(f"no limit in the description of {name}: {category.description}")
        for item in database.each_item_per_category(category.rdb_id()):
            values = {}
            shape = None
            for value in item.each_value():
                if value.tag_id and value.is_float():
                    values[database.tag_name(value.tag_id)] = value.float()
                elif value.is_polygon():
                    shape = value.polygon().bbox()
                elif value.is_box():
                    shape = value.box()
                elif value.is_edge_pair():
                    shape = value.edge_pair().bbox()
            if shape is None:
                fail(f"a marker of {name} has no shape")
            ratio = None
            if rule["ratio"]:
                if rule["ratio"] not in values:
                    fail(f"a marker of {name} has no value {rule['ratio']}")
                ratio = values[rule["ratio"]]
            centre = shape.center()
            markers.append({"rule": name, "layer": rule["layer"], "limit": limits[name], "ratio": ratio,
                            "values": values, "cell": database.cell_by_id(item.cell_id()).name(),
                            "local": (centre.x, centre.y)})
    return markers, limits


def place_markers(gds, top_name, markers, points):
    import klayout.db as db
    layout, top = read_layout(gds, top_name)
    gate_layer = layout.find_layer(5, 0)

    # Every placement of a cell in the top. The report places a cell once
    # at most, so a lane's own net is placed here from the GDS instead.
    known = {}

    def placements(cell):
        if cell.cell_index() == top.cell_index():
            return [db.DCplxTrans()]
        if cell.cell_index() not in known:
            found = []
            for parent in cell.each_parent_inst():
                instance = parent.child_inst()
                for above in placements(layout.cell(parent.parent_cell_index())):
                    found.append(above * instance.dcplx_trans)
            known[cell.cell_index()] = found[:PLACEMENTS_SHOWN]
        return known[cell.cell_index()]

    # Deepest named instance whose cell draws gate poly at the point
    def gate_at(cell, point, path):
        probe = db.DBox(point, point).enlarged(0.001, 0.001)
        for instance in cell.each_touching_inst(probe):
            child = instance.cell
            if child.name.startswith("VIA_"):
                continue
            local = instance.dcplx_trans.inverted() * point
            if gate_layer is None or child.begin_shapes_rec_touching(
                    gate_layer, db.DBox(local, local).enlarged(0.001, 0.001)).at_end():
                continue
            name = str(instance.property(1) or child.name)
            return gate_at(child, local, path + [name]) or f"{'/'.join(path + [name])} ({child.name})"
        return None

    for marker in markers:
        cell = layout.cell(marker["cell"])
        if cell is None:
            fail(f"a marker of {marker['rule']} lies in {marker['cell']}, which {gds} does not hold")
        marker["points"] = []
        marker["gates"] = []
        for trans in placements(cell):
            point = trans * db.DPoint(*marker["local"])
            marker["points"].append((round(point.x, 3), round(point.y, 3)))
            marker["gates"].append(gate_at(top, point, []) or "-")
    return {point: gate_at(top, db.DPoint(*point), []) or "-" for point in points}


def layer_name(tag):
    match = LAYER_SHARE.fullmatch(tag)
    return LAYER_NAMES[match.group(1)] + match.group(2) if match else tag


def check(args):
    for path in (args.deck, args.rules, args.gds):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(args.rules) as handle:
        rules = json.load(handle)["rules"]
    os.makedirs(args.out, exist_ok=True)
    report = os.path.join(args.out, "report.lyrdb")
    ratios = os.path.join(args.out, "ratios.json")
    run_record = os.path.join(args.out, "run.json")
    version = klayout_version()
    say(f"{version}, {args.gds}, top {args.top}")

    # Read a finished run's report again, if it is newer than its inputs
    reused = args.reuse and all(os.path.isfile(path) for path in (report, ratios, run_record)) and \
        os.path.getmtime(report) > max(os.path.getmtime(args.gds), os.path.getmtime(args.deck))
    if reused:
        with open(run_record) as handle:
            run = json.load(handle)
        if run.get("gds") != os.path.abspath(args.gds) or run.get("top") != args.top:
            fail(f"{run_record} belongs to {run.get('gds')}, top {run.get('top')}")
        say(f"reading the report of the run of {run['finished']} again")
    else:
        check_merged(args.gds, args.top)
        for stale in (report, ratios, run_record):
            if os.path.exists(stale):
                os.remove(stale)
        run = run_klayout(args, report, ratios)
        run.update({"gds": os.path.abspath(args.gds), "top": args.top, "klayout": version,
                    "finished": time.strftime("%Y-%m-%d %H:%M")})
        say(f"klayout ended with status {run['status']} after {run['seconds'] / 60:.1f} min, "
            f"peak memory {run['peak_mb']:.0f} MB")
        if run["status"] != 0:
            fail(f"klayout ended with status {run['status']}"
                 f"{' at the time-out' if run['status'] == -signal.SIGKILL else ''}, see {args.out}/klayout.log")
        if not os.path.isfile(report):
            fail(f"klayout wrote no report {report}")
        with open(run_record, "w") as handle:
            json.dump(run, handle, indent=1)
    try:
        with open(ratios) as handle:
            largest = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the largest ratios {ratios}: {error}")
    if "largest" not in largest:
        fail(f"{ratios} holds no largest ratios")

    markers, limits = read_report(report, rules)
    say(f"report read: {len(markers)} markers in {len(rules)} rules")

    # Largest ratio of each metal and via rule, over every net
    peaks = {}
    for name, rule in rules.items():
        if not name.startswith(("Ant.b_", "Ant.d_")):
            continue
        seen = largest["largest"].get(rule["ratio"])
        if seen is None:
            fail(f"{ratios} has no value {rule['ratio']} for {name}")
        peaks[name] = (seen["value"], (round(seen["x"], 3), round(seen["y"], 3)))
    say("placing the markers and naming the gates of each marker and largest ratio")
    names = place_markers(args.gds, args.top, markers, {point for _, point in peaks.values()})

    def over(marker):
        return marker["ratio"] is None or marker["ratio"] > marker["limit"] * STAND_FACTOR

    # Rules
    lines = [f"Strict antenna reading of {args.top}", "",
             f"GDS          {args.gds}", f"deck         {args.deck}", f"klayout      {run['klayout']}",
             f"run          {run['finished']}, {run['seconds'] / 60:.1f} min, peak {run['peak_mb'] / 1024:.2f} GB",
             f"gate shapes  {largest.get('gate_shapes', 0)}",
             f"standing     a ratio over the limit up to {STAND_FACTOR:g} times it", "",
             f"{'rule':<16} {'limit':>8} {'largest':>10} {'markers':>8} {'standing':>8} {'over':>6}   "
             "largest at x, y (um), instance (cell)"]
    for name, rule in rules.items():
        own = [marker for marker in markers if marker["rule"] == name]
        limit = f"{limits[name]:g}" if limits[name] is not None else "-"
        value, where = (f"{peaks[name][0]:.2f}", "({:.2f}, {:.2f}) {}".format(*peaks[name][1], names[peaks[name][1]])) \
            if name in peaks else ("-", "")
        lines.append(f"{name:<16} {limit:>8} {value:>10} {len(own):>8} {sum(not over(marker) for marker in own):>8} "
                     f"{sum(over(marker) for marker in own):>6}   {where}".rstrip())

    # Markers with the same per-layer values in one cell belong to one net
    nets = {}
    for marker in markers:
        if marker["ratio"] is None:
            continue
        shares = {tag: value for tag, value in marker["values"].items() if LAYER_SHARE.fullmatch(tag)}
        net = nets.setdefault((marker["cell"], tuple(sorted(shares.items()))),
                              {"rules": {}, "gates": {}, "shares": shares, "cell": marker["cell"]})
        net["rules"][marker["rule"]] = marker
        net["gates"].setdefault(marker["local"], list(zip(marker["points"], marker["gates"])))

    rows = {"over": [], "standing": []}
    for net in nets.values():
        failing = [marker for marker in net["rules"].values() if over(marker)]
        kind = "over" if failing else "standing"
        chosen = failing or list(net["rules"].values())
        first = chosen[0]
        worst = max(chosen, key=lambda marker: marker["ratio"])
        main = max(net["shares"], key=net["shares"].get) if net["shares"] else "-"
        placed = sorted(next(iter(net["gates"].values())))
        point, gate = placed[0]
        more = f" and {len(placed) - 1} more placements" if len(placed) > 1 else ""
        rows[kind].append((worst["ratio"], f"{first['layer']:<9} {first['ratio']:9.2f}   {worst['layer']:<9} "
                           f"{worst['ratio']:9.2f}   {layer_name(main):<9} {len(net['gates']):>5}   "
                           f"({point[0]:.2f}, {point[1]:.2f}) {gate}{more}"))
    header = (f"{'from':<9} {'ratio':>9}   {'up to':<9} {'ratio':>9}   {'main':<9} {'gates':>5}   "
              "first gate at x, y (um), instance (cell)")
    for kind, title in (("over", f"Nets over {STAND_FACTOR:g} times the limit"),
                        ("standing", "Nets standing")):
        lines += ["", f"{title}: {len(rows[kind])}"]
        if rows[kind]:
            lines += [header] + [text for _, text in sorted(rows[kind], key=lambda row: -row[0])]

    unrated = [marker for marker in markers if marker["ratio"] is None]
    if unrated:
        lines += ["", f"Markers of rules without a ratio: {len(unrated)}"]
        lines += [f"{marker['rule']:<16} ({marker['points'][0][0]:.2f}, {marker['points'][0][1]:.2f}) "
                  f"{marker['gates'][0]}" for marker in unrated[:UNRATED_SHOWN]]

    failing = [marker for marker in markers if over(marker)]
    verdict = "FAIL" if failing else "PASS"
    lines += ["", f"markers {len(markers)}, over {STAND_FACTOR:g} times the limit or without a ratio "
              f"{len(failing)}, nets over {len(rows['over'])}, nets standing {len(rows['standing'])}"]
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"top": args.top, "run": run, "largest": largest, "limits": limits, "stand_factor": STAND_FACTOR,
                   "markers": markers, "verdict": verdict}, handle, indent=1)
    print("\n".join(lines), flush=True)
    if failing:
        fail(f"{args.top}, {len(failing)} markers over {STAND_FACTOR:g} times the limit or without a ratio, "
             f"in {len(rows['over'])} nets, see {summary}")
    say(f"PASS {args.top}, {len(rows['standing'])} nets standing, see {summary}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck", help="write the strict deck from the kit's")
    deck.add_argument("--kit", required=True, help="the kit's antenna.drc")
    deck.add_argument("--out", required=True)
    deck.add_argument("--rules", required=True, help="JSON file of the rules that the report must hold")

    run = commands.add_parser("check", help="read a GDS with the strict deck")
    run.add_argument("--deck", required=True)
    run.add_argument("--rules", required=True)
    run.add_argument("--gds", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    run.add_argument("--threads", type=int, default=1)
    run.add_argument("--reuse", action="store_true", help="read the report of a finished run again")

    args = parser.parse_args()
    if args.command == "deck":
        make_deck(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
