#!/usr/bin/env python3
# ============================================================================
# phy_attach.py : the top's netlist and parasitics with PHYs attached
# ============================================================================
# scripts/phy_attach.py TOP_NETLIST TOP_SPEF OUT_DIR writes
# OUT_DIR/tne_top_phy.v and OUT_DIR/tne_top_phy.spef.

import re
import sys
from pathlib import Path

MODULE = "tne_top"
WRAPPED = "tne_top_phy"
PORT = re.compile(r"^phy(\d+)_(rx[01]_clk|rx[01]_data|tx_clk|tx[01]_data)$")
WANTED = {
    "rx0_clk": ("input", ""), "rx1_clk": ("input", ""), "tx_clk": ("input", ""),
    "rx0_data": ("input", "[31:0]"), "rx1_data": ("input", "[31:0]"),
    "tx0_data": ("output", "[31:0]"), "tx1_data": ("output", "[31:0]"),
}


def fail(text):
    print(f"phy_attach: {text}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- netlist
# Each PHY port of the top becomes a net that its PHY drives or loads, so
# the PHY pin sits where the top's pin was.
def attach_netlist(source, target):
    text = source.read_text()
    header = re.match(rf"module {MODULE}\s*\(([^;]*)\);", text)
    if not header:
        fail(f"{source} does not begin with module {MODULE}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if not PORT.match(name)]

    ports = {}
    def declaration(match):
        direction, width, name = match.group(1), match.group(2) or "", match.group(3)
        found = PORT.match(name)
        if not found:
            return match.group(0)
        ports[name] = (int(found.group(1)), found.group(2), direction, width.strip())
        return f" wire {width}{name};"
    body = re.sub(r"^ (input|output) (\[\d+:\d+\] )?(\S+);$", declaration, text[header.end():], flags=re.M)

    links = sorted({link for link, _, _, _ in ports.values()})
    wrong = []
    for link in links:
        for pin, (direction, width) in WANTED.items():
            entry = ports.get(f"phy{link}_{pin}")
            if entry is None or entry[2:] != (direction, width):
                wrong.append(f"phy{link}_{pin}")
    if not links or wrong or links != list(range(len(links))):
        fail(f"PHY ports of {source}: links {links}, missing or wrong {wrong[:3]}")

    instances = []
    for link in links:
        connections = ", ".join(f".{pin}(phy{link}_{pin})" for pin in WANTED)
        instances.append(f" tne_phy u_phy{link} ({connections});")
    end = body.rfind("endmodule")
    if end < 0:
        fail(f"no endmodule in {source}")
    body = body[:end] + "\n".join(instances) + "\n" + body[end:]

    target.write_text(f"module {WRAPPED} ({', '.join(kept)});" + body)
    return ports, links


# ---------------------------------------------------------------- parasitics
# The port node of every PHY net becomes the PHY pin, as the driver of a
# receive net and a load of a transmit net. Net and instance names are
# mapped to numbers, so a bare name in a net's section is a port.
def attach_parasitics(source, target, ports):
    nodes = {}
    for name, (link, pin, _, width) in ports.items():
        if width:
            for bit in range(32):
                nodes[f"{name}[{bit}]"] = f"u_phy{link}:{pin}[{bit}]"
        else:
            nodes[name] = f"u_phy{link}:{pin}"

    attached = set()
    section = "header"
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*DESIGN "):
                line = f"*DESIGN \"{WRAPPED}\"\n"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
            elif section == "ports" and line.split()[:1] and line.split()[0] in nodes:
                continue
            elif section == "net" and "phy" in line:
                words = line.split()
                if words[0] == "*P" and words[1] in nodes:
                    attached.add(words[1])
                    direction = "O" if words[2] == "I" else "I"
                    line = f"*I {nodes[words[1]]} {direction}\n"
                else:
                    line = " ".join(nodes.get(word, word) for word in words) + "\n"
            writer.write(line)

    missing = sorted(set(nodes) - attached)
    if missing:
        fail(f"{len(missing)} PHY ports without a net in {source}, such as {missing[:3]}")
    return len(attached)


# ---------------------------------------------------------------- main
def main():
    if len(sys.argv) != 4:
        fail("give the top's netlist and SPEF and an output folder")
    netlist, parasitics, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    for path in (netlist, parasitics):
        if not path.is_file():
            fail(f"no file {path}")
    out.mkdir(parents=True, exist_ok=True)

    ports, links = attach_netlist(netlist, out / f"{WRAPPED}.v")
    nets = attach_parasitics(parasitics, out / f"{WRAPPED}.spef", ports)
    print(f"{out / WRAPPED}.v: {len(links)} PHYs on {len(ports)} ports of {MODULE}; "
          f"{out / WRAPPED}.spef: {nets} nets end on a PHY pin")


if __name__ == "__main__":
    main()
