#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys

statement_pattern = re.compile(r"(?:\\\S*\s|[^;\\])*;")
instance_pattern = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
bus_pattern = re.compile(r"\.(\w+)\s*\(\s*\{((?:\\\S*\s|[^{}\\])*)\}\s*\)")
bit_pattern = re.compile(r"\\\S+\s|[^,\s]+")
assign_pattern = re.compile(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
sequential_prefixes = ("DFF", "DHL", "DLL", "SDF")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_outputs(path):
    with open(path) as source:
        modules = json.load(source)["modules"]
    return {name: {port for port, value in module["ports"].items() if value["direction"] == "output"}
            for name, module in modules.items()}


def read_netlist(path, outputs, top):
    with open(path) as source:
        text = source.read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan: module {top} not found in {path}")
    end = text.find("\nendmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]

    instances = {}
    driver = {}
    alias = {}
    ports = set()
    for match in statement_pattern.finditer(body):
        statement = match.group(0)[:-1]
        keyword = statement.split(None, 1)[0] if statement.strip() else ""
        if keyword in ("wire", "input", "output", "inout"):
            if keyword == "input":
                declaration = statement.split()
                name = net_name(declaration[-1])
                width = re.match(r"\[(\d+):(\d+)\]", declaration[1]) if len(declaration) > 2 else None
                if width:
                    low, high = sorted((int(width.group(1)), int(width.group(2))))
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports.add(name)
            continue
        if keyword == "assign":
            assignment = assign_pattern.match(statement)
            if assignment:
                alias[net_name(assignment.group(1))] = net_name(assignment.group(2))
            continue
        instance = instance_pattern.match(statement)
        if not instance:
            continue
        cell = instance.group(1)
        name = net_name(instance.group(2))
        pins = {}
        if cell in outputs:
            for pin, net in pin_pattern.findall(instance.group(3)):
                pins[pin] = net_name(net)
                if pin in outputs[cell] and pins[pin]:
                    driver[pins[pin]] = (name, pin)
            for pin, bits in bus_pattern.findall(instance.group(3)):
                if pin in outputs[cell]:
                    nets = bit_pattern.findall(bits)
                    for position, net in enumerate(nets):
                        driver[net_name(net)] = (name, f"{pin}[{len(nets) - 1 - position}]")
        instances[name] = (cell, pins)
    return instances, driver, alias, ports


def resolve(net, alias):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def clock_source(net, instances, driver, alias, ports, cache):
    inverted = False
    path = []
    while True:
        net = resolve(net, alias)
        if net in cache:
            source, flip = cache[net]
            result = (source, flip ^ inverted)
            break
        path.append((net, inverted))
        if net in ports:
            result = (net, inverted)
            break
        if net not in driver or len(path) > 200:
            result = ("none", inverted)
            break
        name, pin = driver[net]
        cell, pins = instances[name]
        if cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith(("INV", "CKINV")):
            inverted = not inverted
            net = pins.get("A", "")
        elif cell.startswith("ICG"):
            net = pins.get("CLK", "")
        else:
            result = (f"{cell} {name}", inverted)
            break
    for node, flip in path:
        cache[node] = (result[0], result[1] ^ flip)
    return result


def trace_chain(index, instances, driver, alias, ports, clocks):
    scan_in = f"scan_in[{index}]"
    net = resolve(f"scan_out[{index}]", alias)
    elements = []
    parity = 0
    visited = set()
    while True:
        net = resolve(net, alias)
        if net == scan_in:
            break
        if net in ports:
            return None, f"reaches port {net}"
        if net in ("1'b0", "1'b1"):
            return None, f"tied to {net}"
        if net not in driver:
            return None, f"nothing drives {net}"
        name, pin = driver[net]
        if name in visited:
            return None, f"loop through {name}"
        visited.add(name)
        cell, pins = instances[name]
        if cell.startswith("SDFH") and pin == "QN":
            source, inverted = clock_source(pins.get("CLK", ""), instances, driver, alias, ports, clocks)
            elements.append({"kind": "flop", "name": name, "clock": source, "inverted_clock": inverted})
            parity ^= 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith(("INV", "CKINV")):
            parity ^= 1
            net = pins.get("A", "")
        elif cell.startswith("DLL") and pin == "Q":
            source, inverted = clock_source(pins.get("CLK", ""), instances, driver, alias, ports, clocks)
            elements.append({"kind": "latch", "name": name, "clock": source, "inverted_clock": inverted})
            net = pins.get("D", "")
        else:
            return None, f"{net} comes from {cell} {name} pin {pin}"
    elements.reverse()
    return {"elements": elements, "parity": parity}, None


def command_trace(arguments):
    outputs = read_outputs(arguments.ports)
    instances, driver, alias, ports = read_netlist(arguments.netlist, outputs, arguments.top)
    unknown = sorted({cell for cell, pins in instances.values() if cell not in outputs})
    clocks = {}
    chains = []
    failed = False
    on_chain = {}
    for index in range(arguments.chains):
        chain, error = trace_chain(index, instances, driver, alias, ports, clocks)
        if error:
            print(f"chain {index:2d}  trace FAIL  broken: {error}")
            chains.append({"index": index, "error": error})
            failed = True
            continue
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = [element for element in chain["elements"] if element["kind"] == "latch"]
        crossings = []
        previous = None
        pending_latch = None
        for element in chain["elements"]:
            if element["kind"] == "latch":
                pending_latch = element
                continue
            if previous and element["clock"] != previous["clock"]:
                crossings.append(f"{previous['clock']}->{element['clock']}"
                                 + (f" via {pending_latch['name']}" if pending_latch else " without lockup"))
            previous = element
            pending_latch = None
        for flop in flops:
            on_chain.setdefault(flop["name"], []).append(index)
        domains = sorted({flop["clock"] for flop in flops})
        if any(flop["inverted_clock"] for flop in flops):
            domains.append("inverted clock")
        print(f"chain {index:2d}  trace  {len(flops):5d} flops  {len(latches)} latches  "
              f"{'inverting' if chain['parity'] else 'non-inverting'}  clocks {'+'.join(domains)}"
              + (f"  crossing {', '.join(crossings)}" if crossings else ""))
        chains.append({"index": index, "length": len(flops), "parity": chain["parity"],
                       "latches": [latch["name"] for latch in latches], "clocks": domains,
                       "crossings": crossings})

    # every scan flop on exactly one chain, and no sequential cell outside the chains
    scan_flops = [name for name, (cell, pins) in instances.items() if cell.startswith("SDFH")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    shared = [name for name, indices in on_chain.items() if len(indices) > 1]
    latches = {name for chain in chains for name in chain.get("latches", [])}
    other = [name for name, (cell, pins) in instances.items()
             if cell.startswith(sequential_prefixes) and not cell.startswith("SDFH") and name not in latches]
    print(f"coverage  {len(scan_flops)} scan flops  {len(on_chain)} on chains  {len(off_chain)} on none  "
          f"{len(shared)} on several  {len(other)} other sequential cells")
    for label, names in (("on no chain", off_chain), ("on several chains", shared), ("not scanned", other)):
        if names:
            print(f"coverage FAIL  {len(names)} {label}, e.g. {', '.join(names[:3])}")
            failed = True
    if unknown:
        print(f"models FAIL  no model for {', '.join(unknown)}")
        failed = True

    with open(arguments.output, "w") as target:
        json.dump({"netlist": arguments.netlist, "chains": chains}, target, indent=1)


def command_pattern(arguments):
    with open(arguments.chains_file) as source:
        data = json.load(source)
    lengths = [chain["length"] for chain in data["chains"] if "length" in chain]
    longest = max(lengths, default=0)
    flush = longest + arguments.margin
    generator = random.Random(arguments.seed)
    width = len(data["chains"])

    # The marker leads the random bits, so it is the first change that reaches a settled chain's output.
    words = [0] * flush
    marker = len(words)
    words.append((1 << width) - 1)
    words += [generator.getrandbits(width) for _ in range(flush)]
    words += [0] * flush
    with open(arguments.output, "w") as target:
        for word in words:
            target.write(f"{word:0{width}b}\n")
    data["marker_cycle"] = marker
    data["flush"] = flush
    data["cycles"] = len(words)
    with open(arguments.chains_file, "w") as target:
        json.dump(data, target, indent=1)
    print(len(words))


def command_check(arguments):
    with open(arguments.chains_file) as source:
        data = json.load(source)
    with open(arguments.pattern) as source:
        pattern = [line.strip() for line in source if line.strip()]
    with open(arguments.dump) as source:
        dump = [line.strip() for line in source if line.strip()]
    width = len(data["chains"])
    marker = data["marker_cycle"]
    flush = data["flush"]
    failed = False
    if len(dump) != len(pattern) or any(len(line) != width for line in dump):
        print(f"{arguments.label}  FAIL  {len(dump)} of {len(pattern)} cycles in the dump, or a line of the wrong width")
        return 1

    for chain in data["chains"]:
        index = chain["index"]
        column = width - 1 - index
        received = [line[column] for line in dump]
        sent = [line[column] for line in pattern]

        # length measured by the marker, independent of the trace
        settled = received[marker]
        measured = None
        for cycle in range(marker + 1, min(len(received), marker + flush + 1)):
            if received[cycle] != settled:
                measured = cycle - marker
                break

        length = chain.get("length")
        if length is None:
            length = measured
        notes = []
        unknown = 0
        mismatches = 0
        first = None
        checked = 0
        if length is not None and settled in "01":
            flip = chain.get("parity", int(settled))
            for cycle in range(length, len(received)):
                expected = str(int(sent[cycle - length]) ^ flip)
                checked += 1
                if received[cycle] not in "01":
                    unknown += 1
                elif received[cycle] != expected:
                    mismatches += 1
                if received[cycle] != expected and first is None:
                    first = cycle
        if "error" in chain:
            notes.append(f"trace broken ({chain['error']})")
        if settled not in "01":
            notes.append(f"output {settled} after the flush")
        if measured is None:
            notes.append("marker not seen")
        elif measured != chain.get("length"):
            notes.append(f"marker length {measured}"
                         + (f" against traced {chain['length']}" if "length" in chain else ""))
        if unknown:
            notes.append(f"{unknown} unknown bits")
        if mismatches:
            notes.append(f"{mismatches} mismatches, first at cycle {first}")
        if checked == 0:
            notes.append("no bit compared")
        verdict = "FAIL" if notes else "PASS"
        failed |= bool(notes)
        print(f"{arguments.label}  chain {index:2d}  length {chain.get('length', '-')!s:>5}  "
              f"marker {measured if measured is not None else '-'!s:>5}  "
              f"{checked} bits  {verdict}" + (f"  {'; '.join(notes)}" if notes else ""))
    return 1 if failed else 0


def command_break(arguments):
    with open(arguments.chains_file) as source:
        data = json.load(source)
    outputs = read_outputs(arguments.ports)
    instances, driver, alias, ports = read_netlist(arguments.netlist, outputs, arguments.top)
    clocks = {}
    chain, error = trace_chain(arguments.chain, instances, driver, alias, ports, clocks)
    if error:
        sys.exit(f"scan: chain {arguments.chain} is already broken: {error}")
    flops = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
    victim = flops[len(flops) // 2]
    cell, pins = instances[victim]

    # the flop's scan input takes its functional input, which cuts the chain there
    with open(arguments.netlist) as source:
        text = source.read()
    escaped = victim if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim) else "\\" + victim + " "
    start = re.search(r"^ " + re.escape(cell) + " " + re.escape(escaped) + r"\s*\(", text, re.M).start()
    end = text.index(";", start)
    statement = text[start:end]
    connection = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement)
    function_input = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]*)\s*\)", statement)
    statement = statement[:connection.start()] + f".SI({function_input.group(1)})" + statement[connection.end():]
    with open(arguments.output, "w") as target:
        target.write(text[:start] + statement + text[end:])
    print(f"chain {arguments.chain} cut at flop {flops.index(victim) + 1} of {len(flops)} ({victim}): "
          f"SI takes {net_name(function_input.group(1))} instead of {net_name(connection.group(1))}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("ports")
    trace.add_argument("output")
    trace.add_argument("--top", default="pws")
    trace.add_argument("--chains", type=int, default=16)

    pattern = commands.add_parser("pattern")
    pattern.add_argument("chains_file")
    pattern.add_argument("output")
    pattern.add_argument("--seed", type=int, default=1)
    pattern.add_argument("--margin", type=int, default=16)

    check = commands.add_parser("check")
    check.add_argument("chains_file")
    check.add_argument("pattern")
    check.add_argument("dump")
    check.add_argument("label")

    cut = commands.add_parser("break")
    cut.add_argument("chains_file")
    cut.add_argument("netlist")
    cut.add_argument("ports")
    cut.add_argument("output")
    cut.add_argument("--top", default="pws")
    cut.add_argument("--chain", type=int, default=5)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
    elif arguments.command == "pattern":
        command_pattern(arguments)
    elif arguments.command == "check":
        sys.exit(command_check(arguments))
    else:
        command_break(arguments)


if __name__ == "__main__":
    main()
