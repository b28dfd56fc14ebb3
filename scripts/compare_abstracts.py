#!/usr/bin/env python3
"""Compares the abstract of a changed layout with the one it started from.

Exit 0: equal. Exit 1: a pin, obstruction or size differs. Exit 3: only the
antenna figures of some pins differ, which follow their nets' wiring.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changed")
args = parser.parse_args()


def read(path):
    geometry = []
    antenna = {}
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        if words and words[0].startswith("ANTENNA"):
            antenna.setdefault(pin, []).append(" ".join(words))
            continue
        geometry.append(line.rstrip())
    return geometry, antenna


start_geometry, start_antenna = read(args.start)
changed_geometry, changed_antenna = read(args.changed)
if not start_geometry or not changed_geometry:
    print("compare abstracts: an abstract is empty")
    sys.exit(1)
if start_geometry != changed_geometry:
    for number, (old, new) in enumerate(zip(start_geometry, changed_geometry)):
        if old != new:
            print("abstract differs at line %d: %r against %r" % (number + 1, old, new))
            break
    else:
        print("abstract differs in length: %d against %d lines" % (len(start_geometry), len(changed_geometry)))
    sys.exit(1)
pins = sorted(p for p in set(start_antenna) | set(changed_antenna) if start_antenna.get(p) != changed_antenna.get(p))
if pins:
    print("abstract: pins, obstructions and size equal; antenna figures differ on %d pins: %s" % (len(pins), " ".join(map(str, pins))))
    sys.exit(3)
print("abstract: equal, pins and antenna figures included")
