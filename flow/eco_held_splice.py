import argparse
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|NETS|SPECIALNETS|PINS) (\d+) ;")


def read_sections(path):
    """The DEF as a list of lines, and each section's entries by name, in order."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    current = None
    for index, line in enumerate(lines):
        match = SECTION.match(line)
        if match:
            current = {"start": index, "entries": {}}
            sections[match.group(1)] = current
            name = None
            continue
        if current is None:
            continue
        if line.startswith("END "):
            current["end"] = index
            current = None
            continue
        entry = re.match(r"^\s*- (\S+)", line)
        if entry:
            name = entry.group(1)
            current["entries"][name] = []
        if name is None:
            raise SystemExit(f"eco splice: {path}:{index + 1}: a line outside any entry")
        current["entries"][name].append(line)
    return lines, sections


def write_section(out, keyword, entries):
    out.append(f"{keyword} {len(entries)} ;")
    for lines in entries.values():
        out.extend(lines)
    out.append(f"END {keyword}")


def compare_held(start_path, other, changed):
    """Each held net of the DEF other (entries by name) against the start's DEF, byte for byte."""
    _, start = read_sections(start_path)
    held = [name for name in other if name not in changed and name in start["NETS"]["entries"]]
    differ = [name for name in held if other[name] != start["NETS"]["entries"][name]]
    print(f"eco splice: {len(held) - len(differ)} of {len(held)} held nets have the start's wiring, byte for byte")
    if differ:
        raise SystemExit(f"eco splice: {len(differ)} held nets differ from the start: {differ[:10]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--start", required=True, help="the start's DEF, to compare the held wiring with")
    parser.add_argument("--placed", help="the edited DEF with the held wiring")
    parser.add_argument("--routed", help="the same routed with the held nets special")
    parser.add_argument("--out", help="the joined DEF")
    parser.add_argument("--check", help="a DEF whose held nets are only compared with the start's")
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if args.check:
        _, sections = read_sections(args.check)
        compare_held(args.start, sections["NETS"]["entries"], changed)
        return
    if not (args.placed and args.routed and args.out):
        parser.error("--placed, --routed and --out, or --check")
    placed_lines, placed = read_sections(args.placed)
    _, routed = read_sections(args.routed)

    # NETS
    nets = {}
    for name, lines in placed["NETS"]["entries"].items():
        if name in changed:
            if name not in routed["NETS"]["entries"]:
                raise SystemExit(f"eco splice: the changed net {name} is not among the routed DEF's nets")
            nets[name] = routed["NETS"]["entries"][name]
        else:
            nets[name] = lines
    missing = changed - set(nets)
    if missing:
        raise SystemExit(f"eco splice: {len(missing)} changed nets are not in {args.placed}: {sorted(missing)[:10]}")

    # Diodes that antenna repair added join their nets in the routed DEF: a held net may not gain one
    placed_components = placed["COMPONENTS"]["entries"]
    routed_components = routed["COMPONENTS"]["entries"]
    added = [name for name in routed_components if name not in placed_components]
    for name in added:
        pin = re.compile(r"\( " + re.escape(name) + r" ")
        for net, lines in nets.items():
            if net not in changed and any(pin.search(line) for line in lines):
                raise SystemExit(f"eco splice: the new cell {name} joins the held net {net}")

    # OUTPUT
    out = []
    index = 0
    order = sorted((section["start"], keyword) for keyword, section in placed.items())
    for start, keyword in order:
        out.extend(placed_lines[index:start])
        if keyword == "NETS":
            write_section(out, keyword, nets)
        elif keyword == "COMPONENTS":
            write_section(out, keyword, routed_components)
        else:
            write_section(out, keyword, placed[keyword]["entries"])
        index = placed[keyword]["end"] + 1
    out.extend(placed_lines[index:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco splice: {len(changed)} changed nets from {args.routed}, {len(nets) - len(changed)} held nets and "
          f"{len(added)} new cells ({', '.join(added) or 'none'})")

    compare_held(args.start, nets, changed)


if __name__ == "__main__":
    main()
