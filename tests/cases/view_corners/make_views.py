# ============================================================================
# make_views.py  Small Liberty views for view-corners-bad
# ============================================================================

# Usage: python make_views.py OUTDIR
# Writes a good trio and three bad fast views: the slow clock-to-output
# (same_as_slow), one output's arc left out (missing_arc) and no clock
# arcs at all (no_clock_arcs). The views are written at run time.
import sys
from pathlib import Path

# clock-to-output (rise, fall) and clock tree path (min, max) by corner, ns
CORNERS = {
    "fast": {"q": (0.40, 0.42), "tree": (0.30, 0.35)},
    "typ": {"q": (0.60, 0.63), "tree": (0.45, 0.52)},
    "slow": {"q": (0.95, 1.00), "tree": (0.70, 0.80)},
}
LOADS = (0.001, 0.01, 0.1)


def table(name, base):
    values = ",".join(f"{base * (1 + 2 * load):.5f}" for load in LOADS)
    index = ",".join(f"{load:.5f}" for load in LOADS)
    return (f"        {name}(template_1) {{\n"
            f"          index_1(\"{index}\");\n"
            f"          values(\"{values}\");\n"
            f"        }}\n")


def output_pin(pin, q):
    return (f"    pin(\"{pin}\") {{\n"
            f"      direction : output;\n"
            f"      timing() {{\n"
            f"        related_pin : \"clk\";\n"
            f"        timing_type : rising_edge;\n"
            + table("cell_rise", q[0]) + table("cell_fall", q[1]) +
            f"      }}\n"
            f"    }}\n")


def clock_pin(tree):
    text = "    pin(\"clk\") {\n      direction : input;\n      clock : true;\n"
    for kind, value in (("min_clock_tree_path", tree[0]), ("max_clock_tree_path", tree[1])):
        text += (f"      timing() {{\n"
                 f"        timing_type : {kind};\n"
                 f"        cell_rise(scalar) {{\n          values(\"{value:.5f}\");\n        }}\n"
                 f"        cell_fall(scalar) {{\n          values(\"{value * 1.02:.5f}\");\n        }}\n"
                 f"      }}\n")
    return text + "    }\n"


def input_pin():
    return ("    pin(\"d\") {\n      direction : input;\n"
            "      timing() {\n        related_pin : \"clk\";\n        timing_type : setup_rising;\n"
            "        rise_constraint(scalar) {\n          values(\"0.10000\");\n        }\n"
            "      }\n    }\n")


def view(name, q, tree, outputs=("q0", "q1"), clock_arcs=True):
    text = (f"library ({name}) {{\n  time_unit : \"1ns\";\n"
            "  lu_table_template(template_1) {\n    variable_1 : total_output_net_capacitance;\n"
            "    index_1(\"0.00100, 0.01000, 0.10000\");\n  }\n"
            f"  cell ({name}) {{\n")
    text += clock_pin(tree) if clock_arcs else "    pin(\"clk\") {\n      direction : input;\n    }\n"
    text += input_pin()
    if clock_arcs:
        for pin in outputs:
            text += output_pin(pin, q)
    return text + "  }\n}\n"


def main(argv):
    out = Path(argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for corner, figures in CORNERS.items():
        (out / f"good_{corner}.lib").write_text(view(f"good_{corner}", **figures))
    slow = CORNERS["slow"]
    (out / "same_as_slow_fast.lib").write_text(
        view("same_as_slow_fast", slow["q"], CORNERS["fast"]["tree"]))
    (out / "missing_arc_fast.lib").write_text(
        view("missing_arc_fast", outputs=("q0",), **CORNERS["fast"]))
    (out / "no_clock_arcs_fast.lib").write_text(
        view("no_clock_arcs_fast", clock_arcs=False, **CORNERS["fast"]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
