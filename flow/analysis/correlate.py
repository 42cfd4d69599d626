#!/usr/bin/env python3
# ==============================================================================
# correlate.py : endpoint and path correlation of the stage estimates
# ==============================================================================

import csv
import re
import statistics
import sys

STAGES = ["cts", "grt", "route"]
MODELS = ["fit_all", "fit_long"]


def fail(message):
    sys.exit(f"correlate.py: {message}")


def read_slacks(tag):
    with open(f"slacks_{tag}.csv") as handle:
        slacks = {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(handle)}
    if not slacks:
        fail(f"slacks_{tag}.csv holds no endpoint")
    return slacks


def describe(values):
    values = sorted(values)
    count = len(values)
    if count == 0:
        return "no values"
    mean = statistics.fmean(values)
    spread = statistics.pstdev(values)
    pick = lambda q: values[min(count - 1, int(round(q * (count - 1))))]
    return (f"n {count:6d}  mean {mean:8.1f}  sd {spread:7.1f}  min {values[0]:8.1f}  "
            f"p5 {pick(0.05):8.1f}  median {pick(0.5):8.1f}  p95 {pick(0.95):8.1f}  max {values[-1]:8.1f}")


def fmt(value):
    return "" if value is None else f"{value:.1f}"


# ------------------------------------------------------------------------------
# Path reports
# ------------------------------------------------------------------------------

PIN = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")


def read_paths(tag):
    paths = []
    current = None
    with open(f"paths_{tag}.rpt") as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split()[1], "end": None, "phase": "launch", "launch": [], "data": [],
                           "capture": [], "edge": None, "values": {}, "slack": None}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["end"] = line.split()[1]
                continue
            match = PIN.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
                entry = {"pin": pin, "cell": cell, "slew": float(slew), "delay": float(delay),
                         "time": float(time), "cap": float(cap) if cap else None,
                         "output": fanout is not None}
                phase = current["phase"]
                if phase == "launch" and pin.rsplit("/", 1)[0] == current["start"]:
                    current["launch"].append(entry)
                    current["phase"] = "data"
                    continue
                current[phase].append(entry)
                continue
            if "data arrival time" in line and current["phase"] == "data":
                current["phase"] = "capture"
                continue
            match = VALUE.match(line)
            if match and current["phase"] == "capture":
                delay, time, text = match.groups()
                if EDGE.match(text) and current["edge"] is None:
                    current["edge"] = float(time)
                if text.startswith(("clock uncertainty", "clock reconvergence", "library setup")):
                    current["values"][text.split()[0] + " " + text.split()[1]] = float(delay)
            if "slack (" in line:
                current["slack"] = float(line.split()[0])

    # A path cut short leaves a part empty.
    if not paths:
        fail(f"paths_{tag}.rpt holds no path")
    for number, path in enumerate(paths, 1):
        for part in ("end", "launch", "data", "capture", "edge", "slack"):
            if path[part] in (None, []):
                fail(f"paths_{tag}.rpt path {number} has no {part}")
    return paths


def path_parts(path):
    return {
        "slack": path["slack"],
        "launch_latency": path["launch"][-1]["time"],
        "data_cells": sum(p["delay"] for p in path["data"] if p["output"]),
        "data_wires": sum(p["delay"] for p in path["data"] if not p["output"]),
        "capture_latency": path["capture"][-1]["time"] - path["edge"],
        "crpr": path["values"].get("clock reconvergence", 0.0),
        "setup": -path["values"].get("library setup", 0.0),
        "max_data_slew": max(p["slew"] for p in path["data"]),
        "stages": sum(1 for p in path["data"] if p["output"]),
    }


def read_nets(tag):
    with open(f"nets_{tag}.csv") as handle:
        return {row["driver"].replace(":", "/"): row for row in csv.DictReader(handle)}


def read_loads(tag):
    with open(f"nets_{tag}_loads.csv") as handle:
        return {(row["driver"].replace(":", "/"), row["load"].replace(":", "/")): row["r_path_ohm"]
                for row in csv.DictReader(handle)}


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The worst 50 routed endpoints and 50 more at evenly spaced ranks over the
# rest. The period is the capture edge of the worst routed path.
def endpoints(out, period):
    slacks = {tag: read_slacks(tag) for tag in STAGES + MODELS}
    routed = slacks["route"]
    ordered = sorted(routed, key=lambda name: routed[name])

    worst = ordered[:50]
    rest = ordered[50:]
    spread = [rest[round(i * (len(rest) - 1) / 49)] for i in range(50)]

    with open("corr_sample.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "endpoint", "a_cts_place_ps", "b_grt_ps", "c_extracted_ps",
                         "c_minus_a_ps", "c_minus_b_ps"] + [f"a_{tag}_ps" for tag in MODELS])
        for group, names in (("worst", worst), ("spread", spread)):
            for name in names:
                a = slacks["cts"].get(name)
                b = slacks["grt"].get(name)
                c = routed[name]
                writer.writerow([group, name, fmt(a), fmt(b), fmt(c),
                                 fmt(None if a is None else c - a), fmt(None if b is None else c - b)] +
                                [fmt(slacks[tag].get(name)) for tag in MODELS])

    with open("corr_endpoints.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "a_cts_place_ps", "b_grt_ps", "c_extracted_ps"])
        for name in ordered:
            writer.writerow([name, fmt(slacks["cts"].get(name)), fmt(slacks["grt"].get(name)), fmt(routed[name])])

    lines = []
    for tag in ("cts", "grt"):
        missing = [name for name in routed if name not in slacks[tag]]
        extra = [name for name in slacks[tag] if name not in routed]
        lines.append(f"{tag:5s}: {len(slacks[tag])} endpoints, {len(missing)} routed endpoints not found, "
                     f"{len(extra)} found only there")
    lines.append(f"route: {len(routed)} endpoints")
    lines.append("")
    clk = [name for name in ordered if routed[name] < period]
    groups = (("worst 50", worst), ("spread 50", spread), ("sample 100", worst + spread),
              ("all endpoints, routed slack under one period", clk), ("all endpoints", ordered))
    for label, names in groups:
        for tag, letter in [("cts", "a"), ("grt", "b")] + [(tag, "a " + tag) for tag in MODELS]:
            deltas = [routed[n] - slacks[tag][n] for n in names if n in slacks[tag]]
            lines.append(f"{label:46s} c-{letter:10s}  {describe(deltas)}")
        lines.append("")
    for label, names in groups[:2]:
        for tag, letter in (("cts", "a"), ("grt", "b"), ("route", "c")):
            values = [slacks[tag][n] for n in names if n in slacks[tag]]
            lines.append(f"{label:10s} {letter} slack   {describe(values)}")
    out.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

def paths(out, reports, signal_c):
    with open("paths_index.csv") as handle:
        index = list(csv.DictReader(handle))
    for tag, report in reports.items():
        if len(report) != len(index):
            fail(f"paths_{tag}.rpt holds {len(report)} paths, paths_index.csv {len(index)}")
    loads = {tag: read_loads(tag) for tag in STAGES}
    nets = {tag: read_nets(tag) for tag in STAGES}

    summary = csv.writer(open("path_summary.csv", "w", newline=""))
    keys = ["slack", "launch_latency", "data_cells", "data_wires", "capture_latency", "crpr", "setup",
            "max_data_slew", "stages"]
    summary.writerow(["path", "chosen_by", "startpoint", "endpoint"] +
                     [f"{key}_{tag}" for key in keys for tag in STAGES])
    detail = csv.writer(open("path_stages.csv", "w", newline=""))
    detail.writerow(["path", "stage", "driver", "cell", "net", "fanout_cap_fF_a", "cap_b", "cap_c",
                     "cell_delay_ps_a", "b", "c", "wire_delay_ps_a", "b", "c", "load_slew_ps_a", "b", "c",
                     "net_c_fF_a", "b", "c", "r_driver_to_load_ohm_a", "b", "c", "net_r_total_ohm_a", "b", "c"])

    lines = [f"{'path':>4s} {'slack a':>8s} {'a fit':>7s} {'b':>7s} {'c':>7s} | {'c-a':>7s} = "
             f"{'launch':>7s} {'cells':>7s} {'wires':>7s} {'capture':>7s} {'other':>6s} | "
             f"{'c-b':>7s} = {'launch':>7s} {'cells':>7s} {'wires':>7s} {'capture':>7s} {'other':>6s}  endpoint"]
    stages = []
    for position, entry in enumerate(index):
        chosen = {tag: report[position] for tag, report in reports.items()}
        if len({(p["start"], p["end"]) for p in chosen.values()}) != 1:
            fail(f"path {position + 1}: the stages report different paths")
        p = {tag: path_parts(chosen[tag]) for tag in STAGES}
        summary.writerow([entry["path"], entry["chosen_by"], entry["startpoint"], entry["endpoint"]] +
                         [f"{p[tag][key]:.2f}" for key in keys for tag in STAGES])
        text = (f"{position + 1:4d} {p['cts']['slack']:8.1f} {chosen['fit_all']['slack']:7.1f} "
                f"{p['grt']['slack']:7.1f} {p['route']['slack']:7.1f} |")
        for base in ("cts", "grt"):
            d = {key: p["route"][key] - p[base][key] for key in keys}
            other = d["crpr"] - d["setup"]
            text += (f" {d['slack']:7.1f} = {-d['launch_latency']:7.1f} {-d['data_cells']:7.1f} "
                     f"{-d['data_wires']:7.1f} {d['capture_latency']:7.1f} {other:6.1f} |")
        lines.append(text[:-1] + f" {entry['endpoint']}")

        # Cell stages: each output pin with the wire to the next input pin
        data = {tag: chosen[tag]["data"] for tag in STAGES}
        length = min(len(d) for d in data.values())
        stage = 0
        for i in range(length):
            if not data["route"][i]["output"]:
                continue
            stage += 1
            driver = data["route"][i]["pin"]
            row = [position + 1, stage, driver, data["route"][i]["cell"]]
            row.append(nets["route"].get(driver, {}).get("net", ""))
            row += [f"{data[t][i]['cap']:.2f}" if data[t][i]["cap"] is not None else "" for t in STAGES]
            row += [f"{data[t][i]['delay']:.2f}" for t in STAGES]
            following = i + 1 < length
            row += [f"{data[t][i + 1]['delay']:.2f}" if following else "" for t in STAGES]
            row += [f"{data[t][i + 1]['slew']:.2f}" if following else "" for t in STAGES]
            row += [nets[t].get(driver, {}).get("c_ff", "") for t in STAGES]
            load = data["route"][i + 1]["pin"] if following else ""
            row += [loads[t].get((driver, load), "") for t in STAGES]
            row += [nets[t].get(driver, {}).get("r_ohm", "") for t in STAGES]
            detail.writerow(row)
            if following:
                gap = {t: data[t][i + 1]["delay"] + (data[t][i + 2]["delay"] if i + 2 < length else 0.0)
                       for t in STAGES}
                stages.append((gap["route"] - gap["cts"], position + 1, stage, driver, row[4], data, i))
    out.write("\n".join(lines) + "\n")
    top_stages(out, stages, nets, loads, signal_c)


# The wire after a driver and the cell that it feeds, a against c, for the
# stages that lose most
def top_stages(out, stages, nets, loads, signal_c):
    with open("path_net_lengths.csv") as handle:
        lengths = {row["net"]: row for row in csv.DictReader(handle)}
    seen = set()
    lines = ["", f"{'loss':>6s} {'path':>4s} {'net':>16s} {'pins':>4s} {'hpwl':>6s} {'steiner':>7s} {'routed':>6s} "
             f"{'C a':>6s} {'C c':>6s} {'R a':>6s} {'R c':>6s} | {'wire a':>6s} {'c':>6s} {'slew a':>6s} {'c':>6s} "
             f"{'cell a':>6s} {'c':>6s}  driver -> load cell"]
    for loss, path, stage, driver, net, data, i in sorted(stages, key=lambda s: -s[0]):
        if net in seen or len(lines) > 21:
            continue
        seen.add(net)
        if net not in lengths:
            fail(f"net {net} of path {path} is missing from path_net_lengths.csv")
        a, c = data["cts"], data["route"]
        load = c[i + 1]["pin"]
        length = lengths[net]
        est = nets["cts"].get(driver, {})
        ext = nets["route"].get(driver, {})
        steiner = float(est.get("c_ff", 0)) / signal_c
        lines.append(f"{loss:6.1f} {path:4d} {net:>16s} {length['pins']:>4s} {length['hpwl_um']:>6s} "
                     f"{steiner:7.1f} {length['routed_um']:>6s} {float(est.get('c_ff', 0)):6.1f} "
                     f"{float(ext.get('c_ff', 0)):6.1f} {float(loads['cts'].get((driver, load), 0)):6.0f} "
                     f"{float(loads['route'].get((driver, load), 0)):6.0f} | {a[i + 1]['delay']:6.1f} {c[i + 1]['delay']:6.1f} "
                     f"{a[i + 1]['slew']:6.1f} {c[i + 1]['slew']:6.1f} "
                     f"{a[i + 2]['delay'] if i + 2 < len(a) else 0:6.1f} {c[i + 2]['delay'] if i + 2 < len(c) else 0:6.1f}  "
                     f"{driver} -> {load} {c[i + 1]['cell']}")
    out.write("\n".join(lines) + "\n")


# Argument: the signal wire capacitance of the placement estimate (fF/um)
if __name__ == "__main__":
    signal_c = float(sys.argv[1])
    reports = {tag: read_paths(tag) for tag in STAGES + ["fit_all"]}
    with open("corr_summary.txt", "w") as out:
        out.write("Generated by flow/analysis/correlate.sh\n\n")
        endpoints(out, reports["route"][0]["edge"])
        out.write("\n")
        paths(out, reports, signal_c)
