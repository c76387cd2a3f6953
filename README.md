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

The picture is the routed top of run R26, with the four partitions in a
row along the north edge and the top strip below them
(runs/r26_release_1_1.rst).

## Releases

A release is named by the commit that its clean build built and by that
run. The following table lists them.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | fde82c8 (its records end at 753f1b7) | R23 | first release: both levels signed off from a clean clone, release runs and hand-off of the same layouts (R22) |
| 1.1 | 0445ef5 | R26 | the post-route cell classes and the leaf-window trim stage of R24 and R25; each partition charged its own sign-off run's power at the top by the command's default; `make release-signoff` |
| 1.2 | a6ad761 | R29 | release 1.1 plus the background-level ECO of the top (`BACKGROUND`, ring address 0x15; specification, section 11): RTL, model and bench as patches in `eco/background/`, the ECO stage on release 1.1's routed top, its own sign-off configuration `signoff/dsc_top_background.toml` |
| 1.3 | e248d7c | R30 | release 1.2's layouts (identical by SHA-1) with the bench that kills the survivors of release 1.2's draws, the specification corrected for short beams (sections 4.3 and 4.4, interface section 10), the pixel period as one setting of the constraints, the kit's extra DRC rules on both tops, every rule with a result or its time-out (R31, R33), and a placement trial at 110 MHz (R32) |

The sources after release 1.3 hold a repair of the reset and status
crossings, in one new layout of both levels with the background level in
the RTL (run R35, runs/r35_reset_crossings.rst). It is not a release: its
layouts are built, and the partition's layout checks and the top's layout
and timing checks pass in runs of their own, but no level has a complete
or release sign-off run on it and the own checks have not run.

- A table write reports DONE exactly when the word is in the table. The
  verdict is written one pixel edge after the acknowledge from the flops
  that took the decision, and neither it nor the table write port has a
  reset (interface specification, section 7.3; specification, section 5.3).
- The BIST result crosses into `ring_clk` as two exclusive levels (passed,
  failed), so no STATUS read shows `MBIST_DONE` without the `MBIST_FAIL`
  of that run, and `IDLE` reads 0 while `PIX_RESET` reads 1.
- The configuration tag has no reset, so a ring reset never changes a
  value that the pixel side compares while it decides, and a transfer is
  carried out whole or not at all.
- No SRAM wrapper gates an enable with a reset, and the registers that
  drive the bank pins, the kernel tables' write port and the BIST pins have
  no asynchronous reset (specification, section 4.1).
- The background level (`BACKGROUND`, ring address 0x15) is part of the RTL,
  model and bench. The scripts and patches of its ECO stay in
  `eco/background/` and `signoff/dsc_top_background.toml`, outside `make`
  and CI; they run at commit e248d7c (release 1.3).
- In shift mode the top's configuration holds every interface to its own
  port budget (acquisition 9 ns, pixel and BIST 5 ns, ring 16 ns, scan 30%
  of the period).

The bench checks each of the four faults and fails on the RTL of release
1.3, where seven top runs stop first on the SRAM pin check, so the other
three checks were not seen failing there on their own (R35, section 3). Its runs now take 87 s (top) and 57 s (partition) in
all, over the 40 s after which the command notes that gatesim and mutants
slow down.

Release 1.3 is release 1.2's layouts with the stronger bench, the
corrected specification and the kit's extra DRC rules run on both tops
(R31 and R33, on the layouts of R30). Its clean build (run R30) started from an empty build
folder at commit 16aa825 and was fast-forwarded twice: to 53d96ed, the new
bench, before any sign-off run had started, and to e248d7c before the
release runs (runs/r30_release_1_3.rst, section 1). It gave:

- `SIGNOFF PASS` for `dsc_partition` (30 passed), `dsc_top` (31 passed)
  and `dsc_top_background` (32 passed) in one `make signoff`, with every
  own check passing with R29's figures;
- the same three verdicts in `make -j2 release-signoff`, with the record
  check against `runs/signoff.csv`;
- layouts identical by SHA-1 to R29's (partition cdac3c81..., base top
  e2bf170d..., ECO top 25322c89...).

Run R34 built the same three layouts again, identical by SHA-1, from a
clean clone on a machine that held none of the earlier builds, and the
partition's sign-off run gave `SIGNOFF PASS` with R30's figures
(runs/r34_rebuild_tool_rows.rst). R34 is not a release run: the tops'
complete and release runs did not run in it.

The bench kills every survivor of release 1.2's release draws except two
mutants of the partition that are equivalent (specification, section 9):
the partition's bench catches 28 of 30 and 20 of 20 (control), the top's
30 of 30 and 20 of 20, and the ECO top's patched bench 30 of 30 and 20 of
20. The new checks go into existing runs (specification, section 9), and
the bench stays under the command's time limit.

Short beams of one partition sent back to back can reload a bank's write
register while its write flag is set. The case needs a beam that ends
early, which sets `ACQ_ERROR`: beams of 256 samples reload every bank
exactly 8 acquisition cycles apart. The specification (sections 4.3 and
4.4) and the interface specification (section 10) state what a pixel can
read then, the review table lists it (V-1), and `make short-beam` measures
the spacing. The RTL is unchanged.

The kit's extra DRC rules ran one by one on the merged GDS of both tops,
the partitions' full layouts included, each with a time-out of at least an
hour and no budget (runs R31 and R33). On the ECO top 270 of 272 ended
clean and none gave a marker; `pSD.d` (one hour) and `LU.c1` (three hours)
reached their time-outs. On the base top 269 ended clean and none gave a
marker; `pSD.d`, `LU.c1` and `LU.a` reached their one-hour time-outs. The
tables are `runs/extra_rules_r33_eco.txt` and
`runs/extra_rules_r33_base.txt`. Tiles hold the derived layers of the whole
die in memory, so the rules that R31 left without a result ran in deep
mode, which keeps the SRAM arrays' hierarchy.

Run R32 placed both levels at a 110 MHz pixel clock (`PIX_PERIOD=9.09`)
and timed release 1.2's routed layouts at it (runs/r32_trial_110mhz.rst).
Only `m_pix_tready` into the output FIFO fails, at -0.332 ns flat on the
ECO top, and the bank read keeps +0.227 ns.

Release 1.2 is release 1.1 plus the background-level ECO
(runs/r29_release_1_2.rst). The ECO adds 312 cells (64 scan flops, 116
logic cells, 2 leaf clock buffers, 130 tap and repeater buffers) and 16
antenna diodes to the released top, moves, removes and resizes none, and
routes only the 447 nets it touches (625 rerouted in all by the sign-off
command's count). The 24 scan chains stay.

![Background ECO area](doc/images/eco_background_r29.png)

The picture marks the ECO's new cells by class on the routed top of run
R29 (`make eco-background-image` at commit e248d7c).

Still open:

- The layouts of R35 have no complete or release sign-off run at the top,
  and the own checks (flat timing, clock insertion, scan shift, flat BIST,
  four-state, IR) have not run on them. A run of the top's layout and
  timing checks alone passed, with the shift-mode port budgets among its
  slack items (setup +0.870 ns func slow, +1.522 ns shift slow, hold
  +0.082 ns at fast), but it is no sign-off run. Release 1.3 stays the last
  signed-off layout.
- The partition's coverage and mutants cannot run: the partition bench's
  `test=bist` with a pixel reset alone during BIST writes passes on the RTL
  but fails on the RTL as Yosys reads it (pending rows
  `dsc_partition:coverage` and `dsc_partition:mutants`; cause not traced).
- Two SRAM drivers stay as released, since their modules are locked. The
  output FIFO's wrapper still gates its enables with the pixel reset, which
  empties the FIFO, so no such word is read. The kernel tables' read enable
  and read address have an asynchronous reset, so a pixel reset can end a
  table read between clock edges while the write enable stays low.
- With no reset on the SRAM enables, both clocks must run around a change
  of `mbist_mode` (integration notes, section 6.1).
- The sign-off command's drc runs only the kit's main rules at the top
  (`top-extra-rules`, 'tool:'). `make extra-rules` stands in, with
  `pSD.d` and `LU.c1` (both tops) and `LU.a` (base top) listed with their
  time-outs (runs/r33_extra_rules_complete.rst); `LU.a` on the base top
  then ended clean in R34 on a new stream of the same layout. The command
  was tried again with the extra rules in R34 (`make signoff-drc-extra`);
  its main rules and four of its six extra-rule runs ended with no
  marker, but the runs with `pSD.d` and with `LU.c1` had not ended after
  3 h 18 min, and the run was stopped without a verdict
  (runs/r34_rebuild_tool_rows.rst).
- The sign-off IR solver joins each partition's supply pins into one node
  (`ir-partition-tie`, a fault of the command, tried again in R33 and R34
  at both tops with the same figures). `make ir-untied` stands in and passes at
  0.555% (R30's own checks; 0.5544% on R34's rebuild).
- `make view-corners` fails on both tops' timing views: the `acq_clk`
  falling-edge minimum clock tree path leaves out the partition's tree in
  the typical and slow views (run R33, section 6; R34's rebuild gives the
  same values). No setup or hold check
  reads it, and the views are unchanged. It is not one of the own checks
  of `make signoff`.
- Short beams after an `ACQ_ERROR` beam (review V-1) have no RTL
  interlock; the frozen RTL is unchanged.
- Partition mutants 13 and 20 survive the release draw and are argued
  equivalent (specification, section 9), mutant 13 only in place.
- The ECO's frame copy has its two leaf buffers driven from 172 and 206 um
  away, and one new cell was legalised 125 um from its target.
- The partition's flow SDC leaves the test inputs free, which breaks its
  repair at a pixel period that does not divide 20 ns (run R32).

The lock holds the RTL as released except for the ten files of the
repair (the configuration crossing, BIST controller, packing, SRAM
wrappers, kernel table, partition, top, ring node and sum).

## Targets and results

The table gives the figures of the signed-off layouts of release 1.3. R35's
layouts have only the partition's figures so far (runs/r35_reset_crossings.rst).
Every figure in the following table comes from run R26, the clean build of
commit 0445ef5 (release 1.1), unless its row says otherwise; R29 and R30
rebuilt the same layouts and R30 gave the same sign-off figures. The ECO top of release 1.2 has its figures beside these
in runs/r29_release_1_2.rst, section 4. Sign-off
figures are the command's; flat figures are the own checks' on the sign-off
extractions of both levels.

| Target | Requirement | Measured |
|---|---|---|
| Throughput | 1 pixel per cycle, frame in 480,000 cycles | 480,000 cycles (`bench_frame_cycles`) |
| Testbench on RTL | every run passes | every run passes: the top's ten and the partition's own twelve (R30, 15.9 s and 17.6 s in all) |
| Coverage | 90% lines and branches | partition 100% lines, 100% branches; top 99.8% lines, 99.7% branches (R30) |
| Mutants (release draw) | 85% of all, 70% of control | partition 28 of 30 and 20 of 20 by its own bench, the two survivors equivalent; top 30 of 30 and 20 of 20; ECO top 30 of 30 and 20 of 20 (R30, release runs) |
| Setup, every mode | met | partition +1.122 ns; top +0.746 ns (func, slow) |
| Hold, slow and fast | met, at least +20 ps at fast (closure margin) | partition +0.092 ns; top +0.081 ns at fast |
| Capacitance | under the limit, at most 90% (closure margin) | partition 72.0% (46.05 fF, `B_DOUT[25]`); top 81.0% (51.87 fF, range table `A_DOUT[3]`) |
| Slew | under the limit, at most 90% (closure margin) | partition 81.9% (0.487 ns, `A_DIN[19]`); top 72.6% (0.432 ns, range table `A_DIN[7]`) |
| Antennas | no violation | both levels clean |
| Flat timing across the levels | met in every mode and corner | func, shift and bist pass at slow and fast: fast hold +0.044 ns, func slow setup +0.554 ns (`make flat-timing`) |
| Pixel clock insertion | at most 5.1 ns with 5% late derate | 4.250 ns (flat, slow) |
| Pixel clock skew | at most 0.8 ns | 0.406 ns slow, 0.204 ns fast (flat) |
| Leaf window (plan) | every pix_clk sink 3.6 to 4.2 ns at slow, 20 ps inside (closure margin) | 3.661 to 4.048 ns over 7,662 sinks (`make clock-insertion`) |
| Power at the virus load | figure for IR | partition 28.47 mW; top 156.40 mW with each partition charged its own run's 28.47 mW |
| Static IR drop | 2% per rail at 1.25 times the virus power, shared 0.5% partition and 1.1% top at the virus power | partition 0.026% (VDD), 0.024% (VSS); top, partitions tied, 0.271% (VDD), 0.286% (VSS); untied 0.554% (VDD), 0.492% (VSS) (`make ir-untied`); both levels added up at 1.25 times 0.339% (VDD), 0.357% (VSS) (`make ir-total`); before the tap repair 0.959% (VDD), 0.996% (VSS) (`make ir-pretap`; R16 read 0.958% and 1.014%) |
| Memory BIST | passes on every SRAM in final-netlist simulation | MBIST PASS on the flat final netlist in 20,525 cycles (`make mbist-flat`) |
| Scan | every chain shifts | 4 partition and 24 top chains, 0 mismatches (`make scan-shift`) |
| Four-state check | no control output unknown after reset | pass on the final netlists (`make xcheck`) |
| DRC and LVS | clean | partition clean with the extra rules (862 rules); top clean on the kit's main rules (590 rules); LVS clean at both levels; M4.d on the merged top 0 markers (`make m4d-top`); the kit's extra rules on the merged tops with the partitions' full layouts, none with a marker: ECO top 270 of 272 clean, base top 269 of 272, the rest at their time-outs (R31, R33) |
| Outline (goals at freeze) | partition at most 2,500,000 um2, top at most 16,250,000 um2 | partition 2,494,858 um2, top 16,227,957 um2 (sign-off goals pass) |
| Cells placed | planned size as built (specification, section 8) | partition 20,296 without diodes; top 21,706 without diodes, of which the post-route and trim stages add 175 (and 93 diodes) (`make cell-count`) |
| Partition utilisation | 54% at floorplan | 53.90% (`make partition-check-floorplan`) |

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
  or newer for the IR maps and the ECO picture (`pip install matplotlib`,
  not used in CI).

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
| `make flat-timing`, `make clock-insertion` | flat timing of both routed levels in every mode and corner, pixel-clock insertion, skew and leaf window, acquisition and ring tree insertion; the verdict is the aggregate target's, and a single `flat-timing-MODE-CORNER` only writes its report |
| `make xcheck`, `make scan-shift`, `make mbist-flat` | the project's own checks |
| `make short-beam` | reload spacing of every bank's write register for full, short and long beams, against the specification (section 4.3), in `make ci` |
| `make -j2 release-signoff` | the release bars (`--release`) of the partition and the top on a finished build, the partition's run beside the top's |
| `make ir-pretap`, `make ir-maps IR_RUN=R26` | the sign-off command's power and IR checks on the top's filled route before the tap repair (`signoff/dsc_top_pretap.toml`); maps of both levels with colour bar in mV and per cent, die coordinates, partitions and taps, each top rail before and after the repair on one scale (`make ir-maps-bad` feeds a cut voltage file) |
| `make ir-total` | static drop of both levels added up from their sign-off runs and held to 2% at 1.25 times the virus power |
| `make ir-untied` | the top's static drop solved again with each partition cut into pieces along its TopMetal1 straps (38 strap pairs by 8 bands) that draw the power of the partition cells beside them and that the solver does not tie together, next to the same solve with the partition tied, held to the top's 1.1% share; `make ir-untied-bad` cuts the partition's power report inside its last number |
| `make cell-count`, `make tap-currents` | placed cells of both levels by class and stage; current per supply tap from the top's sign-off IR run |
| `make extra-rules`, `make extra-rules-bad` | the kit's extra DRC rules, one KLayout run a rule with its own time-out, on the merged top (`EXTRA_GDS`, `EXTRA_MODE`); the bad case must fail on a marker and on a time-out |
| `make extra-rules-tables`, `make signoff-drc-extra` | the joined tables of run R33 from its passes' tables in `runs/extra_rules/` (`make extra-rules-join-bad`, in `make ci`, must fail on a marker, a rule without a result, an unread row and a rule outside the set); the sign-off command's drc with the kit's extra rules on the top, from a copy of its configuration |
| `make view-corners`, `make view-latency` | every clock arc of each level's timing views must rise from the fast to the typical to the slow view (`VIEW_SETS`; `make view-corners-bad`, in `make ci`); the routed top's clock latency, one corner a session, beside the views (reports, no verdict) |
| `make m4d-top` | minimum Metal4 area on the merged top GDS, the partitions' full layout included |
| `make eco-cap-report` | the post-route stage's capacitance report reader on a good and a wrapped report (in `make ci`) |
| `make eco-net-compare`, `make eco-estimate-compare` | capacitance of the nets that the post-route stage did not edit, before and after it and split by whether their route kept its length; the global-route estimate against the sign-off extraction by routed length (reports, no verdict; `make eco-net-compare-bad` stops on a SPEF cut inside a net) |

Every own check has a `-bad` twin that feeds it a bad input from
`tests/cases/` and passes only if the check fails.

The pixel period is one setting of each level's constraints
(`PIX_PERIOD`, 10.0 ns by default; specification, section 5.4). `make
partition-cts PIX_PERIOD=9.09 PARTITION_WORK=...` builds the partition at
another period in a work area of its own, as run R32 did for a trial at
110 MHz. Every signed-off build uses the default.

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
