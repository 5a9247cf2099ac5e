#!/usr/bin/env python3
"""Die and core outline of htb_top, checked against the side of the htb_port abstract."""

import argparse
import math
import sys

EDGE = 4.0
SPINE = 24.0
ROW = 0.27
CORE_INSET = 0.54

# outline declared at RTL freeze
DIE_WIDTH = 488.70
DIE_HEIGHT = 244.35


def partition_side(lef_path):
    inside = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                inside = words[1] == "htb_port"
            elif inside and len(words) >= 4 and words[0] == "SIZE":
                width = float(words[1])
                height = float(words[3])
                if abs(width - height) > 1e-6:
                    sys.exit(f"{lef_path}: htb_port is {width} x {height} um, not square")
                return width
    sys.exit(f"{lef_path}: no SIZE for htb_port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF of htb_port")
    parser.add_argument("item", choices=["side", "die", "core"])
    args = parser.parse_args()

    side = partition_side(args.lef)

    # two rows and the spine between, rounded up to whole rows, must fit the declared outline
    needed = math.ceil(round((2 * EDGE + 2 * side + SPINE) / ROW, 6)) * ROW
    if needed > DIE_HEIGHT + 1e-6:
        sys.exit(f"{args.lef}: two partitions of {side} um need a die {needed:.3f} um high, over {DIE_HEIGHT}")
    width = DIE_WIDTH
    height = DIE_HEIGHT

    if args.item == "side":
        print(f"{side:.3f}")
    elif args.item == "die":
        print(f"0 0 {width:.3f} {height:.3f}")
    else:
        print(f"{CORE_INSET:.3f} {CORE_INSET:.3f} {width - CORE_INSET:.3f} {height - CORE_INSET:.3f}")


if __name__ == "__main__":
    main()
