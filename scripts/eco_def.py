import re
from dataclasses import dataclass, field

ROUTING = re.compile(r"^\s*(\+ ROUTED|NEW) ")


@dataclass
class NetEntry:
    name: str
    lines: list = field(default_factory=list)
    header: list = field(default_factory=list)
    routing: list = field(default_factory=list)
    rule: str = ""

    def needs_wiring(self):
        """A net with a driver alone, such as an old output whose loads moved, has nothing to route."""
        return " ".join(self.header).count("(") > 1


def section_bounds(lines, name):
    """Index of a section's opening line and of its END line, or None."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " ") and line.split()[0] == name:
            start = index
        elif start is not None and line.rstrip("\n") == f"END {name}":
            end = index
            break
    if start is None or end is None:
        return None, None
    return start, end


def net_entries(lines, start, end, fail):
    """The entries of a NETS section as written by the flow's DEF writer, one statement a line."""
    entries = []
    entry = None
    for number in range(start + 1, end):
        line = lines[number]
        if line.startswith("    - "):
            if entry is not None:
                fail(f"line {number + 1}: net {entry.name} has no closing semicolon")
            entry = NetEntry(name=line.split()[1])
        elif entry is None:
            fail(f"line {number + 1}: text outside a net: {line.strip()}")
        entry.lines.append(line)
        text = line.strip()
        closed = text.endswith(";")
        if closed:
            text = text[:-1].rstrip()
        if ROUTING.match(line):
            entry.routing.append(text)
        elif entry.routing:
            fail(f"line {number + 1}: net {entry.name}: text after its wiring: {text}")
        elif text:
            entry.header.append(text)
        if closed:
            words = " ".join(entry.header).split()
            if "NONDEFAULTRULE" in words:
                entry.rule = words[words.index("NONDEFAULTRULE") + 1]
            entries.append(entry)
            entry = None
    if entry is not None:
        fail(f"net {entry.name} runs past the end of the section")
    declared = int(lines[start].split()[1])
    if declared != len(entries):
        fail(f"the NETS section declares {declared} nets and holds {len(entries)}")
    return entries


def read_touched(path, fail):
    names = set()
    with open(path) as source:
        for line in source:
            name = line.strip()
            if name:
                names.add(name)
    if not names:
        fail(f"{path} names no net")
    return names
