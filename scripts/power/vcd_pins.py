#!/usr/bin/env python3
"""Rewrite the header of a gate-level activity dump so that OpenSTA's read_vcd finds every cell pin.

OpenSTA joins the scopes and the variable name with '/' and looks the result
up as a pin path, in which a '/' or bracket inside an escaped instance name
must itself be escaped. Simulators dump the flat netlist's escaped names
without their escapes, so we name each pin here in OpenSTA's form. A pin
whose cell the dump does not open (Icarus at one level) takes the code of
its net. A vector, of a chip port or of a cell's port, is also given a scalar
code for each of its bits, whose changes are added to the body; a cell's
vector port is declared by its bits alone. The body keeps the scalar changes
and those of the vectors that the new header declares.

usage: vcd_pins.py NETLIST SCOPE [SUMMARY] < dump.vcd > pins.vcd
"""

import re
import sys


def fail(message):
    print(f"vcd_pins: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A Verilog or dumped name without its escape and trailing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def sta_name(name):
    """An instance name as one OpenSTA path element."""
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    """Leaf pins of the flat netlist: [(instance, pin, net or None)] and the port nets."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        if take() != token:
            fail(f"{path}: expected '{token}' near token {position}: {' '.join(tokens[position - 5:position + 5])}")

    def net_bits(widths):
        """Bits of one connection, most significant first; None for a constant."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += net_bits(widths)
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"{path}: unexpected '{token}' in a concatenation")
        if "'" in token:
            size = int(token.split("'")[0])
            return [None] * size
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            msb = int(take())
            lsb = msb
            if tokens[position] == ":":
                take()
                lsb = int(take())
            expect("]")
        elif name in widths:
            msb, lsb = widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    widths = {}
    ports = []
    pins = []
    while position < len(tokens):
        token = take()
        if token in ("input", "output", "inout", "wire"):
            declared = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                expect(":")
                lsb = int(take())
                expect("]")
                declared = (msb, lsb)
            while True:
                name = plain(take())
                if declared:
                    widths[name] = declared
                if token != "wire":
                    ports.append(name)
                if take() == ";":
                    break
        elif token == "assign":
            fail(f"{path}: assign statements are not handled")
        elif token in ("module", "endmodule"):
            if token == "module":
                while take() != ";":
                    pass
        elif re.match(r"[A-Za-z_]", token) and position < len(tokens) and tokens[position] != "(":
            instance = plain(take())
            expect("(")
            while tokens[position] != ")":
                expect(".")
                port = take()
                expect("(")
                bits = [] if tokens[position] == ")" else net_bits(widths)
                expect(")")
                if len(bits) == 1:
                    pins.append((instance, port, bits[0]))
                else:
                    for index, net in enumerate(bits):
                        pins.append((instance, f"{port}[{len(bits) - 1 - index}]", net))
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
        else:
            fail(f"{path}: unexpected '{token}' near token {position}")
    port_bits = set()
    for name in ports:
        if name in widths:
            msb, lsb = widths[name]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                port_bits.add(f"{name}[{bit}]")
        else:
            port_bits.add(name)
    return pins, port_bits


def read_header(stream, scope):
    """Header lines, and the variables at the chip scope and in each cell scope below it."""
    lines = []
    nets = {}
    buses = {}
    cells = {}
    stack = []
    depth = len(scope)
    found = False
    for raw in stream:
        line = raw.decode("utf-8", "surrogateescape")
        lines.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
            if stack == scope:
                found = True
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[:depth] == scope and len(stack) <= depth + 1:
            if words[-1] != "$end" or len(words) not in (6, 7):
                fail(f"unparsed variable: {line.strip()}")
            # The SRAM models' reals, integers and parameters are no pins.
            if words[1] not in ("wire", "reg", "tri", "logic", "bit"):
                continue
            width = int(words[2])
            code = words[3]
            name = plain(words[4])
            if len(words) == 7:
                name += words[5]
            if len(stack) == depth:
                match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name) if width > 1 else None
                if match:
                    buses[match.group(1)] = (code, width, int(match.group(2)), int(match.group(3)))
                else:
                    nets[name] = code
            else:
                cells.setdefault(plain(stack[-1]), {})[name] = (code, width)
        elif words[0] == "$enddefinitions":
            break
    else:
        fail("the dump ends before $enddefinitions")
    if not found:
        fail(f"no scope {'/'.join(scope)} in the dump")
    return lines, nets, buses, cells


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: vcd_pins.py NETLIST SCOPE [SUMMARY] < dump.vcd > pins.vcd")
    pins, port_bits = read_netlist(sys.argv[1])
    scope = [part for part in sys.argv[2].split("/") if part]
    source = sys.stdin.buffer
    lines, nets, buses, cells = read_header(source, scope)

    # A bit of a dumped vector net gets a scalar code of its own, whose
    # changes are added to the body next to the vector's.
    codes = set(nets.values()) | {code for code, *_ in buses.values()}
    codes |= {code for ports in cells.values() for code, _ in ports.values()}
    split = {}
    split_widths = {}

    def split_bit(code, width, msb, bit):
        bits = split.setdefault(code, {})
        split_widths[code] = width
        if bit not in bits:
            new = f"~{len(codes)}"
            while new in codes:
                new += "~"
            codes.add(new)
            # index of the bit in the value string, most significant first
            bits[bit] = (new, abs(msb - bit))
        return bits[bit][0]

    def bus_bit(net):
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if not match or match.group(1) not in buses:
            return None
        code, width, msb, lsb = buses[match.group(1)]
        bit = int(match.group(2))
        if not min(msb, lsb) <= bit <= max(msb, lsb):
            return None
        return split_bit(code, width, msb, bit)

    # codes that the new header declares as they were dumped
    declared = set()

    # pins by source: a port of a cell scope, else the pin's net
    out = []
    counts = {"cell": 0, "net": 0, "no net": 0, "constant": 0, "net not dumped": 0}
    missing = []
    by_instance = {}
    for instance, pin, net in pins:
        by_instance.setdefault(instance, []).append((pin, net))
    for instance, connections in by_instance.items():
        ports = cells.get(instance, {})
        prefix = sta_name(instance)
        written = set()
        for name, (code, width) in ports.items():
            base = re.sub(r"\[.*", "", name)
            written.add(base)
            # A vector port is declared bit by bit: OpenSTA reads a vector's
            # value as one integer, and stops on a 64-bit one of all ones
            # ("stoll", an SRAM's data in a March C- write).
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", name) if width > 1 else None
            if match:
                msb, lsb = int(match.group(2)), int(match.group(3))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    out.append(f"$var wire 1 {split_bit(code, width, msb, bit)} {prefix}/{base}[{bit}] $end\n")
            else:
                out.append(f"$var wire {width} {code} {prefix}/{name} $end\n")
                declared.add(code)
        for pin, net in connections:
            if re.sub(r"\[.*", "", pin) in written:
                counts["cell"] += 1
            elif net is None:
                counts["constant"] += 1
                missing.append(f"{instance}/{pin} tied to a constant")
            elif net in nets:
                out.append(f"$var wire 1 {nets[net]} {prefix}/{pin} $end\n")
                declared.add(nets[net])
                counts["net"] += 1
            elif bus_bit(net):
                out.append(f"$var wire 1 {bus_bit(net)} {prefix}/{pin} $end\n")
                counts["net"] += 1
            else:
                counts["net not dumped"] += 1
                missing.append(f"{instance}/{pin} on {net}")
    for name in sorted(port_bits & set(nets)):
        out.append(f"$var wire 1 {nets[name]} {name} $end\n")
        declared.add(nets[name])
    for name, (code, width, msb, lsb) in sorted(buses.items()):
        out.append(f"$var wire {width} {code} {name} [{msb}:{lsb}] $end\n")
        declared.add(code)

    header = []
    for line in lines:
        words = line.split()
        if words and words[0] in ("$scope", "$upscope", "$var"):
            continue
        if words and words[0] == "$enddefinitions":
            header += [f"$scope module {part} $end\n" for part in scope]
            header += out
            header += ["$upscope $end\n"] * len(scope)
        header.append(line)
    sink = sys.stdout.buffer
    for line in header:
        sink.write(line.encode("utf-8", "surrogateescape"))
    for raw in source:
        if raw[:1] not in (b"b", b"B", b"r", b"R"):
            sink.write(raw)
            continue
        value, code = raw.decode().split()
        # A vector or real that the new header does not declare is left out:
        # the cells' own vectors, named by their bits alone, and the SRAM
        # models' inner signals below the cell scopes, whose values OpenSTA
        # would read and stop on all the same.
        if code in declared:
            sink.write(raw)
        if code not in split:
            continue
        value = value[1:].lower()
        fill = value[0] if value[0] in "xz" else "0"
        value = value.rjust(split_widths[code], fill)
        for new, index in split[code].values():
            sink.write(f"{value[index]}{new}\n".encode())
    sink.flush()

    summary = (f"vcd_pins: {len(pins)} connected pins, {counts['cell']} from cell scopes, {counts['net']} from their "
               f"nets, {counts['net not dumped'] + counts['constant']} without activity "
               f"({counts['constant']} on constants, {counts['net not dumped']} on nets not in the dump)")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write(summary + "\n")
            for line in missing:
                handle.write(f"  {line}\n")
    print(summary, file=sys.stderr)


if __name__ == "__main__":
    main()
