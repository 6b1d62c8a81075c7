"""Counts the nets whose wiring the write-back ECO changed, from the start's DEF and the ECO's DEF.

A net is rerouted where its entry in the NETS section differs from the start's, text for text, or where the
start has no such net. The stage routes the new nets and the old nets that lost their wires in the edit
(its list of nets to route); any other net that differs is one that the router moved to clear a violation
beside them. The count is written to the stage's report, and each rerouted net to a list with its kind.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_held_splice import read_sections  # noqa: E402


def wired(lines):
    """Whether a net's entry holds any wiring."""
    return any(" ROUTED " in line or line.lstrip().startswith("NEW ") for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--final", required=True, help="the ECO's DEF")
    parser.add_argument("--routed", required=True, help="the stage's list of nets to route, one a line")
    parser.add_argument("--list", required=True, help="the rerouted nets with their kind, written here")
    parser.add_argument("--report", help="the stage's report, to which the count is appended")
    args = parser.parse_args()

    _, start = read_sections(args.start)
    _, final = read_sections(args.final)
    for name, sections in (("start", start), ("final", final)):
        if "NETS" not in sections or "end" not in sections["NETS"]:
            raise SystemExit(f"eco rerouted: the {name} DEF has no complete NETS section")
    with open(args.routed) as handle:
        routed = set(handle.read().split())
    start_nets = start["NETS"]["entries"]
    final_nets = final["NETS"]["entries"]
    missing = sorted(routed - set(final_nets))
    if missing:
        raise SystemExit(f"eco rerouted: {len(missing)} nets to route are not in the final DEF: {missing[:10]}")

    kinds = {"new": [], "touched": [], "moved": []}
    kept = 0
    for name, lines in final_nets.items():
        if name not in start_nets:
            if wired(lines):
                kinds["new"].append(name)
            continue
        if lines == start_nets[name]:
            kept += 1
            continue
        if not wired(lines) and not wired(start_nets[name]):
            kept += 1
            continue
        kinds["touched" if name in routed else "moved"].append(name)
    unrouted = [name for name in routed if name in final_nets and not wired(final_nets[name])]
    if unrouted:
        raise SystemExit(f"eco rerouted: {len(unrouted)} nets to route have no wiring: {sorted(unrouted)[:10]}")
    removed = len(set(start_nets) - set(final_nets))

    with open(args.list, "w") as handle:
        for kind, names in kinds.items():
            for name in sorted(names):
                handle.write(f"{kind} {name}\n")
    total = sum(len(names) for names in kinds.values())
    line = (f"nets rerouted    {total}: {len(kinds['new'])} new, {len(kinds['touched'])} old nets that the stage routed,"
            f" {len(kinds['moved'])} untouched nets that the router moved; {kept} nets as at the start,"
            f" {removed} removed")
    print(line)
    if args.report:
        with open(args.report, "a") as handle:
            handle.write(line + "\n")


if __name__ == "__main__":
    main()
