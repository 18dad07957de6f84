#!/usr/bin/env python3
# Worst sign-off paths of one level

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import traceback

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "worst_paths.tcl")
COUNT = 5
TOLERANCE_NS = 0.001
ROUNDING_NS = 0.0002
KINDS = {"setup": ("max", "setup.rpt"), "hold": ("min", "hold.rpt")}

# Report lines that carry a time but name no pin
EDGE = re.compile(r"clock \S+ \((rise|fall) edge\)$")
LATENCY = re.compile(r"clock source latency$|clock network delay \((ideal|propagated)\)$")
CHECK = re.compile(r"library (setup|hold|recovery|removal) time$|clock gating (setup|hold) time$")
PIN = re.compile(r"(\S+) \(([^()\s]+)\)$")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


class Failure(Exception):
    pass


def say(text):
    print(f"worst-paths: {text}", flush=True)


def split_row(line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(words.pop(0))
    edge = None
    if len(words) > 1 and words[0] in ("^", "v"):
        edge = words.pop(0)
    return numbers, edge, " ".join(words)


def point(text):
    name, _, note = text.partition(" (")
    return name, note.rstrip(")") if note else ""


class Path:
    def __init__(self, source, block):
        self.source = source
        self.start = self.end = self.group = self.side = None
        self.start_note = self.end_note = ""
        self.arrival_rows, self.required_rows = [], []
        self.arrival = self.required = self.slack = None
        self.read(block)

    def read(self, block):
        section = None
        last = None
        for line in block:
            stripped = line.strip()
            if line.startswith("Startpoint: "):
                self.start, self.start_note = point(line[12:].strip())
                last = "start"
            elif line.startswith("Endpoint: "):
                self.end, self.end_note = point(line[10:].strip())
                last = "end"
            elif line.startswith(" ") and stripped.startswith("(") and last in ("start", "end"):
                setattr(self, f"{last}_note", stripped.strip("()"))
            elif line.startswith("Path Group: "):
                self.group = line[12:].strip()
            elif line.startswith("Path Type: "):
                self.side = line[11:].strip()
            elif stripped.startswith("Fanout") or stripped.startswith("Delay"):
                section = "header"
            elif set(stripped) == {"-"}:
                if section == "header":
                    section = "arrival"
            elif stripped and section in ("arrival", "required", "summary"):
                numbers, edge, text = split_row(line)
                if not numbers:
                    raise Failure(f"{self.source}: cannot read the line '{stripped}'")
                if text == "data arrival time":
                    if section == "arrival":
                        self.arrival = float(numbers[-1])
                        section = "required"
                elif text == "data required time":
                    if section == "required":
                        self.required = float(numbers[-1])
                        section = "summary"
                elif text.startswith("slack ("):
                    self.slack = float(numbers[-1])
                    section = "done"
                elif section == "arrival":
                    self.arrival_rows.append((numbers, edge, text))
                elif section == "required":
                    self.required_rows.append((numbers, edge, text))
                else:
                    raise Failure(f"{self.source}: cannot read the line '{stripped}'")
        where = f"{self.source}: path from {self.start} to {self.end}"
        if self.start is None or self.end is None:
            raise Failure(f"{self.source}: a path block without start or end point")
        if self.slack is None:
            raise Failure(f"{where} has no slack line")
        if self.arrival is None or self.required is None:
            raise Failure(f"{where} has no data arrival or required time")
        if self.group is None or self.side not in ("max", "min"):
            raise Failure(f"{where} has no path group or path type")
        expected = self.required - self.arrival if self.side == "max" else self.arrival - self.required
        if abs(expected - self.slack) > ROUNDING_NS:
            raise Failure(f"{where} gives slack {self.slack:.4f} ns, its required and arrival times "
                          f"{expected:.4f} ns")
        pins = [(edge, *point(text)) for numbers, edge, text in self.arrival_rows if PIN.match(text) and len(numbers) >= 3]
        if not pins:
            raise Failure(f"{where} shows no pins")
        self.end_edge, self.end_pin, _ = pins[-1]
        names = [name for edge, name, note in pins]
        own = [name for name in names if name.startswith(self.start + "/")]
        if "input port" in self.start_note:
            self.start_kind, self.start_pin = "port", self.start
        elif self.start in names:
            self.start_kind, self.start_pin = "pin", self.start
        elif own:
            self.start_kind, self.start_pin = "pin", own[0]
        else:
            raise Failure(f"{where} shows no pin of its start point")
        if self.start_pin not in names:
            raise Failure(f"{where} does not pass its start pin {self.start_pin}")

    def key(self):
        return (self.side, self.start_pin, self.end_pin)


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    blocks = []
    for line in lines:
        if line.startswith("Startpoint: "):
            blocks.append([])
        if blocks:
            blocks[-1].append(line)
        elif line.strip():
            raise Failure(f"{path}: text ahead of the first path: '{line.strip()}'")
    paths = [Path(path, block) for block in blocks]
    slack_lines = sum(1 for line in lines if re.search(r"\sslack \((MET|VIOLATED)\)\s*$", line))
    if slack_lines != len(paths):
        raise Failure(f"{path}: {len(paths)} path blocks but {slack_lines} slack lines")
    return paths


def breakdown(path):
    rows = path.arrival_rows
    names = [point(text)[0] if PIN.match(text) and len(numbers) >= 3 else None for numbers, edge, text in rows]
    if path.start_pin not in names:
        raise Failure(f"{path.source}: the start pin {path.start_pin} is not in the path")
    first = names.index(path.start_pin)
    begin = first if path.start_kind == "port" else first + 1
    parts = dict.fromkeys(["launch_edge", "launch_latency", "input_delay", "cell", "wire", "capture_edge",
                           "capture_latency", "uncertainty", "crpr", "check", "output_delay"], 0.0)
    for index, (numbers, edge, text) in enumerate(rows):
        delay = float(numbers[-2]) if len(numbers) >= 2 else None
        if delay is None:
            raise Failure(f"{path.source}: no delay on the line '{text}'")
        if index >= begin:
            if not names[index]:
                raise Failure(f"{path.source}: unexpected line '{text}' in the data path")
            is_driver = len(numbers) >= 4 and "." not in numbers[0]
            parts["cell" if is_driver else "wire"] += delay
        elif EDGE.match(text) or text in ("max_delay", "min_delay"):
            parts["launch_edge"] += delay
        elif text == "input external delay":
            parts["input_delay"] += delay
        elif LATENCY.match(text) or names[index]:
            parts["launch_latency"] += delay
        else:
            raise Failure(f"{path.source}: cannot place the line '{text}' in the launch path")
    for numbers, edge, text in path.required_rows:
        delay = float(numbers[-2]) if len(numbers) >= 2 else None
        if delay is None:
            raise Failure(f"{path.source}: no delay on the line '{text}'")
        if EDGE.match(text) or text in ("max_delay", "min_delay"):
            parts["capture_edge"] += delay
        elif LATENCY.match(text) or (PIN.match(text) and len(numbers) >= 3):
            parts["capture_latency"] += delay
        elif text == "clock uncertainty":
            parts["uncertainty"] += delay
        elif text == "clock reconvergence pessimism":
            parts["crpr"] += delay
        elif CHECK.match(text):
            parts["check"] += delay
        elif text == "output external delay":
            parts["output_delay"] += delay
        else:
            raise Failure(f"{path.source}: cannot place the line '{text}' in the capture path")
    arrival = sum(parts[name] for name in ("launch_edge", "launch_latency", "input_delay", "cell", "wire"))
    required = sum(parts[name] for name in ("capture_edge", "capture_latency", "uncertainty", "crpr", "check", "output_delay"))
    if abs(arrival - path.arrival) > TOLERANCE_NS / 2 or abs(required - path.required) > TOLERANCE_NS / 2:
        raise Failure(f"{path.source}: the parts add up to arrival {arrival:.6f} and required {required:.6f} ns, "
                      f"the report gives {path.arrival:.6f} and {path.required:.6f} ns")
    parts["data"] = parts["cell"] + parts["wire"]
    parts["skew"] = parts["launch_latency"] - parts["capture_latency"]
    return parts


def finished(log):
    if not os.path.isfile(log):
        return False
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    return bool(lines) and lines[-1] == "SCRIPT FINISHED"


def retime(session, arguments):
    mode, corner, requests, folder = session
    log = os.path.join(folder, f"{mode}_{corner}.log")
    results = os.path.join(folder, f"{mode}_{corner}.results.tsv")
    environment = dict(os.environ, WORST_STA=os.path.join(arguments.run, "timing", mode, corner, "sta.tcl"),
                       WORST_REQUESTS=requests, WORST_RESULTS=results, WORST_REPORTS=folder,
                       WORST_DESIGN=arguments.design)
    command = [arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT]
    try:
        with open(log, "w") as handle:
            process = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=arguments.timeout)
    except FileNotFoundError:
        raise Failure(f"cannot start {arguments.openroad}")
    except subprocess.TimeoutExpired:
        raise Failure(f"the {mode} {corner} session ran past {arguments.timeout} s, see {log}")
    if process.returncode != 0:
        with open(log) as handle:
            tail = [line.rstrip() for line in handle][-5:]
        raise Failure(f"the {mode} {corner} session ended with exit code {process.returncode}, see {log}:\n  "
                      + "\n  ".join(tail))
    if not os.path.isfile(results):
        raise Failure(f"the {mode} {corner} session wrote no results, see {log}")
    found = {}
    with open(results) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Failure(f"{results}: cannot read the line '{line.strip()}'")
            found[fields[0]] = {"slack": float(fields[1]), "start": fields[2], "end": fields[3], "report": fields[4]}
    return found


def write_outputs(arguments, chosen, lists):
    base = os.path.join(arguments.out, arguments.design)
    columns = ["kind", "rank", "slack_ns", "mode", "corner", "group", "start", "end", "start_pin", "end_pin",
               "data_ns", "cell_ns", "wire_ns", "input_delay_ns", "launch_latency_ns", "capture_latency_ns", "skew_ns",
               "uncertainty_ns", "crpr_ns", "check_ns", "output_delay_ns", "launch_edge_ns", "capture_edge_ns",
               "retimed_slack_ns", "other_modes", "report"]
    with open(base + ".tsv", "w") as handle:
        handle.write(f"# {arguments.design} worst paths from {arguments.run}\n")
        handle.write("\t".join(columns) + "\n")
        for kind in KINDS:
            for rank, entry in enumerate(chosen[kind], 1):
                path, parts = entry["path"], entry["parts"]
                values = [kind, str(rank), f"{entry['slack']:.4f}", entry["mode"], entry["corner"], path.group,
                          path.start, path.end, path.start_pin, path.end_pin]
                values += [f"{parts[name]:.4f}" for name in ("data", "cell", "wire", "input_delay", "launch_latency",
                                                             "capture_latency", "skew", "uncertainty", "crpr", "check",
                                                             "output_delay", "launch_edge", "capture_edge")]
                values += [f"{entry['retimed']:.6f}", entry["others"] or "-", entry["report"]]
                handle.write("\t".join(values) + "\n")

    title = f"Worst paths of {arguments.design}"
    lines = [title, "=" * len(title), "",
             f"The five worst setup paths at {arguments.setup_corner} and hold paths at {arguments.hold_corner}, "
             f"over the modes {', '.join(arguments.modes)} and every path group, as sign-off timed them in "
             f"``{arguments.run}``. Each path was timed again in OpenROAD from the inputs that sign-off's own "
             f"``sta.tcl`` names, and its slack agrees with sign-off's to within {TOLERANCE_NS * 1000:.0f} ps.",
             "", "Times are in ns. The skew is the launch latency less the capture latency. Uncertainty, "
             "pessimism removal and the library check time are given as they enter the required time.", ""]
    headings = ["#", "Slack", "Mode", "Group", "Start", "End", "Cell", "Wire", "Launch", "Capture", "Skew",
                "Uncertainty", "CRPR", "Check"]
    for kind in KINDS:
        heading = f"{kind.capitalize()} at {arguments.setup_corner if kind == 'setup' else arguments.hold_corner}"
        lines += [heading, "-" * len(heading), "", ".. list-table::", "   :header-rows: 1", ""]
        lines.append("   * - " + "\n     - ".join(headings))
        for rank, entry in enumerate(chosen[kind], 1):
            path, parts = entry["path"], entry["parts"]
            cells = [str(rank), f"{entry['slack']:.4f}", entry["mode"], path.group, f"``{path.start_pin}``",
                     f"``{path.end_pin}``"]
            cells += [f"{parts[name]:.4f}" for name in ("cell", "wire", "launch_latency", "capture_latency", "skew",
                                                        "uncertainty", "crpr", "check")]
            lines.append("   * - " + "\n     - ".join(cells))
        lines.append("")
        lines += [f"- {line}" for line in lists[kind]]
        lines.append("")
    with open(base + ".rst", "w") as handle:
        handle.write("\n".join(lines))


def summary(kind, rank, entry):
    path, parts = entry["path"], entry["parts"]
    text = (f"{kind} {rank}, {entry['mode']}, {path.group}: {path.start_pin} to {path.end_pin}, "
            f"slack {entry['slack']:.4f} ns, data {parts['data']:.4f} ns "
            f"(cell {parts['cell']:.4f}, wire {parts['wire']:.4f}), skew {parts['skew']:+.4f} ns "
            f"(launch {parts['launch_latency']:.4f}, capture {parts['capture_latency']:.4f})")
    if parts["input_delay"] or parts["output_delay"]:
        text += f", external {parts['input_delay'] - parts['output_delay']:.4f} ns"
    if entry["others"]:
        text += f", also {entry['others']}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run, timed again")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--design", required=True, help="top cell of the level")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    arguments.run = os.path.abspath(arguments.run)
    arguments.out = os.path.abspath(arguments.out)
    if not 1 <= arguments.jobs <= 4:
        raise Failure(f"--jobs {arguments.jobs} is outside 1 to 4")

    # Clear the last record of this level
    folder = os.path.join(arguments.out, arguments.design)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    for suffix in (".rst", ".tsv"):
        if os.path.exists(os.path.join(arguments.out, arguments.design + suffix)):
            os.remove(os.path.join(arguments.out, arguments.design + suffix))

    # Check the run folder
    say(f"{arguments.design} from {arguments.run}")
    if not os.path.isdir(arguments.run):
        raise Failure(f"missing run folder {arguments.run}")
    for kind, (side, report) in KINDS.items():
        corner = arguments.setup_corner if kind == "setup" else arguments.hold_corner
        for mode in arguments.modes:
            timing = os.path.join(arguments.run, "timing", mode, corner)
            for name in (report, "sta.tcl"):
                if not os.path.isfile(os.path.join(timing, name)):
                    raise Failure(f"missing {os.path.join(timing, name)}")
            if not finished(os.path.join(timing, "sta.log")):
                raise Failure(f"{os.path.join(timing, 'sta.log')} has not ended, the timing run is not complete")

    # Read sign-off's reports and keep each path once, at its worst mode
    chosen = {}
    for kind, (side, report) in KINDS.items():
        corner = arguments.setup_corner if kind == "setup" else arguments.hold_corner
        listed = {}
        blocks = 0
        for mode in arguments.modes:
            paths = read_report(os.path.join(arguments.run, "timing", mode, corner, report))
            say(f"{mode} {corner} {report}: {len(paths)} paths in groups "
                f"{', '.join(sorted({path.group for path in paths}))}")
            blocks += len(paths)
            for path in paths:
                if path.side != side:
                    raise Failure(f"{path.source}: a {path.side} path in the {kind} report")
                listed.setdefault(path.key(), []).append((path.slack, mode, path))
        entries = []
        for key, seen in listed.items():
            seen.sort(key=lambda item: (item[0], arguments.modes.index(item[1])))
            slack, mode, path = seen[0]
            others = ", ".join(f"{other} {value:.4f}" for value, other, _ in seen[1:])
            entries.append({"slack": slack, "mode": mode, "corner": corner, "path": path, "others": others})
        entries.sort(key=lambda entry: (entry["slack"], entry["path"].start_pin, entry["path"].end_pin))
        chosen[kind] = entries[:COUNT]
        if blocks >= COUNT and len(chosen[kind]) < COUNT:
            raise Failure(f"only {len(chosen[kind])} distinct {kind} paths among {blocks} listed")
        say(f"{kind}: {len(listed)} distinct paths, worst {chosen[kind][0]['slack']:.4f} ns" if chosen[kind]
            else f"{kind}: no paths")
        if not chosen[kind]:
            raise Failure(f"no {kind} paths in the reports")

    # Time the chosen paths again, one session for each mode and corner
    sessions = {}
    for kind, entries in chosen.items():
        for index, entry in enumerate(entries, 1):
            entry["id"] = f"{kind}_{index}"
            sessions.setdefault((entry["mode"], entry["corner"]), []).append((kind, entry))
    work = []
    for (mode, corner), members in sessions.items():
        requests = os.path.join(folder, f"{mode}_{corner}.requests.tsv")
        with open(requests, "w") as handle:
            for kind, entry in members:
                path = entry["path"]
                handle.write("\t".join([entry["id"], path.side, path.start_kind, path.start_pin, path.end_pin,
                                        path.end_edge]) + "\n")
        work.append((mode, corner, requests, folder))
    say(f"timing {sum(len(members) for members in sessions.values())} paths again in {len(work)} sessions, "
        f"{min(arguments.jobs, len(work))} at once")
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(retime, session, arguments): session for session in work}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future][:2]
            try:
                results.update(future.result())
                say(f"{mode} {corner} session done")
            except Failure as error:
                errors.append(str(error))
    if errors:
        raise Failure("\n".join(errors))

    # Compare with sign-off and split each path
    failures = []
    lists = {}
    for kind, entries in chosen.items():
        lists[kind] = []
        for rank, entry in enumerate(entries, 1):
            path = entry["path"]
            found = results.get(entry["id"])
            if found is None:
                failures.append(f"{entry['id']}: no result from the session")
                continue
            report = found["report"]
            retimed = read_report(report)
            if len(retimed) != 1:
                failures.append(f"{entry['id']}: {report} holds {len(retimed)} paths")
                continue
            again = retimed[0]
            entry["report"], entry["retimed"] = report, found["slack"]
            difference = found["slack"] - path.slack
            if abs(difference) > TOLERANCE_NS:
                failures.append(f"{entry['id']}: {path.start_pin} to {path.end_pin} ({entry['mode']}) re-timed at "
                                f"{found['slack']:.4f} ns, sign-off gives {path.slack:.4f} ns "
                                f"({difference * 1000:+.1f} ps)")
                continue
            if (again.start_pin, again.end_pin, again.end_edge, found["end"]) != (path.start_pin, path.end_pin,
                                                                                path.end_edge, path.end_pin):
                failures.append(f"{entry['id']}: re-timed path runs from {again.start_pin} to {again.end_pin}, "
                                f"sign-off's from {path.start_pin} to {path.end_pin}")
                continue
            if abs(again.slack - found["slack"]) > TOLERANCE_NS / 2:
                failures.append(f"{entry['id']}: {report} reads slack {again.slack:.6f} ns, the timer {found['slack']:.6f} ns")
                continue
            try:
                entry["parts"] = breakdown(again)
            except Failure as error:
                failures.append(f"{entry['id']}: {error}")
                continue
            lists[kind].append(summary(kind, rank, entry))
            say(f"{lists[kind][-1]} (re-timed {difference * 1000:+.2f} ps)")
    if failures:
        raise Failure("\n".join(failures))

    # Write the tables
    write_outputs(arguments, chosen, lists)
    say(f"PASS {arguments.design}, tables in {os.path.join(arguments.out, arguments.design)}.rst and .tsv")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        for line in str(error).splitlines():
            say(f"FAIL {line}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        say("FAIL crashed")
        sys.exit(1)
