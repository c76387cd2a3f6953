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

The picture is the routed top of run R21 with the four partitions in a row
along the north edge and the top strip below them
(runs/r21_clean_signoff.rst).

## Status

The requirements count a design as signed off when one `make signoff` from
a clean checkout gives SIGNOFF PASS at every level and the project's own
checks pass.

- **R21**, `make -j3 signoff SIGNOFF_FLAGS=--record` from a clean clone of
  commit 43a3fce, thread counts pinned at 8. The partition gives **SIGNOFF
  PASS** (29 checks) with the same figures as R19. The top's post-route
  stage stopped three times on its way to routing only what it touches.
  Each stop was mended in the stage's own scripts, and the build went on
  from the filled route at commit 6de20b4, which differs from 43a3fce only
  in those scripts, the tap repair and the specification. So R21 is one
  clean build of 6de20b4's flow, resumed once, and not a single
  uninterrupted `make signoff`.
- The top's sign-off run on R21 gives **SIGNOFF PASS** (30 checks), DRC
  and LVS included. Of the project's own checks every one passed but
  `make ir-total`. It stopped because the top's IR analysis had charged
  each partition R10's 28.04 mW, where the partition now draws 28.47 mW.
  The top's configuration now charges 28.47 mW (commit 0e39193). With it,
  the top's power and IR checks, run again on R21's layout, pass (0.282%
  VDD, 0.306% VSS), and `make ir-total` passes at 0.353% (VDD) and 0.382%
  (VSS) at 1.25 times the virus power. Until one uninterrupted `make
  signoff` shows all of this, the design is not counted as signed off
  (pending row `clean-signoff-run`).
- The closure margins of the specification (section 5.6) hold at both
  levels but one: fast hold +80 ps at the top (+63 ps flat), slew at most 86.6% and
  capacitance at most 79.8% of their limits, and the leaf window met with
  44 ps at its start and 104 ps at its end. Setup, recovery, insertion and
  slow skew are better than R16. Fast skew is 0.257 ns against R16's
  0.247 ns, 10 ps (4%) worse, beyond the 2% noise of that margin.
- The supply tap repair (via arrays over each tap and a 200 um TopMetal2
  bar beside it) is in the flow. The top's worst drop fell from 1.014% to
  0.305% of the supply, against its 1.1% share, and no part of the top
  reaches 80% of the share (R21 record, section 2).

Still open are a release run, `make handoff` on R21's build, the extra DRC rules at the top
(`top-extra-rules`), and the classes of post-route cells that still belong
before routing (port, partition-output and SRAM-input buffers and far clock
pins). The stage now routes only the nets it touches, but it still adds
644 placed cells and 293 diodes after routing.

The RTL is frozen. The testbench passes at both levels, with the two
partition runs that raise its mutant figure by its own bench alone, the one
that binds at a release, from 25 to 27 of 30 (R4, section 5).

## Targets and results

Each figure names the run that made it; the records are in `runs/`.
Sign-off figures are the command's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Throughput | 1 pixel per cycle, frame in 480,000 cycles | 480,000 cycles (bench_frame_cycles) | signoff bench, R3, R21 |
| Testbench on RTL | every run passes | every top and partition run passes | signoff bench, R4, R21 |
| Coverage | 90% lines and branches | partition 100% lines, 98.4% branches; pass at the top | signoff coverage, R19, R21 |
| Mutants | 26 of 30, 14 of 20 control | partition 29 of 30, 20 of 20 (both benches), 27 of 30, 18 of 20 by its own bench; top pass | signoff mutants, R4, R19, R21 |
| Setup, every mode | met | partition +1.122 ns; top +0.804 ns setup, +1.761 ns recovery at slow | R21 |
| Hold, slow and fast | met, at least +20 ps at fast (closure margin) | partition +0.092 ns; top +0.080 ns at fast | R21 |
| Capacitance | under the limit, at most 90% (closure margin) | partition 72%; top 79.8% (lateral table `A_DOUT[34]`) | R21 |
| Slew | under the limit, at most 90% (closure margin) | partition 82%; top 86.6% (lateral table `A_DIN[47]`) | R21 |
| Antennas | no violation | both levels clean | R21 |
| Flat timing across the levels | met in every mode and corner | pass in func, shift and bist at slow and fast: fast hold +0.063 ns, func slow setup +0.620 ns | `make flat-timing`, R21 |
| Pixel clock insertion | at most 5.1 ns with 5% late derate | 4.301 ns (flat, slow) | `make clock-insertion`, R21 |
| Pixel clock skew | at most 0.8 ns | 0.475 ns slow, 0.257 ns fast (flat) | `make clock-insertion`, R21 |
| Leaf window (plan) | every pix_clk sink 3.6 to 4.2 ns at slow, 20 ps inside (closure margin) | 3.644 to 4.096 ns (flat) | `make clock-insertion`, R21 |
| Static IR drop | 2% per rail at 1.25 times the virus power, shared 0.5% partition and 1.1% top at the virus power | partition 0.026% (VDD) and 0.024% (VSS); top 0.281% (VDD) and 0.305% (VSS) after the tap repair (R16 before it: 0.958% and 1.014%); without the solver's tie of the partition pins the top gives 0.558% (VDD) and 0.496% (VSS); both levels added up at 1.25 times the virus power 0.353% (VDD) and 0.382% (VSS), with the top's power and IR run again on R21 at the corrected partition charge | R16, R21, `make ir-untied`, `make ir-total` |
| Memory BIST | passes on every SRAM in final-netlist simulation | MBIST PASS on the flat final netlist (20,525 cycles) | `make mbist-flat`, R21 |
| Scan | every chain shifts | 4 partition and 24 top chains, 0 mismatches | `make scan-shift`, R21 |
| Four-state check | no control output unknown after reset | pass on the final netlists | `make xcheck`, R21 |
| DRC and LVS | clean | partition clean (sign-off, R21); top clean (sign-off, the kit's main rules); M4.d on the merged top 0 markers (R18) | R18, R21 |
| Outline (goals at freeze) | partition at most 2,500,000 um2, top at most 16,250,000 um2 | 2,494,858 um2 (sign-off goal passes); top 16,227,957 um2 | R21 |
| Cells placed | planned size as built (specification, section 8) | partition 20,296 without diodes; top 21,809 without diodes, of which the post-route stage adds 644 (and 293 diodes) | `make cell-count`, R21 |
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
| `make top-eco` | post-route ECO of the top (driver sizing for capacitance, partition balance, region alignment and pixel-clock window, clock fanout, slew and far clock pins, port, partition-output and SRAM-input buffers, sizing, hold, design rules), routing of the touched nets only, antenna repair and the supply tap repair |
| `make -j3 signoff` | every level from a clean checkout to GDS, the sign-off command at both levels and the project's own checks; with `-j3` the partition's sign-off runs beside the top's flow, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | both levels built (on a finished build no flow stage runs again), then `make handoff-collect`: GDS, LEF, Liberty (slow, typ, fast), netlist, SPEF (slow, typ, fast) and one SDC per mode of both levels, timing and clock reports of every mode and corner at both levels and flat, and a manifest, in `build/handoff` (`HANDOFF=`) |
| `make handoff-bad` | the collection must stop on a missing view (`tests/cases/handoff_missing`) |
| `make flat-timing`, `make clock-insertion` | flat timing of both routed levels in every mode and corner, pixel-clock insertion, skew and leaf window, acquisition and ring tree insertion |
| `make xcheck`, `make scan-shift`, `make mbist-flat` | the project's own checks |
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
