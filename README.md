# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 4.3** is commit bd60b4a, release 4.2's layouts with the clock skew trimmed on the routed
design. The power stage, the last that routes clock nets, ends by delaying the clock tree's early
branches until each clock's spread of register arrivals is within the outline's skew limit less
20 ps: a buffer or inverter driver is sized down, and where that is not enough, or the driver has
no smaller size (a clock gate), it gets a buffer below it (`flow/clock_skew.tcl`; run record
[runs/skew-trim.rst](runs/skew-trim.rst)). Both outlines meet every target of the table below, and
`make layout-targets`, a step of `make signoff`, holds the power, skew and repair targets. The RTL,
netlist, pins, registers, outlines, budgets and limits are release 4.1's. Both layouts are signed
off as `signoff/tusker_cge-f135.toml` and `signoff/tusker_cge.toml` (full) and
`signoff/tusker_cge-c135.toml` and `signoff/tusker_cge-c117.toml` (compact), with every project
check. The full outline stays the statement of work's product; the compact departs from its 53%
outline on purpose (specification, "The compact derivative (release 3.0)").

![Layout of the full outline, release 4.3](runs/skew-full-layout.png)

Release 4.2 (6a80add) chose the clock tree among trial trees, sized the placement up on its trial
tree where the few-cells repair made no move, and mended the routed stages
([runs/tree-choice.rst](runs/tree-choice.rst), [runs/release-4.2.rst](runs/release-4.2.rst)).
Release 4.1 (5016890) corrected the fit engine: a circle whose centre lies 4096 px or more from
the reference in x or in y ends with fit failed; the spread checks compare with the floor plus an
allowance for the solve's own rounding, so every singular set of points fails also with
FIT_FLOOR = 0, and an arc narrower than about 20 degrees with the reference at its centre can fail
too; the line's direction word and the re-placement keep their sign rules on the rounded words
(specification, "Fit engine corrections (release 4.1)"; fit engine description, Checks; design
review, cases 43 to 46; [runs/fit-corrections.rst](runs/fit-corrections.rst),
[runs/release-4.1.rst](runs/release-4.1.rst)). Release 4.0 (6cf0abe) added the edge point readout ([runs/readout-layout.rst](runs/readout-layout.rst),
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

Release 4.3's layouts, signed off by the four whole runs with `--record` in the working build at
9a4f299 (the flow of bd60b4a; the commits since are the record of those runs, documents and a
comment of `flow/clock_skew.tcl`, after which the flow gave the same DEFs), with
the project's own steps ([runs/skew-trim.rst](runs/skew-trim.rst)); final DEFs sha256 867bb0ba...
(full) and cbbfcf53... (compact). A clean clone of bd60b4a built the same DEFs
and figures: `make signoff` SIGNOFF PASS on all four configurations and every project step, and the
release runs (`--release`) in the working build SIGNOFF PASS on `tusker_cge-f135` and `tusker_cge-c135`
([runs/release-4.3.rst](runs/release-4.3.rst)). Power budgets are release 3.0's figure of the
same outline plus 1%, counted on release 2.1's workload (`tests/cases/power.hex`).

| Target (specification, release plan) | Full outline | Compact outline |
|---|---|---|
| Outline: full 1.6:1, long side north, 53% at the floorplan, release 1.2's outline and pins; compact at most 2,545,700 um2, release 1.2's pin order (a deliberate departure from the 53%) | 2,189.04 x 1,368.15 um, 53.86% at the floorplan; frozen pins, pin order and outline 3 of 3 | 2,018.16 x 1,261.35 um, 63.91% at the floorplan (its own band, 64 +- 1); pin order frozen |
| Power counted from the arrays' accesses, at most 1% above release 3.0's | 42.20 mW at 7.40 ns (release 3.0: 41.95, budget 42.37, met), 37.28 mW at 8.51 ns (37.07, budget 37.44, met), 55.89 mW during a memory test (55.65, budget 56.21, met; release 4.0: 55.894, equal at three decimals) | 41.48 mW (41.50, budget 41.91, met), 36.65 mW (36.66, budget 37.03, met), 55.44 mW (55.34, budget 55.89, met) |
| Power as sign-off reports it | 30.58, 27.14 and 47.59 mW | 29.86, 26.51 and 47.14 mW |
| clk at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty, 7.40 ns | setup +0.189 ns (slow), +0.749 (typical), +1.052 (fast) | +0.171, +0.753, +1.052 |
| The 117.5 MHz product at 8.51 ns | +1.299, +1.859, +2.162 | +1.281, +1.863, +2.162 |
| Hold at slow and fast, 50 ps uncertainty | +0.295 ns (slow), +0.093 ns (fast) | +0.216, +0.075 |
| Sign-off's clock skew, no worse than release 3.0's of the same outline (specification, "The compact derivative (release 3.0)") | 0.177 ns (limit 0.206, met) | 0.131 ns (limit 0.151, met) |
| Clock pin slew at typical, at most 150 ps (sign-off) | 106.8 ps | 119.4 ps |
| Placement timed on a trial tree, within 5% of 7.40 ns at slow; few cells repaired after the tree | -0.902 ns on the trial tree, +0.158 ns after the placement repair (1,748 cells sized up); after the tree 90 cells resized or inserted (hold buffers apart: 277 after the tree, 469 on extracted wires) | -0.296 ns, +0.081 ns after the placement repair (60 cells); after the tree 159 (hold buffers 253 and 443) |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | same |
| Port budgets: tile 5.53 ns, command and result 3.83, ring 20, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16; tile pin load at most 11.2 fF (limit 15); tile registers at most 102.4 um from their pins | same; 9.6 fF; 105.2 um |
| SRAM clock ahead of the flops at slow: 1.1 to 1.3 ns | 1.184 to 1.242 ns (0.534 to 0.573 at fast); SRAM input hold +0.486 ns slow, +0.220 fast | 1.236 to 1.274 ns (0.520 to 0.560); +0.575, +0.223 |
| Clock gating: at least 93% of clk flops | 8,611 of 8,911 (96.6%), 207 of 217 ring_clk flops | same netlist |
| Signals on Metal1 to Metal5, TopMetal2 empty; global route with no edge short | routing 6 of 6; 2,769 tracks over on 1,194 gcell edges, none short; no detailed routing violation | routing 6 of 6; 70 on 62, none short; none |
| Every row segment has a TopMetal1 strap of each net | 766 segments | 650 segments |
| Static IR drop at most 2% a rail, at each outline's feed points | workload 0.121% VDD, 0.125% VSS (196 and 168 points); memory test 0.091%, 0.086% | workload 0.119%, 0.141% (156 and 156); memory test 0.114%, 0.119% |
| Sliced profile bins and moments on their sites after routing | 1,712 on their sites | same |
| 64x8 caliper at most 540 cycles; refit at most 250 + 24 per caliper; memory test at most 11,800 | 537; 222 for 8 calipers; 11,787 | same |
| About 31,000 cells; CALIPERS 16 to 48 | 36,685 logic cells synthesized (38,265 cells), CALIPERS = 16 | same netlist |
| Wire length | 3.49 m | 3.31 m |
| DRC and LVS with no waiver | 0 markers (main rules and the kit's extra rules), LVS 10 of 10 | same |
| Every result word of every case equal to release 4.0's; fits held to their own figures | release 4.1's RTL and cases: all 34 runs of release 4.0's case files, word for word; 8 new runs, each held to a double-precision fit, the fail rule or the sign rule | same |
| Fit engine cycles at or below release 4.0's program | SOLVE 133 (circle) and 108 (line), REPLACE 73 and 52, refit share 285 and 216 (release 4.0's program: 133, 110, 74, 53, 286, 219); a solve that fails its range check takes up to 106 cycles (74) | same RTL |
| Coverage 90% of lines and branches; mutants | 99.81% lines, 98.99% branches; mutants 29 of 30 and 19 of 20; the control-only draw 30 of 30 and 16 of 20 | same RTL and bench |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow, typical and fast, slice-placement script | 27 files from `make views` | 27 files from `make views OUTLINE=compact` |

The SoC should budget power with the counted figures: sign-off prices each SRAM's clock energy
from the duties of its enables as if they were independent (run record power-baseline,
integration notes section "Changes from release 2.0").

## Closed and open

Closed in release 4.3 (run record skew-trim):

- Sign-off's clock skew within the specification's limit on both outlines: 0.131 ns on the compact
  (limit 0.151) and 0.177 ns on the full outline (limit 0.206). The power stage trims the spread on
  extracted wires (`flow/clock_skew.tcl`), with counted power within the budgets on both outlines
  and the full outline's no higher than release 4.0's.
- `make layout-targets` holds the full outline's skew at 0.206 ns and passes 6 of 6 on both
  outlines, so `make signoff` passes every step.
- The kit's extra DRC rules on both layouts, the control-only mutant draw, the memory test and
  control benches on the RTL and on both outlines' netlists, and the reset runs over seeds 1 to 10
  on both outlines' netlists (verification record, release 4.3).
- Documents: the clock skew limit stated once, in the specification.

Open:

- With FIT_FLOOR = 0 an arc narrower than about 20 degrees with the reference at the centre can
  fail, as a set that the solve cannot tell from a singular one, and with the reference on the
  arc a 60 degree arc's centre is good to 1.27 px and a 20 degree arc's to 5.57 px (fit engine
  description, Checks and Accuracy).
- Survivors: in the main draw caliper_sequencer.sv:203 (frame widths under 64 px, outside the
  specification), in the configuration's control draw fit_engine.sv:559 (word_q cleared at FINISH,
  which is 0 there after every whole stream), in the control-only draw the four listed since
  release 4.0 (bad_command and access_q never reset, the reset terms of the answer and access clock
  gates); no port can show any of them, by reasoning, not by a proof.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- The design is 36,685 logic cells against the planned 31,000 (specification, "Size").
- SRAMs are black boxes in DRC and LVS, and density is not checked.
- The compact is a deliberate departure from the 53% outline (63.91% of its core).
- Releases 1.0 to 4.2 were not rebuilt from their commits for this release.

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Earlier releases

Releases 1.0 to 4.2 are rebuilt from their release commits, each in a clone of its own with
`build/` empty. Releases 1.0 to 2.1 take no lock beside them: the lock now also holds the compact
outline's limits files, which those commits do not carry, and the lock check asks for a copy of
every locked file (the lock of their own release may stand beside them instead). These rebuilds were
not run again for releases 3.0 to 4.3. Main builds only release 4.3's layouts, from release 4.1's
netlist, and release 4.2's layouts are no longer built by main. No earlier release has an ECO script
or patch that main would still carry.

| Release | Commit | Rebuild |
|---|---|---|
| 4.2 (the clock tree choice and the routed stages mended) | 6a80add | `git checkout 6a80add`, then `make signoff` and `make release` ([runs/release-4.2.rst](runs/release-4.2.rst)); final DEFs sha256 0ae08314... (full) and cff6eb6a... (compact); its `make signoff` ends with one failed step, the compact's layout targets (skew 0.182 ns) |
| 4.1 (the fit engine corrections) | 5016890 | `git checkout 5016890`, then `make signoff` and `make release` ([runs/release-4.1.rst](runs/release-4.1.rst)); final DEFs sha256 0788191a... (full) and 797b825c... (compact) |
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
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make routed-repair`, `make power`, `make final`, `make views` | The flow stage by stage, for the full outline in `build/layout`, or with `OUTLINE=compact` for the compact one in `build/compact`. Each stage reruns only when the content of its inputs changes, and fails when the router's log holds an error. `make routed-repair` repairs setup and slew on the routed design's extracted wires and gives port buffers on long nets the tree buffers' size, and `make power` then downsizes cells off the critical paths and trims the clock skew to the outline's limit less 20 ps. Each lists the cells that it changed in `repair/reports/ihp-sg13g2/tusker_cge/base/5_4_repair_cells.txt` and `power/reports/ihp-sg13g2/tusker_cge/base/5_5_power_cells.txt` of the build. `make views` writes the GDS, DEF, LEF with antenna figures, slow, typical and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner at 7.40 ns and at 8.51 ns, the slice placement script with its sites and the spare cell table into the build's `views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make floorplan-check`, `make sram-clock-final`, `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make feed-points`, `make clock-gating`, `make pin-loads`, `make layout-targets` | The project's own checks, each for either outline (`OUTLINE=compact`): floorplan and scan targets on the placed design, each outline with its own band, with a VDD and a VSS strap over every row segment, the SRAM clock advance at A_CLK and A_BIST_CLK with the hold at all 960 SRAM inputs, a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, sign-off's feed points (`signoff/feed-full.toml`, `signoff/feed-compact.toml`) written again from the final DEF and equal to the committed list, clock gating (at least 93% of clk flops gated, and no register of either clock that holds under an enable without a gate unless it is listed in `scripts/ungated_registers.txt` with its reason), the tile pins' load in the slow model (at most 15 fF), and the layout targets that sign-off does not judge, read from the reports of `make signoff` (counted power in the three power runs against the budgets, and on the full outline against release 4.0's figures too, sign-off's skew, the placement's setup on its trial tree after its repair within 5% of 7.40 ns, and at most 500 cells resized or inserted by the repairs after the tree). |
| `make signoff` | For each outline, everything from a clean checkout to GDS and the views, then the sign-off command's whole run on its two configurations (`signoff/tusker_cge-f135.toml` and `signoff/tusker_cge.toml`, `signoff/tusker_cge-c135.toml` and `signoff/tusker_cge-c117.toml`), one after the other on the same layout, and the project's own checks, with the array power counted for both power runs and the memory test's power and its count. `make signoff-outline OUTLINE=...` does one outline, and `SIGNOFF_RUN_OPTIONS=--record` writes the runs' figures to `runs/signoff.csv`. |
| `make release` | The sign-off command's release run (`--release`) on `signoff/tusker_cge-f135.toml` and on `signoff/tusker_cge-c135.toml`. |
| `make mbist-power`, `make extra-drc`, `make control-mutants`, `make extra-bench-gates`, `make extra-bench-rtl` | Power and drop during the memory test (`signoff/tusker_cge-f135-mbist.toml`, `signoff/tusker_cge-c135-mbist.toml`), the kit's extra DRC rules (`signoff/tusker_cge-f135-extra-rules.toml`, with `OUTLINE=compact` `signoff/tusker_cge-c135-extra-rules.toml`), a mutant draw in the control unit alone (`signoff/tusker_cge-f135-control.toml`), and every run of the memory test and control benches on the RTL, synthesized and final netlists at 7.40 and 8.51 ns in the four-state simulator (the final netlist of the outline that `OUTLINE` selects) (on the RTL alone with `make extra-bench-rtl`); the last four are outside `make signoff`. |
| `make array-power`, `make power-checks`, `make reset-seeds`, `make straps-test` | The block's power with each SRAM's writes, reads and idle clocks counted in a sign-off power run's window (`ARRAY_POWER_RUN`, the grade's run of `make signoff` by default); the main bench with the capture word, array reuse and coarse gate checks bound in, and the tile buffer's own bench; the reset runs of the main, memory test and control benches over seeds 1 to 10 on the RTL and both netlists (the outline's final netlist, with `OUTLINE`); the strap check refusing a 58 um gap. |
| `make stage-error-test` | A short router session on a script with a deliberate error, which the stages' log check must fail. |
| `python3 scripts/stage_changes.py BUILD [--reference BUILD]`, `python3 scripts/congestion_summary.py REPORT --row-top Y` | Cells and area that each layout stage added or changed, from a build's logs, beside those of another build (a release 3.0 build can be read too); congested gcell edges of a global route report in the SRAM row and the logic band. |
| `make pins-def PINS_SOURCE=...` | Writes `signoff/release-1.2-pins.def`, the frozen start of the grade, from release 1.2's final DEF. |
