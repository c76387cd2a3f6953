# ============================================================================
# join_tables.py  One table from the passes of extra_rules.py
# ============================================================================

# Usage: python join_tables.py [--order TABLE] OUT HEADER_FILE TABLE...
# The first table, or the one given by --order (names only), sets the
# rules and their order. A later row with a result (clean, markers,
# time-out, error) stands over an earlier one; a row that a pass only
# lists leaves the earlier result. Earlier attempts stopped by memory or
# time-out stay in the row's text. Exits 1 unless every rule is clean,
# and 2 when a table cannot be read.
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(\d+\.\d)\s+([\d.+]+)\s+(\d+\.\d\d)\s+(\S.*)$")
LISTED = re.compile(r"^(\S+)\s+([\d.+]+)\s+(not run.*|running since.*)$")


def kind(text):
    first = text.split(";")[0]
    if first.startswith("clean"):
        return "clean"
    if re.match(r"^\d+ markers?\b", first):
        return "markers"
    if first.startswith("did not end"):
        return "timeout"
    if first.startswith("error"):
        return "error"
    raise ValueError(f"result not understood: {text}")


def read_table(path):
    """Returns the rows in order: (rule, row or None when only listed)."""
    lines = Path(path).read_text().splitlines()
    dash = [i for i, line in enumerate(lines) if re.match(r"^-{4,}  -{9}  ", line)]
    if len(dash) != 1:
        raise ValueError(f"{path}: {len(dash)} table rules of dashes, expected 1")
    rows = []
    for number, line in enumerate(lines[dash[0] + 1:], dash[0] + 2):
        if not line.strip():
            continue
        if line.startswith("EXTRA RULES"):
            break
        match = ROW.match(line)
        if match:
            name, elapsed, timeout, memory, text = match.groups()
            kind(text)
            rows.append((name, (float(elapsed), timeout, float(memory), text)))
            continue
        match = LISTED.match(line)
        if match:
            # a listed row may still name earlier attempts
            notes = [segment for segment in match.group(3).split("; ") if segment.startswith("earlier ")]
            rows.append((match.group(1), notes or None))
            continue
        raise ValueError(f"{path}:{number}: row not understood: {line}")
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


def strip_plan(text):
    # "to run again with more memory" was a plan of the pass, not a result
    return re.sub(r"; to run again with more memory$", "", text)


def main(argv):
    order_table = None
    if len(argv) > 2 and argv[1] == "--order":
        order_table, argv = argv[2], argv[:1] + argv[3:]
    if len(argv) < 4:
        print("usage: join_tables.py [--order TABLE] OUT HEADER_FILE TABLE...")
        return 2
    out, header_file, tables = Path(argv[1]), Path(argv[2]), argv[3:]
    try:
        header = header_file.read_text().rstrip("\n").splitlines()
        first = read_table(tables[0])
        order = [name for name, _ in (read_table(order_table) if order_table else first)]
        if len(set(order)) != len(order):
            raise ValueError("a rule is named twice in the order")
        standing = {}
        earlier = {}
        carried = {}
        for path in tables:
            for name, row in (first if path == tables[0] else read_table(path)):
                if name not in order:
                    raise ValueError(f"{path}: rule {name} is not in {order_table or tables[0]}")
                if row is None:
                    continue
                if isinstance(row, list):
                    carried.setdefault(name, []).extend(n for n in row if n not in carried.get(name, []))
                    continue
                elapsed, timeout, memory, text = row
                text = strip_plan(text)
                old = standing.get(name)
                # A pass's row that a joined table already holds is the
                # same attempt: the joined row keeps its history.
                if old and (old[0], old[2], old[3].split(";")[0]) == (elapsed, memory, text.split(";")[0]):
                    continue
                if old and kind(old[3]) in ("error", "timeout"):
                    earlier.setdefault(name, []).append(old)
                standing[name] = (elapsed, timeout, memory, text)
    except (OSError, ValueError) as problem:
        print(f"EXTRA RULES FAIL: tables not joined: {problem}")
        return 2

    width = max(len("Rule"), *(len(name) for name in order))
    lines = header + [
        "",
        f"{'Rule':<{width}}  {'Time (s)':>9}  {'Time-out (s)':>12}  {'Memory (GB)':>11}  Result",
        f"{'-' * width}  {'-' * 9}  {'-' * 12}  {'-' * 11}  {'-' * 40}",
    ]
    tally = dict(clean=0, markers=0, timeout=0, error=0, none=0)
    for name in order:
        if name not in standing:
            lines.append(f"{name:<{width}}  {'':9}  {'':>12}  {'':11}  no result")
            tally["none"] += 1
            continue
        elapsed, timeout, memory, text = standing[name]
        for old in earlier.get(name, []):
            first, *rest = old[3].split("; ")
            first = first.removeprefix("error: ")
            text += f"; earlier {first}" + ("" if first.startswith("did not end") else f" after {old[0]:.0f} s")
            text += "".join(f"; {segment}" for segment in rest if segment not in text)
        text += "".join(f"; {note}" for note in carried.get(name, []) if note not in text)
        lines.append(f"{name:<{width}}  {elapsed:9.1f}  {timeout:>12}  {memory:11.2f}  {text}")
        tally[kind(text)] += 1
    verdict = "PASS" if tally["clean"] == len(order) else "FAIL"
    lines += ["", f"EXTRA RULES {verdict}: {tally['clean']} clean, {tally['markers']} with markers, "
              f"{tally['timeout']} timed out, {tally['error']} errors, {tally['none']} without a result, "
              f"of {len(order)} rules"]
    out.write_text("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
