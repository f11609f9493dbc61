"""Moves the input check tables of a block timing model onto the checks that the model's session
timed (flow/views_timing.tcl writes them to work/arcs_CORNER.txt).

usage: views_arcs.py MODEL.lib ARCS.txt

Each line of ARCS.txt is "PORT CLOCK CHECK EDGE VALUE": the setup or hold check in ps from a
rising or falling input at PORT to the registers that it reaches, with the port's delay at zero
on CLOCK. The setup_rising or hold_rising table of PORT related to CLOCK, its rise_constraint or
fall_constraint, is moved by one amount so that its entry at zero slews equals VALUE. The model
is rewritten in place. Every listed check must be found exactly once, or nothing is written.
"""
import re
import sys

TIMING_TYPE = {"setup": "setup_rising", "hold": "hold_rising"}
TABLE = {"rise": "rise_constraint", "fall": "fall_constraint"}


def block_end(text, start):
    """Index just past the brace that closes the first brace at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            sys.exit("views: unbalanced braces in the model")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def move_table(text, start, end, table, value):
    """Moves the values of one table between start and end; returns the new text and the move."""
    found = re.compile(table + r"\([^)]*\)\s*\{\s*values\(").search(text, start, end)
    if found is None:
        return None
    close = text.index(");", found.end())
    body = text[found.end():close]
    numbers = [float(n) for n in re.findall(r"-?[0-9.]+(?:[eE]-?[0-9]+)?", body)]
    if not numbers:
        sys.exit("views: a table without values")
    move = value - numbers[0]
    moved = re.sub(r"-?[0-9.]+(?:[eE]-?[0-9]+)?",
                   lambda m: f"{float(m.group()) + move:.2f}".rstrip("0").rstrip("."), body)
    return text[:found.end()] + moved + text[close:], move


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    model, arcs = sys.argv[1], sys.argv[2]
    with open(model) as handle:
        text = handle.read()
    checks = []
    with open(arcs) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[2] not in TIMING_TYPE or fields[3] not in TABLE:
                sys.exit(f"views: unreadable line in {arcs}: {line.strip()}")
            checks.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    if not checks:
        sys.exit(f"views: {arcs} lists no check")

    moves = []
    for port, clock, check, edge, value in checks:
        pin = re.compile(r'\bpin\("' + re.escape(port) + r'"\)\s*\{').search(text)
        if pin is None:
            sys.exit(f"views: no pin {port} in {model}")
        pin_end = block_end(text, pin.start())
        matches = []
        index = pin.end()
        while True:
            timing = re.compile(r"\btiming\(\)\s*\{").search(text, index, pin_end)
            if timing is None:
                break
            timing_end = block_end(text, timing.start())
            head = text[timing.start():timing_end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', head)
            kind = re.search(r"timing_type\s*:\s*(\w+)", head)
            if related and kind and related.group(1) == clock and kind.group(1) == TIMING_TYPE[check]:
                matches.append((timing.start(), timing_end))
            index = timing_end
        if len(matches) != 1:
            sys.exit(f"views: {len(matches)} {TIMING_TYPE[check]} arcs of {port} to {clock} in {model}")
        result = move_table(text, matches[0][0], matches[0][1], TABLE[edge], value)
        if result is None:
            sys.exit(f"views: no {TABLE[edge]} in the {TIMING_TYPE[check]} arc of {port}")
        text, move = result
        moves.append((port, check, edge, move))

    with open(model, "w") as handle:
        handle.write(text)
    for check in ("setup", "hold"):
        worst = max((m for m in moves if m[1] == check), key=lambda m: abs(m[3]))
        print(f"views: {sum(1 for m in moves if m[1] == check)} {check} tables moved onto the session's"
              f" checks, the most {worst[3]:+.1f} ps at {worst[0]} ({worst[2]})")


if __name__ == "__main__":
    main()
