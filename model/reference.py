import re

from model.isa import SLOTS, UNSET


def python_pattern(text):
    # our $ matches only at the end of the window, which is re's \Z
    out = []
    index = 0
    in_class = False
    while index < len(text):
        char = text[index]
        if char == "\\":
            out.append(text[index:index + 2])
            index += 2
            continue
        if in_class:
            if char == "]" and not (out and out[-1] in ("[", "[^")):
                in_class = False
        elif char == "[":
            in_class = True
            if text[index + 1:index + 2] == "^":
                out.append("[^")
                index += 2
                continue
        elif char == "$":
            char = "\\Z"
        out.append(char)
        index += 1
    return re.compile("".join(out).encode("latin-1"))


def python_slots(text, data, offset=0, groups=SLOTS // 2):
    found = python_pattern(text).search(bytes(data))
    if found is None:
        return None
    slots = [UNSET] * SLOTS
    for group in range(min(groups, found.re.groups + 1)):
        start, end = found.span(group)
        if start >= 0:
            slots[2 * group] = start + offset
            slots[2 * group + 1] = end + offset
    return tuple(slots)
