import re
import sys
from collections import defaultdict

CHAINS = 12
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]+)\s*\)")


def fail(reason):
    print(f"CHECK scan_chains: {reason} vs every chain traced: FAIL")
    sys.exit(1)


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    cells = {}
    loads = defaultdict(list)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if words[0] == "assign":
            fail(f"{path}: assignments are not traced: {' '.join(words)}")
        master = words[0]
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            continue
        name = words[1].lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(statement)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI", "D"):
                loads[net].append((name, pin))
    return cells, loads


def next_links(net, cells, loads):
    # Chain elements reached through buffers and inverters, each with the inversion on its way
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for name, pin in loads[net]:
            master, pins = cells[name]
            if pin == "A" and master.startswith(("BUF", "HB")):
                pending.append((pins["Y"], inverted))
            elif pin == "A" and master.startswith("INV"):
                pending.append((pins["Y"], inverted ^ 1))
            elif pin == "SI" or (pin == "D" and master.startswith("DLL")):
                found.append((name, pin, inverted))
    return found


def trace(chain, cells, loads):
    elements = []
    inversion = 0
    net = f"scan_in[{chain}]"
    while True:
        links = next_links(net, cells, loads)
        if len(links) != 1:
            fail(f"chain {chain}: {len(links)} scan paths leave net {net} after {len(elements)} elements")
        name, pin, inverted = links[0]
        inversion ^= inverted
        if name == "port":
            if pin != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {pin}")
            return elements, inversion
        master, pins = cells[name]
        if pin == "SI" and "QN" in pins:
            kind = "flop"
            inversion ^= 1
            net = pins["QN"]
        elif pin == "SI" and "Q" in pins:
            kind = "flop"
            net = pins["Q"]
        elif pin == "D" and "Q" in pins:
            kind = "lockup"
            net = pins["Q"]
        else:
            fail(f"chain {chain}: cannot pass through {master} {name}")
        elements.append((kind, name))
        if len(elements) > len(cells):
            fail(f"chain {chain} loops")


def main():
    netlist, order_file, header = sys.argv[1:4]
    cells, loads = read_netlist(netlist)

    # CHAIN ORDER FROM THE FLOW
    written = defaultdict(list)
    with open(order_file) as order:
        for line in order:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, kind, name, _clock = line.split()
            if int(position) != len(written[int(chain)]):
                fail(f"{order_file}: chain {chain} skips position {len(written[int(chain)])}")
            written[int(chain)].append((kind, name))

    # TRACE AND COMPARE
    # The expected output polarity of each chain is counted from the netlist: every flop read at QN and every
    # inverter on the way turns the bit over.
    lengths = []
    inversions = []
    for chain in range(CHAINS):
        elements, inversion = trace(chain, cells, loads)
        if elements != written[chain]:
            mismatch = next((i for i, pair in enumerate(zip(elements, written[chain])) if pair[0] != pair[1]),
                            min(len(elements), len(written[chain])))
            fail(f"chain {chain}: the netlist and {order_file} differ at position {mismatch}")
        flops = sum(1 for kind, _name in elements if kind == "flop")
        print(f"chain {chain}: {flops} flops, lockups {len(elements) - flops}, "
              f"{'inverting' if inversion else 'not inverting'}")
        lengths.append(flops)
        inversions.append(inversion)

    with open(header, "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};\n")
    balanced = max(lengths) - min(lengths) <= 1
    print(f"CHECK scan_chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops traced from scan_in to scan_out, "
          f"each as {order_file} lists it vs {CHAINS} chains balanced to one flop: {'PASS' if balanced else 'FAIL'}")
    return 0 if balanced else 1


if __name__ == "__main__":
    sys.exit(main())
