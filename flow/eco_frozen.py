#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_frozen.py    Exceptions of the frozen table from the ECO's changes
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="changes.txt of the ECO stage")
    parser.add_argument("--check", help="sign-off configuration whose [frozen] except list must equal this one")
    args = parser.parse_args()

    added_flops = []
    added_leaves = []
    removed = []
    moved = []
    for line in open(args.changes):
        words = line.split()
        if not words:
            continue
        if words[0] == "added" and len(words) == 3:
            if words[2].startswith("sg13g2_sdf"):
                added_flops.append(plain(words[1]))
        elif words[0] == "clock" and words[2].startswith("eco1_clknet_leaf"):
            added_leaves.append(words[2].replace("eco1_clknet_leaf", "eco1_clkbuf_leaf"))
        elif words[0] == "removed":
            removed.append(plain(words[1]))
        elif words[0] == "moved":
            moved.append(plain(words[1]))
    if moved:
        sys.exit(f"eco_frozen: {len(moved)} released cells moved, such as {moved[:3]}; none may")
    if not added_flops or not removed:
        sys.exit(f"eco_frozen: {args.changes} lists no added flops or no removed cells")

    names = sorted(set(added_flops)) + sorted(set(added_leaves)) + sorted(set(removed))
    if args.check:
        text = open(args.check).read()
        table = re.search(r"^\[frozen\](.*?)^\[", text, re.S | re.M)
        listed = re.findall(r'"([^"]+)"', re.search(r"^except\s*=\s*\[$(.*?)^\]$", table.group(1), re.S | re.M).group(1))
        if sorted(listed) != sorted(names):
            missing = sorted(set(names) - set(listed))
            extra = sorted(set(listed) - set(names))
            sys.exit(f"eco_frozen: {args.check} lists {len(listed)} exceptions, the ECO gives {len(names)}; "
                     f"missing {missing[:3]}, not changed {extra[:3]}")
        print(f"eco_frozen: {len(names)} exceptions match {args.changes}")
        return

    print("except = [")
    print(f"    # {len(added_flops)} flops of the count, scan flops on the output unit's clock leaves")
    for name in sorted(set(added_flops)):
        print(f'    "{name}",')
    print(f"    # {len(set(added_leaves))} new leaf buffer of the tree's leaf size, for flops that the full leaves cannot take")
    for name in sorted(set(added_leaves)):
        print(f'    "{name}",')
    print(f"    # {len(removed)} gates and buffers of the read path's old cones, swept once they drove nothing")
    for name in sorted(set(removed)):
        print(f'    "{name}",')
    print("]")


if __name__ == "__main__":
    main()
