#!/usr/bin/env python3
"""Add the scan arcs of a shift-mode timing view to the functional view of the same corner.

The functional view has no arcs on the scan pins, since scan_en is held at 0 there. The arcs of the shift
view are copied onto those pins under the condition scan_en, so that the top's case analysis enables them in
shift mode and disables them in the other modes.
"""
import argparse
import re
import sys

CONDITION = "scan_en"


def groups(text, keyword):
    """Yield (name, start, end) of every top-level-or-nested group 'keyword("name") { ... }'."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]+)"?\s*\)\s*\{' % keyword, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break
        else:
            raise ValueError("unbalanced group %s(%s)" % (keyword, match.group(1)))


def timing_groups(body):
    """Return the text of every timing() group in a pin's body."""
    found = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        depth = 0
        for index in range(match.end() - 1, len(body)):
            if body[index] == "{":
                depth += 1
            elif body[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append(body[match.start():index + 1])
                    break
    return found


def conditioned(arc):
    arc = re.sub(r"^\s*(when|sdf_cond)\s*:.*\n", "", arc, flags=re.M)
    head, rest = arc.split("{", 1)
    return '%s{\n        when : "%s";\n        sdf_cond : "%s == 1\'b1";%s' % (head, CONDITION, CONDITION, rest)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--buses", nargs="+", default=["scan_in", "scan_out"])
    args = parser.parse_args()

    func = open(args.func).read()
    shift = open(args.shift).read()

    shift_arcs = {}
    for name, start, end in groups(shift, "pin"):
        if name.split("[")[0] in args.buses:
            shift_arcs[name] = timing_groups(shift[start:end])

    edits = []
    for name, start, end in groups(func, "pin"):
        if name.split("[")[0] not in args.buses:
            continue
        arcs = shift_arcs.get(name)
        if not arcs:
            sys.exit("FAIL %s: no arc in the shift view" % name)
        body = func[start:end]
        if timing_groups(body):
            sys.exit("FAIL %s: the functional view already has arcs" % name)
        body = re.sub(r'^\s*same_signal\s*:.*\n', "", body, flags=re.M)
        closing = body.rindex("}")
        text = "".join("      " + conditioned(arc) + "\n" for arc in arcs)
        edits.append((start, end, body[:closing] + text + "    " + body[closing:]))

    if len(edits) != len(shift_arcs) or not edits:
        sys.exit("FAIL %d scan pins in the functional view, %d in the shift view" % (len(edits), len(shift_arcs)))

    # The copied arcs name the shift view's table templates, which are added under names of their own.
    used = sorted(set(re.findall(r"\((template_\d+)\)", "".join(text for _, _, text in edits))))
    definitions = []
    for template in used:
        match = re.search(r"^(\s*)lu_table_template\(%s\)\s*\{[^}]*\}\n" % template, shift, flags=re.M)
        if not match:
            sys.exit("FAIL template %s is not in the shift view" % template)
        definitions.append(match.group(0).replace("(%s)" % template, "(shift_%s)" % template))
    edits = [(start, end, re.sub(r"\((template_\d+)\)", r"(shift_\1)", text)) for start, end, text in edits]
    anchor = re.search(r"^\s*lu_table_template\(", func, flags=re.M)
    if not anchor:
        sys.exit("FAIL the functional view has no table template")
    edits.insert(0, (anchor.start(), anchor.start(), "".join(definitions)))

    merged = []
    position = 0
    for start, end, text in edits:
        merged.append(func[position:start])
        merged.append(text)
        position = end
    merged.append(func[position:])
    open(args.output, "w").write("".join(merged))
    print("merged %d scan pins, %d arcs" % (len(shift_arcs), sum(len(shift_arcs[name]) for name in shift_arcs)))


if __name__ == "__main__":
    main()
