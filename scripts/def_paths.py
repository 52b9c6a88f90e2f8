#!/usr/bin/env python3
"""Rewrite the routed nets of a DEF so that every NEW path starts at a point that the net already has."""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def parse(statement):
    """Layer, words before the points, points, and what follows them, for a plain path; None otherwise."""
    words = statement.split()
    if len(words) < 2:
        return None
    layer = words[0]
    rest = statement[len(layer):].strip()
    taper = ""
    if rest.startswith("TAPER "):
        taper, rest = "TAPER", rest[len("TAPER "):].strip()
    points = []
    position = 0
    while True:
        match = POINT.match(rest, position)
        if not match:
            break
        points.append((match.group(1), match.group(2)))
        position = match.end()
        while position < len(rest) and rest[position] == " ":
            position += 1
    tail = rest[position:].strip()
    if not points or any(token.count(" ") for point in points for token in point):
        return None
    return {"layer": layer, "taper": taper, "points": points, "tail": tail}


def absolute(points):
    """Points with every '*' replaced by the coordinate of the point before it."""
    result = []
    for x, y in points:
        if result:
            x = result[-1][0] if x == "*" else x
            y = result[-1][1] if y == "*" else y
        result.append((x, y))
    return result


def anchors(path):
    """The (layer, x, y) places that a path touches: both ends of a segment, a via's point on both layers."""
    layer = path["layer"]
    points = absolute(path["points"])
    places = [(layer, x, y) for x, y in points]
    if path["tail"] and not path["tail"].startswith("RECT") and layer in LAYERS[:-1]:
        upper = LAYERS[LAYERS.index(layer) + 1]
        places += [(upper, x, y) for x, y in points[-1:]]
    return places


def text(path, points):
    words = [path["layer"]] + ([path["taper"]] if path["taper"] else [])
    words += [f"( {x} {y} )" for x, y in points]
    if path["tail"]:
        words.append(path["tail"])
    return " ".join(words)


def shapes(paths):
    """The net's segments and single-point shapes as an unordered multiset, for the check that nothing moved."""
    found = collections.Counter()
    for path in paths:
        if path is None:
            continue
        points = absolute(path["points"])
        if len(points) == 2 and not path["tail"]:
            found[(path["layer"], path["taper"], frozenset(points), len(set(points)))] += 1
        else:
            found[(path["layer"], path["taper"], tuple(points), path["tail"])] += 1
    return found


def order(statements):
    """The statements of one net in an order where each path starts on a known point, and the reversals made."""
    paths = [parse(statement) for statement in statements]
    if any(path is None for path in paths):
        return statements, 0
    known = set(anchors(paths[0]))
    done = [0]
    waiting = list(range(1, len(paths)))
    reversed_count = 0
    while waiting:
        progress = False
        for index in list(waiting):
            path = paths[index]
            points = absolute(path["points"])
            start = (path["layer"],) + points[0]
            end = (path["layer"],) + points[-1]
            if start in known:
                pass
            elif len(points) == 2 and not path["tail"] and end in known:
                path["points"] = [points[1], points[0]]
                reversed_count += 1
            else:
                continue
            known.update(anchors(path))
            done.append(index)
            waiting.remove(index)
            progress = True
        if not progress:
            # A piece that joins the rest only through a pin starts a path of its own
            index = waiting.pop(0)
            known.update(anchors(paths[index]))
            done.append(index)
    before = shapes([parse(statement) for statement in statements])
    after = shapes([paths[index] for index in done])
    if before != after:
        raise SystemExit("a rewritten net lost or changed a shape")
    return [text(paths[index], paths[index]["points"]) if index in done else statements[index] for index in done], \
        reversed_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF, rewritten in place")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    print(f"def paths: reading {args.def_file}")
    output = []
    inside = False
    nets = rewritten = reversals = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if not inside or not line.lstrip().startswith("- "):
            output.append(line)
            index += 1
            continue

        # Collect one net up to its closing semicolon
        block = [line]
        while not block[-1].rstrip().endswith(";"):
            index += 1
            block.append(lines[index])
        index += 1
        nets += 1
        routed = [number for number, text_line in enumerate(block) if re.match(r"\s*(\+ ROUTED|NEW) ", text_line)]
        if not routed:
            output.extend(block)
            continue
        first = routed[0]
        if block[-1].strip() != block[routed[-1]].strip() or any(number != first + offset for offset, number in
                                                                 enumerate(routed)):
            raise SystemExit(f"net at line {index}: routing statements are not the net's last lines")
        statements = []
        for number in routed:
            body = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", block[number]).rstrip()
            statements.append(body[:-1].rstrip() if body.endswith(";") else body)
        ordered, count = order(statements)
        if count:
            rewritten += 1
            reversals += count
        indent = re.match(r"\s*", block[first]).group(0)
        new_lines = [f"{indent}+ ROUTED {ordered[0]}"] + [f"{indent}NEW {statement}" for statement in ordered[1:]]
        new_lines[-1] += " ;"
        output.extend(block[:first] + new_lines)
    if nets == 0:
        raise SystemExit(f"{args.def_file}: no NETS section")
    with open(args.def_file, "w") as handle:
        handle.write("\n".join(output))
    print(f"def paths: {nets} nets read, {rewritten} rewritten with {reversals} segments turned round")
    return 0


if __name__ == "__main__":
    sys.exit(main())
