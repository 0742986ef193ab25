#!/usr/bin/env python3
"""Splices the routing of an ECO's touched nets from the scratch session's DEF into the patched DEF."""

import argparse
import re
import sys

HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                   "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SECTION = re.compile(r"^([A-Z]+)(?:\s+(\d+))?\s*;$")
UNNAMED = {"BLOCKAGES", "FILLS", "SLOTS"}
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")


class Unparsed(Exception):
    pass


class Layout:
    """A DEF as its statements: header lines, then each section's statements by name, each with its lines."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.header = []
        self.sections = {}
        self.spans = {}
        section, count, names, statement, start = None, 0, None, [], 0
        for number, line in enumerate(self.lines):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                match = SECTION.match(text)
                if text == "END DESIGN":
                    self.header.append(text)
                elif text.split()[0] in HEADER_KEYWORDS:
                    self.header.append(text)
                elif match and match.group(1) not in HEADER_KEYWORDS:
                    section, count, names = match.group(1), match.group(2), {}
                    if section in self.sections:
                        raise Unparsed(f"{path}:{number + 1}: a second {section} section")
                else:
                    raise Unparsed(f"{path}:{number + 1} cannot be read: {text[:80]}")
                continue
            if text == f"END {section}":
                if statement:
                    raise Unparsed(f"{path}:{number + 1}: {section} ends inside a statement")
                if count is not None and int(count) != len(names):
                    raise Unparsed(f"{path}: {section} announces {count} statements and holds {len(names)}")
                self.sections[section] = names
                section = None
                continue
            if not statement:
                if not text.startswith("- "):
                    raise Unparsed(f"{path}:{number + 1} cannot be read: {text[:80]}")
                start = number
            statement.append(text)
            if text.endswith(";"):
                name = statement[0].split()[1]
                if section in UNNAMED:
                    name = f"{name} {len(names) + 1}"
                elif name in names:
                    raise Unparsed(f"{path}:{number + 1}: {section} names {name} twice")
                names[name] = " ".join(statement)
                if section == "NETS":
                    self.spans[name] = (start, number + 1)
                statement = []
        if section is not None:
            raise Unparsed(f"{path}: the file ends inside {section}")
        if "NETS" not in self.sections or "COMPONENTS" not in self.sections or self.header[-1:] != ["END DESIGN"]:
            raise Unparsed(f"{path} holds no nets, no components or no END DESIGN")

    def connections(self, net):
        return WIRING.split(self.sections["NETS"][net], 1)[0].rstrip(" ;")

    def wiring(self, net):
        found = WIRING.search(self.sections["NETS"][net])
        return "" if not found else self.sections["NETS"][net][found.start():]


def read_touched(path):
    touched = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n") != "net\trole":
            raise Unparsed(f"{path}: the header is not 'net<tab>role'")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0]:
                raise Unparsed(f"{path}:{number} cannot be read: {line.strip()}")
            touched[fields[0]] = fields[1]
    if not touched:
        raise Unparsed(f"{path} lists no net")
    return touched


def same_apart_from_nets(one, other, faults):
    if one.header != other.header:
        faults.append(f"{other.path}: the header statements differ from {one.path}")
    for section in sorted(set(one.sections) | set(other.sections)):
        if section == "NETS":
            continue
        mine, theirs = one.sections.get(section), other.sections.get(section)
        if mine is None or theirs is None:
            faults.append(f"{other.path}: section {section} is in only one of the files")
            continue
        changed = [name for name in mine.keys() | theirs.keys() if mine.get(name) != theirs.get(name)]
        if changed:
            faults.append(f"{other.path}: {section} differs in {len(changed)} statements, first {sorted(changed)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="the edited DEF, touched nets without wires")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with the touched nets routed")
    parser.add_argument("--touched", required=True, help="net and role of each touched net")
    parser.add_argument("--start", required=True, help="the layout before the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        touched = read_touched(args.touched)
        patched, routed, start = Layout(args.patched), Layout(args.routed), Layout(args.start)
    except (OSError, Unparsed) as error:
        sys.exit(f"eco splice: {error}")

    # scratch session against the patched layout
    faults = []
    same_apart_from_nets(patched, routed, faults)
    patched_nets, routed_nets = patched.sections["NETS"], routed.sections["NETS"]
    if patched_nets.keys() != routed_nets.keys():
        faults.append(f"{args.routed}: its nets are not those of {args.patched}")
    for name in patched_nets.keys() & routed_nets.keys():
        if patched.connections(name) != routed.connections(name):
            faults.append(f"{args.routed}: net {name} has other pins or attributes")
    for name in touched:
        if name not in routed_nets:
            faults.append(f"touched net {name} is not in {args.routed}")
        elif not re.search(r"\+\s+ROUTED\s+\S+", routed.wiring(name)):
            faults.append(f"touched net {name} has no routing in {args.routed}")
        elif patched.wiring(name):
            faults.append(f"touched net {name} still has wires in {args.patched}")

    # patched layout against the start
    same_apart_from_nets(start, patched, faults)
    start_nets = start.sections["NETS"]
    for name in start_nets.keys() - patched_nets.keys():
        faults.append(f"{args.patched}: net {name} of the start is missing")
    for name in patched_nets.keys() - start_nets.keys():
        if touched.get(name) != "new":
            faults.append(f"{args.patched}: net {name} is added but not listed as new")
    for name in start_nets.keys() & patched_nets.keys():
        if name not in touched and start_nets[name] != patched_nets[name]:
            faults.append(f"{args.patched}: untouched net {name} differs from the start")
    if faults:
        for fault in faults[:20]:
            print(f"eco splice: {fault}", file=sys.stderr)
        sys.exit(f"eco splice: FAIL, {len(faults)} faults")

    # touched nets from the routed file
    lines = patched.lines
    replaced = sorted((patched.spans[name], name) for name in touched)
    result, last = [], 0
    for (begin, end), name in replaced:
        result.extend(lines[last:begin])
        result.extend(routed.lines[slice(*routed.spans[name])])
        last = end
    result.extend(lines[last:])
    with open(args.out, "w") as stream:
        stream.write("\n".join(result))

    segments = {name: len(re.findall(r"\b(?:ROUTED|NEW)\s", routed.wiring(name))) for name in touched}
    for name, role in touched.items():
        print(f"eco splice: {role:10s} {name}, {segments[name]} wires and vias")
    print(f"eco splice: {len(touched)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
