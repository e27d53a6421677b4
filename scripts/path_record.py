#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 0.5
TIMER_SCRIPT = Path(__file__).with_name("path_timing.tcl")
ACCUMULATOR = "u_eng.u_corr.ring[35]"


class RecordError(Exception):
    pass


# timing reports

def split_line(line):
    tokens = line.split()
    numbers = []
    while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    text = " ".join(tokens)
    match = re.fullmatch(r"(\S+) \((\S+)\)", text)
    pin, cell = (match.group(1), match.group(2)) if match else ("", "")
    return {"numbers": numbers, "text": text, "pin": pin, "cell": cell}


def parse_paths(text):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]:
        header, _, body = block.partition("\n\n")
        start = re.search(r"Startpoint: (\S+)", header).group(1)
        end = re.search(r"Endpoint: (\S+)", header).group(1)
        start_clock = re.search(r"Startpoint: .*?clocked by (\S+)\)", header, re.S)
        end_clock = re.search(r"Endpoint: .*?clocked by (\S+)\)", header, re.S)
        if start_clock and start_clock.start(1) > header.index("Endpoint:"):
            start_clock = None
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", body, re.M)
        arrival, _, required = body.partition("data arrival time")
        if not slack or not required:
            raise RecordError(f"cannot read the path to {end}")
        rows = [split_line(line) for line in arrival.splitlines()]
        rows = [row for row in rows if row["numbers"] or row["text"]]
        paths.append({
            "start": start,
            "end": end,
            "start_clock": start_clock.group(1) if start_clock else "",
            "end_clock": end_clock.group(1) if end_clock else "",
            "slack_ps": round(float(slack.group(1)) * 1000, 1),
            "rows": rows,
            "required": [split_line(line) for line in required.splitlines()],
        })
    return paths


def belongs(pin, name):
    return pin == name or pin.startswith(name + "/")


# clock arrival at the last clock pin ahead of row index before, counted from the clock edge
def clock_latency(rows, before):
    edge = next((row for row in rows[:before] if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])), None)
    pins = [row for row in rows[:before] if len(row["numbers"]) == 3 and row["pin"]]
    if edge is None or not pins:
        return None
    return pins[-1]["numbers"][2] - edge["numbers"][1]


def describe(path):
    rows = path["rows"]
    drivers = [index for index, row in enumerate(rows) if len(row["numbers"]) == 5]
    launch = next((index for index in drivers if belongs(rows[index]["pin"], path["start"])), None)
    endpoint = max((index for index, row in enumerate(rows) if belongs(row["pin"], path["end"])), default=None)
    if launch is None or endpoint is None or endpoint < launch:
        raise RecordError(f"cannot find the data path from {path['start']} to {path['end']}")

    # a full adder passed from carry to sum shows twice but is one cell
    stages = [rows[index] for index in drivers if launch < index < endpoint]
    cells = {row["pin"].rpartition("/")[0] for row in stages}
    candidates = [rows[launch]] + stages
    largest = sorted(candidates, key=lambda row: -row["numbers"][3])[:3]
    start_time = rows[launch - 1]["numbers"][-1] if launch > 0 else 0.0
    data_path = rows[endpoint]["numbers"][-1] - start_time

    launch_latency = clock_latency(rows, launch)
    capture_latency = clock_latency(path["required"], len(path["required"]))
    credit = next((row["numbers"][0] for row in path["required"] if row["text"] == "clock reconvergence pessimism"),
                  0.0)
    skew = None
    if launch_latency is not None and capture_latency is not None:
        skew = capture_latency + credit - launch_latency

    return {
        "end_pin": rows[endpoint]["pin"],
        "depth": len(cells),
        "largest": [(short_cell(row["cell"]), row["numbers"][3] * 1000) for row in largest],
        "data_path_ps": data_path * 1000,
        "skew_ps": None if skew is None else skew * 1000,
    }


def short_cell(cell):
    if cell == "in":
        return "port"
    return cell.replace("_ASAP7_75t", "")


def short_name(name):
    instance, slash, pin = name.partition("/")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance) + slash + pin


def read_report(path):
    if not path.is_file():
        raise RecordError(f"missing report {path}")
    paths = parse_paths(path.read_text())
    if not paths:
        raise RecordError(f"no path in {path}")
    return paths


# sign-off run

def figure(report, side, mode, corner):
    key = f"{side}_slack_{mode}_{corner}_ns"
    if key not in report["figures"]:
        raise RecordError(f"the sign-off report has no figure {key}")
    return report["figures"][key] * 1000


def endpoint_slack(facts, name):
    worst = None
    with open(facts) as lines:
        for line in lines:
            if not line.startswith("slack\tmax\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[5].startswith(name):
                slack = float(fields[4]) * 1000
                worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise RecordError(f"{facts} lists no endpoint of {name}")
    return worst


def timer_libraries(script):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script.read_text(), re.M)
    if not match:
        raise RecordError(f"cannot find the libraries in {script}")
    return re.findall(r'"([^"]+)"', match.group(1))


def run_timer(run, mode, corner, folder, threads):
    timing = run / "timing" / mode / corner
    netlist = run / "layout" / "final.v"
    spef = run / "parasitics" / f"{corner}.spef"
    sdc = timing / "effective.sdc"
    for needed in (netlist, spef, sdc, timing / "sta.tcl"):
        if not needed.is_file():
            raise RecordError(f"missing {needed}")
    folder.mkdir(parents=True, exist_ok=True)
    for old in ("worst.txt", "accumulator.rpt", "loop.rpt"):
        (folder / old).unlink(missing_ok=True)

    environment = dict(os.environ)
    environment.update({
        "ALIC_LIBERTY": " ".join(timer_libraries(timing / "sta.tcl")),
        "ALIC_NETLIST": str(netlist),
        "ALIC_SPEF": str(spef),
        "ALIC_SDC": str(sdc),
        "ALIC_RECORDS": str(folder),
    })
    command = ["sta", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(TIMER_SCRIPT.resolve())]
    with open(folder / "sta.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise RecordError("the timer ran past 30 minutes")
    if result.returncode != 0:
        raise RecordError(f"the timer failed with exit code {result.returncode}, see {folder / 'sta.log'}")

    worst = {}
    text = (folder / "worst.txt").read_text() if (folder / "worst.txt").is_file() else ""
    for side, value in re.findall(r"worst slack (max|min) (-?\d+\.\d+)", text):
        worst["setup" if side == "max" else "hold"] = float(value) * 1000
    if set(worst) != {"setup", "hold"}:
        raise RecordError(f"the timer wrote no worst slack, see {folder / 'sta.log'}")
    return worst, read_report(folder / "accumulator.rpt")[0], read_report(folder / "loop.rpt")[0]


def database_matches(report, definition):
    key = str(definition)
    recorded = report.get("inputs", {}).get(key)
    if recorded is None:
        raise RecordError(f"the sign-off run did not read {key}")
    digest = hashlib.sha256()
    with open(definition, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    if digest.hexdigest() != recorded:
        raise RecordError(f"{key} has changed since the sign-off run, so its reports are stale")


# fragment

def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def point(name, clock):
    text = f"``{short_name(name)}``"
    return f"{text} ({clock})" if clock else text


def table(title, rows, label=None):
    columns = ["startpoint", "endpoint", "depth", "largest stages (ps)", "data path (ps)", "clock skew (ps)",
               "slack (ps)"]
    if label:
        columns.insert(0, label)
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines += [f"   {'*' if index == 0 else ' '} - {column}" for index, column in enumerate(columns)]
    for name, path in rows:
        facts = describe(path)
        cells = [
            point(path["start"], path["start_clock"]),
            point(facts["end_pin"], path["end_clock"]),
            str(facts["depth"]),
            ", ".join(f"{cell} {delay:.1f}" for cell, delay in facts["largest"]),
            f"{facts['data_path_ps']:.1f}",
            ps(facts["skew_ps"]),
            ps(path["slack_ps"]),
        ]
        if label:
            cells.insert(0, name)
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(cells)]
    return "\n".join(lines) + "\n"


def agree(what, signoff, ours):
    if abs(signoff - ours) > TOLERANCE_PS:
        raise RecordError(f"{what}: {ours:+.1f} ps against {signoff:+.1f} ps in the sign-off run")


def record(run, definition, folder, threads):
    report_file = run / "report.json"
    if not report_file.is_file():
        raise RecordError(f"missing {report_file}")
    report = json.loads(report_file.read_text())
    database_matches(report, definition)
    timing = run / "timing"

    setup = {}
    for mode in ("func", "capture"):
        paths = sorted(read_report(timing / mode / "SS" / "setup.rpt"), key=lambda path: path["slack_ps"])
        agree(f"worst setup slack, {mode}, SS, in its report", figure(report, "setup", mode, "SS"),
              paths[0]["slack_ps"])
        setup[mode] = [(str(rank), path) for rank, path in enumerate(paths[:3], 1)]

    def worst(mode, corner, name, side):
        paths = read_report(timing / mode / corner / f"{name}.rpt")
        path = min(paths, key=lambda path: path["slack_ps"])
        agree(f"worst {side} slack, {mode}, {corner}, in its report", figure(report, side, mode, corner),
              path["slack_ps"])
        return path

    hold = [(mode, worst(mode, "FF", "hold", "hold")) for mode in ("func", "capture")]
    shift = [("setup, SS", worst("shift", "SS", "setup", "setup")), ("hold, FF", worst("shift", "FF", "hold", "hold"))]

    timer, accumulator, loop = run_timer(run, "func", "SS", folder / "timer", threads)
    comparison = [
        ("worst setup slack", figure(report, "setup", "func", "SS"), timer["setup"]),
        ("worst hold slack", figure(report, "hold", "func", "SS"), timer["hold"]),
        (f"worst setup slack into ``{ACCUMULATOR}``", endpoint_slack(timing / "func" / "SS" / "sta.tsv", ACCUMULATOR),
         accumulator["slack_ps"]),
    ]
    for what, signoff, ours in comparison:
        agree(f"timer, {what}", signoff, ours)
    correlation = [("into the accumulator", accumulator), ("from the head entry", loop)]

    verdict = report.get("verdict", "unknown")
    parts = [
        f".. generated by scripts/path_record.py from {run}\n",
        "Critical paths",
        "--------------",
        "",
        f"The paths below are those of the sign-off run in ``{run}`` (verdict {verdict}) on the routed database"
        " that it read. The setup, hold and shift paths are taken from that run's own path reports, which hold"
        " the five worst endpoints of each path group, and the worst slack of each table equals the run's figure"
        " for its mode and corner. Depth counts the cells between the launching pin and the endpoint. The data"
        " path runs from the launching clock pin, or from the external delay of a port, to the endpoint. A stage's"
        " delay includes the wire into it. Clock skew is the capture clock's latency less the launch clock's,"
        " with the reconvergence credit, so a positive skew helps setup and costs hold. A port launches at the"
        " clock latency of its reference pin. Names drop the cell type"
        " suffix that synthesis gives a register.",
        "",
        table("setup, func, SS", setup["func"], "rank"),
        table("setup, capture, SS", setup["capture"], "rank"),
        table("hold, FF, worst path of each mode", hold, "mode"),
        table("shift, worst paths", shift, "check"),
        "The correlation update turns its ring of 36 entries by one each enabled cycle, and writes the decayed"
        f" and accumulated head entry ``u_eng.u_corr.ring[0]`` into ``{ACCUMULATOR}`` in the same cycle. Its"
        " paths were timed with OpenSTA on the run's netlist, its SPEF and effective constraints of func at SS,"
        " and its libraries, with the same OCV setting. The first row is the worst path into the accumulator"
        " from any register and the second the worst path from the head entry itself.",
        "",
        table("correlation recursion, func, SS", correlation, "path"),
        ".. list-table:: the timer against the sign-off run, func, SS",
        "   :header-rows: 1",
        "",
        "   * - figure",
        "     - sign-off (ps)",
        "     - timer (ps)",
        "     - difference (ps)",
    ]
    for what, signoff, ours in comparison:
        parts += [f"   * - {what}", f"     - {signoff:+.1f}", f"     - {ours:+.1f}", f"     - {ours - signoff:+.2f}"]
    return "\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Critical path tables from a sign-off run, as an RST fragment.")
    parser.add_argument("run", type=Path, help="sign-off run folder, holding report.json")
    parser.add_argument("--def", dest="definition", type=Path, default=Path("build/layout/7_eco.def"),
                        help="routed DEF that the run must have read")
    parser.add_argument("--out", type=Path, default=Path("build/records/paths.rst"))
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    options.out.unlink(missing_ok=True)
    try:
        text = record(options.run, options.definition, options.out.parent, options.threads)
    except RecordError as error:
        print(f"path record: {error}", file=sys.stderr)
        return 1
    options.out.write_text(text)
    print(f"path record: wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
