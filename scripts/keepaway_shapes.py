"""Routed wire segments of named nets, from a DEF, for the fill's keep-away.

Usage: keepaway_shapes.py DEF OUTPUT NETLIST...

Each NETLIST names one net a line (lines that start with '#' are comments).
OUTPUT gets one line per wire segment of those nets: the layer and the
segment's centre line as a box in micrometres ("Metal3 x1 y1 x2 y2"), which
the fill step widens by its band. Vias and patches are left out: a via joins
two segments whose ends the band covers. The script fails on a named net that
the DEF lacks, and on a list that names none.
"""
import sys


def read_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    names.add(line.replace("\\", ""))
    return names


def nets_section(path):
    """Yield each net statement of the NETS section as a token list."""
    with open(path) as handle:
        inside = False
        statement = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and len(words) >= 4:
                    yield ["UNITS", words[3]]
                if words[0] == "NETS":
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                return
            for word in words:
                if word == ";":
                    if statement:
                        yield statement
                    statement = []
                else:
                    statement.append(word)
    raise SystemExit(f"{path}: no end of the NETS section")


def segments(tokens):
    """Wire segments (layer, x1, y1, x2, y2) of one net's routing, in DEF units."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 2
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                word = tokens[index]
                if word == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    index = end + 1
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and (x, y) != last:
                        result.append((layer, last[0], last[1], x, y))
                    last = (x, y)
                elif word in ("RECT", "VIRTUAL"):
                    # a patch or a virtual jump: its point list is skipped
                    end = tokens.index(")", index)
                    index = end + 1
                    if word == "VIRTUAL":
                        last = None
                else:
                    index += 1
        else:
            index += 1
    return result


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    definition, output, lists = sys.argv[1], sys.argv[2], sys.argv[3:]
    wanted = read_names(lists)
    if not wanted:
        raise SystemExit("the net lists name no net")
    units = None
    found = set()
    lines = []
    for statement in nets_section(definition):
        if statement[0] == "UNITS":
            units = float(statement[1])
            continue
        if statement[0] != "-" or len(statement) < 2:
            continue
        name = statement[1].replace("\\", "")
        if name not in wanted:
            continue
        if units is None:
            raise SystemExit(f"{definition}: no UNITS line ahead of the nets")
        found.add(name)
        for layer, x1, y1, x2, y2 in segments(statement[2:]):
            lines.append(f"{layer} {min(x1, x2) / units:.3f} {min(y1, y2) / units:.3f} "
                         f"{max(x1, x2) / units:.3f} {max(y1, y2) / units:.3f}")
    missing = sorted(wanted - found)
    if missing:
        raise SystemExit(f"{definition}: {len(missing)} listed nets not found, such as {missing[0]}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(found)} nets, {len(lines)} wire segments written to {output}")


if __name__ == "__main__":
    main()
