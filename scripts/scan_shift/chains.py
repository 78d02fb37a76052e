#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
STITCH = re.compile(r"scan_stitch: chain (\d+) has (\d+) flops")


class ScanError(Exception):
    pass


def plain(token):
    return token[1:] if token.startswith("\\") else token


# comments and compiler directives are blanked in place, so that offsets still point into the file
def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text,
                  flags=re.S | re.M)
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "endmodule":
            if statement:
                yield statement
            yield [(token, match.start(), match.end())]
            statement = []
        elif token == ";":
            yield statement + [(token, match.start(), match.end())]
            statement = []
        else:
            statement.append((token, match.start(), match.end()))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []

    def bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


def declaration(tokens, module, direction=None):
    msb = lsb = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            direction = token
            msb = lsb = None
        elif token == "[":
            msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
            index += 4
        elif token in KEYWORDS or token in ",();":
            pass
        elif direction is not None:
            module.ports[plain(token)] = (direction, msb, lsb)
        index += 1


def connection_nets(tokens):
    if tokens and tokens[0] == "{":
        return [plain(token) for token in tokens[1:-1] if token != ","]
    return [plain(token) for token in tokens]


def read_verilog(paths, instances=False):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        module = None
        for statement in statements(text):
            tokens = [token for token, start, end in statement]
            head = tokens[0]
            if head == "module":
                module = Module(plain(tokens[1]))
                modules[module.name] = module
                declaration(tokens[2:], module)
            elif head == "endmodule" or module is None:
                module = None
            elif head in ("input", "output", "inout"):
                declaration(tokens, module)
            elif head in ("wire", "reg", "logic", "timeunit", "timeprecision"):
                pass
            elif head == "assign" and len(tokens) == 5:
                module.assigns.append((plain(tokens[1]), plain(tokens[3])))
            elif instances and len(tokens) > 3 and tokens[2] == "(" and re.match(r"^[A-Za-z_]\w*$", head):
                instance = Instance(head, plain(tokens[1]), statement[0][1], statement[-1][2])
                index = 3
                while index < len(tokens) and tokens[index] == ".":
                    pin = plain(tokens[index + 1])
                    depth = 0
                    close = index + 2
                    while True:
                        if tokens[close] == "(":
                            depth += 1
                        elif tokens[close] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        close += 1
                    instance.pins[pin] = connection_nets(tokens[index + 3:close])
                    index = close + 1
                    if tokens[index] == ",":
                        index += 1
                module.instances[instance.name] = instance
    return modules, text


class Design:
    def __init__(self, top, library, blocks):
        self.top = top
        self.library = library
        self.blocks = blocks
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        self.outputs = {}
        for port, (direction, msb, lsb) in top.ports.items():
            for bit in top.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.port_loads.setdefault(bit, []).append(bit)
        for instance in top.instances.values():
            master = library.get(instance.master)
            if master is None:
                raise ScanError(f"no model of {instance.master} for {instance.name}")
            for pin, nets in instance.pins.items():
                if pin not in master.ports:
                    raise ScanError(f"{instance.master} has no pin {pin} ({instance.name})")
                direction = master.ports[pin][0]
                bits = master.bits(pin)
                if len(nets) == 1 and len(bits) > 1:
                    nets = [f"{nets[0]}[{bit.split('[')[1]}" for bit in bits]
                for bit, net in zip(bits, nets):
                    if "'" in net:
                        continue
                    if direction == "output":
                        self.driver[net] = (instance, bit)
                        self.outputs[(instance.name, bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, bit))
        for target, source in top.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.driver[target] = ("assign", source)

    def kind(self, master):
        if master in self.blocks:
            return "block"
        if BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        ports = self.library[master].ports
        if "SI" in ports and "SE" in ports and ("QN" in ports or "Q" in ports):
            return "scan"
        if "CLK" in ports and ("QN" in ports or "Q" in ports) and "GCLK" not in ports:
            return "flop"
        return "logic"

    def scan_output(self, instance):
        for pin, invert in (("QN", 1), ("Q", 0)):
            if (instance.name, pin) in self.outputs:
                return self.outputs[(instance.name, pin)], invert
        raise ScanError(f"scan flop {instance.name} drives nothing")

    # scan inputs and scan outputs that a net reaches through buffers, inverters and assigns
    def successors(self, net):
        found = []
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, depth = pending.pop()
            if depth > 64:
                raise ScanError(f"more than 64 buffers in a row behind {net}")
            for port in self.port_loads.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for load, pin in self.loads.get(net, []):
                if load == "assign":
                    pending.append((pin, inversions, depth + 1))
                    continue
                kind = self.kind(load.master)
                if kind == "scan" and pin == "SI":
                    found.append(("scan", load, inversions))
                elif kind == "block" and re.match(r"^scan_in\[\d+\]$", pin):
                    found.append(("block", (load, int(pin[8:-1])), inversions))
                elif kind in ("buffer", "inverter"):
                    output = self.outputs.get((load.name, "Y"))
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter"), depth + 1))
        return found

    def trace(self, chain):
        elements = []
        length = 0
        inversions = 0
        inverters = 0
        visited = set()
        net = f"scan_in[{chain}]"
        if net not in self.driver:
            raise ScanError(f"chain {chain} has no port scan_in[{chain}]")
        while True:
            found = self.successors(net)
            where = f"after {length} flops at {elements[-1]}" if elements else f"at scan_in[{chain}]"
            if not found:
                raise ScanError(f"chain {chain} stops {where}: its output reaches no scan input")
            if len(found) > 1:
                names = ", ".join(str(item[1] if item[0] != "scan" else item[1].name) for item in found[:3])
                raise ScanError(f"chain {chain} splits {where} into {len(found)} scan inputs ({names})")
            kind, item, path_inversions = found[0]
            inverters += path_inversions
            inversions += path_inversions
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} ends on {item} {where}")
                return elements, length, inversions, inverters
            if kind == "scan":
                if item.name in visited:
                    raise ScanError(f"chain {chain} loops back to {item.name} {where}")
                visited.add(item.name)
                elements.append(item.name)
                length += 1
                net, invert = self.scan_output(item)
                inversions += invert
            else:
                instance, index = item
                table = self.blocks[instance.master]
                if index not in table:
                    raise ScanError(f"{instance.master} has no chain {index} ({instance.name})")
                block_length, block_log, block_inversions = table[index]
                elements.append(f"{instance.name}/chain{index}")
                length += block_length
                inversions += block_inversions
                net = self.outputs.get((instance.name, f"scan_out[{index}]"))
                if net is None:
                    raise ScanError(f"{instance.name} scan_out[{index}] drives nothing")


def stitch_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            match = STITCH.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_blocks(specs):
    blocks = {}
    for spec in specs:
        name, path = spec.split("=", 1)
        table = {}
        with open(path) as source:
            for line in source:
                fields = line.split("\t")
                if fields[0] == "chain" or len(fields) < 5 or fields[4] != "pass":
                    continue
                table[int(fields[0])] = (int(fields[1]), int(fields[2]), int(fields[3]))
        if not table:
            raise ScanError(f"{path} lists no passing chain of {name}")
        blocks[name] = table
    return blocks


# synchronizer instances under a level, from the RTL, not descending into other hardened levels
def synchronizers(rtl, level, hardened):
    import glob
    import os
    sources = {}
    for path in glob.glob(os.path.join(rtl, "*.sv")):
        with open(path) as source:
            sources[os.path.basename(path)[:-3]] = re.sub(r"//[^\n]*", "", source.read())
    found = []
    pending = [level]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen or module not in sources:
            continue
        seen.add(module)
        text = sources[module]
        for match in re.finditer(r"^\s*(\w+)\s*(#\s*\(|[A-Za-z_])", text, re.M):
            child = match.group(1)
            if child not in sources or child == module:
                continue
            rest = text[match.end(1):]
            if rest.lstrip().startswith("#"):
                depth = 0
                start = rest.index("(")
                for offset in range(start, len(rest)):
                    depth += {"(": 1, ")": -1}.get(rest[offset], 0)
                    if depth == 0:
                        rest = rest[offset + 1:]
                        break
            name = re.match(r"\s*(\w+)", rest).group(1)
            if child in ("sync_bit", "reset_sync"):
                found.append((child, name))
            elif child not in hardened:
                pending.append(child)
    return found


def check(arguments):
    library, _ = read_verilog(arguments.models)
    blocks = read_blocks(arguments.block)
    library_blocks = {}
    if arguments.block_netlist:
        library_blocks, _ = read_verilog(arguments.block_netlist)
    modules, _ = read_verilog([arguments.netlist], instances=True)
    if arguments.level not in modules:
        raise ScanError(f"{arguments.netlist} holds no module {arguments.level}")
    top = modules[arguments.level]
    library.update({name: library_blocks[name] for name in blocks})
    design = Design(top, library, blocks)
    log = stitch_lengths(arguments.stitch_log)
    failures = []

    # chains
    count = len(top.bits("scan_in"))
    results = {}
    for chain in range(count):
        try:
            results[chain] = design.trace(chain)
        except ScanError as error:
            failures.append(str(error))

    # expected lengths: the level's own flops from its stitch log, each block's chain from the block's
    expected = {}
    for chain in range(count):
        through = [element for element in results.get(chain, ([],))[0] if "/chain" in element]
        if chain not in log and not through:
            failures.append(f"chain {chain} has no expected length: no stitch log entry and no block on its path")
            expected[chain] = -1
            continue
        expected[chain] = log.get(chain, 0)
        for element in through:
            name, index = element.split("/chain")
            expected[chain] += blocks[top.instances[name].master][int(index)][1]
    for chain, (elements, length, inversions, inverters) in results.items():
        if length != expected[chain]:
            failures.append(f"chain {chain} has {length} flops in the netlist and {expected[chain]} in the stitch log")

    # every scan flop in exactly one chain
    scan_flops = {name for name, instance in top.instances.items() if design.kind(instance.master) == "scan"}
    chained = set()
    for elements, length, inversions, inverters in results.values():
        chained.update(element for element in elements if "/chain" not in element)
    if len(results) == count and scan_flops - chained:
        missing = sorted(scan_flops - chained)
        failures.append(f"{len(missing)} scan flops are in no chain, {missing[0]} first")

    # synchronizers
    flops = {name for name, instance in top.instances.items() if design.kind(instance.master) in ("scan", "flop")}
    rules = []
    for module, name in synchronizers(arguments.rtl, arguments.level, set(arguments.hardened)):
        first = re.compile(rf"(^|\.){re.escape(name)}\.stage1($|\$|_reg)")
        members = re.compile(rf"(^|\.){re.escape(name)}\.")
        first_stages = sorted(flop for flop in flops if first.search(flop))
        if not first_stages:
            failures.append(f"no first stage of {module} {name} is found by name, so the synchronizer rule cannot be checked")
        rules.append((module, name, first, members))
    for chain, (elements, length, inversions, inverters) in results.items():
        for position, element in enumerate(elements, 1):
            for module, name, first, members in rules:
                if first.search(element) or (module == "reset_sync" and members.search(element)):
                    stage = "first stage" if first.search(element) else "flop"
                    where = "ends on" if position == len(elements) else f"holds at position {position}"
                    failures.append(f"chain {chain} {where} the {module} {stage} {element}")

    # report and expectations for the testbench
    plusargs = []
    with open(arguments.report, "w") as report:
        report.write("chain\tlength\tstitch_log\tinversions\tstatus\tinverters\tfirst\tlast\n")
        for chain in range(count):
            if chain in results:
                elements, length, inversions, inverters = results[chain]
                status = "pass" if length == expected[chain] else "fail"
                report.write(f"{chain}\t{length}\t{expected[chain]}\t{inversions}\t{status}\t{inverters}\t"
                             f"{elements[0] if elements else '-'}\t{elements[-1] if elements else '-'}\n")
                plusargs.append(f"+length{chain}={expected[chain]} +invert{chain}={inversions % 2}")
            else:
                report.write(f"{chain}\t-\t{expected[chain]}\t-\tfail\t-\t-\t-\n")
                plusargs.append(f"+length{chain}={expected[chain]} +invert{chain}=-1")
    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")

    for chain in range(count):
        if chain in results:
            elements, length, inversions, inverters = results[chain]
            parity = "inverted" if inversions % 2 else "not inverted"
            print(f"chain {chain}: {length} flops (stitch log {expected[chain]}), {inverters} inverters, "
                  f"{parity}, last flop {elements[-1] if elements else '-'}")
    print(f"{len(scan_flops)} scan flops, {len(rules)} synchronizers under {arguments.level}")
    for failure in failures:
        print(f"CHAIN FAIL: {failure}")
    return 1 if failures else 0


# faults: "cut CHAIN POSITION" ties the scan input of that flop low, "swap CHAIN POSITION CHAIN POSITION" exchanges
# the scan inputs of two flops; positions count from 1 at scan_in
def inject(arguments):
    library, _ = read_verilog(arguments.models)
    modules, text = read_verilog([arguments.netlist], instances=True)
    top = modules[arguments.level]
    design = Design(top, library, {})
    log = stitch_lengths(arguments.stitch_log)
    chains = {}
    edits = []
    expectations = []
    with open(arguments.faults) as faults:
        lines = [line.split() for line in faults if line.strip() and not line.startswith("#")]
    for fields in lines:
        for chain in map(int, fields[1::2]):
            if chain not in chains:
                chains[chain] = design.trace(chain)[0]
    for fields in lines:
        if fields[0] == "cut":
            chain, position = int(fields[1]), int(fields[2])
            flop = top.instances[chains[chain][position - 1]]
            edits.append((flop, "1'b0"))
            expectations.append(f"CHAIN FAIL: chain {chain} stops after {position - 1} flops at {chains[chain][position - 2]}")
            expectations.append(f"SHIFT FAIL: chain {chain}: pattern not seen")
            print(f"cut: scan input of {flop.name}, flop {position} of chain {chain}, tied low")
        elif fields[0] == "swap":
            first_chain, first_position, second_chain, second_position = map(int, fields[1:5])
            first = top.instances[chains[first_chain][first_position - 1]]
            second = top.instances[chains[second_chain][second_position - 1]]
            edits.append((first, second.pins["SI"][0]))
            edits.append((second, first.pins["SI"][0]))
            if first_chain == second_chain:
                chain, length = first_chain, log[first_chain] - abs(second_position - first_position)
                expectations.append(f"CHAIN FAIL: chain {chain} has {length} flops in the netlist and {log[chain]} in the stitch log")
                expectations.append(f"SHIFT FAIL: chain {chain}: pattern seen at a delay of {length},")
            else:
                first_length = first_position - 1 + log[second_chain] - second_position + 1
                second_length = second_position - 1 + log[first_chain] - first_position + 1
                for chain, other, length, other_length in ((first_chain, second_chain, first_length, second_length),
                                                           (second_chain, first_chain, second_length, first_length)):
                    expectations.append(f"CHAIN FAIL: chain {chain} ends on scan_out[{other}] after {length} flops")
                    expectations.append(f"SHIFT FAIL: chain {chain}: scan_out[{chain}] shows the pattern of "
                                        f"scan_in[{other}] at a delay of {other_length},")
            print(f"swap: scan inputs of {first.name} (chain {first_chain} flop {first_position}) and "
                  f"{second.name} (chain {second_chain} flop {second_position})")
        else:
            raise ScanError(f"unknown fault {fields[0]}")
    for chain in sorted(set(range(len(top.bits("scan_in")))) - {int(c) for f in lines for c in f[1::2]}):
        expectations.append(f"SHIFT PASS: chain {chain}: ")

    # edit from the end of the file so that earlier offsets stay valid
    for instance, net in sorted(edits, key=lambda edit: -edit[0].start):
        statement = text[instance.start:instance.end]
        replacement = ".SI(" + (net if net.startswith("1'") else escape(net)) + ")"
        changed = re.sub(r"\.SI\([^)]*\)", lambda match: replacement, statement)
        if changed == statement:
            raise ScanError(f"no scan input found in {instance.name}")
        text = text[:instance.start] + changed + text[instance.end:]
    with open(arguments.output, "w") as output:
        output.write(text)
    with open(arguments.expect, "w") as output:
        output.write("\n".join(expectations) + "\n")
    return 0


def escape(net):
    if re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", net):
        return net
    return f"\\{net} "


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "inject"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--level", required=True)
        command.add_argument("--models", nargs="+", required=True)
        command.add_argument("--stitch-log", required=True)
    commands.choices["check"].add_argument("--rtl", required=True)
    commands.choices["check"].add_argument("--hardened", nargs="*", default=[])
    commands.choices["check"].add_argument("--block", nargs="*", default=[])
    commands.choices["check"].add_argument("--block-netlist", nargs="*", default=[])
    commands.choices["check"].add_argument("--report", required=True)
    commands.choices["check"].add_argument("--plusargs", required=True)
    commands.choices["inject"].add_argument("--faults", required=True)
    commands.choices["inject"].add_argument("--output", required=True)
    commands.choices["inject"].add_argument("--expect", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else inject(arguments)
    except (ScanError, OSError) as error:
        print(f"CHAIN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
