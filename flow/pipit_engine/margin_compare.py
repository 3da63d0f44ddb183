"""A respin's engine abstract against its base's.

The top was routed against the base's abstract. A respin may take shapes
out of the pin margin, which leaves the top's wiring legal, but it may add
none, and its pins must stay as they are. When that holds, the base's
abstract stands for the respin unchanged.

Run alone, it compares two LEF files: python3 margin_compare.py BASE RESPIN.
"""
import re
import sys


def obs_rects(text):
    """The OBS section's rectangles as a set of (layer, rectangle line)."""
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        raise ValueError("no OBS section")
    found = set()
    layer = None
    for line in match.group(1).split("\n"):
        if re.fullmatch(r"    LAYER \S+ ;", line):
            layer = line.split()[1]
        elif re.fullmatch(r"     RECT(\s+[-\d.]+){4} ;", line) and layer:
            found.add((layer, " ".join(line.split()[1:5])))
        else:
            raise ValueError("unexpected OBS line: %r" % line)
    return found


def pins(text):
    return re.findall(r"\n  PIN .*?\n  END \S+\n", text, re.S)


def compare(base_text, text):
    """Problems as text lines (none if the base's abstract stands), and the
    number of the base's obstruction rectangles that the respin lacks."""
    problems = []
    try:
        base = obs_rects(base_text)
        new = obs_rects(text)
    except ValueError as error:
        return ["OBS: %s" % error], 0
    for layer, rect in sorted(new - base):
        problems.append("%s rectangle %s is not in the base's abstract" % (layer, rect))
    if pins(base_text) != pins(text):
        problems.append("the pins differ from the base's")
    return problems, len(base - new)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: margin_compare.py BASE RESPIN")
    problems, gone = compare(open(sys.argv[1]).read(), open(sys.argv[2]).read())
    for problem in problems:
        print("FAIL margin: %s" % problem)
    if problems:
        sys.exit("margin_compare.py: the respin adds to the base's abstract")
    print("margin_compare.py: no shape added; %d of the base's rectangles are gone" % gone)
