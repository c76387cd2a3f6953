# ============================================================================
# corner_order.py  Corner order of a level's timing views
# ============================================================================

# Usage: python corner_order.py FAST.lib TYP.lib SLOW.lib
# Every clock arc's delay table (rising_edge, falling_edge and the clock
# tree paths) must rise strictly from fast to typ to slow, and the three
# views must hold the same arcs. A view written with several corners
# loaded carries the slow delays, which hides hold misses at the top.
# Exits 1 on any fault, an unreadable view or a view without clock arcs.
import re
import sys

CLOCK_ARCS = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")


def blocks(text, start, end):
    """Yields (header, body start, body end) of the groups between start and end."""
    depth = 0
    header_start = start
    i = start
    while i < end:
        c = text[i]
        if c == "{":
            if depth == 0:
                header = text[header_start:i].strip().rsplit(";", 1)[-1].strip()
                body_start = i + 1
            depth += 1
        elif c == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced brace at offset {i}")
            if depth == 0:
                yield header, body_start, i
                header_start = i + 1
        elif c == ";" and depth == 0:
            header_start = i + 1
        i += 1
    if depth != 0:
        raise ValueError("unbalanced braces at the end of a group")


def attribute(body, name):
    match = re.search(rf"(?m)^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def read_view(path):
    """Returns {(pin, related pin, timing type, table): [values]}."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"\\\n", "", text)
    arcs = {}
    libraries = list(blocks(text, 0, len(text)))
    if len(libraries) != 1 or not libraries[0][0].startswith("library"):
        raise ValueError("not one library group")
    _, lib_start, lib_end = libraries[0]
    cells = [b for b in blocks(text, lib_start, lib_end) if b[0].startswith("cell")]
    if not cells:
        raise ValueError("no cell group")
    for _, cell_start, cell_end in cells:
        for pin_header, pin_start, pin_end in blocks(text, cell_start, cell_end):
            match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', pin_header)
            if not match:
                continue
            groups = [(match.group(2), pin_start, pin_end)]
            # Bus members keep their own pin groups
            for header, start, end in blocks(text, pin_start, pin_end):
                member = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', header)
                if member:
                    groups.append((member.group(1), start, end))
            for pin, start, end in groups:
                for header, t_start, t_end in blocks(text, start, end):
                    if not header.startswith("timing"):
                        continue
                    body = text[t_start:t_end]
                    kind = attribute(body, "timing_type")
                    if kind not in CLOCK_ARCS:
                        continue
                    related = attribute(body, "related_pin")
                    if related is None:
                        # A clock tree path belongs to the clock pin itself
                        if not kind.endswith("clock_tree_path"):
                            raise ValueError(f"pin {pin}: {kind} arc without related_pin")
                        related = pin
                    for table_header, v_start, v_end in blocks(text, t_start, t_end):
                        table = table_header.split("(")[0].strip()
                        if table not in TABLES:
                            continue
                        values = re.search(r'values\s*\(([^)]*)\)', text[v_start:v_end])
                        if not values:
                            raise ValueError(f"pin {pin}: {table} without values")
                        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                                                                  values.group(1))]
                        if not numbers:
                            raise ValueError(f"pin {pin}: {table} with empty values")
                        key = (pin, related, kind, table)
                        if key in arcs:
                            raise ValueError(f"pin {pin}: {kind} {table} from {related} twice")
                        arcs[key] = numbers
    return arcs


def main(argv):
    if len(argv) != 4:
        print("usage: corner_order.py FAST.lib TYP.lib SLOW.lib")
        return 2
    names = ("fast", "typ", "slow")
    views = {}
    for name, path in zip(names, argv[1:]):
        try:
            views[name] = read_view(path)
        except (OSError, ValueError) as error:
            print(f"VIEW CORNERS FAIL: {name} view {path}: {error}")
            return 1
        if not views[name]:
            print(f"VIEW CORNERS FAIL: {name} view {path} has no clock arc")
            return 1
    failures = []
    keys = set(views["slow"])
    for name in ("fast", "typ"):
        for key in sorted(keys ^ set(views[name])):
            failures.append(f"{'/'.join(key)}: in one of the slow and {name} views only")
    ratios = []
    for key in sorted(keys & set(views["fast"]) & set(views["typ"])):
        fast, typ, slow = (views[name][key] for name in names)
        if not len(fast) == len(typ) == len(slow):
            failures.append(f"{'/'.join(key)}: tables of {len(fast)}, {len(typ)}, {len(slow)} values")
            continue
        for i, (f, t, s) in enumerate(zip(fast, typ, slow)):
            if not f < t < s:
                failures.append(f"{'/'.join(key)}[{i}]: fast {f:g}, typ {t:g}, slow {s:g}")
            elif s > 0:
                ratios.append(f / s)
    arcs = len(keys)
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more")
    if failures or not ratios:
        print(f"VIEW CORNERS FAIL: {len(failures)} fault{'' if len(failures) == 1 else 's'} in {arcs} clock-arc tables (order, size or presence)")
        return 1
    print(f"VIEW CORNERS PASS: {arcs} clock-arc tables rise from fast to typ to slow, "
          f"fast/slow {min(ratios):.3f} to {max(ratios):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
