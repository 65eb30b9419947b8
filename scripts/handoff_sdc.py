#!/usr/bin/env python3
# Reasons for the hand-off constraints

import argparse
import json
import re
import sys

EXCEPTIONS = {"set_case_analysis", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_disable_timing", "set_clock_groups"}
VALUE_FLAGS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
               "-rise_through", "-fall_through", "-comment", "-name", "-group"}
GETTERS = {"get_ports": "port", "get_pins": "pin", "get_clocks": "clock", "get_cells": "cell",
           "get_nets": "net", "get_lib_cells": "lib_cell", "get_lib_pins": "lib_pin"}
KINDS = set(GETTERS.values())


class Unparsed(Exception):
    pass


def split_words(text):
    """Split one Tcl command into its words, keeping braces and brackets."""
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
            continue
        start = i
        if text[i] in "{[":
            opening = text[i]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while i < len(text):
                if text[i] == "\\":
                    i += 2
                    continue
                if text[i] == opening:
                    depth += 1
                elif text[i] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            if i >= len(text):
                raise Unparsed(f"unbalanced {opening} in: {text}")
            i += 1
        else:
            while i < len(text) and not text[i].isspace():
                i += 1
        words.append(text[start:i])
    return words


def unescape(name):
    return name.replace("\\", "")


def objects_of(word):
    """Objects that a bracketed getter or list names, as (kind, name) pairs."""
    inner = word[1:-1].strip()
    words = split_words(inner)
    if not words:
        raise Unparsed(f"empty command {word}")
    if words[0] == "list":
        found = set()
        for item in words[1:]:
            if not item.startswith("["):
                raise Unparsed(f"unexpected list item {item}")
            found |= objects_of(item)
        return found
    if words[0] not in GETTERS:
        raise Unparsed(f"unknown getter {words[0]}")
    kind = GETTERS[words[0]]
    names = [w for w in words[1:] if not w.startswith("-")]
    found = set()
    for name in names:
        if name.startswith("{"):
            name = name[1:-1]
        for part in name.split():
            found.add((kind, unescape(part)))
    return found


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def written_slot(word):
    if word.startswith("["):
        return ("objects", objects_of(word))
    if word.startswith("{"):
        word = word[1:-1]
    return ("text", word)


def recorded_slot(words):
    objects = set()
    for word in words:
        kind, _, name = word.partition(":")
        if kind not in KINDS or not name:
            return ("text", " ".join(words))
        objects.add((kind, unescape(name)))
    return ("objects", objects)


def shape(command, slots):
    """Split a command's slots into its flags, keyed values and positional values."""
    flags = set()
    keyed = []
    positional = []
    i = 0
    while i < len(slots):
        kind, value = slots[i]
        if kind == "text" and re.match(r"^-[a-z_]+$", value):
            if value in VALUE_FLAGS:
                if i + 1 >= len(slots):
                    raise Unparsed(f"{command}: {value} has no value")
                keyed.append((value, slots[i + 1]))
                i += 2
                continue
            flags.add(value)
        else:
            positional.append(slots[i])
        i += 1
    return flags, keyed, positional


def same_text(a, b):
    x, y = number(a), number(b)
    if x is not None and y is not None:
        return abs(x - y) <= 1e-6 * max(1.0, abs(x))
    return a == b


def overlap(written, recorded):
    """Written objects that a recorded slot names, or None where the slots differ."""
    if written[0] == "text" and recorded[0] == "text":
        return set() if same_text(written[1], recorded[1]) else None
    if written[0] == "objects" and recorded[0] == "text":
        names = set(recorded[1].split())
        hit = {item for item in written[1] if item[1] in names}
        return hit or None
    if written[0] == "objects" and recorded[0] == "objects":
        hit = written[1] & recorded[1]
        return hit or None
    return None


def covered_by(written, call):
    """Per object slot, the written objects that the call covers, or None."""
    w_flags, w_keyed, w_pos = written
    c_flags, c_keyed, c_pos = call
    if w_flags != c_flags or len(w_pos) != len(c_pos):
        return None
    if [key for key, _ in w_keyed] != [key for key, _ in c_keyed]:
        return None
    hits = []
    for (_, w_slot), (_, c_slot) in zip(w_keyed, c_keyed):
        hit = overlap(w_slot, c_slot)
        if hit is None:
            return None
        hits.append(hit)
    for w_slot, c_slot in zip(w_pos, c_pos):
        hit = overlap(w_slot, c_slot)
        if hit is None:
            return None
        hits.append(hit)
    return hits


def object_slots(written):
    _, keyed, positional = written
    return [slot for _, slot in keyed] + list(positional)


def reason_above(lines, line):
    """The comment block right above a line, or a comment after it on the same line."""
    text = lines[line - 1]
    after = re.search(r";\s*#\s*(.*)$", text)
    if after:
        return [after.group(1).strip()]
    found = []
    i = line - 2
    while i >= 0 and lines[i].strip().startswith("#"):
        found.insert(0, lines[i].strip().lstrip("#").strip())
        i -= 1
    return [item for item in found if item]


def commands_of(text):
    """Logical commands of an SDC with the index of their first line."""
    commands = []
    current = ""
    first = 0
    for number_, raw in enumerate(text.splitlines()):
        if not current:
            first = number_
        if raw.endswith("\\"):
            current += raw[:-1] + " "
            continue
        current += raw
        commands.append((first, current))
        current = ""
    if current:
        raise Unparsed("the file ends inside a command")
    return commands


def main():
    parser = argparse.ArgumentParser(description="Put the reason of every exception above it")
    parser.add_argument("raw", help="constraints as the timer wrote them")
    parser.add_argument("calls", help="exception calls that the session recorded")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    with open(options.raw) as file:
        raw = file.read()
    calls = []
    sources = {}
    with open(options.calls) as file:
        for row in file:
            if not row.strip():
                continue
            call = json.loads(row)
            slots = [recorded_slot(words) for words in call["args"]]
            call["shape"] = shape(call["command"], slots)
            if call["file"] not in sources:
                try:
                    with open(call["file"]) as source:
                        sources[call["file"]] = source.read().splitlines()
                except OSError:
                    sources[call["file"]] = None
            calls.append(call)

    faults = []
    used = set()
    out_lines = [f"# {options.title}"]
    lines = raw.splitlines()
    commands = {first: command for first, command in commands_of(raw)}
    count = 0
    for index, line in enumerate(lines):
        command = commands.get(index)
        words = split_words(command) if command and not command.lstrip().startswith("#") else []
        # Drop the library from port drivers. With several corners loaded the
        # timer names the first corner's library, which a session at another
        # corner lacks.
        if words and words[0] == "set_driving_cell":
            line = re.sub(r"\s-library\s+\S+", "", line)
        if words and words[0] in EXCEPTIONS:
            count += 1
            try:
                written = shape(words[0], [written_slot(word) for word in words[1:]])
            except Unparsed as error:
                faults.append(f"line {index + 1}: {error}")
                out_lines.append(line)
                continue
            matched = []
            union = [set() for _ in object_slots(written)]
            for number_, call in enumerate(calls):
                if call["command"] != words[0]:
                    continue
                hits = covered_by(written, call["shape"])
                if hits is None:
                    continue
                matched.append(number_)
                for slot, hit in zip(union, hits):
                    slot |= hit
            wanted = [slot[1] if slot[0] == "objects" else set() for slot in object_slots(written)]
            if not matched or any(want - got for want, got in zip(wanted, union)):
                faults.append(f"line {index + 1}: no call in the constraints matches: {command.strip()}")
                out_lines.append(line)
                continue
            reasons = []
            for number_ in matched:
                used.add(number_)
                call = calls[number_]
                source = sources.get(call["file"])
                where = f"{call['file']}:{call['line']}"
                if source is None or not 0 < call["line"] <= len(source):
                    faults.append(f"line {index + 1}: cannot read the call at {where}")
                    continue
                reason = reason_above(source, call["line"])
                if not reason:
                    faults.append(f"line {index + 1}: the call at {where} has no comment right above it: "
                                  f"{source[call['line'] - 1].strip()}")
                for item in reason:
                    if item not in reasons:
                        reasons.append(item)
            out_lines.extend(f"# {item}" for item in reasons)
        out_lines.append(line)

    for number_, call in enumerate(calls):
        if number_ not in used:
            faults.append(f"{call['file']}:{call['line']}: {call['command']} is missing from the written constraints")

    if faults:
        for fault in faults:
            print(f"handoff_sdc: {fault}", file=sys.stderr)
        print(f"handoff_sdc: FAIL, {len(faults)} faults in {options.raw}", file=sys.stderr)
        return 1
    with open(options.output, "w") as file:
        file.write("\n".join(out_lines) + "\n")
    print(f"handoff_sdc: {count} exceptions with their reasons in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
