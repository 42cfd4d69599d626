#!/usr/bin/env python3
# ==============================================================================
# spef_nets.py : per-net capacitance and resistance of a SPEF
# ==============================================================================

import csv
import heapq
import sys

C_SCALE = {"PF": 1000.0, "FF": 1.0}
R_SCALE = {"OHM": 1.0, "KOHM": 1000.0}


def unescape(name):
    return name.replace("\\", "")


# Lowest resistance from the driver to each load that the network reaches
def path_resistances(driver, loads, resistors):
    graph = {}
    for a, b, r in resistors:
        graph.setdefault(a, []).append((b, r))
        graph.setdefault(b, []).append((a, r))
    if driver not in graph:
        return {}
    distance = {driver: 0.0}
    queue = [(0.0, driver)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance.get(node, 1e30):
            continue
        for other, r in graph[node]:
            if d + r < distance.get(other, 1e30):
                distance[other] = d + r
                heapq.heappush(queue, (d + r, other))
    return {load: distance[load] for load in loads if load in distance}


def finish(net, writer, wanted, loads_writer):
    pins = set(net["pins"])
    total = sum(r for _, _, r in net["res"])
    wire = sum(r for a, b, r in net["res"] if a not in pins and b not in pins)
    loads = [pin for pin in net["pins"] if pin != net["driver"]]
    reached = path_resistances(net["driver"], loads, net["res"]) if net["driver"] else {}
    if net["driver"] in wanted:
        for load in loads:
            if load in wanted and load in reached:
                loads_writer.writerow([net["name"], net["driver"], load, "%.5g" % reached[load]])
    paths = list(reached.values())
    writer.writerow([net["name"], "%.5g" % net["c"], "%.5g" % total, "%.5g" % wire,
                     len(net["pins"]), net["driver"] or "",
                     "%.5g" % max(paths) if paths else "",
                     "%.5g" % (sum(paths) / len(paths)) if paths else ""])


def parse(path, output, wanted, load_output):
    loads_writer = csv.writer(open(load_output, "w", newline=""))
    loads_writer.writerow(["net", "driver", "load", "r_path_ohm"])
    writer = csv.writer(open(output, "w", newline=""))
    writer.writerow(["net", "c_ff", "r_ohm", "r_wire_ohm", "pins", "driver",
                     "r_path_max_ohm", "r_path_mean_ohm"])

    names = {}

    def mapped(token):
        if token.startswith("*") and ":" in token:
            inst, pin = token.split(":", 1)
            return names.get(inst, inst) + ":" + pin
        return names.get(token, token)

    c_scale = r_scale = None
    section = None
    net = None
    count = 0
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_scale = float(words[1]) * C_SCALE[words[2]]
            elif key == "*R_UNIT":
                r_scale = float(words[1]) * R_SCALE[words[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[key] = unescape(words[1])
            elif key == "*D_NET":
                if c_scale is None or r_scale is None:
                    sys.exit(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                section = "net"
                net = {"name": unescape(mapped(words[1])), "c": float(words[2]) * c_scale,
                       "pins": [], "driver": None, "res": []}
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                if net is None:
                    sys.exit(f"{path}: *END outside a net")
                finish(net, writer, wanted, loads_writer)
                count += 1
                net = None
                section = None
            elif section == "conn" and key in ("*I", "*P"):
                pin = unescape(mapped(words[1]))
                direction = words[2]
                net["pins"].append(pin)
                if (key == "*I" and direction == "O") or (key == "*P" and direction == "I"):
                    net["driver"] = pin
            elif section == "res" and len(words) >= 4:
                net["res"].append((unescape(mapped(words[1])), unescape(mapped(words[2])),
                                   float(words[3]) * r_scale))
    if net is not None:
        sys.exit(f"{path}: net {net['name']} has no *END")
    if count == 0:
        sys.exit(f"{path}: no *D_NET")


# Arguments: SPEF, net table, pin list of the reported paths (Tcl list
# lines). The resistance from the driver to each load on a path goes to the
# load table beside the net table.
if __name__ == "__main__":
    spef, output, pin_file = sys.argv[1:4]
    wanted = set()
    for line in open(pin_file):
        for word in line.split():
            wanted.add(word.strip("{}").replace("/", ":"))
    if not wanted:
        sys.exit(f"{pin_file}: no path pins")
    parse(spef, output, wanted, output.replace(".csv", "_loads.csv"))
