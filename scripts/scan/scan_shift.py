# ============================================================================
# scan_shift.py : shift simulation of every scan chain on a netlist
# ============================================================================
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import liberty
import netlist

HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Faulty copies
# ----------------------------------------------------------------------------
# A copy of the netlist with one chain broken, for seeing the check fail.
# swap exchanges the SI nets of two flops of one chain, which leaves a loop
# of 11 flops that reaches no port and an odd, inverting rest of the chain. enable ties one flop's SE low, which the
# trace cannot see and only the shift shows.
def instance_statement(text, name):
    written = name + " " if name.startswith("\\") else name
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(written) + r"\s*\(", text)
    if not match:
        raise netlist.NetlistError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(statement, pin):
    match = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", statement)
    if not match:
        raise netlist.NetlistError(f"pin {pin} not found in '{statement[:60]}'")
    return match


def corrupt(text, fault, chain_flops):
    own = [flop for flop in chain_flops if "/" not in flop]
    if len(own) < 22:
        raise netlist.NetlistError("no chain with enough flops of its own for a fault")
    if fault == "enable":
        start, end = instance_statement(text, own[10])
        statement = text[start:end]
        match = pin_text(statement, "SE")
        statement = statement[:match.start(1)] + "1'b0" + statement[match.end(1):]
        print(f"fault: SE of {own[10]} tied low")
        return text[:start] + statement + text[end:]

    first = instance_statement(text, own[10])
    second = instance_statement(text, own[21])
    first_net = pin_text(text[first[0]:first[1]], "SI").group(1)
    second_net = pin_text(text[second[0]:second[1]], "SI").group(1)
    edits = sorted([(first, second_net), (second, first_net)], reverse=True)
    for (start, end), net in edits:
        statement = text[start:end]
        match = pin_text(statement, "SI")
        text = text[:start] + statement[:match.start(1)] + net + statement[match.end(1):] + text[end:]
    print(f"fault: SI of {own[10]} and {own[21]} swapped")
    return text


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def trace_chains(design, scan_in, scan_out):
    top = design.modules[design.top]
    inputs = top.bits(scan_in)
    outputs = top.bits(scan_out)
    if scan_in not in top.ports or scan_out not in top.ports or len(inputs) != len(outputs):
        raise netlist.NetlistError(f"{top.name} needs {scan_in} and {scan_out} of one width")

    chains = []
    for index, (input_bit, output_bit) in enumerate(zip(reversed(inputs), reversed(outputs))):
        chain = {"index": index, "flops": [], "inverted": None, "clock": "-", "error": None}
        try:
            start, flops, parity = design.trace(design.top, output_bit)
            chain["flops"] = flops
            chain["inverted"] = parity
            if start != input_bit:
                raise netlist.NetlistError(f"{output_bit} comes from {start}, not {input_bit}")
            clocks = sorted({design.flop_clock(flop) for flop in flops})
            chain["clock"] = "+".join(clocks) or "-"
            if len(clocks) > 1:
                raise netlist.NetlistError(f"flops on clocks {', '.join(clocks)}")
        except netlist.NetlistError as error:
            chain["error"] = str(error)
        chains.append(chain)
    return chains


def coverage(design, chains):
    scan, other = design.flops()
    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            seen[flop] = seen.get(flop, 0) + 1
    missing = [flop for flop in scan if flop not in seen]
    repeated = [flop for flop, count in seen.items() if count > 1]
    return scan, other, missing, repeated


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def dut_instance(design, clocks, held_high, scan_in, scan_out):
    top = design.modules[design.top]
    lines = [f"  {top.name} dut ("]
    connections = []
    for port, direction in top.ports.items():
        if port in clocks:
            value = "shift_clock"
        elif port in (scan_in, scan_out):
            value = port
        elif port in ("scan_en", "scan_mode") or port in held_high:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port:<20} ({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def build(out, sources, chains, threads):
    binary = out / "obj" / "Vscan_shift_tb"
    stamp = out / "obj" / "sources.sha256"
    key = digest(sources + [out / "scan_shift_dut.svh"]) + f" {chains}"
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        print("bench: sources unchanged, build kept")
        return binary

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-O1", "-CFLAGS", "-O1", "-j", str(threads),
               "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"),
               f"+define+SCAN_CHAINS={chains}", f"-I{out}"] + [str(path) for path in sources]
    started = time.time()
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        print((out / "build.log").read_text()[-3000:])
        fail(f"Verilator build failed, see {out / 'build.log'}")
    stamp.write_text(key)
    print(f"bench: built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, out, patterns):
    pattern_path = out / "pattern.txt"
    record_path = out / "record.txt"
    pattern_path.write_text("".join(line + "\n" for line in patterns))
    record_path.unlink(missing_ok=True)
    started = time.time()
    with open(out / "shift.log", "w") as log:
        status = subprocess.run([str(binary), f"+pattern={pattern_path}", f"+record={record_path}"],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or "SHIFT DONE" not in (out / "shift.log").read_text():
        fail(f"shift simulation did not finish, see {out / 'shift.log'}")
    records = record_path.read_text().split()
    if len(records) != len(patterns):
        fail(f"{len(records)} cycles recorded of {len(patterns)}")
    print(f"shift: {len(patterns)} cycles in {time.time() - started:.1f} s")
    return records


# Bit t of a sequence is cycle t. The simulated length is the smallest
# delay d with out[t] = in[t - d] ^ q for every t >= d, compared over at
# least the margin of random bits past the longest chain, so that a chain
# that drops or repeats a bit matches no delay.
def bit_sequence(lines, bit):
    value = 0
    for cycle, line in enumerate(lines):
        if line[len(line) - 1 - bit] == "1":
            value |= 1 << cycle
        elif line[len(line) - 1 - bit] != "0":
            return None
    return value


def measured_length(pattern, record, cycles, compared):
    for delay in range(0, cycles - compared + 1):
        width = cycles - delay
        mask = (1 << width) - 1
        difference = ((record >> delay) ^ pattern) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fault", choices=["swap", "enable"])
    arguments = parser.parse_args()

    if arguments.margin < 64:
        fail("a margin under 64 cycles cannot tell one delay from another")

    started = time.time()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    paths = [Path(path).resolve() for path in arguments.netlist]
    for path in paths:
        if not path.is_file():
            fail(f"netlist {path} is missing")

    # Netlists and cells
    try:
        modules = netlist.read_modules(paths)
        cells = liberty.read_cells(arguments.liberty, netlist.cell_names(modules))
        design = netlist.Design(modules, cells, arguments.top)
        chains = trace_chains(design, arguments.scan_in, arguments.scan_out)

        if arguments.fault:
            longest = max(chains, key=lambda chain: len(chain["flops"]))
            faulty = out / f"{arguments.top}_{arguments.fault}.v"
            faulty.write_text(corrupt(paths[0].read_text(), arguments.fault, longest["flops"]))
            paths[0] = faulty
            modules = netlist.read_modules(paths)
            design = netlist.Design(modules, cells, arguments.top)
            chains = trace_chains(design, arguments.scan_in, arguments.scan_out)
    except (netlist.NetlistError, liberty.LibertyError) as error:
        fail(str(error))

    scan, other, missing, repeated = coverage(design, chains)
    print(f"netlists: {', '.join(str(path) for path in paths)}")
    print(f"scan flops {len(scan)}, other flops {len(other)}, traced in "
          f"{time.time() - started:.1f} s")

    # Bench
    models = out / "cells.v"
    liberty.write_models(cells, models)
    (out / "scan_shift_dut.svh").write_text(
        dut_instance(design, arguments.clock, arguments.high, arguments.scan_in, arguments.scan_out))
    count = len(chains)
    binary = build(out, [models] + paths + [HERE / "scan_shift_tb.sv"], count, arguments.threads)

    # Shift
    # A chain that could not be traced gets a run as long as all scan flops
    # together, so that its simulated length still shows.
    longest = max([len(chain["flops"]) for chain in chains] + [1])
    if any(chain["error"] for chain in chains):
        longest = max(longest, len(scan))
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for _ in range(count)) for _ in range(cycles)]
    records = simulate(binary, out, patterns)

    # Results
    report = [f"{'chain':>5}  {'clock':<8} {'traced':>7} {'shifted':>8}  {'inverted':<9} result"]
    failures = 0
    for chain in chains:
        pattern = bit_sequence(patterns, chain["index"])
        record = bit_sequence(records, chain["index"])
        length, inverted = None, None
        if record is not None:
            length, inverted = measured_length(pattern, record, cycles, arguments.margin)
        traced = len(chain["flops"])
        if chain["error"]:
            result = f"FAIL {chain['error']}"
        elif length is None:
            result = "FAIL no delay matches"
        elif length != traced or inverted != chain["inverted"]:
            result = "FAIL differs from trace"
        else:
            result = "pass"
        failures += result != "pass"
        shifted = "-" if length is None else str(length)
        polarity = {None: "-", 0: "no", 1: "yes"}[inverted]
        report.append(f"{chain['index']:>5}  {chain['clock']:<8} {traced:>7} {shifted:>8}  "
                      f"{polarity:<9} {result}")

    if missing:
        failures += 1
        report.append(f"FAIL {len(missing)} scan flops on no chain, first {missing[0]}")
    if repeated:
        failures += 1
        report.append(f"FAIL {len(repeated)} scan flops on more than one chain, first {repeated[0]}")
    verdict = "SCAN PASS" if failures == 0 else "SCAN FAIL"
    report.append(f"{verdict} {arguments.top}: {count} chains, {len(scan)} scan flops, "
                  f"{time.time() - started:.0f} s")

    text = "\n".join(report) + "\n"
    (out / "report.txt").write_text(text)
    print(text, end="")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
