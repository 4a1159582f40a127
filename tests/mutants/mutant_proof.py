#!/usr/bin/env python3
"""Equivalence proofs of surviving mutants against the RTL, with Yosys."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tests", "mutants")


def level_files(level):
    """The RTL of a level as its design description lists it, which the mutant draw reads."""
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        return json.load(handle)["files"]


BOXES = """
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
module fakeram7_64x28 (output [27:0] rd_out, input [5:0] addr_in, input we_in,
                       input [27:0] wd_in, input clk, input ce_in);
endmodule
module ICGx2_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
"""

RAM_TYPES = {"fakeram_256x64", "fakeram7_64x28"}
ICG_TYPE = "ICGx2_ASAP7_75t_L"
GATE_OFFSET = 10_000_000


def run(command, log, cwd, timeout=None):
    with open(log, "w") as out:
        started = time.time()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, time.time() - started
    return result.returncode, time.time() - started


def read_script(level, work, top):
    boxes = os.path.join(work, "boxes.v")
    with open(boxes, "w") as out:
        out.write(BOXES)
    files = " ".join(level_files(level))
    return "\n".join([
        f"read_verilog -sv -lib {boxes}",
        f"read_slang --top {top} -j 1 --single-unit --compat vcs --timescale 1ns/1ps "
        f"--ignore-timing --ignore-assertions --unroll-limit 100000 -Irtl {files}",
        "setattr -unset keep_hierarchy -unset keep",
        "setattr -mod -unset keep_hierarchy -unset keep",
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "tribuf",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "opt_reduce -fine",
        "wreduce",
        "opt_expr -mux_undef -mux_bool",
        "opt_clean",
        "wreduce",
        "opt_clean",
    ])


# Netlist helpers

def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((net.get("hide_name", 0), name, index))
    return {bit: sorted(entries)[0][1:] for bit, entries in names.items()}


def net_bits(module, name):
    if name not in module["netnames"]:
        raise SystemExit(f"no net named {name}")
    return module["netnames"][name]["bits"]


def find_mutation(module, mutation):
    """The one cell that the mutation names: source line, type and connections."""
    matches = []
    names = bit_names(module)
    for name, cell in module["cells"].items():
        if cell["type"] != mutation["cell_type"]:
            continue
        source = cell["attributes"].get("src", "").split("|")[0]
        if not source.startswith(mutation["src"] + "."):
            continue
        if "instance" in mutation:
            prefix = mutation["instance"]
            connected = {b for bits in cell["connections"].values() for b in bits if isinstance(b, int)}
            if not any(names.get(b, ("",))[0].startswith(prefix) for b in connected):
                continue
        fits = True
        for port, signal in mutation.get("connected", {}).items():
            bits = cell["connections"].get(port)
            if signal.startswith("'"):
                wanted = list(signal[1:])
                wanted.reverse()
            else:
                wanted = net_bits(module, signal)
            if bits != wanted:
                fits = False
        if "drives" in mutation:
            wanted = net_bits(module, mutation["drives"])
            loads = [c["connections"]["D"] for c in module["cells"].values()
                     if c["type"] == "$dff" and c["connections"]["Q"] == wanted]
            if loads != [cell["connections"].get("Y")]:
                fits = False
        if fits:
            matches.append(name)
    if len(matches) != 1:
        raise SystemExit(f"mutation {mutation} matches {len(matches)} cells: {matches}")
    return matches[0]


def ungate_clocks(module):
    """Clock-gated registers become registers with an enable mux on the plain clock.

    The kit's gate latches ENA | SE while the clock is low, so a register behind it
    loads exactly in the cycles where that OR is high before the edge."""
    cells = module["cells"]
    next_bit = max([b for c in cells.values() for v in c["connections"].values() for b in v
                    if isinstance(b, int)] + [b for n in module["netnames"].values()
                                              for b in n["bits"] if isinstance(b, int)]) + 1
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == ICG_TYPE:
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (connections["CLK"], connections["ENA"],
                                              connections["SE"], name)
            del cells[name]
    count = 0
    for gclk, (clock, enable, test_enable, gate_name) in gates.items():
        enable_bit = next_bit
        next_bit += 1
        cells[f"{gate_name}$enable"] = {
            "hide_name": 1, "type": "$or",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": enable, "B": test_enable, "Y": [enable_bit]},
        }
        for name, cell in list(cells.items()):
            if name == f"{gate_name}$enable":
                continue
            users = [port for port, bits in cell["connections"].items() if gclk in bits]
            if not users:
                continue
            if cell["type"] != "$dff" or users != ["CLK"]:
                raise SystemExit(f"gated clock of {gate_name} reaches {name} ({cell['type']}, {users})")
            width = len(cell["connections"]["D"])
            held = list(range(next_bit, next_bit + width))
            next_bit += width
            cells[f"{name}$hold"] = {
                "hide_name": 1, "type": "$mux",
                "parameters": {"WIDTH": width},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"],
                                "S": [enable_bit], "Y": held},
            }
            cell["connections"]["D"] = held
            cell["connections"]["CLK"] = clock
            count += 1
    for name, net in module["netnames"].items():
        if any(b in gates for b in net["bits"]):
            net["bits"] = [("x" if b in gates else b) for b in net["bits"]]
    return count


def new_bits(module, count):
    module.setdefault("_next_bit", max(
        [b for c in module["cells"].values() for v in c["connections"].values() for b in v
         if isinstance(b, int)] + [b for n in module["netnames"].values() for b in n["bits"]
                                   if isinstance(b, int)]) + 1)
    first = module["_next_bit"]
    module["_next_bit"] += count
    return list(range(first, first + count))


def mux_cell(a, b, select, y):
    return {"hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(y)}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": a, "B": b, "S": select, "Y": y}}


def one_clock(module):
    """Asynchronous resets become synchronous ones, and registers on axi_clk become
    registers on clk that load every other cycle. axi_clk is the synchronous divide-by-2
    of clk with aligned rising edges, so its registers see exactly those edges."""
    cells = module["cells"]
    clock = module["ports"]["clk"]["bits"]
    for name, cell in list(cells.items()):
        if cell["type"] != "$aldff":
            continue
        parameters = cell["parameters"]
        width = len(cell["connections"]["D"])
        loaded = new_bits(module, width)
        d = cell["connections"]["D"]
        value = cell["connections"]["AD"]
        if int(str(parameters["ALOAD_POLARITY"]), 2):
            cells[name + "$load"] = mux_cell(d, value, cell["connections"]["ALOAD"], loaded)
        else:
            cells[name + "$load"] = mux_cell(value, d, cell["connections"]["ALOAD"], loaded)
        cell["type"] = "$dff"
        cell["parameters"] = {"CLK_POLARITY": parameters["CLK_POLARITY"], "WIDTH": width}
        cell["connections"] = {"CLK": cell["connections"]["CLK"], "D": loaded,
                               "Q": cell["connections"]["Q"]}
    for name, cell in list(cells.items()):
        if cell["type"] != "$adff":
            continue
        parameters = cell["parameters"]
        value = [c for c in reversed(str(parameters["ARST_VALUE"]))]
        width = len(cell["connections"]["D"])
        value = (value + ["0"] * width)[:width]
        d = cell["connections"]["D"]
        loaded = new_bits(module, width)
        if int(str(parameters["ARST_POLARITY"]), 2):
            cells[name + "$reset"] = mux_cell(d, value, cell["connections"]["ARST"], loaded)
        else:
            cells[name + "$reset"] = mux_cell(value, d, cell["connections"]["ARST"], loaded)
        cell["type"] = "$dff"
        cell["parameters"] = {"CLK_POLARITY": parameters["CLK_POLARITY"], "WIDTH": width}
        cell["connections"] = {"CLK": cell["connections"]["CLK"], "D": loaded,
                               "Q": cell["connections"]["Q"]}
    slow = module["ports"].get("axi_clk", {}).get("bits")
    tick = None
    for name, cell in list(cells.items()):
        if cell["type"] != "$dff":
            continue
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            raise SystemExit(f"{name} is clocked on a falling edge")
        if cell["connections"]["CLK"] == clock:
            continue
        if slow is None or cell["connections"]["CLK"] != slow:
            raise SystemExit(f"{name} has a clock that is neither clk nor axi_clk")
        if tick is None:
            tick = new_bits(module, 1)
            toggled = new_bits(module, 1)
            cells["$axi_tick"] = {"hide_name": 1, "type": "$dff",
                                  "parameters": {"CLK_POLARITY": 1, "WIDTH": 1}, "attributes": {},
                                  "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                                  "connections": {"CLK": clock, "D": toggled, "Q": tick}}
            cells["$axi_tick$not"] = {"hide_name": 1, "type": "$not",
                                      "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                                      "attributes": {},
                                      "port_directions": {"A": "input", "Y": "output"},
                                      "connections": {"A": tick, "Y": toggled}}
            module["netnames"]["axi_tick"] = {"hide_name": 0, "bits": tick, "attributes": {}}
        width = len(cell["connections"]["D"])
        loaded = new_bits(module, width)
        cells[name + "$axi"] = mux_cell(cell["connections"]["Q"], cell["connections"]["D"], tick, loaded)
        cell["connections"]["D"] = loaded
        cell["connections"]["CLK"] = clock
    module.pop("_next_bit", None)


def register_name(module, names, cell):
    q = cell["connections"]["Q"]
    for name, net in module["netnames"].items():
        if net["bits"] == q and not net.get("hide_name", 0):
            return name
    first = names.get(q[0])
    return f"{first[0]}[{first[1]}]+{len(q)}" if first else None


def build_miter(gold, gate, spec):
    """One module holding both netlists. Every register outside spec['separate'] exists once
    and is shared, and the proof asserts that both netlists give it the same next state, so a
    one-step induction covers everything after any common state. Registers that the mutant
    may legitimately make differ keep a copy each, with invariants written by hand."""
    separate = set(spec.get("separate", []))
    gold_names = bit_names(gold)
    gate_names = bit_names(gate)

    def gate_bit(bit):
        return bit + GATE_OFFSET if isinstance(bit, int) else bit

    mapping = {}
    for name, port in gold["ports"].items():
        if port["direction"] == "input":
            for g, m in zip(port["bits"], gate["ports"][name]["bits"]):
                mapping[gate_bit(m)] = g

    cells = {}
    ports = {}
    asserts = []
    for name, cell in gold["cells"].items():
        cells[name] = json.loads(json.dumps(cell))

    register_of = {}
    for name, cell in gold["cells"].items():
        if cell["type"] == "$dff":
            register_of[name] = register_name(gold, gold_names, cell)
    separate_cells = set()
    found_separate = set()
    for register in separate:
        bits = set(net_bits(gold, register))
        for name in register_of:
            if bits & set(gold["cells"][name]["connections"]["Q"]):
                separate_cells.add(name)
                found_separate.add(register)
    next_pairs = []
    gate_cells = {}
    for name, cell in gate["cells"].items():
        copy = json.loads(json.dumps(cell))
        for port in copy["connections"]:
            copy["connections"][port] = [gate_bit(b) for b in copy["connections"][port]]
        if cell["type"] == "$dff" and name not in separate_cells:
            if name not in register_of:
                raise SystemExit(f"gate register {name} has no gold twin")
            gold_cell = gold["cells"][name]
            for g, m in zip(gold_cell["connections"]["Q"], copy["connections"]["Q"]):
                mapping[m] = g
            next_pairs.append((register_of[name], gold_cell["connections"]["D"], copy["connections"]["D"]))
            continue
        gate_cells["gate." + name] = copy
    missing = separate - found_separate
    if missing:
        raise SystemExit(f"separate registers not found: {sorted(missing)}")

    # A RAM is cut out of both netlists. Where both sides must use it alike, its read data
    # is one free input that both sides share. A relaxed RAM may be read differently by the
    # two sides, so each side gets its own read data, tied only where the array says so.
    # A prefix RAM may be written differently, and is read alike only below its limit.
    relaxed = set(spec.get("relaxed_ram_types", []))
    prefixed = set(spec.get("prefix_rams", []))
    rams = []
    for name, cell in list(cells.items()):
        if cell["type"] in RAM_TYPES:
            del cells[name]
            twin = gate_cells.pop("gate." + name)
            index = len(rams)
            model = "prefix" if name in prefixed else "relaxed" if cell["type"] in relaxed else "exact"
            prefixed.discard(name)
            if model != "relaxed":
                for g, m in zip(cell["connections"]["rd_out"], twin["connections"]["rd_out"]):
                    mapping[m] = g
            else:
                ports[f"ram_{index}_rd_gate"] = {"direction": "input",
                                                 "bits": twin["connections"]["rd_out"]}
            rams.append((name, cell, twin, model))
            ports[f"ram_{index}_rd"] = {"direction": "input", "bits": cell["connections"]["rd_out"]}

    def remap(bits):
        return [mapping.get(b, b) for b in bits]

    for name, cell in gate_cells.items():
        for port in cell["connections"]:
            cell["connections"][port] = remap(cell["connections"][port])
        cells[name] = cell

    if prefixed:
        raise SystemExit(f"prefix RAMs not found: {sorted(prefixed)}")

    # Outputs listed as unchecked are compared by the proof's own properties instead
    unchecked = set(spec.get("unchecked_outputs", []))
    for name, port in gold["ports"].items():
        if port["direction"] == "input":
            ports[name] = {"direction": "input", "bits": port["bits"]}
        else:
            gold_bits = port["bits"]
            gate_bits = remap([gate_bit(b) for b in gate["ports"][name]["bits"]])
            ports["gold__" + name] = {"direction": "output", "bits": gold_bits}
            ports["gate__" + name] = {"direction": "output", "bits": gate_bits}
            if name in unchecked:
                unchecked.discard(name)
                continue
            asserts.append((f"output {name}", f"gold__{name} == gate__{name}"))
    if unchecked:
        raise SystemExit(f"unchecked outputs not found: {sorted(unchecked)}")

    ram_lines = []
    for index, (name, cell, twin, model) in enumerate(rams):
        for pin in ("ce_in", "we_in", "addr_in", "wd_in"):
            ports[f"gold__ram_{index}_{pin}"] = {"direction": "output",
                                                 "bits": cell["connections"][pin]}
            ports[f"gate__ram_{index}_{pin}"] = {"direction": "output",
                                                 "bits": remap(twin["connections"][pin])}
        g = f"gold__ram_{index}_"
        m = f"gate__ram_{index}_"
        if model == "exact":
            asserts.append((f"{name} enable", f"{g}ce_in == {m}ce_in"))
            asserts.append((f"{name} write", f"!{g}ce_in || {g}we_in == {m}we_in"))
            asserts.append((f"{name} address", f"!{g}ce_in || {g}addr_in == {m}addr_in"))
            asserts.append((f"{name} write data", f"!({g}ce_in && {g}we_in) || {g}wd_in == {m}wd_in"))
            continue
        width = len(cell["connections"]["addr_in"])
        if model == "prefix":
            # Every word below the limit holds the same data on both sides. A write that
            # differs lowers the limit to its address, and a write that agrees at the limit
            # raises it by one. Reads must agree and stay below the limit, so both sides
            # can share one free read data.
            limit = re.sub(r"[^A-Za-z0-9_]", "_", name) + "_limit"
            full = 1 << width
            asserts.append((f"{name} reads", f"({g}ce_in && !{g}we_in) == ({m}ce_in && !{m}we_in) && "
                            f"(!({g}ce_in && !{g}we_in) || {g}addr_in == {m}addr_in)"))
            asserts.append((f"{name} reads below the limit", f"!({g}ce_in && !{g}we_in) || {{1'b0, {g}addr_in}} < {limit}"))
            r = f"ram_{index}"
            ram_lines += [
                f"    // {name}: words below {limit} agree on both sides",
                f"    wire {r}_gold_write = {g}ce_in && {g}we_in;",
                f"    wire {r}_gate_write = {m}ce_in && {m}we_in;",
                f"    wire {r}_same = {r}_gold_write == {r}_gate_write && (!{r}_gold_write || {g}addr_in == {m}addr_in && {g}wd_in == {m}wd_in);",
                f"    wire [{width}:0] {r}_gold_low = {r}_gold_write ? {{1'b0, {g}addr_in}} : {width + 1}'d{full};",
                f"    wire [{width}:0] {r}_gate_low = {r}_gate_write ? {{1'b0, {m}addr_in}} : {width + 1}'d{full};",
                f"    wire [{width}:0] {r}_low = ({r}_gold_low < {r}_gate_low) ? {r}_gold_low : {r}_gate_low;",
                f"    reg  [{width}:0] {limit} = {width + 1}'d{full};",
                f"    always @(posedge clk) begin",
                f"        if (!{r}_same) begin",
                f"            if ({r}_low < {limit}) {limit} <= {r}_low;",
                f"        end else if ({r}_gold_write && {{1'b0, {g}addr_in}} == {limit}) begin",
                f"            {limit} <= {limit} + {width + 1}'d1;",
                f"        end",
                f"    end",
            ]
            continue
        asserts.append((f"{name} writes", f"({g}ce_in && {g}we_in) == ({m}ce_in && {m}we_in)"))
        asserts.append((f"{name} write address and data",
                        f"!({g}ce_in && {g}we_in) || ({g}addr_in == {m}addr_in && {g}wd_in == {m}wd_in)"))
        data = len(cell["connections"]["rd_out"])
        r = f"ram_{index}"
        ram_lines += [
            f"    // {name}: a read returns the array word, and both sides see one array",
            f"    wire {r}_gold_read = {g}ce_in && !{g}we_in;",
            f"    wire {r}_gate_read = {m}ce_in && !{m}we_in;",
            f"    wire {r}_write = {g}ce_in && {g}we_in;",
            f"    reg {r}_gold_read_1 = 1'b0, {r}_gate_read_1 = 1'b0, {r}_write_1 = 1'b0;",
            f"    reg {r}_gold_read_2 = 1'b0, {r}_gate_read_2 = 1'b0, {r}_write_2 = 1'b0;",
            f"    reg [{width - 1}:0] {r}_gold_addr_1 = 0, {r}_gate_addr_1 = 0, {r}_gold_addr_2 = 0, {r}_gate_addr_2 = 0;",
            f"    reg [{data - 1}:0] {r}_gold_rd_1 = 0, {r}_gate_rd_1 = 0;",
            f"    always @(posedge clk) begin",
            f"        {r}_gold_read_1 <= {r}_gold_read; {r}_gate_read_1 <= {r}_gate_read; {r}_write_1 <= {r}_write;",
            f"        {r}_gold_addr_1 <= {g}addr_in; {r}_gate_addr_1 <= {m}addr_in;",
            f"        {r}_gold_read_2 <= {r}_gold_read_1; {r}_gate_read_2 <= {r}_gate_read_1; {r}_write_2 <= {r}_write_1;",
            f"        {r}_gold_addr_2 <= {r}_gold_addr_1; {r}_gate_addr_2 <= {r}_gate_addr_1;",
            f"        {r}_gold_rd_1 <= {r}_rd; {r}_gate_rd_1 <= {r}_rd_gate;",
            f"    end",
            f"    always @* begin",
            f"        if ({r}_gold_read_1 && {r}_gate_read_1 && {r}_gold_addr_1 == {r}_gate_addr_1) assume ({r}_rd == {r}_rd_gate);",
        ]
        for first in ("gold", "gate"):
            for second in ("gold", "gate"):
                now = f"{r}_rd" if second == "gold" else f"{r}_rd_gate"
                ram_lines.append(
                    f"        if ({r}_{first}_read_2 && {r}_{second}_read_1 && !{r}_write_2 && "
                    f"{r}_{first}_addr_2 == {r}_{second}_addr_1) assume ({now} == {r}_{first}_rd_1);")
        ram_lines.append("    end")

    for index, (register, gold_d, gate_d) in enumerate(next_pairs):
        ports[f"gold__next_{index}"] = {"direction": "output", "bits": gold_d}
        ports[f"gate__next_{index}"] = {"direction": "output", "bits": remap(gate_d)}
        asserts.append((f"next state of {register}", f"gold__next_{index} == gate__next_{index}"))

    module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": {}}
    for name, net in gold["netnames"].items():
        module["netnames"][name] = {"hide_name": net.get("hide_name", 0), "bits": net["bits"],
                                    "attributes": {}}
    for name, net in gate["netnames"].items():
        module["netnames"]["gate." + name] = {"hide_name": 1,
                                              "bits": remap([gate_bit(b) for b in net["bits"]]),
                                              "attributes": {}}
    return module, asserts, next_pairs, rams, "\n".join(ram_lines)


ASSERTION = re.compile(r"^(\s*)assert\s*\((.*)\);\s*(//\s*(.*))?$")


def write_wrapper(path, module, body, asserts, shown):
    """The proof module: the miter, the generated checks and the hand-written properties.
    Every check is one bit of holds, so that a failing trace names the checks it breaks."""
    checks = list(asserts)
    kept = []
    for line in body.splitlines():
        match = ASSERTION.match(line)
        if match:
            checks.append((match.group(4) or f"property {match.group(2).strip()}", match.group(2)))
        else:
            kept.append(line)
    inputs = [(n, p) for n, p in module["ports"].items() if p["direction"] == "input"]
    outputs = [(n, p) for n, p in module["ports"].items() if p["direction"] == "output"]
    lines = ["module proof ("]
    lines.append(",\n".join(f"    input wire [{len(p['bits']) - 1}:0] {n}" for n, p in inputs))
    lines.append(");")
    for n, p in outputs:
        keep = "(* keep *) " if n in shown else ""
        lines.append(f"    {keep}wire [{len(p['bits']) - 1}:0] {n};")
    lines.append("    miter u_miter (")
    lines.append(",\n".join(f"        .{n}({n})" for n, _ in inputs + outputs))
    lines.append("    );")
    lines.append(f"    (* keep *) wire [{len(checks) - 1}:0] holds;")
    for index, (label, expression) in enumerate(checks):
        lines.append(f"    assign holds[{index}] = {expression}; // {label}")
    lines.append("    always @* begin")
    lines.append("        assert (&holds);")
    lines.append("    end")
    lines.extend(kept)
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return [label for label, _ in checks]


def broken_checks(log, labels):
    """Labels of the checks that the last failing step of a trace breaks."""
    broken = []
    with open(log) as handle:
        for line in handle:
            if "Time Signal" in line:
                broken = []
            fields = line.split()
            if len(fields) >= 5 and fields[1] == "\\holds":
                bits = fields[-1]
                if len(bits) == len(labels):
                    failing = [labels[len(bits) - 1 - i] for i, b in enumerate(bits) if b == "0"]
                    if failing:
                        broken.append((fields[0], failing))
    return broken


REFERENCE = re.compile(r"\{(gold|gate):([^}]+)\}")


def prepare(proof, work):
    # A proof runs on a level, or on one module of a level's RTL
    level = proof.get("module", proof["level"])
    os.makedirs(work, exist_ok=True)
    read = read_script(proof["level"], work, level)

    # Gold netlist
    gold_json = os.path.join(work, "gold.json")
    script = os.path.join(work, "gold.ys")
    with open(script, "w") as out:
        out.write(read + f"\nwrite_json {gold_json}\n")
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, "gold.log"), ROOT)
    if code != 0:
        raise SystemExit(f"reading the RTL failed, see {work}/gold.log")
    with open(gold_json) as handle:
        gold = json.load(handle)["modules"][level]

    # Gate netlist: the one mutation of the draw. A rule proof has none, so both sides
    # are the RTL and the proof shows only its own properties.
    mutation = proof.get("mutation")
    if mutation:
        cell = find_mutation(gold, mutation)
        command = f"mutate -mode {mutation['mode']} -module {level} -cell {cell} -port {mutation['port']}"
        command += f" -portbit {mutation.get('bit', 0)}"
    else:
        cell = "-"
        command = ""
    gate_json = os.path.join(work, "gate.json")
    both_json = os.path.join(work, "both.json")
    script = os.path.join(work, "gate.ys")
    with open(script, "w") as out:
        out.write(f"read_json {gold_json}\n{command}\nopt_clean\nmemory -nomap\nmemory_map\nopt_clean\n"
                  f"dffunmap\nwrite_json {gate_json}\ndesign -reset\nread_json {gold_json}\n"
                  f"memory -nomap\nmemory_map\nopt_clean\ndffunmap\nwrite_json {both_json}\n")
    code, _ = run(["yosys", "-q", "-s", script], os.path.join(work, "gate.log"), ROOT)
    if code != 0:
        raise SystemExit(f"mutating failed, see {work}/gate.log")
    with open(both_json) as handle:
        gold = json.load(handle)["modules"][level]
    with open(gate_json) as handle:
        gate = json.load(handle)["modules"][level]
    gated = ungate_clocks(gold)
    ungate_clocks(gate)
    one_clock(gold)
    one_clock(gate)

    module, asserts, next_pairs, rams, ram_lines = build_miter(gold, gate, proof)

    # Nets that the properties name become ports of the miter: {gold:NET} is the net of the
    # original (the shared net where the register is shared) and {gate:NET} that of the mutant
    gate_nets = {name[5:]: net["bits"] for name, net in module["netnames"].items()
                 if name.startswith("gate.")}
    shown = []

    def expose(match):
        side, reference = match.group(1), match.group(2).strip()
        port = f"{side}__" + re.sub(r"[^A-Za-z0-9_]", "_", reference)
        if port not in module["ports"]:
            if side == "gold":
                bits = net_bits(gold, reference)
            elif reference in gate_nets:
                bits = gate_nets[reference]
            else:
                raise SystemExit(f"no net named {reference} in the mutant")
            module["ports"][port] = {"direction": "output", "bits": bits}
            shown.append(port)
        return port

    body = REFERENCE.sub(expose, proof.get("properties", "")) + "\n" + ram_lines
    with open(os.path.join(work, "shown.json"), "w") as out:
        json.dump(shown, out)
    miter_json = os.path.join(work, "miter.json")
    with open(miter_json, "w") as out:
        json.dump({"creator": "mutant_proof", "modules": {"miter": module}}, out)
    wrapper = os.path.join(work, "proof.sv")
    labels = write_wrapper(wrapper, module, body, asserts, shown)
    with open(os.path.join(work, "labels.json"), "w") as out:
        json.dump(labels, out)
    return miter_json, wrapper, cell, gated, len(next_pairs), len(rams)


def prove(proof, work, steps, timeout):
    miter_json, wrapper, cell, gated, shared, rams = prepare(proof, work)
    front = [
        f"read_json {miter_json}",
        f"read_verilog -formal -sv {wrapper}",
        "hierarchy -top proof",
        "proc",
        "chformal -lower",
        "flatten",
        "opt -full",
        "dffunmap",
        "opt_clean -purge",
        "stat",
    ]
    with open(os.path.join(work, "shown.json")) as handle:
        shows = " ".join(f"-show {name}" for name in json.load(handle))
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as out:
        out.write("\n".join(front + [
            f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps {steps} "
            f"-timeout {timeout} -dump_vcd {os.path.join(work, 'induction.vcd')} -show-ports -show holds {shows}",
        ]) + "\n")
    log = os.path.join(work, "prove.log")
    code, seconds = run(["yosys", "-s", script], log, ROOT, timeout=timeout * (2 * steps + 2) + 300)
    with open(log) as handle:
        text = handle.read()
    detail = ""
    if code is None:
        verdict = "timeout"
    elif code == 0 and "Induction step proven: SUCCESS!" in text:
        verdict = "equivalent"
    elif "model found for base case: FAIL!" in text:
        verdict = "differs"
        detail = ", base case fails from zeros"
    elif "Reached maximum number of time steps -> proof failed." in text:
        verdict = "differs"
    else:
        verdict = "error"

    # A change that the proof rejects is run from a start of zeros as well, so
    # that the record shows a reachable divergence and not only a failed induction
    bmc = proof.get("bmc", 0)
    if verdict == "differs" and bmc and not detail:
        script = os.path.join(work, "bmc.ys")
        with open(script, "w") as out:
            out.write("\n".join(front + [
                f"sat -seq {bmc} -prove-asserts -set-assumes -set-init-zero -timeout {timeout} "
                f"-dump_vcd {os.path.join(work, 'bmc.vcd')} -show-ports -show holds",
            ]) + "\n")
        bmc_log = os.path.join(work, "bmc.log")
        code, more = run(["yosys", "-s", script], bmc_log, ROOT, timeout=timeout + 300)
        seconds += more
        with open(bmc_log) as handle:
            text = handle.read()
        if code is not None and "SAT proof finished - model found: FAIL!" in text:
            detail = f", reached from zeros within {bmc} cycles"
        elif code == 0 and "SUCCESS" in text:
            detail = f", no divergence within {bmc} cycles from zeros"
        else:
            detail = ", BMC did not finish"
    with open(os.path.join(work, "labels.json")) as handle:
        labels = json.load(handle)
    if "mutation" not in proof:
        verdict = {"equivalent": "holds", "differs": "fails"}.get(verdict, verdict)
    for name in ("bmc.log", "prove.log"):
        path = os.path.join(work, name)
        if verdict in ("differs", "fails") and os.path.exists(path):
            broken = broken_checks(path, labels)
            if broken:
                step, failing = broken[0]
                detail += f"; {name[:-4]} step {step} breaks: " + "; ".join(failing[:6])
                break
    return verdict, detail, seconds, cell, gated, shared, rams, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants_work", "proofs"))
    parser.add_argument("--proofs", default=os.path.join(HERE, "proofs.toml"))
    arguments = parser.parse_args()
    with open(arguments.proofs, "rb") as handle:
        table = tomllib.load(handle)
    proofs = table["proof"]
    bases = table.get("base", {})
    # A proof may take the level, registers and properties of an earlier one and add to them.
    # Its own bases, one or a list, replace the properties that it would take.
    by_name = {}
    for proof in proofs:
        if "properties_from" in proof:
            source = by_name[proof["properties_from"]]
            keys = ["level", "module", "separate", "relaxed_ram_types", "prefix_rams", "unchecked_outputs"]
            if "base" not in proof:
                keys.append("properties")
            for key in keys:
                if key in source and key not in proof:
                    proof[key] = source[key]
        if "base" in proof:
            names = proof["base"] if isinstance(proof["base"], list) else [proof["base"]]
            proof["properties"] = "".join(bases[name]["text"] for name in names) + proof.get("properties", "")
        proof["properties"] = proof.get("properties", "") + proof.pop("extra_properties", "")
        proof["separate"] = list(proof.get("separate", [])) + proof.pop("extra_separate", [])
        by_name[proof["name"]] = proof
    chosen = [p for p in proofs if not arguments.names or p["name"] in arguments.names]
    if not chosen:
        raise SystemExit("no proof of that name")
    failures = 0
    for proof in chosen:
        work = os.path.join(arguments.work, proof["name"])
        if os.path.isdir(work):
            shutil.rmtree(work)
        try:
            verdict, detail, seconds, cell, gated, shared, rams, log = prove(
                proof, work, proof.get("steps", 1), proof.get("timeout", 600))
        except SystemExit as error:
            verdict, detail, seconds, cell, gated, shared, rams, log = (
                "error", f" ({error})", 0, "-", 0, 0, 0, work)
        expected = proof["expect"]
        status = "PASS" if verdict == expected else "FAIL"
        if status == "FAIL":
            failures += 1
        print(f"{status} {proof['name']}: {verdict}{detail} (expected {expected}), {seconds:.0f} s, "
              f"cell {cell}, {shared} shared registers, {gated} gated, {rams} RAMs; {log}")
    print("MUTANT PROOFS " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
