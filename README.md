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
north edge and the top strip below them (run R16,
runs/r16_top_signoff.rst).

## Status

Both levels give **SIGNOFF PASS**: the partition in R10 (29 checks) and the
top in R16 (30 checks, 151 minutes), each in a complete run of the sign-off
command. The top's DRC runs the kit's main rules without its extra rules,
as a release run does for a design of over 10,000 cells (own row
`top-extra-rules`). In R16 the project's own checks passed on the same
layouts: flat timing in every mode and corner, pixel-clock insertion, skew
and leaf window, scan shift through every chain, flat memory BIST and the
four-state check. The RTL is frozen and the testbench passes at both levels. R16's
complete run used the top bench before `+test=mbist_pattern` was added; the
bench with that run has passed the command's bench, coverage, mutants and
gate-simulation checks in partial runs (R4). The partition's run list of the
top bench adds `+test=mbist_fault` and `+test=acq_errors`, which raise the
partition's mutant figure by its own bench alone, the one that binds at a
release, from 25 to 27 of 30 (R4, section 5). These two runs have not been
through gate simulation.

Flat timing read with the sign-off extraction of both levels, as the hand-off
reports read it, misses hold at the fast corner by 14 ps on one top path to
the lateral kernel table, which the top's own sign-off meets by 3.5 ps
(`flat-hold-fast` in `signoff/pending`, runs/handoff_r16.rst). R16's own
checks had read the top's nominal extraction.

The top's post-route stage routes the whole top again, and three figures of
R16 pass with little to spare: fast-corner hold (+3.5 ps), the leaf window's
start (3 ps) and one driver's capacitance (295 fF against 300 fF). Open
items stand in `signoff/pending`: the locked cell limits, which are twice
the requirements' estimates, the design's cell count (about 98,700 against
about 72,000), and the extra DRC rules at the top.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The
figures come from commits of 2026-12-20 and 2026-12-21 up to the one that
carries this README.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per cycle, frame in 480,000 cycles | 480,000 cycles (bench_frame_cycles) | signoff bench, R3, R10 |
| Testbench on RTL | every run passes | 10 of 10 top runs; at the partition 12 of 12 runs of the top bench in place and 6 of 6 of the partition bench (R16's sign-off ran 9 top runs, before `+test=mbist_pattern`) | signoff bench, R4, R10, R16 |
| Coverage | 90% lines and branches | pass at both levels | signoff coverage, R10, R16 |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30, 16 of 20; partition 29 of 30, 20 of 20 (R4, `--only coverage,mutants`), by its own bench alone as at a release 27 of 30, 18 of 20 (R4, section 5); in R16's complete run, before the new tests, top 29 of 30, 15 of 20 | signoff mutants, R4, R16 |
| Four-state check | no control output unknown after reset | pass on RTL, its elaboration and the final netlists | `make xcheck`, R11, R16 |
| Setup, every mode | met | partition +1.145 ns (sign-off); top +0.647 ns setup and +0.466 ns recovery at slow (sign-off, 60 of 60 items) | R10, R16 |
| Hold, slow and fast | met | partition +0.021 ns fast (sign-off); top +0.0035 ns fast (sign-off); flat +0.006 ns fast | R10, R16 |
| Flat timing across the levels | met in every mode and corner | pass in func, shift and bist at slow and fast; func slow setup +0.535 ns (R16, top nominal RC); with the sign-off extraction of both levels, hold -0.014 ns at fast in every mode | `make flat-timing`, R16, hand-off reports |
| Pixel clock insertion | at most 5.1 ns with 5% late derate | 4.318 ns (flat, slow) | `make clock-insertion`, R16 |
| Pixel clock skew | at most 0.8 ns | 0.535 ns slow, 0.247 ns fast (flat) | `make clock-insertion`, R16 |
| Leaf window (plan) | every pix_clk sink 3.6 to 4.2 ns at slow | 3.603 to 4.112 ns (flat) | `make clock-insertion`, R16 |
| Static IR drop | 2% per rail at 1.25 times the virus power, shared 0.5% partition and 1.1% top at the virus power | partition 0.027%, top 1.014% (VSS) and 0.958% (VDD) with the partitions' current; both levels added up at 1.25 times the virus power 1.267% (VSS) and 1.223% (VDD); the top's figure rests on the solver's tie of each partition's pins, and without it R17 estimates 1.56% (VDD) at the top | R10, R16, R17, `make ir-total` |
| Memory BIST | passes on every SRAM in final-netlist simulation | MBIST PASS on the flat final netlist (20,525 cycles); test=mbist passes in the command's gate simulation | R16 |
| Scan | every chain shifts | 24 chains, 0 mismatches | R16 |
| DRC and LVS | clean | partition clean (sign-off); top DRC clean with the kit's main rules (extra rules left out, as at a release) and LVS clean (sign-off) | R10, R16 |
| Cells placed | about 72,000 | about 98,700 (19,241 per partition, 21,727 at the top, fill and antenna cells left out) | R5, R10, R16 |
| Partition utilisation | 54% at floorplan | 53.90% | R1 |

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS counts as
  signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and Yosys with `read_slang`.
- The IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), with its SRAM macros.
- Verilator 5 and Icarus Verilog 13.
- KLayout with its Python module (`$PYTHON_EXE`), for the layout picture
  and the merged-layout M4.d check.
- Tcl 8.6 (`tclsh`), for the post-route stage's report-reader test
  (installed by `.ci/run` if missing).
- Python 3 with numpy and pytest (installed by `.ci/run`).

## Use

The test command is `bash .ci/run`, which installs the Python packages and
runs `make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | vectors, model tests, four-state check, bench, coverage and mutants at both levels, partition through placement, early sign-off checks, floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make top-place` | flow stages per level (see `flow/*.mk`) |
| `make top-eco` | post-route ECO of the top (driver sizing for capacitance, partition balance, region alignment and pixel-clock window, clock fanout, slew and far clock pins, port, partition-output and SRAM-input buffers, sizing, hold, design rules, routing again) |
| `make -j3 signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the project's own checks; with `-j3` the partition's sign-off runs beside the top's flow, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | both levels built, then `make handoff-collect`: GDS, LEF, Liberty (slow, typ, fast), netlist, SPEF (slow, typ, fast) and one SDC per mode of both levels, timing and clock reports of every mode and corner at both levels and flat, and a manifest, in `build/handoff` (`HANDOFF=`) |
| `make handoff-bad` | the collection must stop on a missing view (`tests/cases/handoff_missing`) |
| `make flat-timing`, `make clock-insertion` | flat timing of both routed levels in every mode and corner, pixel-clock insertion, skew and leaf window, acquisition and ring tree insertion |
| `make xcheck`, `make scan-shift`, `make mbist-flat` | the project's own checks |
| `make ir-total` | static drop of both levels added up from their sign-off runs and held to 2% at 1.25 times the virus power |
| `make cell-count`, `make tap-currents` | placed cells of both levels by class and stage; current per supply tap from the top's sign-off IR run |
| `make m4d-top` | minimum Metal4 area on the merged top GDS, the partitions' full layout included |
| `make eco-cap-report` | the post-route stage's capacitance report reader on a good and a wrapped report (in `make ci`) |

Every own check has a `-bad` twin that feeds it a bad input from
`tests/cases/` and passes only if the check fails.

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
