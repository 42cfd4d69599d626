#!/usr/bin/env python3
# ==============================================================================
# gates.py : spread of the gated clk branches at 4_cts and 6_final
# ==============================================================================

import csv
import re
import statistics
import sys

STAGES = ["cts", "final"]
SLEW_TARGET = 75.0      # tree stage, set_max_transition -clock_path
SLEW_LIMIT = 320.0      # Liberty default_max_transition, as the clock check reads it


def fail(message):
    sys.exit(f"gates.py: {message}")


def family(gate):
    if not gate:
        return "ungated"
    name = re.sub(r"\[\d+\]", "[*]", gate)
    if name.startswith("u_slot_state.g_slot") or name.startswith("u_slot_state.g_cluster[*].g_slot"):
        return "slot"
    if name.startswith("u_slot_state.g_cluster"):
        return "slot cluster"
    match = re.match(r"u_gstate\.g_group\[\*\]\.u_(\w+)_gate", name)
    if match:
        return f"gstate {match.group(1)}"
    if name == "u_intake.u_s3_gate.u_icg":
        return "intake s3"
    if name.startswith("u_intake"):
        return "intake other"
    if name.startswith("u_framer"):
        return "framer"
    return name.split(".")[0]


def read(kind, stage):
    with open(f"{kind}_{stage}.csv") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{kind}_{stage}.csv is empty")
    return rows


def num(value):
    return float(value) if value not in ("", None) else None


# ------------------------------------------------------------------------------
# Tree tables
# ------------------------------------------------------------------------------

# Registers and buffers by the gate above them, "" for the ungated tree
gate_rows = {}
registers = {}
buffers = {}
for stage in STAGES:
    gate_rows[stage] = {g["gate"]: g for g in read("gates", stage)}
    registers[stage] = {}
    for reg in read("sinks", stage):
        if reg["master"].startswith(("SDF", "DFF", "DLL")):
            registers[stage].setdefault(reg["gate"], []).append(reg)
    if "" not in registers[stage]:
        fail(f"no ungated register at {stage}")
    buffers[stage] = {}
    for buf in read("buffers", stage):
        key = "loads" if int(buf["loads"]) > 0 else "dummy"
        buffers[stage].setdefault(buf["gate"], {"loads": [], "dummy": []})[key].append(buf)


def geometry(regs, gate):
    xs = [float(r["x_um"]) for r in regs]
    ys = [float(r["y_um"]) for r in regs]
    cx, cy = statistics.fmean(xs), statistics.fmean(ys)
    result = {"x0": min(xs), "y0": min(ys), "x1": max(xs), "y1": max(ys),
              "hpwl": max(xs) - min(xs) + max(ys) - min(ys), "cx": cx, "cy": cy, "dist": None}
    if gate is not None:
        result["dist"] = abs(float(gate["x_um"]) - cx) + abs(float(gate["y_um"]) - cy)
    return result


def timing(regs, what):
    arrivals = [num(r["arrival_ps"]) for r in regs if num(r["arrival_ps"]) is not None]
    slews = [num(r["slew_ps"]) for r in regs if num(r["slew_ps"]) is not None]
    if not arrivals or not slews:
        fail(f"no timed register under {what}")
    return {"min": min(arrivals), "max": max(arrivals), "mean": statistics.fmean(arrivals),
            "spread": max(arrivals) - min(arrivals), "slew": max(slews),
            "over_target": sum(1 for s in slews if s > SLEW_TARGET),
            "over_limit": sum(1 for s in slews if s > SLEW_LIMIT)}


# ------------------------------------------------------------------------------
# Gate table
# ------------------------------------------------------------------------------

rows = []
for name in sorted(gate_rows["final"]) + [""]:
    regs = registers["final"].get(name, [])
    if not regs:
        continue
    gate = gate_rows["final"].get(name)
    geo = geometry(regs, gate)
    row = {"gate": name or "(ungated)", "family": family(name), "registers": len(regs),
           "master_final": gate["master"] if gate else "", **geo}
    for stage in STAGES:
        t = timing(registers[stage].get(name, []), f"{name or 'the ungated tree'} at {stage}")
        b = buffers[stage].get(name, {"loads": [], "dummy": []})
        g = gate_rows[stage].get(name)
        row[f"buffers_{stage}"] = len(b["loads"])
        row[f"dummy_{stage}"] = len(b["dummy"])
        row[f"buffer_slew_{stage}"] = max([num(x["input_slew_ps"]) for x in b["loads"]] or [0.0])
        tree = [num(x["input_slew_ps"]) for x in b["loads"] + b["dummy"]] + \
               [num(x["output_slew_ps"]) for x in b["loads"]]
        if g:
            tree.append(num(g["gclk_slew_ps"]))
        row[f"tree_over_limit_{stage}"] = sum(1 for v in tree if v is not None and v > SLEW_LIMIT)
        row[f"gate_clk_{stage}"] = num(g["clk_arrival_ps"]) if g else None
        row[f"gclk_slew_{stage}"] = num(g["gclk_slew_ps"]) if g else None
        for key in t:
            row[f"{key}_{stage}"] = t[key]
    rows.append(row)

keys = ["gate", "family", "registers", "master_final", "x0", "y0", "x1", "y1", "hpwl", "dist",
        "buffers_cts", "buffers_final", "dummy_final", "gate_clk_cts", "gate_clk_final",
        "min_cts", "max_cts", "spread_cts", "slew_cts", "min_final", "max_final", "mean_final", "spread_final",
        "slew_final", "buffer_slew_final", "gclk_slew_final", "over_target_final", "over_limit_final",
        "tree_over_limit_final"]
with open("gate_table.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(keys)
    for row in rows:
        writer.writerow(["" if row.get(k) is None else (f"{row[k]:.1f}" if isinstance(row[k], float) else row[k])
                         for k in keys])

# ------------------------------------------------------------------------------
# Families
# ------------------------------------------------------------------------------

families = {}
for row in rows:
    families.setdefault(row["family"], []).append(row)
order = sorted(families, key=lambda f: -max(r["max_final"] for r in families[f]))


def med(values):
    return statistics.median(values) if values else 0.0


def gate_key(row):
    return "" if row["gate"] == "(ungated)" else row["gate"]


lines = ["Generated by flow/analysis/correlate.sh", ""]
lines.append(f"{'family':14s} {'gates':>5s} {'regs':>6s} {'regs/gate':>11s} {'hpwl med/max':>13s} "
             f"{'dist med/max':>13s} {'bufs/gate':>9s} | {'cts min':>7s} {'max':>6s} {'spread':>6s} {'slew':>5s} | "
             f"{'final min':>9s} {'max':>6s} {'mean':>6s} {'spread':>6s} {'slew':>6s} {'>75':>5s} {'>320':>5s} {'tree>320':>8s}")
for fam in order:
    group = families[fam]
    t = timing([r for row in group for r in registers["final"][gate_key(row)]], f"{fam} at final")
    tc = timing([r for row in group for r in registers["cts"].get(gate_key(row), [])], f"{fam} at cts")
    counts = [row["registers"] for row in group]
    dists = [row["dist"] for row in group if row["dist"] is not None]
    lines.append(f"{fam:14s} {len(group):5d} {sum(counts):6d} {min(counts):3d}/{med(counts):3.0f}/{max(counts):3d} "
                 f"{med([r['hpwl'] for r in group]):6.0f}/{max(r['hpwl'] for r in group):5.0f} "
                 f"{med(dists):6.0f}/{max(dists or [0]):5.0f} {statistics.fmean(r['buffers_final'] for r in group):9.1f} | "
                 f"{tc['min']:7.1f} {tc['max']:6.1f} {tc['spread']:6.1f} {tc['slew']:5.1f} | "
                 f"{t['min']:9.1f} {t['max']:6.1f} {t['mean']:6.1f} {t['spread']:6.1f} {t['slew']:6.1f} "
                 f"{t['over_target']:5d} {t['over_limit']:5d} "
                 f"{t['over_limit'] + sum(r['tree_over_limit_final'] for r in group):8d}")

# ------------------------------------------------------------------------------
# Skew contributors
# ------------------------------------------------------------------------------

lines.append("")
for stage in STAGES:
    everything = [r for regs in registers[stage].values() for r in regs]
    whole = timing(everything, f"the clk tree at {stage}")
    lines.append(f"{stage}: clk register arrivals {whole['min']:.1f} to {whole['max']:.1f} ps, skew {whole['spread']:.1f} ps "
                 f"over {len(everything)} registers")
    for fam in order:
        rest = [r for name, regs in registers[stage].items() if family(name) != fam for r in regs]
        t = timing(rest, f"the clk tree less {fam} at {stage}")
        lines.append(f"    without {fam:14s}: {t['min']:6.1f} to {t['max']:6.1f} ps, skew {t['spread']:6.1f} ps")

    # Families taken away one at a time, each time the one whose removal
    # narrows the spread most
    left = set(order)
    steps = []
    while len(left) > 1:
        best = None
        for fam in left:
            rest = [r for name, regs in registers[stage].items() if family(name) in left - {fam} for r in regs]
            t = timing(rest, f"the clk tree less {fam} at {stage}")
            if best is None or t["spread"] < best[1]["spread"]:
                best = (fam, t)
        left.discard(best[0])
        steps.append(f"{best[0]} ({best[1]['min']:.1f} to {best[1]['max']:.1f}, {best[1]['spread']:.1f})")
        if best[0] == "ungated" or len(steps) >= 6:
            break
    lines.append(f"    greedy removal: {whole['spread']:.1f} -> " + " -> ".join(steps))

    # Gates whose registers arrive outside the ungated range
    free = timing(registers[stage][""], f"the ungated tree at {stage}")
    late = []
    for name, regs in registers[stage].items():
        if not name:
            continue
        t = timing(regs, f"{name} at {stage}")
        late.append((t["max"] - free["max"], free["min"] - t["min"], name, t))
    late.sort(reverse=True)
    lines.append(f"    ungated range {free['min']:.1f} to {free['max']:.1f} ps; gates with registers after it: "
                 f"{sum(1 for entry in late if entry[0] > 0)}, before it: {sum(1 for entry in late if entry[1] > 0)}")
    for excess, early, name, t in late[:8]:
        lines.append(f"      {excess:+7.1f} ps late  {name} ({family(name)}, max {t['max']:.1f}, slew {t['slew']:.1f})")
    lines.append("")

with open("gate_families.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
