#!/usr/bin/env python3
"""Write BASE with the D_NET sections of the listed nets taken from OTHER.

Both files come from one design (the global route stage's estimates with two sets of layer capacitance), so they
name the same nets. A listed net that is missing from either file, or a file without D_NET sections, is an error.
Usage: spef_merge.py BASE OTHER NET_LIST OUT
"""
import sys


def net_name(line):
    return line.split()[1].replace("\\", "")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spef_merge.py BASE OTHER NET_LIST OUT")
    base, other, names_file, out = sys.argv[1:]
    with open(names_file) as stream:
        names = set(stream.read().split())
    if not names:
        sys.exit(f"spef_merge: no nets listed in {names_file}")
    sections = {}
    name = None
    with open(other) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                name = net_name(line)
                if name in names:
                    sections[name] = [line]
                else:
                    name = None
            elif name is not None:
                sections[name].append(line)
    missing = names - set(sections)
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets not in {other}, e.g. {sorted(missing)[:3]}")
    replaced = set()
    nets = 0
    with open(base) as stream, open(out, "w") as result:
        skip = False
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                name = net_name(line)
                skip = name in sections
                if skip:
                    result.writelines(sections[name])
                    replaced.add(name)
            if not skip:
                result.write(line)
    if not nets or replaced != set(sections):
        sys.exit(f"spef_merge: {base} has {nets} nets; {len(set(sections) - replaced)} listed nets not in it")
    print(f"spef_merge: {len(replaced)} of {nets} nets from {other}")


if __name__ == "__main__":
    main()
