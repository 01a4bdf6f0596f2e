# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 4.1** is commit 5016890, the fit engine corrections. A circle whose centre lies 4096 px
or more from the reference in x or in y ends with fit failed; the spread checks compare with the
floor plus an allowance for the solve's own rounding, so every singular set of points fails also
with FIT_FLOOR = 0, and an arc narrower than about 20 degrees with the reference at its centre can
fail too; the line's direction word and the re-placement keep their sign rules on the rounded
words (specification, "Fit engine corrections (release 4.1)"; fit engine description, Checks;
design review, cases 43 to 46). The result words of release 4.0's cases, the pins, registers,
clocks, modes, port budgets and outlines are release 4.0's, and the fit engine's cycle figures are
at or below release 4.0's program.
Both layouts are rebuilt from the new netlist with release 4.0's flow and signed off, as
`signoff/tusker_cge-f135.toml` and `signoff/tusker_cge.toml` (full) and
`signoff/tusker_cge-c135.toml` and `signoff/tusker_cge-c117.toml` (compact), with every project
check ([runs/fit-corrections.rst](runs/fit-corrections.rst)). The full outline stays the statement
of work's product; the compact departs from its 53% outline on purpose (specification, "The compact
derivative (release 3.0)"). The release run on a clean clone is in
[runs/release-4.1.rst](runs/release-4.1.rst).

![Layout of the full outline, release 4.1](runs/fit-full-layout.png)

Release 4.0 (6cf0abe) added the edge point readout ([runs/readout-layout.rst](runs/readout-layout.rst),
[runs/release-4.0.rst](runs/release-4.0.rst)), release 3.0 (e586a76) the compact outline
([runs/compact-layout.rst](runs/compact-layout.rst), [runs/release-3.0.rst](runs/release-3.0.rst)),
release 2.1 (384583b) the power recovery of the 135 MHz grade
([runs/power-layout.rst](runs/power-layout.rst)). Their figures stand in their records.

The specification is [doc/specification.rst](doc/specification.rst) (the grade in its section "The
135 MHz grade", release 2.1 in "Power recovery (release 2.1)", release 3.0 in "The compact
derivative (release 3.0)", release 4.0 in "Edge point readout (release 4.0)", release 4.1 in "Fit
engine corrections (release 4.1)"), the ports, registers
and words are in [doc/interface.rst](doc/interface.rst), the fit engine in
[doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid of both outlines
in [doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

Release 4.1's layouts, signed off by the four whole runs with `--record` in the working build at
a2d9648 (the layouts of ef42d99's RTL; the commits since are records, the views' label and a test),
with the project's own steps ([runs/fit-corrections.rst](runs/fit-corrections.rst)). A clean clone of 5016890 gave the same DEFs and figures: `make signoff`
SIGNOFF PASS on all four configurations with every step, and `make release` SIGNOFF PASS with the
release bars on `tusker_cge-f135` and `tusker_cge-c135` ([runs/release-4.1.rst](runs/release-4.1.rst)). Power
budgets are release 3.0's figure of the same outline plus 1%, counted on release 2.1's workload
(`tests/cases/power.hex`).

| Target (specification, release plan) | Full outline | Compact outline |
|---|---|---|
| Outline: full 1.6:1, long side north, 53% at the floorplan, release 1.2's outline and pins; compact at most 2,545,700 um2, release 1.2's pin order (a deliberate departure from the 53%) | 2,189.04 x 1,368.15 um, 53.86% at the floorplan; frozen pins, pin order and outline 3 of 3 | 2,018.16 x 1,261.35 um, 63.91% at the floorplan (its own band, 64 +- 1); pin order frozen |
| Power counted from the arrays' accesses, at most 1% above release 3.0's | 42.91 mW at 7.40 ns (release 3.0: 41.95, budget 42.37: **missed by 0.54 mW**), 37.90 mW at 8.51 ns (37.07, budget 37.44: **missed by 0.46 mW**), 56.60 mW during a memory test (55.65, budget 56.21: **missed by 0.39 mW**) | 42.03 mW (41.50, budget 41.91: **missed by 0.12 mW**), 37.13 mW (36.66, budget 37.03: **missed by 0.10 mW**), 55.86 mW (55.34, budget 55.89, met) |
| Power as sign-off reports it | 31.29, 27.75 and 48.30 mW | 30.41, 26.98 and 47.56 mW |
| clk at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty, 7.40 ns | setup +0.187 ns (slow), +0.751 (typical), +1.055 (fast) | +0.173, +0.743, +1.047 |
| The 117.5 MHz product at 8.51 ns | +1.297, +1.861, +2.165 | +1.283, +1.853, +2.157 |
| Hold at slow and fast, 50 ps uncertainty | +0.325 ns (slow), +0.090 ns (fast) | +0.170, +0.053 |
| Sign-off's clock skew, no worse than release 3.0's of the same outline | 0.238 ns (release 3.0: 0.206, **missed by 32 ps**; the clocks check passes) | 0.153 ns (release 3.0: 0.151, **missed by 1.6 ps**; the clocks check passes) |
| Placement timed on a trial tree, within 5% of 7.40 ns at slow; few cells repaired after the tree | **-0.829 ns** before and after the placement repair, which sized nothing; 0 resized and 296 hold buffers after the tree, then 1,866 resized and 956 buffers in the routed repair | -0.293 ns before the placement repair (58 cells sized), +0.081 after; 3 resized, 349 hold buffers; 44 resized, 2 buffers in the routed repair |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | same |
| Port budgets: tile 5.53 ns, command and result 3.83, ring 20, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16; tile pin load at most 10.3 fF (limit 15); tile registers at most 102.4 um from their pins | same; 10.8 fF; 105.2 um |
| SRAM clock ahead of the flops at slow: 1.1 to 1.3 ns | 1.120 to 1.167 ns (0.442 to 0.496 at fast); SRAM input hold +0.405 ns slow, +0.119 fast | 1.158 to 1.207 ns (0.486 to 0.521); +0.470, +0.172 |
| Clock gating: at least 93% of clk flops | 8,611 of 8,911 (96.6%), 207 of 217 ring_clk flops | same netlist |
| Signals on Metal1 to Metal5, TopMetal2 empty; global route with no edge short | routing 6 of 6; 1,218 tracks over on 626 gcell edges, none short, tightest 175%; no detailed routing violation | routing 6 of 6; 68 on 55, none short, 127%; none |
| Every row segment has a TopMetal1 strap of each net | 766 segments | 650 segments |
| Static IR drop at most 2% a rail, at each outline's feed points | workload 0.142% VDD, 0.130% VSS (196 and 168 points); memory test 0.175%, 0.123% | workload 0.129%, 0.132% (156 and 156); memory test 0.136%, 0.159% |
| Sliced profile bins and moments on their sites after routing | 1,712 on their sites | same |
| 64x8 caliper at most 540 cycles; refit at most 250 + 24 per caliper; memory test at most 11,800 | 537; 222 for 8 calipers; 11,787 | same |
| About 31,000 cells; CALIPERS 16 to 48 | 36,685 logic cells synthesized (38,265 cells), CALIPERS = 16 | same netlist |
| Wire length | 3.52 m | 3.32 m |
| DRC and LVS with no waiver | 0 markers (main rules and the kit's extra rules), LVS 10 of 10 | 0 markers (main rules and the kit's extra rules), LVS 10 of 10 |
| Every result word of every case equal to release 4.0's; fits held to their own figures | all 34 runs of release 4.0's case files, word for word; 8 new runs, each held to a double-precision fit, the fail rule or the sign rule | same |
| Fit engine cycles at or below release 4.0's program | SOLVE 133 (circle) and 108 (line), REPLACE 73 and 52, refit share 285 and 216 (release 4.0's program: 133, 110, 74, 53, 286, 219), by a walk checked against the RTL on 694 routine runs; a solve that fails its new range check takes up to 106 cycles (74) | same RTL |
| Coverage 90% of lines and branches; mutants | 99.81% lines, 98.99% branches; mutants 29 of 30 and 19 of 20 | same RTL and bench |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow, typical and fast, slice-placement script | 27 files from `make views` | 27 files from `make views OUTLINE=compact` |

The SoC should budget power with the counted figures: sign-off prices each SRAM's clock energy
from the duties of its enables as if they were independent (run record power-baseline,
integration notes section "Changes from release 2.0").

## Closed and open

Closed in release 4.1:

- The four faults of the fit engine's solve, with tests that fail on release 4.0's program and are
  held to figures of their own: 30 model tests (model/test_fit.py, 24 fail on 4.0's program) and
  eight runs added to the geometry and singular cases, each checked by the case generator against a
  double-precision fit of the found points, the fail rule or the sign rule (all eight fail on 4.0's
  program). `make cases-check` joins `make check` (verification record).
- The fit engine's cycle figures come from a walk of every path of the generated program, which
  `make fit-cycles` holds in `make check` and which matched the RTL instruction by instruction on
  694 routine runs (`make fit-cycles-sim`). Every figure is at or below release 4.0's program; a
  solve that fails its range check takes up to 106 cycles.
- The area: 30 registers instead of 31 and no CLS, 4,232 um2 less at the first synthesis than
  release 4.0; the full outline reads 53.86% at the floorplan.
- The accuracy tables come from a seeded run (`scripts/fit_accuracy.py --seed 1`), with rows for
  the reference away from the centre; 20,000 random singular sets all fail (5,636 passed on 4.0's
  program).
- The memory test bench's `race` run passes at 7.40 and 8.51 ns in both simulators, and all 30 runs
  of the memory test and control benches pass on the RTL. The bench's ring_send could be released
  by a ring_clk edge before byte 0 reached the pins and so cut its own frame (verification record).
- Documents: the re-placement's start point and stored centre, the line's result words, when
  cmd_ready and tile_tready are first high, and STATUS[2] when a memory test start meets a command.

Open:

- The full outline's counted power is 2.29% (7.40 ns), 2.24% (8.51 ns) and 1.69% (memory test)
  above release 3.0's, against 1%, and sign-off's clock skew is 0.238 ns against 0.206. Its clock
  tree is one level deeper than release 4.0's (2,277 against 2,205 buffers, latency up by about
  0.33 ns, as on the compact), its placement repair on the trial tree sized nothing at -0.829 ns,
  so the routed repair resized 1,866 cells and added 956 buffers, and detailed routing's hold repair
  added 1,103 buffers against 501. The extra level of the tree was not traced to a change of the
  netlist, and a placement repair without the few-cells limit resized over 4,000 cells in a trial,
  so neither was changed (run record fit-corrections).
- The compact's counted power is 1.29% (7.40 ns) and 1.27% (8.51 ns) above release 3.0's, against
  1%, and its skew 0.153 ns against 0.151, from the same deeper clock tree (2,256 buffers against
  2,172); its memory test power is 0.94% above, within the budget.
- With FIT_FLOOR = 0 an arc narrower than about 20 degrees with the reference at the centre can
  now fail, as a set that the solve cannot tell from a singular one, and with the reference on the
  arc a 60 degree arc's centre is good to 1.27 px and a 20 degree arc's to 5.57 px (fit engine
  description, Checks and Accuracy).
- Survivors: in the main draw caliper_sequencer.sv:203 (frame widths under 64 px, outside the
  specification), in the configuration's control draw fit_engine.sv:559 (word_q cleared at FINISH,
  which is 0 there after every whole stream); no port can show either. The control-only draw
  (`make control-mutants`) was not run for this release.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- The design is 36,685 logic cells against the planned 31,000 (specification, "Size").
- SRAMs are black boxes in DRC and LVS, and density is not checked.
- The compact is a deliberate departure from the 53% outline (63.91% of its core).
- Releases 1.0 to 4.0 were not rebuilt from their commits for this release.

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Earlier releases

Releases 1.0 to 4.0 are rebuilt from their release commits, each in a clone of its own with
`build/` empty. Releases 1.0 to 2.1 take no lock beside them: the lock now also holds the compact
outline's limits files, which those commits do not carry, and the lock check asks for a copy of
every locked file (the lock of their own release may stand beside them instead). These rebuilds were
not run again for releases 3.0 to 4.1. Main builds only release 4.1's layouts, from its netlist.

| Release | Commit | Rebuild |
|---|---|---|
| 4.0 (the edge point readout) | 6cf0abe | `git checkout 6cf0abe`, then `make signoff` and `make release` ([runs/release-4.0.rst](runs/release-4.0.rst)); final DEFs sha256 aaa7b20b... (full) and 9b989a9b... (compact) |
| 3.0 (the compact derivative) | e586a76 | `git checkout e586a76`, then `make signoff` and `make release` ([runs/release-3.0.rst](runs/release-3.0.rst)); it builds release 2.1's full-outline DEF byte for byte (sha256 1540592a...) |
| 2.1 (power recovery of the grade) | 384583b | `git checkout 384583b` with no lock beside it, then `make signoff` and `make release` ([runs/release-2.1.rst](runs/release-2.1.rst)) |
| 2.0 (the 135 MHz grade) | 2c75ab3 | `git checkout 2c75ab3` with no lock beside it, then `make signoff` and `make release` ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 1.2 (STATUS write-1-to-clear and revision, metal-only on 1.1) | 9cefd77 | `git checkout 9cefd77` with no lock beside it, then `make signoff` (rebuilds and signs off 1.0, 1.1 and 1.2) and `make release` |
| 1.1 (memory test, ECO on 1.0) | 6fa0a95 | `git checkout 6fa0a95` with no lock beside it, then `make signoff` and `make release` |
| 1.0 (117.5 MHz) | 92a6c7f | `git checkout 92a6c7f` with no lock beside it, then `make signoff` and `make release` |

Their records are [runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst), [runs/release-1.2.rst](runs/release-1.2.rst),
[runs/release-2.0.rst](runs/release-2.0.rst) and [runs/release-2.1.rst](runs/release-2.1.rst).

## Build and test

The project needs the installed `signoff` command (the sign-off; only its SIGNOFF PASS signs the block
off), the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs each step. `build/` holds
every result and is never committed.

| Command | What it does |
|---|---|
| `make check` | The test command (CI): lock, design, bench, coverage and mutants of `signoff/tusker_cge-f135.toml`; the cases written again and the model's unit tests (`make cases-check`); the fit engine's cycle walk (`make fit-cycles`); the power logic checks (`make power-checks`); synthesis at 7.40 ns; the flow through global placement with its constraint and supply checks; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check; the compact outline's placement and floorplan check. Ends with `N passed, N failed`. |
| `make cases` | Regenerates `tests/cases` from the reference model (`model/`). |
| `make cases-check`, `make fit-cycles`, `make fit-cycles-sim`, `python3 scripts/fit_accuracy.py` | The cases written again into the build and compared with `tests/cases`, with the case generator's own fit checks, and the model's unit tests; a walk of every path of the fit engine's program against the cycle figures of the fit engine description (`FIT_CYCLES_OPTIONS=--limit=KEY=CYCLES` changes one); the same walk compared with the RTL's routine runs in the four-state simulator; the model against double-precision fits of random point sets and random singular sets, for the fit engine description's accuracy tables (numpy, outside CI). |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make routed-repair`, `make power`, `make final`, `make views` | The flow stage by stage, for the full outline in `build/layout`, or with `OUTLINE=compact` for the compact one in `build/compact`. Each stage reruns only when the content of its inputs changes, and fails when the router's log holds an error. `make routed-repair` repairs setup and slew on the routed design's extracted wires and gives port buffers on long nets the tree buffers' size, and `make power` then downsizes cells off the critical paths. Each lists the cells that it changed in `repair/reports/ihp-sg13g2/tusker_cge/base/5_4_repair_cells.txt` and `power/reports/ihp-sg13g2/tusker_cge/base/5_5_power_cells.txt` of the build. `make views` writes the GDS, DEF, LEF with antenna figures, slow, typical and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner at 7.40 ns and at 8.51 ns, the slice placement script with its sites and the spare cell table into the build's `views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make floorplan-check`, `make sram-clock-final`, `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make feed-points`, `make clock-gating`, `make pin-loads` | The project's own checks, each for either outline (`OUTLINE=compact`): floorplan and scan targets on the placed design, each outline with its own band, with a VDD and a VSS strap over every row segment, the SRAM clock advance at A_CLK and A_BIST_CLK with the hold at all 960 SRAM inputs, a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, sign-off's feed points (`signoff/feed-full.toml`, `signoff/feed-compact.toml`) written again from the final DEF and equal to the committed list, clock gating (at least 93% of clk flops gated, and no register of either clock that holds under an enable without a gate unless it is listed in `scripts/ungated_registers.txt` with its reason), and the tile pins' load in the slow model (at most 15 fF). |
| `make signoff` | For each outline, everything from a clean checkout to GDS and the views, then the sign-off command's whole run on its two configurations (`signoff/tusker_cge-f135.toml` and `signoff/tusker_cge.toml`, `signoff/tusker_cge-c135.toml` and `signoff/tusker_cge-c117.toml`), one after the other on the same layout, and the project's own checks, with the array power counted for both power runs and the memory test's power and its count. `make signoff-outline OUTLINE=...` does one outline, and `SIGNOFF_RUN_OPTIONS=--record` writes the runs' figures to `runs/signoff.csv`. |
| `make release` | The sign-off command's release run (`--release`) on `signoff/tusker_cge-f135.toml` and on `signoff/tusker_cge-c135.toml`. |
| `make mbist-power`, `make extra-drc`, `make control-mutants`, `make extra-bench-gates`, `make extra-bench-rtl` | Power and drop during the memory test (`signoff/tusker_cge-f135-mbist.toml`, `signoff/tusker_cge-c135-mbist.toml`), the kit's extra DRC rules (`signoff/tusker_cge-f135-extra-rules.toml`, with `OUTLINE=compact` `signoff/tusker_cge-c135-extra-rules.toml`), a mutant draw in the control unit alone (`signoff/tusker_cge-f135-control.toml`), and every run of the memory test and control benches on the RTL, synthesized and final netlists at 7.40 and 8.51 ns in the four-state simulator (on the RTL alone with `make extra-bench-rtl`); the last four are outside `make signoff`. |
| `make array-power`, `make power-checks`, `make reset-seeds`, `make straps-test` | The block's power with each SRAM's writes, reads and idle clocks counted in a sign-off power run's window (`ARRAY_POWER_RUN`, the grade's run of `make signoff` by default); the main bench with the capture word, array reuse and coarse gate checks bound in, and the tile buffer's own bench; the reset runs of the main, memory test and control benches over seeds 1 to 10 on the RTL and both netlists; the strap check refusing a 58 um gap. |
| `make stage-error-test` | A short router session on a script with a deliberate error, which the stages' log check must fail. |
| `python3 scripts/stage_changes.py BUILD [--reference BUILD]`, `python3 scripts/congestion_summary.py REPORT --row-top Y` | Cells and area that each layout stage added or changed, from a build's logs, beside those of another build (a release 3.0 build can be read too); congested gcell edges of a global route report in the SRAM row and the logic band. |
| `make pins-def PINS_SOURCE=...` | Writes `signoff/release-1.2-pins.def`, the frozen start of the grade, from release 1.2's final DEF. |
