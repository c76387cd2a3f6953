# Foehnwall-DSC

Foehnwall-DSC is the sector scan converter of a cardiac ultrasound ASIC. It
turns frames of 128 beams by 256 range samples of 16-bit detected envelope
into an 800x600 raster at one pixel per cycle of a 100 MHz pixel clock: a
pipelined vectoring CORDIC maps each pixel to range and angle, and a 4x4
cubic-convolution kernel (a = -0.5) interpolates the neighbourhood from
sixteen two-port bank SRAMs in four identical hardened partitions. The block
is built in IHP SG13G2 with OpenROAD-flow-scripts, as two levels:
`dsc_partition` (hardened once, placed four times) and `dsc_top`.

![Top-level layout](doc/images/dsc_top_route.png)

The picture is the routed top with the four partitions in a row along the
north edge and the top strip below them (run R15,
runs/r15_top_signoff.rst).

## Status

The design is **not signed off**. The partition level gives **SIGNOFF PASS**
(29 checks, R10). The top is routed to GDS with a scripted post-route ECO
stage. Its complete sign-off run on that layout (R15, 140 minutes) ends
SIGNOFF FAIL with 28 checks passed, DRC (the kit's main rules) and LVS
among them; clocks failed and electrical is open. Open at the top: two
drivers at 312 fF against 300 fF (electrical), one acq_clk register pin
with a 242 ps clock slew at the typical corner against 150 ps (clocks), and the plan's pixel-clock leaf window, missed by 57 ps at
the latest partition flop (the project's flat check). The RTL is frozen and
the testbench passes at both levels. Every open item stands in
`signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The
figures come from commits of 2026-12-20 up to the one that carries this
README.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per cycle, frame in 480,000 cycles | 480,000 cycles (bench_frame_cycles) | signoff bench, R3, R10 |
| Testbench on RTL | every run passes | 9 of 9 top runs, 6 of 6 partition runs | signoff bench, R10, R15 |
| Coverage | 90% lines and branches | pass at both levels | signoff coverage, R10, R15 |
| Mutants | 26 of 30, 14 of 20 control | top 29 of 30, 15 of 20; partition 28 of 30, 20 of 20 | signoff mutants, R10, R15 |
| Four-state check | no control output unknown after reset | pass on RTL, its elaboration and the final netlists | `make xcheck`, R11, R15 |
| Setup, every mode | met | partition +1.145 ns (sign-off); top met in every mode and corner, recovery included (sign-off, 60 of 60 items) | R10, R15 |
| Hold, slow and fast | met | partition +0.021 ns fast (sign-off); top met (sign-off); flat +0.006 ns fast | R10, R15 |
| Flat timing across the levels | met in every mode and corner | pass in func, shift and bist at slow and fast; func slow setup +0.478 ns | `make flat-timing`, R15 |
| Pixel clock insertion | at most 5.1 ns with 5% late derate | 4.470 ns (flat, slow) | `make clock-insertion`, R15 |
| Pixel clock skew | at most 0.8 ns | 0.596 ns slow, 0.253 ns fast (flat) | `make clock-insertion`, R15 |
| Leaf window (plan) | every pix_clk sink 3.6 to 4.2 ns at slow | 3.689 to 4.257 ns flat, missed by 57 ps at a partition flop | `make clock-insertion`, R15 |
| Static IR drop | 2% per rail at 1.25 times the virus power, shared 0.5% partition and 1.1% top at the virus power | partition 0.027%, top 1.01% (VSS) and 0.96% (VDD) with the partitions' current | R10, R15 |
| Memory BIST | passes on every SRAM in final-netlist simulation | MBIST PASS on the flat final netlist (20,525 cycles); test=mbist passes in the command's gate simulation | R15 |
| Scan | every chain shifts | 24 chains, 0 mismatches | R15 |
| DRC and LVS | clean | partition clean (sign-off); top DRC clean with the kit's main rules (extra rules left out, as at a release) and LVS clean (sign-off) | R10, R15 |
| Cells placed | about 72,000 | about 98,700 (19,241 per partition, 21,749 at the top, fill and antenna cells left out) | R5, R10, R15 |
| Partition utilisation | 54% at floorplan | 53.90% | R1 |

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and Yosys with `read_slang`.
- The IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), with its SRAM macros.
- Verilator 5 and Icarus Verilog 13.
- Python 3 with numpy and pytest (installed by `.ci/run`).

## Use

The test command is `bash .ci/run`, which installs the Python packages and
runs `make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | vectors, model tests, four-state check, bench, coverage and mutants at both levels, partition through placement, early sign-off checks, floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make top-place` | flow stages per level (see `flow/*.mk`) |
| `make top-eco` | post-route ECO of the top (pixel-clock window and partition balance, clock fanout and slew, port, partition-output and SRAM-input buffers, sizing, hold, design rules, routing again) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels in `build/handoff` |
| `make flat-timing`, `make clock-insertion` | flat timing of both routed levels in every mode and corner, pixel-clock insertion, skew and leaf window |
| `make xcheck`, `make scan-shift`, `make mbist-flat` | the project's own checks |

Build output goes to `build/`, which is not part of the repository.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the stricter bank model |
| `model/` | bit-exact reference model and vector generator |
| `tests/` | own checks (four-state, scan shift, flat BIST) and their cases |
| `flow/` | constraints by mode and ORFS settings and hooks per level |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | run table and records |
