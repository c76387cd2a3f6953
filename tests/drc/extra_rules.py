# ============================================================================
# extra_rules.py  Kit's extra DRC rules, one KLayout run each
# ============================================================================

# Usage: python extra_rules.py GDS TOPCELL OUTDIR [options]
# Splits the kit's sg13g2_maximal.drc into one deck per rule, runs each deck
# in its own KLayout process and writes OUTDIR/extra_rules.txt. Exits 1
# unless every rule ended without a marker.
import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as tree
from pathlib import Path

import klayout.db as db

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
END_LINE = "extra_rules: deck ended"

ASSIGNMENT = re.compile(r"^([A-Za-z_]\w*) = (.*)$")
SOURCE_LAYER = re.compile(r"^source\.(?:polygons|labels)\(\"(\d+)/(\d+)\"\)$")
OUTPUT_NAME = re.compile(r"output\(\"([^\"]+)\"")
COUNT_LINE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")
STRING = re.compile(r"\"[^\"]*\"|'[^']*'")
WORD = re.compile(r"(?<![.\w:$@])[A-Za-z_]\w*")


# ----------------------------------------------------------------------------
# Kit deck
# ----------------------------------------------------------------------------

class Rule:
    def __init__(self, name, text, switch):
        self.name = name
        self.text = text
        self.switch = switch
        self.layers = []
        self.sources = []
        self.weight = 0


def fail(message):
    sys.exit(f"extra_rules: {message}")


def words(text):
    return set(WORD.findall(STRING.sub("", text)))


def parse_deck(path):
    lines = path.read_text().splitlines()

    # Preamble up to the first layer
    first = next((index for index, line in enumerate(lines)
                  if ASSIGNMENT.match(line) and ".polygons(" in line), None)
    if first is None:
        fail(f"{path}: no layer definitions found")
    preamble = lines[:first]

    # Layers, one assignment a line
    definitions = {}
    index = first
    while index < len(lines) and not lines[index].lstrip().startswith("->"):
        line = lines[index]
        if line.strip():
            match = ASSIGNMENT.match(line)
            if not match:
                fail(f"{path}:{index + 1}: unexpected line among the layers: {line.strip()}")
            if match.group(1) in definitions:
                fail(f"{path}:{index + 1}: layer {match.group(1)} defined twice")
            definitions[match.group(1)] = match.group(2)
        index += 1

    # Rule blocks, some under a switch
    rules = []
    switch = None
    block = None
    for number in range(index, len(lines)):
        line = lines[number]
        stripped = line.strip()
        if block is not None:
            block.append(line)
            if stripped.startswith("end.()"):
                names = set(OUTPUT_NAME.findall("\n".join(block)))
                if len(names) != 1:
                    fail(f"{path}:{number + 1}: block writes {len(names)} rules, not one")
                rules.append(Rule(names.pop(), "\n".join(block), switch))
                block = None
        elif stripped.startswith("->"):
            block = [line]
        elif re.fullmatch(r"if \$\w+", stripped) and not line.startswith((" ", "\t")):
            switch = stripped[3:]
        elif stripped == "end" and switch is not None:
            switch = None
        elif stripped.startswith("puts(\"Number of DRC errors"):
            break
        elif stripped:
            fail(f"{path}:{number + 1}: unexpected line among the rules: {stripped}")
    if block is not None or switch is not None:
        fail(f"{path}: rule section ends inside a block or switch")

    names = [rule.name for rule in rules]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        fail(f"{path}: rules written by more than one block: {', '.join(doubled)}")
    return preamble, definitions, rules


def resolve_layers(rules, definitions):
    order = list(definitions)
    needs = {name: words(expression) & definitions.keys() - {name}
             for name, expression in definitions.items()}
    for rule in rules:
        wanted = set()
        pending = list(words(rule.text) & definitions.keys())
        while pending:
            name = pending.pop()
            if name not in wanted:
                wanted.add(name)
                pending.extend(needs[name])
        rule.layers = [name for name in order if name in wanted]
        for name in rule.layers:
            match = SOURCE_LAYER.match(definitions[name])
            if match:
                rule.sources.append((int(match.group(1)), int(match.group(2))))
            elif definitions[name].startswith("source."):
                fail(f"layer {name} read in an unknown way: {definitions[name]}")


# ----------------------------------------------------------------------------
# Per-rule deck
# ----------------------------------------------------------------------------

# The kit's own source() call is replaced by a read of only the rule's
# layers, which saves most of the load time on a large GDS.
def loader(sources):
    pairs = ", ".join(f"[{layer}, {datatype}]" for layer, datatype in sources)
    return [
        "extra_options = RBA::LoadLayoutOptions.new",
        f"[{pairs}].each_with_index do |(layer, datatype), index|",
        "  extra_options.layer_map.map(RBA::LayerInfo.new(layer, datatype), index,",
        "                              RBA::LayerInfo.new(layer, datatype))",
        "end",
        "extra_options.create_other_layers = false",
        "extra_layout = RBA::Layout.new",
        "extra_layout.read($input, extra_options)",
        "extra_top = extra_layout.cell($topcell)",
        "raise \"no cell #{$topcell} in #{$input}\" unless extra_top",
        "source(extra_top)",
    ]


def write_deck(path, rule, preamble, definitions, kit_deck):
    start = next((index for index, line in enumerate(preamble) if line == "if $input"), None)
    if start is None or "source($input, $topcell)" not in "\n".join(preamble[start:start + 8]):
        fail(f"{kit_deck}: the source block of the preamble was not found")
    stop = next(index for index in range(start, len(preamble)) if preamble[index] == "end")

    text = [
        "# Generated by tests/drc/extra_rules.py from",
        f"# {kit_deck}",
        f"# rule {rule.name}" + (f" (kit switch {rule.switch})" if rule.switch else ""),
    ]
    text += preamble[:start] + loader(rule.sources) + preamble[stop + 1:]
    text += [
        "",
        "case $extra_mode",
        "when \"tiled\"",
        "  flat",
        "  tiles($tile_size.to_f)",
        "  tile_borders($tile_border.to_f)",
        "when \"flat\"",
        "  flat",
        "when \"deep\"",
        "  deep",
        "else",
        "  raise \"unknown mode #{$extra_mode}\"",
        "end",
        "threads($threads.to_i)",
        "",
    ]
    text += [f"{name} = {definitions[name]}" for name in rule.layers]
    text += [rule.text, "", f"puts(\"{END_LINE}\")", ""]
    path.write_text("\n".join(text))


# ----------------------------------------------------------------------------
# Layout statistics
# ----------------------------------------------------------------------------

# Flat shape count of each layer, from the cell counts of the hierarchy.
def flat_counts(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = sum(layout.cell(cell_index).shapes(layer_index).size() * count
                    for cell_index, count in placements.items())
        counts[(info.layer, info.datatype)] = total
    return counts


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

class Job:
    def __init__(self, position, rule, mode, timeout, memory_limit, command, log_path,
                 report_path):
        self.position = position
        self.rule = rule
        self.mode = mode
        self.timeout = timeout
        self.memory_limit = memory_limit
        self.over_memory = False
        self.log_path = log_path
        self.report_path = report_path
        self.start = time.monotonic()
        self.killed_at = None
        self.memory = 0.0
        with open(log_path, "w") as log:
            self.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                            start_new_session=True)

    # KLayout can ignore TERM inside a long operation, so KILL follows
    # 30 s later.
    def poll(self):
        pid, status, usage = os.wait4(self.process.pid, os.WNOHANG)
        if pid:
            self.memory = usage.ru_maxrss / 1024 / 1024
            self.process.returncode = os.waitstatus_to_exitcode(status)
            return True
        now = time.monotonic()
        if self.killed_at is None and self.memory_limit and self.resident() > self.memory_limit:
            self.over_memory = True
            self.killed_at = now
            self.kill(signal.SIGKILL)
        elif self.killed_at is None and now - self.start > self.timeout:
            self.killed_at = now
            self.kill(signal.SIGTERM)
        elif self.killed_at is not None and now - self.killed_at > 30:
            self.kill(signal.SIGKILL)
        return False

    # Resident memory in GB of KLayout, the one process of the session
    def resident(self):
        try:
            with open(f"/proc/{self.process.pid}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        return int(line.split()[1]) / 1024 / 1024
        except OSError:
            pass
        return 0.0

    def kill(self, number):
        try:
            os.killpg(self.process.pid, number)
        except ProcessLookupError:
            pass

    @property
    def elapsed(self):
        return time.monotonic() - self.start

    @property
    def timed_out(self):
        return self.killed_at is not None and not self.over_memory


def report_count(report_path, rule):
    root = tree.parse(report_path).getroot()
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError("no categories or items section")
    names = [category.findtext("name", "").strip("'") for category in categories]
    if rule not in names:
        raise ValueError(f"no category {rule}")
    return sum(1 for item in items if item.findtext("category", "").strip("'") == rule)


def judge(rule, timed_out, exit_code, log_path, report_path, timeout):
    if timed_out:
        return "timeout", f"did not end within {timeout:g} s"
    log = Path(log_path).read_text(errors="replace").splitlines()
    if exit_code != 0:
        last = next((line.strip() for line in reversed(log) if line.strip()), "")
        return "error", f"error: exit {exit_code}: {last[:100]}"
    if END_LINE not in log:
        return "error", "error: deck did not reach its end"
    try:
        count = report_count(report_path, rule)
    except (OSError, tree.ParseError, ValueError) as problem:
        return "error", f"error: report not read ({problem})"
    printed = sum(int(match.group(2)) for match in map(COUNT_LINE.match, log)
                  if match and match.group(1) == rule)
    if printed != count:
        return "error", f"error: log counts {printed} markers, report {count}"
    if count:
        return "markers", f"{count} marker" + ("s" if count > 1 else "")
    return "clean", "clean"


def write_table(path, rows, header):
    width = max([len("Rule")] + [len(row[0]) for row in rows])
    lines = header + [
        "",
        f"{'Rule':<{width}}  {'Time (s)':>9}  {'Time-out (s)':>12}  {'Memory (GB)':>11}  Result",
        f"{'-' * width}  {'-' * 9}  {'-' * 12}  {'-' * 11}  {'-' * 40}",
    ]
    for name, elapsed, timeout, memory, text in rows:
        time_text = f"{elapsed:9.1f}" if elapsed is not None else f"{'':9}"
        memory_text = f"{memory:11.2f}" if memory is not None else f"{'':11}"
        timeout_text = timeout if isinstance(timeout, str) else f"{timeout:g}"
        lines.append(f"{name:<{width}}  {time_text}  {timeout_text:>12}  {memory_text}  {text}")
    path.write_text("\n".join(lines) + "\n")



class Runner:
    def __init__(self, args, gds, outdir, selected, timeouts, modes, header):
        self.args = args
        self.gds = gds
        self.outdir = outdir
        self.timeouts = timeouts
        self.header = header
        self.table = outdir / "extra_rules.txt"
        self.rows = [[rule.name, None, timeouts.get(rule.name, args.timeout), None, "not run"]
                     for rule in selected]
        self.results = {}
        self.attempts = {}
        self.waiting = [(position, rule, modes.get(rule.name, args.mode))
                        for position, rule in enumerate(selected)]
        self.running = []
        self.started = time.monotonic()
        self.deadline = self.started + args.budget if args.budget else None
        write_table(self.table, self.rows, header)

    # Every rule still waiting keeps a floor of the budget, shared by the
    # jobs, and 40 s covers the kill of a rule that overruns.
    def launch(self, position, rule, mode):
        args = self.args
        timeout = self.timeouts.get(rule.name, args.timeout)
        if self.deadline is not None:
            reserve = args.floor * len(self.waiting) / args.jobs
            left = self.deadline - time.monotonic() - reserve - 40
            if left < 5:
                self.attempts.setdefault(position, [])
                self.record(position, "timeout", "not run, budget spent", 0.0, 0.0, 0.0)
                return
            timeout = round(min(timeout, left), 1)
        log_path = self.outdir / "logs" / f"{rule.name}.{mode}.log"
        report_path = self.outdir / "reports" / f"{rule.name}.{mode}.lyrdb"
        report_path.unlink(missing_ok=True)
        command = [
            args.klayout, "-b", "-r", str(self.outdir / "decks" / f"{rule.name}.drc"),
            "-rd", f"input={self.gds}", "-rd", f"topcell={args.topcell}",
            "-rd", f"report={report_path.resolve()}", "-rd", f"threads={args.threads}",
            "-rd", f"extra_mode={mode}", "-rd", f"tile_size={args.tile_size}",
            "-rd", f"tile_border={args.tile_border}",
            "-rd", f"run_mode={'deep' if mode == 'deep' else 'flat'}",
            "-rd", "no_recommended=false",
        ]
        self.running.append(Job(position, rule, mode, timeout, args.memory_limit, command,
                                log_path, report_path))

    # Earlier attempts of the rule are named after the result that stands.
    def record(self, position, kind, text, elapsed, timeout, memory):
        earlier = self.attempts.pop(position, [])
        if earlier:
            text += "; " + "; ".join(f"{mode}: {result}" for mode, result, *_ in earlier)
            elapsed += sum(attempt[2] for attempt in earlier)
            timeout = "+".join(f"{value:g}" for value in [attempt[3] for attempt in earlier] + [timeout])
            memory = max([memory] + [attempt[4] for attempt in earlier])
        name = self.rows[position][0]
        self.results[name] = kind
        self.rows[position] = [name, elapsed, timeout, memory, text]
        write_table(self.table, self.rows, self.header)
        print(f"{name:<20} {elapsed:8.1f} s  {text}", flush=True)

    # Tiles cut derived layers at the tile lines, and the kit's checks on the
    # raw pieces can mark the cuts. Deep mode has marked a via of a kit SRAM
    # cell that flat mode passes. Markers from either mode are therefore
    # checked in flat mode, as the kit runs the deck, and that result stands.
    # A crash in deep mode is a KLayout fault, and the rule runs again in
    # tiles.
    def finish(self, job):
        kind, text = judge(job.rule.name, job.timed_out, job.process.returncode,
                           job.log_path, job.report_path, job.timeout)
        if job.over_memory:
            kind, text = "error", f"error: stopped at {job.memory_limit:g} GB of memory"
        following = None
        if job.mode in ("tiled", "deep") and kind == "markers":
            following = "flat"
        elif job.mode == "deep" and kind == "error" and self.args.deep_fallback:
            following = "tiled"
        if following:
            self.attempts.setdefault(job.position, []).append(
                (job.mode, text, job.elapsed, job.timeout, job.memory))
            self.waiting.insert(0, (job.position, job.rule, following))
            return
        if job.position in self.attempts or job.mode != self.args.mode:
            text = f"{text} in {job.mode} mode"
        self.record(job.position, kind, text, job.elapsed, job.timeout, job.memory)

    def run(self):
        try:
            while self.waiting or self.running:
                while self.waiting and len(self.running) < self.args.jobs:
                    self.launch(*self.waiting.pop(0))
                time.sleep(0.5)
                for job in [job for job in self.running if job.poll()]:
                    self.running.remove(job)
                    self.finish(job)

        # KLayout runs in sessions of its own, so a stopped run ends them
        finally:
            for job in self.running:
                job.kill(signal.SIGKILL)
                os.waitpid(job.process.pid, 0)

    def verdict(self):
        tally = {kind: sum(1 for value in self.results.values() if value == kind)
                 for kind in ("clean", "markers", "timeout", "error")}
        passed = tally["clean"] == len(self.rows)
        summary = (f"EXTRA RULES {'PASS' if passed else 'FAIL'}: {tally['clean']} clean, "
                   f"{tally['markers']} with markers, {tally['timeout']} timed out, "
                   f"{tally['error']} errors, of {len(self.rows)} rules "
                   f"in {time.monotonic() - self.started:.0f} s")
        with open(self.table, "a") as handle:
            handle.write("\n" + summary + "\n")
        print(summary)
        return passed


def stop(number, frame):
    raise SystemExit(f"extra_rules: stopped by signal {number}")


def main():
    parser = argparse.ArgumentParser(description="Kit's extra DRC rules, one KLayout run each")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--mode", choices=("tiled", "flat", "deep"), default="tiled")
    parser.add_argument("--threads", type=int, default=8, help="of each KLayout job")
    parser.add_argument("--jobs", type=int, default=1, help="rules run side by side")
    parser.add_argument("--tile-size", type=float, default=500.0, help="um")
    parser.add_argument("--tile-border", type=float, default=20.0, help="um")
    parser.add_argument("--budget", type=float, default=4 * 3600.0,
                        help="seconds for the whole set, 0 for none")
    parser.add_argument("--timeout", type=float, default=1800.0,
                        help="seconds for each rule without its own")
    parser.add_argument("--rule-timeout", action="append", default=[], metavar="RULE=SECONDS")
    parser.add_argument("--rule-mode", action="append", default=[], metavar="RULE=MODE")
    parser.add_argument("--deep-fallback", action="store_true",
                        help="run a rule that crashed in deep mode again in tiles")
    parser.add_argument("--memory-limit", type=float, default=0.0,
                        help="GB of each KLayout job, 0 for none")
    parser.add_argument("--floor", type=float, default=20.0,
                        help="seconds held back for each rule still to run")
    parser.add_argument("--rules", help="comma-separated subset, run in this order")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    kit_deck = Path(os.environ["PDK_ROOT"]) / KIT_DECK
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"no GDS {args.gds}")
    outdir = Path(args.outdir)
    for folder in ("decks", "logs", "reports"):
        (outdir / folder).mkdir(parents=True, exist_ok=True)

    # Decks
    preamble, definitions, rules = parse_deck(kit_deck)
    resolve_layers(rules, definitions)
    by_name = {rule.name: rule for rule in rules}
    for rule in rules:
        write_deck(outdir / "decks" / f"{rule.name}.drc", rule, preamble, definitions, kit_deck)

    # Cheap rules first: few shapes read, few layers derived. The runner
    # keeps the memory of this read of the layout (about 1 GB on the top)
    # while the set runs, so a subset in its own order skips it.
    if args.rules:
        chosen = [name.strip() for name in args.rules.split(",") if name.strip()]
        unknown = [name for name in chosen if name not in by_name]
        if unknown:
            fail(f"not rules of the kit deck: {', '.join(unknown)}")
        selected = [by_name[name] for name in chosen]
    else:
        counts = flat_counts(gds, args.topcell)
        for rule in rules:
            shapes = sum(counts.get(source, 0) for source in rule.sources)
            rule.weight = shapes * (1 + len(rule.layers) - len(rule.sources))
        selected = sorted(rules, key=lambda rule: (rule.weight, rule.name))

    # Own time-outs and modes
    timeouts = {}
    for item in args.rule_timeout:
        name, _, seconds = item.partition("=")
        if name not in by_name or not re.fullmatch(r"\d+(\.\d+)?", seconds):
            fail(f"--rule-timeout {item}: expected a rule of the kit deck and seconds")
        timeouts[name] = float(seconds)
    modes = {}
    for item in args.rule_mode:
        name, _, mode = item.partition("=")
        if name not in by_name or mode not in ("tiled", "flat", "deep"):
            fail(f"--rule-mode {item}: expected a rule of the kit deck and tiled, flat or deep")
        modes[name] = mode

    mode = f"{args.mode} mode, {len(modes)} rules in their own"
    if args.mode == "tiled" or "tiled" in modes.values() or args.deep_fallback:
        mode += f", tiles of {args.tile_size:g} um with {args.tile_border:g} um borders"
    header = [
        f"Extra rules of {kit_deck}",
        f"Layout {gds}, cell {args.topcell}",
        f"Mode: {mode}; {args.jobs} jobs of {args.threads} threads; "
        f"{f'budget {args.budget:.0f} s' if args.budget else 'no budget'}; "
        f"memory limit {args.memory_limit:g} GB a job",
    ]

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGHUP, stop)
    runner = Runner(args, gds, outdir, selected, timeouts, modes, header)
    runner.run()
    sys.exit(0 if runner.verdict() else 1)


if __name__ == "__main__":
    main()
