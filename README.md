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

The picture is the routed top of run R25, with the four partitions in a
row along the north edge and the top strip below them
(runs/r25_clean_signoff.rst).

## Status

**Run R25** signs off the current flow: one uninterrupted `make -j3 signoff
SIGNOFF_FLAGS=--record JOBS=8` from a clean clone of commit 8ef9c96, with
an empty build folder and the flow's threads pinned at 8, gave `SIGNOFF
PASS dsc_partition: 29 passed` and `SIGNOFF PASS dsc_top: 30 passed`, and
every own check passed, in 1 hour 47 minutes. Every closure margin of the
specification (section 5.6) holds at both levels
(runs/r25_clean_signoff.rst). The post-route and trim stages add 175
placed cells and 93 diodes; port, partition-output and far clock pin
buffers are made at placement and after the tree (runs/r24_item3_classes.rst).
Commit e62e76c after it moves two procedures into one file; the stages it
touches gave identical databases on R25's build.

Release 1.0 (tag `release-1.0`, run R23) is the earlier flow; its release
runs and hand-off (R22) were not repeated on R25's build.

Still open:

- The release runs (`--release`) and `make handoff` have not run on the
  R25 layout.
- The kit's extra DRC rules have no result at the top (`top-extra-rules`).
  A release of over 10,000 cells leaves them out.
- The sign-off IR solver joins each partition's supply pins into one node
  (`ir-partition-tie`, a fault of the command). `make ir-untied` stands in
  and passes.

The RTL is frozen.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. R25 built
commit 8ef9c96, R23 commit fde82c8, R22 commit a492391, R21 commits 43a3fce and 6de20b4,
R19 commit 6b29bf6. R21, R22 and R23 built the same databases.
Sign-off figures are the command's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per cycle, frame in 480,000 cycles | 480,000 cycles (bench_frame_cycles) | signoff bench, R3, R23 |
| Testbench on RTL | every run passes | every top and partition run passes | signoff bench, R4, R23 |
| Coverage | 90% lines and branches | partition 100% lines, 98.4% branches; pass at the top | signoff coverage, R19, R23 |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20 (both benches), 27 of 30, 18 of 20 by its own bench at the release; top 30 of 30, 16 of 20 | signoff mutants, R4, R19, R22 (release), R23 |
| Setup, every mode | met | partition +1.122 ns; top +0.746 ns setup at slow | R25 |
| Hold, slow and fast | met, at least +20 ps at fast (closure margin) | partition +0.092 ns; top +0.081 ns at fast | R25 |
| Capacitance | under the limit, at most 90% (closure margin) | partition 72%; top 81.0% (range table `A_DOUT[3]`) | R25 |
| Slew | under the limit, at most 90% (closure margin) | partition 82%; top 72.6% (range table `A_DIN[7]`) | R25 |
| Antennas | no violation | both levels clean | R25 |
| Flat timing across the levels | met in every mode and corner | pass in func, shift and bist at slow and fast: fast hold +0.044 ns, func slow setup +0.554 ns (sign-off extraction of both levels) | `make flat-timing`, R25 |
| Pixel clock insertion | at most 5.1 ns with 5% late derate | 4.250 ns (flat, slow) | `make clock-insertion`, R25 |
| Pixel clock skew | at most 0.8 ns | 0.406 ns slow, 0.204 ns fast (flat) | `make clock-insertion`, R25 |
| Leaf window (plan) | every pix_clk sink 3.6 to 4.2 ns at slow, 20 ps inside (closure margin) | 3.661 to 4.048 ns (flat) | `make clock-insertion`, R25 |
| Static IR drop | 2% per rail at 1.25 times the virus power, shared 0.5% partition and 1.1% top at the virus power | partition 0.026% (VDD) and 0.024% (VSS); top 0.282% (VDD) and 0.306% (VSS) after the tap repair (R16 before it: 0.958% and 1.014%); without the solver's tie of the partition pins the top gives 0.558% (VDD) and 0.496% (VSS); both levels added up at 1.25 times the virus power 0.353% (VDD) and 0.382% (VSS) | R16, R23, `make ir-untied`, `make ir-total` |
| Memory BIST | passes on every SRAM in final-netlist simulation | MBIST PASS on the flat final netlist (20,525 cycles) | `make mbist-flat`, R23 |
| Scan | every chain shifts | 4 partition and 24 top chains, 0 mismatches | `make scan-shift`, R23 |
| Four-state check | no control output unknown after reset | pass on the final netlists | `make xcheck`, R23 |
| DRC and LVS | clean | partition clean (sign-off with the extra rules, R23); top clean (sign-off, the kit's main rules); M4.d on the merged top 0 markers (R18) | R18, R23 |
| Outline (goals at freeze) | partition at most 2,500,000 um2, top at most 16,250,000 um2 | 2,494,858 um2 (sign-off goal passes); top 16,227,957 um2 | R23 |
| Cells placed | planned size as built (specification, section 8) | partition 20,296 without diodes; top 21,706 without diodes, of which the post-route and trim stages add 175 (and 93 diodes) | `make cell-count`, R25 |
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
- Python 3 with numpy and pytest (installed by `.ci/run`), and matplotlib 3.7
  or newer for the IR maps (`pip install matplotlib`, not used in CI).

## Use

The test command is `bash .ci/run`, which installs the Python packages and
runs `make ci`. The main targets are:

| Target | What it does |
|---|---|
| `make ci` | vectors, model tests, four-state check, bench, coverage and mutants at both levels, partition through placement, early sign-off checks, floorplan check |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make partition-place`, `make top-place` | flow stages per level (see `flow/*.mk`) |
| `make top-eco` | post-route ECO of the top (driver sizing for capacitance, partition balance, region alignment and pixel-clock window, clock fanout, slew and far clock pins, port, partition-output and SRAM-input buffers, sizing, hold, design rules), routing of the touched nets only, antenna repair and the supply tap repair |
| `make -j3 signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the project's own checks; with `-j3` the partition's sign-off runs beside the top's flow, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | both levels built (on a finished build no flow stage runs again), then `make handoff-collect`: GDS, LEF, Liberty (slow, typ, fast), netlist, SPEF (slow, typ, fast) and one SDC per mode of both levels, timing and clock reports of every mode and corner at both levels and flat, and a manifest, in `build/handoff` (`HANDOFF=`) |
| `make handoff-bad` | the collection must stop on a missing view (`tests/cases/handoff_missing`) |
| `make flat-timing`, `make clock-insertion` | flat timing of both routed levels in every mode and corner, pixel-clock insertion, skew and leaf window, acquisition and ring tree insertion |
| `make xcheck`, `make scan-shift`, `make mbist-flat` | the project's own checks |
| `make ir-pretap`, `make ir-maps IR_RUN=R26` | the sign-off command's power and IR checks on the top's filled route before the tap repair (`signoff/dsc_top_pretap.toml`); maps of both levels with colour bar in mV and per cent, die coordinates, partitions and taps, each top rail before and after the repair on one scale (`make ir-maps-bad` feeds a cut voltage file) |
| `make ir-total` | static drop of both levels added up from their sign-off runs and held to 2% at 1.25 times the virus power |
| `make ir-untied` | the top's static drop solved again with each partition cut into pieces along its TopMetal1 straps (38 strap pairs by 8 bands) that draw the power of the partition cells beside them and that the solver does not tie together, next to the same solve with the partition tied, held to the top's 1.1% share; `make ir-untied-bad` cuts the partition's power report inside its last number |
| `make cell-count`, `make tap-currents` | placed cells of both levels by class and stage; current per supply tap from the top's sign-off IR run |
| `make m4d-top` | minimum Metal4 area on the merged top GDS, the partitions' full layout included |
| `make eco-cap-report` | the post-route stage's capacitance report reader on a good and a wrapped report (in `make ci`) |
| `make eco-net-compare`, `make eco-estimate-compare` | capacitance of the nets that the post-route stage did not edit, before and after it and split by whether their route kept its length; the global-route estimate against the sign-off extraction by routed length (reports, no verdict; `make eco-net-compare-bad` stops on a SPEF cut inside a net) |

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
