import sys

from model.isa import (
    BACKREF, EPSILON_BASE, NRANGE, OPCODE_NAMES, PROGRAM_WORDS, RANGE, SLOTS, ClosureEntry, Instruction,
)


def describe_instruction(word):
    item = Instruction.decode(word)
    name = OPCODE_NAMES[item.opcode] if item.opcode < len(OPCODE_NAMES) else f"RESERVED{item.opcode}"
    text = f"{name:9}"
    if item.opcode in (RANGE, NRANGE):
        text += f" {item.lo:02x}-{item.hi:02x}"
    elif item.opcode == BACKREF:
        text += f" group {item.lo}"
    text += f" -> {item.target0}"
    if item.fork:
        text += f", {item.target1}"
    if item.save:
        text += f" save {item.slot}"
    if item.live:
        text += " live"
    return text


def describe_entry(word):
    item = ClosureEntry.decode(word)
    if not item.valid:
        text = "invalid"
    else:
        text = f"-> {item.target}"
        saves = [slot for slot in range(SLOTS) if item.saves >> slot & 1]
        if saves:
            text += " saves " + ",".join(map(str, saves))
        if item.backref:
            text += f" backref group {item.group} empty {item.empty}"
    if item.last:
        text += " last"
    return text


def listing(image, used_only=True):
    lines = []
    for address in range(PROGRAM_WORDS):
        word = image.words[address]
        if used_only and word == 0:
            continue
        if address < EPSILON_BASE:
            lines.append(f"{address:3}  {describe_instruction(word)}")
        else:
            lines.append(f"{address:3}  {describe_entry(word)}")
    for index, rule in sorted(image.rules.items()):
        lines.append(f"rule {index}: entry {rule.entry}{' anchored' if rule.anchored else ''}")
    return "\n".join(lines)


if __name__ == "__main__":
    from model.loader import load
    from model.pattern import translate
    image = load({index: translate(text) for index, text in enumerate(sys.argv[1:])})
    print(listing(image))
