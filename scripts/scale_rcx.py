#!/usr/bin/env python3
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


# rows of a capacitance table are: distance, coupling, fringe, resistance
with open(source) as rules, open(target, "w") as scaled:
    section = ""
    for line in rules:
        words = line.split()
        if words and words[0] == "Metal":
            section = words[2] if len(words) > 2 else ""
        if section != "RESOVER" and len(words) == 4 and all(is_number(word) for word in words):
            distance, coupling, fringe, resistance = words
            line = f"{distance} {float(coupling) * factor:g} {float(fringe) * factor:g} {resistance}\n"
        scaled.write(line)
