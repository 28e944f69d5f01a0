# ============================================================================
# reset_sweep.py : reset edge sweep on the top netlist with delays
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(HERE.parent / "scan"))
sys.path.insert(0, str(HERE.parent / "latency"))

import liberty  # noqa: E402
from latency import netlist_cells  # noqa: E402

CASES = ("write", "read", "bridge")
CASE_RESET = {"write": "rst_n", "read": "rst_n", "bridge": "presetn"}
CASE_OUTCOMES = {"write": ("okay", "error"), "read": ("okay", "error"), "bridge": ("executed", "dropped")}
WINDOWS = ("P", "P-10ns")
KIT_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
              "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
VALUE = re.compile(r"\(([^()]*)\)")
GROUP_SIZE = 256


class SweepError(Exception):
    pass


def fail(message):
    print(f"reset sweep: {message}")
    print("RESET SWEEP FAIL could not run")
    sys.exit(1)


def run(command, log_path, limit, environment=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit,
                                  env=environment).returncode
        except subprocess.TimeoutExpired:
            raise SweepError(f"{command[0]} ran past {limit} s, see {log_path}")
        except FileNotFoundError:
            raise SweepError(f"{command[0]} is not installed")


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
# The partition runs from its RTL at zero delay, elaborated by Yosys because
# Icarus cannot index the RTL's packed arrays by variables.
def elaborate_partition(out, models, sequential_liberty):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(model) for model in models] + [str(ROOT / path) for path in design["files"]]
    netlist = out / "dq_cluster_elaborated.v"
    script = (f"read_liberty -lib {sequential_liberty}; "
              f"read_slang --top dq_cluster {' '.join(sources)}; "
              f"hierarchy -top dq_cluster; proc; opt_clean; write_verilog -noattr {netlist}")
    status = run(["yosys", "-q", "-p", script], out / "elaborate.log", 900)
    if status != 0 or not netlist.exists():
        raise SweepError(f"Yosys could not elaborate dq_cluster, see {out / 'elaborate.log'}")
    return netlist


# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
def kit_liberty(directory, process):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, release in KIT_GROUPS.items():
            files.append(Path(directory) / f"asap7sc7p5t_{group}_{vt}_{process}_nldm_{release}")
    return files


def write_sdf(out, netlist, spef, libraries):
    sdf = out / "dq_bank_raw.sdf"
    sdf.unlink(missing_ok=True)
    environment = dict(os.environ, SWEEP_NETLIST=str(netlist), SWEEP_SPEF=str(spef or ""),
                       SWEEP_SDF=str(sdf), SWEEP_LIBERTY=" ".join(str(path) for path in libraries))
    status = run(["sta", "-no_init", "-exit", str(HERE / "write_sdf.tcl")], out / "write_sdf.log", 1800,
                 environment)
    if status != 0 or not sdf.exists():
        raise SweepError(f"OpenSTA wrote no SDF, see {out / 'write_sdf.log'}")
    return sdf


def latest(values):
    triple = values.split(":")
    numbers = [float(part) for part in triple if part.strip()]
    return max(numbers) if numbers else None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# A pin is the instance and the pin name joined by the last dot that is not
# escaped.
def pin_name(text, names):
    parts = re.split(r"(?<!\\)\.", text)
    if len(parts) == 1:
        return None, unescape(text)
    instance = unescape(".".join(parts[:-1]))
    return names.get(instance, instance), unescape(parts[-1])


# Icarus ignores COND entries, so the conditional arcs of a path are merged
# into one entry with the largest rise and fall delays. Cells without a
# generated model (the partition and the macros) are kept apart, for their
# outputs to be delayed in the netlist copy. Without parasitics the clock is
# ideal, as in timing before the clock tree, so the clock gates get no
# delay either.
def read_sdf(raw, modelled, names, tied, ideal_clock):
    counts = {"iopath": 0, "zero_clock": 0, "tied": 0, "cells": 0, "timed": {},
              "wires_driver": 0, "wires_load": 0, "wires_lost": 0}
    timed = {}
    lines = raw.read_text().splitlines()
    header = []
    index = 0
    while index < len(lines) and not lines[index].strip().startswith("(CELL"):
        text = lines[index].strip()
        if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
            raise SweepError(f"SDF time scale {text} is not 1ps")
        if text.startswith(("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(DIVIDER")):
            header.append(lines[index])
        index += 1
    if not any(line.strip() == "(TIMESCALE 1ps)" for line in lines[:index]):
        raise SweepError(f"{raw} gives no time scale of 1ps")
    cells = []
    interconnects = []
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line != "(CELL":
            continue
        cell_type = re.match(r'\(CELLTYPE "([^"]+)"\)', lines[index].strip())
        instance = re.match(r"\(INSTANCE\s*(.*?)\)$", lines[index + 1].strip())
        if not cell_type or not instance:
            raise SweepError(f"unexpected SDF cell header at line {index}")
        index += 2
        paths = {}
        depth = 1
        while depth > 0:
            text = lines[index].strip()
            index += 1
            depth += text.count("(") - text.count(")")
            match = re.match(r"\(IOPATH (\S+) (\S+) (.*?)\)+$", text)
            if match:
                key = (match.group(1), match.group(2))
                delays = [latest(value) for value in VALUE.findall(match.group(3) + ")")]
                if key in paths and len(paths[key]) == len(delays):
                    delays = [max(a, b) if a is not None and b is not None else a if b is None else b
                              for a, b in zip(paths[key], delays)]
                paths[key] = delays
                continue
            match = re.match(r"\(INTERCONNECT (\S+) (\S+) (.*)\)$", text)
            if match:
                delays = [latest(value) for value in VALUE.findall(match.group(3))]
                if any(delays):
                    interconnects.append((pin_name(match.group(1), names), pin_name(match.group(2), names),
                                          delays))
        name = cell_type.group(1)
        if instance.group(1) == "" or name == "dq_bank":
            continue
        instance_name = unescape(instance.group(1))
        instance_name = names.get(instance_name, instance_name)
        if name not in modelled:
            counts["timed"][name] = counts["timed"].get(name, 0) + 1
            timed[instance_name] = (name, paths)
            continue
        if ideal_clock and name.startswith("ICG"):
            for key in paths:
                paths[key] = [0.0 for _ in paths[key]]
                counts["zero_clock"] += 1
        for key in [key for key in paths if key[0] in tied.get(instance_name, ())]:
            del paths[key]
            counts["tied"] += 1
        if paths:
            cells.append((name, instance_name, paths))
    fold_wires(cells, interconnects, counts)
    return header, cells, timed, counts


def add_delay(delays, wire):
    return [None if value is None else value + (wire[index] if index < len(wire) else max(wire))
            for index, value in enumerate(delays)]


# Icarus cannot annotate INTERCONNECT between pins of the grouped netlist,
# so wire delays go into the cell arcs. A net driven by a cell adds its
# largest wire delay to the driver's arcs into that pin, which is exact for
# the farthest load and a few ps early for the others. A net driven by a
# port, the partition or a macro adds each wire's delay to the arcs of its
# load, and is lost at a load pin without arcs (a flop's D).
def fold_wires(cells, interconnects, counts):
    by_instance = {instance: paths for _, instance, paths in cells}
    largest = {}
    for source, sink, delays in interconnects:
        wire = [value or 0.0 for value in delays]
        if source[0] in by_instance:
            previous = largest.get(source, [0.0] * len(wire))
            largest[source] = [max(a, b) for a, b in zip(previous, wire)]
            continue
        paths = by_instance.get(sink[0], {})
        keys = [key for key in paths if key[0] == sink[1]]
        for key in keys:
            paths[key] = add_delay(paths[key], wire)
        counts["wires_load" if keys else "wires_lost"] += 1
    for (instance, pin), wire in largest.items():
        paths = by_instance[instance]
        for key in [key for key in paths if key[1] == pin]:
            paths[key] = add_delay(paths[key], wire)
        counts["wires_driver"] += 1


# Icarus also ignores the SDF's TIMESCALE and reads every value in the time
# unit of the annotated module, 1 ns in the cell models, so the values are
# written in ns. A transition without a table takes the other one's delay.
def sdf_values(delays):
    known = [value for value in delays if value is not None] or [0.0]
    return " ".join(f"({(max(known) if value is None else value) / 1000:.6f})" for value in delays)


def write_sdf_files(folder, header, cells, groups, counts):
    folder.mkdir(parents=True, exist_ok=True)
    for path in folder.glob("*.sdf"):
        path.unlink()
    header = "\n".join(header) + "\n (TIMESCALE 1ns)\n"
    texts = {}
    for name, instance, paths in cells:
        if instance not in groups:
            raise SweepError(f"SDF instance {instance} is not a cell of the netlist")
        entries = "".join(f"    (IOPATH {source} {sink} {sdf_values(delays)})\n"
                          for (source, sink), delays in paths.items())
        texts.setdefault(groups[instance], []).append(
            f' (CELL\n  (CELLTYPE "{name}")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n'
            f'{entries}   )\n  )\n )\n')
        counts["cells"] += 1
        counts["iopath"] += len(paths)
    for number in texts:
        (folder / f"group{number}.sdf").write_text(header + "".join(texts.get(number, [])) + ")\n")


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
# Icarus splits an SDF instance name at every dot, escaped or not, so every
# escaped identifier of the netlist is renamed to a plain one.
def plain_names(text):
    taken = set(re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", text))
    names = {}

    def rename(match):
        name = match.group(1)
        if name not in names:
            base = "x_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
            candidate = base
            count = 0
            while candidate in taken:
                count += 1
                candidate = f"{base}_{count}"
            taken.add(candidate)
            names[name] = candidate
        return names[name]

    return re.sub(r"\\(\S+)", rename, text), names


# Icarus finds each SDF instance by a linear scan of its scope, so a flat
# netlist of 40,000 cells takes minutes to annotate. The copy puts the
# standard cells into groups, each a module that annotates its own SDF
# file, which gives the same circuit in scopes a few hundred items long.
# The partitions and macros stay at the top.
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def module_ports(texts):
    ports = {}
    for text in texts:
        for name, body in re.findall(r"(?s)\bmodule\s+(\w+)(.*?)\bendmodule\b", text):
            ports[name] = re.findall(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(\[\d+:\d+\]\s*)?(\w+)", body)
    return ports


# The partition and the macros run at zero delay inside, so each instance
# gets a wrapper that delays every output by its arc in the SDF (the
# partition's timing model, the macro's Liberty). The top's registers then
# capture them as they would on silicon, also behind a clock tree.
def timed_wrapper(module, instance, ports, paths):
    wrapper = f"dq_bank_timed_{instance}"
    lines = ["`timescale 1ps/1ps", f"module {wrapper} ({', '.join(port for _, _, port in ports)});"]
    inner = []
    delayed = []
    for direction, width, port in ports:
        width = width.strip()
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
        if direction == "input":
            inner.append(f".{port}({port})")
            continue
        lines.append(f"  wire {width + ' ' if width else ''}{port}_inner;")
        inner.append(f".{port}({port}_inner)")
        bits = range(int(re.match(r"\[(\d+)", width).group(1)) + 1) if width else [None]
        for bit in bits:
            pin = port if bit is None else f"{port}[{bit}]"
            arcs = [delays for (_, sink), delays in paths.items() if unescape(sink) == pin]
            rise = max([arc[0] for arc in arcs if arc and arc[0] is not None] or [0.0])
            fall = max([arc[-1] for arc in arcs if arc and arc[-1] is not None] or [rise])
            delayed.append(f"  assign #({rise:.0f}, {fall:.0f}) {pin} = {port}_inner"
                           f"{'' if bit is None else f'[{bit}]'};")
    lines.append(f"  {module} inner ({', '.join(inner)});")
    lines += delayed
    lines.append("endmodule\n")
    return wrapper, lines


# A group whose cells have no delay in the SDF (tie cells) gets no SDF file,
# since Icarus refuses a DELAYFILE without a CELL.
def grouped_netlist(text, library, copy, sdf_folder, group_size, timed, ports, delayed_cells):
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    match = re.search(r"(?s)\bmodule\s+dq_bank\b(.*?)\bendmodule\b", text)
    if not match:
        raise SweepError("no module dq_bank in the netlist")
    top = []
    members = []
    wrappers = []
    for statement in match.group(1).split(";"):
        cell = re.match(r"\s*(\w+)\s+(\w+)\s*\((.*)\)\s*$", statement, re.S)
        if cell and cell.group(1) in library:
            members.append((cell.group(1), cell.group(2), CONNECTION.findall(cell.group(3))))
        elif cell and cell.group(2) in timed and cell.group(1) in ports:
            wrapper, lines = timed_wrapper(cell.group(1), cell.group(2), ports[cell.group(1)],
                                           timed[cell.group(2)][1])
            wrappers += lines
            top.append(wrapper + statement.strip()[len(cell.group(1)):])
        elif statement.strip():
            top.append(statement.strip())

    missing = [instance for instance in timed if f"dq_bank_timed_{instance}" not in "".join(wrappers)]
    if missing:
        raise SweepError(f"SDF instance {missing[0]} is not in the netlist or has no model")

    groups = {}
    lines = wrappers + ["`timescale 1ns/1ps", ""]
    instances = []
    for first in range(0, len(members), group_size):
        number = first // group_size
        ports = {}
        outputs = set()
        body = []
        for cell_name, instance, connections in members[first:first + group_size]:
            pins = []
            for pin, net in connections:
                if net == "" or re.fullmatch(r"\d+'[bh][01]", net):
                    pins.append(f".{pin}({net})")
                    continue
                port = ports.setdefault(net, f"p{len(ports)}")
                if library[cell_name].pins.get(pin, ("input", 0))[0] == "output":
                    outputs.add(net)
                pins.append(f".{pin}({port})")
            body.append(f"  {cell_name} {instance} ({', '.join(pins)});")
            groups[instance] = number
        declarations = [f"  {'output' if net in outputs else 'input'} {port};" for net, port in ports.items()]
        lines.append(f"module dq_bank_group{number} ({', '.join(ports.values())});")
        lines += declarations
        lines += body
        if any(instance in delayed_cells for _, instance, _ in members[first:first + group_size]):
            lines.append(f'  initial $sdf_annotate("{sdf_folder}/group{number}.sdf");')
        lines.append("endmodule\n")
        connections = ", ".join(f".{port}({net})" for net, port in ports.items())
        instances.append(f"  dq_bank_group{number} group{number} ({connections});")

    lines.append(f"module dq_bank{top[0]};")
    lines += [f"  {statement};" for statement in top[1:]]
    lines += instances
    lines.append("endmodule")
    copy.write_text("\n".join(lines) + "\n")
    return groups


# Pins tied to a constant, by instance. Icarus makes no module path from
# some of them, and they never switch, so their SDF entries are dropped.
def tied_pins(text):
    constants = set(re.findall(r"\.[HL]\((\w+)\)", " ".join(
        re.findall(r"TIE(?:HI|LO)\w*\s+\S+\s*\((.*?)\);", text, re.S))))
    tied = {}
    for instance, body in re.findall(r"(?m)^\s*\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            if net in constants or re.fullmatch(r"1'b[01]", net):
                tied.setdefault(instance, set()).add(pin)
    return tied


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The elaborated partition holds behavioural code, whose keywords the
# instance pattern can take for cells.
KEYWORDS = {"always", "begin", "case", "casez", "default", "else", "end", "endcase", "for", "if",
            "initial", "reg"}


def write_cell_models(out, netlists, models, liberty_directory):
    modules, cells, physical = netlist_cells(netlists)
    cells -= KEYWORDS
    physical -= KEYWORDS
    modelled = set()
    for path in models:
        modelled.update(re.findall(r"(?m)^\s*module\s+(\w+)", path.read_text()))
    try:
        library = liberty.read_cells(liberty_directory, cells - modelled)
    except liberty.LibertyError as error:
        raise SweepError(str(error))
    path = out / "cells.v"
    liberty.write_models(library, path, paths=True)
    with open(path, "a") as handle:
        for name in sorted(physical):
            handle.write(f"\nmodule {name} ();\nendmodule\n")
    return path, library, modules


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def offsets(first, last, step):
    return list(range(first, last + 1, step))


# Each part runs every case on its share of the offsets of both windows,
# interleaved, so that the parts take about the same time and each
# annotates once.
def run_part(binary, out, cases, part, parts, arguments):
    log = out / f"part{part}.log"
    command = ["vvp", "-n", str(binary), f"+cases={','.join(cases)}",
               f"+first_ps={arguments.first_ps + part * arguments.step_ps}", f"+last_ps={arguments.last_ps}",
               f"+after_ps={arguments.after_ps}", f"+step_ps={arguments.step_ps * parts}",
               f"+previous_first_ps={arguments.previous_first_ps + part * arguments.previous_step_ps}",
               f"+previous_step_ps={arguments.previous_step_ps * parts}",
               f"+pclk_phase_ps={arguments.pclk_phase_ps}"]
    limit = arguments.limit
    started = time.time()
    try:
        status = run(command, log, limit)
    except SweepError:
        status = None
    return part, log, status, time.time() - started


def parse_trial(line):
    fields = dict(re.findall(r"(\w+)=(\S+)", line.split(" verdict=")[0]))
    verdict = line.split(" verdict=", 1)[1] if " verdict=" in line else "missing"
    fields["verdict"] = verdict
    return fields


REQUIRED_FIELDS = {"edge": ("edge_ps", "pready_delay_ps", "last_ps"),
                   "reference": ("offset_ps",),
                   "trial": ("offset_ps",)}


# The trial lines of one part's log, into rows, edges and delays; every
# line that names no case of the run, every trial missing from the part's
# share and every case that did not finish is a problem.
def read_part_log(part, log, lines, cases, jobs, arguments, rows, edges, delays, problems):
    expected = {}
    for line in lines:
        fields = dict(re.findall(r"(\w+)=(\S+)", line.split(" verdict=")[0]))
        case = fields.get("case")
        kind = line.split(" ", 1)[0]
        if kind in REQUIRED_FIELDS and (case not in rows or any(key not in fields for key in REQUIRED_FIELDS[kind])):
            problems.append(f"part {part}: line not read: {line}")
            continue
        if line.startswith("edge "):
            edges[case].add(int(fields["edge_ps"]))
            delays.add(int(fields["pready_delay_ps"]))
            last = int(fields["last_ps"])
            expected[case] = {("P", offset) for offset in
                              offsets(arguments.first_ps, last, arguments.step_ps)[part::jobs]}
            expected[case] |= {("P-10ns", offset) for offset in
                               offsets(arguments.previous_first_ps, last, arguments.previous_step_ps)[part::jobs]}
        elif line.startswith("SWEEP SKIPPED") or "edge moved" in line:
            problems.append(f"part {part}: {line}")
        elif line.startswith("reference "):
            row = parse_trial(line)
            if row["verdict"] != "pass":
                problems.append(f"part {part}: reference trial of {case} {row['verdict']}")
        elif line.startswith("trial "):
            row = parse_trial(line)
            rows[case].append(row)
            expected.get(case, set()).discard((row.get("edge"), int(row["offset_ps"])))
    for case in cases:
        if case not in expected:
            problems.append(f"part {part}: no reference trial for {case}, see {log}")
        elif expected[case]:
            problems.append(f"part {part}: {len(expected[case])} trials of {case} missing, see {log}")
        elif not any(line == f"SWEEP DONE case={case}" or line.startswith(f"SWEEP DONE case={case} ")
                     for line in lines):
            problems.append(f"part {part}: {case} did not finish, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdf", default="")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--partition-liberty", required=True)
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--first-ps", type=int, default=-1000)
    parser.add_argument("--last-ps", type=int, default=20)
    parser.add_argument("--after-ps", type=int, default=20)
    parser.add_argument("--step-ps", type=int, default=2)
    parser.add_argument("--previous-first-ps", type=int, default=-1250)
    parser.add_argument("--previous-step-ps", type=int, default=10)
    parser.add_argument("--pclk-phase-ps", type=int, default=5300)
    parser.add_argument("--cases", default=",".join(CASES))
    parser.add_argument("--limit", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.txt").unlink(missing_ok=True)
    cases = [case for case in arguments.cases.split(",") if case]
    if not cases or any(case not in CASES for case in cases):
        fail(f"cases must be among {', '.join(CASES)}")
    if arguments.step_ps not in (1, 2) or arguments.first_ps >= min(0, arguments.last_ps):
        fail("the sweep must start before the edge and step 1 or 2 ps")
    if not 1 <= arguments.previous_step_ps <= 10 or arguments.previous_first_ps >= min(0, arguments.last_ps):
        fail("the window before P must start before its edge and step 1 to 10 ps")
    jobs = max(1, min(arguments.jobs, 4))

    netlist = Path(arguments.netlist).resolve()
    models = [Path(path).resolve() for path in arguments.models]
    inputs = [netlist, Path(arguments.partition_liberty), Path(arguments.macro_liberty)] + models
    inputs += [Path(path) for path in (arguments.partition, arguments.spef, arguments.sdf) if path]
    for path in inputs:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    try:
        # Netlists and models
        sequential = Path(arguments.liberty) / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
        partition = Path(arguments.partition).resolve() if arguments.partition \
            else elaborate_partition(out, models, sequential)
        text, names = plain_names(netlist.read_text())
        renamed = out / "dq_bank_renamed.v"
        renamed.write_text(text)
        cell_models, library, modules = write_cell_models(out, [renamed, partition], models, arguments.liberty)
        if "dq_bank" not in modules or "dq_cluster" not in modules:
            raise SweepError("the netlists hold no dq_bank or no dq_cluster")
        print(f"netlist: {netlist}")
        print(f"partition: {partition}")
        print(f"cell models {len(library)}: {time.time() - started:.0f} s")

        # Delays
        libraries = kit_liberty(arguments.liberty, "SS") + [Path(arguments.macro_liberty),
                                                            Path(arguments.partition_liberty)]
        raw = Path(arguments.sdf).resolve() if arguments.sdf else \
            write_sdf(out, netlist, arguments.spef and Path(arguments.spef).resolve(), libraries)
        header, cells, timed, counts = read_sdf(raw, set(library), names, tied_pins(text),
                                                ideal_clock=not arguments.spef)
        simulated = out / "dq_bank_grouped.v"
        sdf_folder = out / "sdf"
        ports = module_ports([partition.read_text()] + [path.read_text() for path in models])
        groups = grouped_netlist(text, library, simulated, sdf_folder, GROUP_SIZE, timed, ports,
                                 {instance for _, instance, _ in cells})
        write_sdf_files(sdf_folder, header, cells, groups, counts)
        wrapped = ", ".join(f"{name} {count}" for name, count in sorted(counts["timed"].items()))
        print(f"delays: {counts['iopath']} paths in {counts['cells']} cells, "
              f"{counts['zero_clock']} clock gate paths ideal, {counts['tied']} from tied pins left out, "
              f"outputs delayed: {wrapped or 'none'}")
        print(f"wire delays: {counts['wires_driver']} nets into their drivers, {counts['wires_load']} "
              f"into their loads, {counts['wires_lost']} at loads without arcs: {time.time() - started:.0f} s")
        if counts["iopath"] == 0:
            raise SweepError("the SDF gives no path delay")

        # Build
        binary = out / "reset_sweep.vvp"
        binary.unlink(missing_ok=True)
        command = ["iverilog", "-g2012", "-gspecify", "-o", str(binary), "-s", "reset_sweep_tb"]
        command += [str(ROOT / "tests/reset_sweep/reset_sweep_tb.sv"), str(cell_models)]
        command += [str(path) for path in models + [partition, simulated]]
        status = run(command, out / "build.log", 1800)
        if status != 0 or not binary.exists():
            print((out / "build.log").read_text()[-3000:])
            raise SweepError(f"Icarus build failed, see {out / 'build.log'}")
        print(f"build: {time.time() - started:.0f} s")

        # Sweep
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(run_part, binary, out, cases, part, jobs, arguments) for part in range(jobs)]
            results = [future.result() for future in futures]
    except SweepError as error:
        fail(str(error))

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    problems = []
    rows = {case: [] for case in cases}
    edges = {case: set() for case in cases}
    delays = set()
    seconds = []
    for part, log, status, elapsed in results:
        seconds.append(elapsed)
        lines = log.read_text().splitlines()
        if status is None:
            problems.append(f"part {part}: vvp ran past {arguments.limit} s, see {log}")
        elif status != 0:
            problems.append(f"part {part}: vvp exit status {status}, see {log}")
        unmatched = [line for line in lines if line.startswith("SDF ERROR")]
        if unmatched:
            problems.append(f"part {part}: {len(unmatched)} SDF entries not annotated, first: {unmatched[0]}")
        read_part_log(part, log, lines, cases, jobs, arguments, rows, edges, delays, problems)
    for case in cases:
        if len(edges[case]) > 1:
            problems.append(f"{case}: edge P differs between parts {sorted(edges[case])}")

    # Zero-delay simulation puts the APB outputs on the clock edge itself.
    if not delays or min(delays) <= 0:
        problems.append(f"delays not applied: pclk to apb_pready measured {sorted(delays) or 'nowhere'} ps")

    def order(row):
        return WINDOWS.index(row["edge"]) if row.get("edge") in WINDOWS else len(WINDOWS), int(row["offset_ps"])

    table = ["case    reset    edge    offset_ps  outcome    detail                                              "
             "verdict"]
    failed = {case: 0 for case in cases}
    for case in cases:
        rows[case].sort(key=order)
        for row in rows[case]:
            detail = " ".join(f"{key}={value}" for key, value in row.items()
                              if key not in ("case", "edge", "offset_ps", "outcome", "verdict"))
            table.append(f"{case:<7} {CASE_RESET[case]:<8} {row.get('edge', '?'):<7} {int(row['offset_ps']):>9}  "
                         f"{row['outcome']:<9}  {detail:<50}  {row['verdict']}")
            if row["verdict"] != "pass":
                failed[case] += 1
    (out / "table.txt").write_text("\n".join(table) + "\n")

    # A case whose trials never reach the decision between its two outcomes
    # shows nothing about it, so both must occur.
    for case in cases:
        seen = {row["outcome"] for row in rows[case]}
        missing = [outcome for outcome in CASE_OUTCOMES[case] if outcome not in seen]
        if rows[case] and missing:
            problems.append(f"{case}: no trial with outcome {', '.join(missing)}, the sweep never reached the decision")

    # Summary, each window by outcome counts and ranges of equal outcome
    summary = []
    for case in cases:
        edge = ", ".join(str(edge) for edge in sorted(edges[case])) or "unknown"
        summary.append(f"{case}: {CASE_RESET[case]} swept, P is {edge} ps after the trial start, "
                       f"{len(rows[case])} trials, {failed[case]} failed")
        for window in WINDOWS:
            selected = [row for row in rows[case] if row.get("edge") == window]
            if not selected:
                continue
            tally = {}
            for row in selected:
                tally[row["outcome"]] = tally.get(row["outcome"], 0) + 1
            bad = sum(1 for row in selected if row["verdict"] != "pass")
            summary.append(f"  edge {window}: falls {int(selected[0]['offset_ps'])} to "
                           f"{int(selected[-1]['offset_ps'])} ps, {len(selected)} trials, "
                           f"{', '.join(f'{outcome} {count}' for outcome, count in tally.items())}, {bad} failed")
            previous = None
            for row in selected:
                key = (row["outcome"], row["verdict"])
                if key != previous:
                    summary.append(f"    from {int(row['offset_ps']):>6} ps  {row['outcome']:<9}  {row['verdict']}")
                    previous = key
    summary += [f"problem: {problem}" for problem in problems]
    summary.append(f"pclk to apb_pready: {', '.join(str(delay) for delay in sorted(delays))} ps")

    total = sum(len(rows[case]) for case in cases)
    bad = sum(failed.values())
    counts_text = ", ".join(f"{case} {failed[case]}/{len(rows[case])}" for case in cases)
    if bad == 0 and not problems and total > 0:
        verdict = f"RESET SWEEP PASS {total} trials, 0 failed ({counts_text})"
    else:
        verdict = f"RESET SWEEP FAIL {bad} of {total} trials failed ({counts_text}), {len(problems)} problems"
    (out / "result.txt").write_text("\n".join(summary + [verdict]) + "\n")
    print("\n".join(summary))
    print(f"simulation: {len(seconds)} parts, longest {max(seconds or [0]):.0f} s")
    print(f"table: {out / 'table.txt'}")
    print(f"total: {time.time() - started:.0f} s")
    print(verdict)
    sys.exit(0 if verdict.startswith("RESET SWEEP PASS") else 1)


if __name__ == "__main__":
    main()
