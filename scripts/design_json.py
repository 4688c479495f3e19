#!/usr/bin/env python3
"""Writes design.json, designs/lane.json and designs/gate.json from the RTL hierarchy."""
import glob
import json
import re
import sys

BENCH_RUNS = ["+test=workload", "+test=single", "+test=loads", "+test=backpressure",
              "+test=projection", "+test=resets", "+test=numeric"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"]


def read_modules():
    modules = {}
    for path in sorted(glob.glob("rtl/*.sv")):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"^\s*(module|package)\s+(\w+)", text, re.M):
            modules[match.group(2)] = (path, text)
    return modules


def used_files(modules, top):
    seen = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name in seen or name not in modules:
            continue
        seen.add(name)
        text = modules[name][1]
        pending += re.findall(r"\b(lstm_\w+)\s*::", text)
        pending += re.findall(r"\bimport\s+(lstm_\w+)", text)
        pending += re.findall(r"^\s*(lstm_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*(?:\[[^\]]*\]\s*)?\(", text, re.M | re.S)
    paths = {modules[name][0] for name in seen}
    packages = sorted(p for p in paths if p.endswith("_pkg.sv"))
    packages.sort(key=lambda p: p != "rtl/lstm_pkg.sv")
    return packages + sorted(p for p in paths if not p.endswith("_pkg.sv"))


def design(top, files, bench_files, instance, flow_sdc):
    bench = {"top": "lstm_engine_tb", "files": bench_files + ["tb/lstm_engine_tb.sv"], "inc": [],
             "data": ["tests/cases/bench"], "seconds": 40, "timescale": "1ns/1ps", "plusargs": BENCH_RUNS}
    if instance:
        bench["instance"] = instance
    clocks = [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}]
    if top == "lstm_engine":
        clocks.append({"port": "net_clk", "period_ns": 1.0, "target_ns": 1.0})
        reset = {"port": "core_rst_n", "active": "low", "sync": False}
        more = [{"port": "net_rst_n", "active": "low", "sync": False}]
    else:
        reset = {"port": "core_rst_n", "active": "low", "sync": True}
        more = None
    entry = {"top": top, "files": files, "inc": [], "clocks": clocks, "reset": reset}
    if more:
        entry["more_resets"] = more
    entry.update({"bench": bench, "spec": "doc/specification.rst", "model": "model/lstm_model.py",
                  "macros": {"lstm_engine": MACROS + ["lstm_lane", "lstm_gate"], "lstm_gate": MACROS,
                             "lstm_lane": ["fakeram_256x128", "fakeram7_128x64"]}[top],
                  "platform": "asap7", "flow": {"config": None, "sdc": [flow_sdc]},
                  "goal": {"figure": "cells", "claimed": None},
                  "lineage": {"kind": "own", "documents": []}})
    return entry


def main():
    modules = read_modules()
    engine = used_files(modules, "lstm_engine")
    outputs = {
        "design.json": design("lstm_engine", engine, [], None, "constraints/engine.sdc"),
    }
    for level, top in (("lane", "lstm_lane"), ("gate", "lstm_gate")):
        own = used_files(modules, top)
        rest = [p for p in engine if p not in own or p.endswith("_pkg.sv")]
        rest = [p for p in rest if not p.endswith("_pkg.sv") or p not in own]
        outputs[f"designs/{level}.json"] = design(top, own, rest, f"dut.u_{level}0" if level == "lane" else "dut.u_gate",
                                                  f"constraints/{level}.sdc")
    for path, entry in outputs.items():
        with open(path, "w") as handle:
            json.dump(entry, handle, indent=1)
            handle.write("\n")
    print(" ".join(outputs), file=sys.stderr)


main()
