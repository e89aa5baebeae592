#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

Used by the post-route repair (flow/eco.tcl): after the reset and clock-net steps, the nets whose pins
changed keep their Steiner estimate, while every other net takes the routed extraction. Net names are
compared without SPEF escapes. Stops with an error if a named net is not in the file.

    spef_drop_nets.py IN.spef OUT.spef NETS.txt     (one net name a line)
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    src, dst, list_file = argv[1:]
    with open(list_file) as f:
        wanted = {line.strip() for line in f if line.strip()}
    index = {}
    dropped = set()
    in_map = False
    skipping = False
    with open(src) as fin, open(dst, "w") as fout:
        for line in fin:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                index[key] = unescape(name)
            if line.startswith("*D_NET "):
                ref = line.split()[1]
                name = index.get(ref, unescape(ref))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            fout.write(line)
    missing = sorted(wanted - dropped)
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} nets not in {src}: {' '.join(missing[:10])}")
    print(f"spef_drop_nets: {len(dropped)} nets left out of {dst}")


if __name__ == "__main__":
    main(sys.argv)
