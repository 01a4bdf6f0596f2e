# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 4.0** is commit 6cf0abe, the edge point readout. The inspection software reads over the
ring, at 0x200 + 2i and 0x201 + 2i, the edge point that each caliper found in the last iteration of
the last run, with its found and weight flags and a 4-bit run count (interface specification,
"Edge point registers"; specification, "Edge point readout (release 4.0)"), and STATUS[31:24] reads
0x40. The result words, cycle figures, pins and their order, clocks, modes, port budgets, supplies
and both outlines are release 3.0's. Both layouts are rebuilt from the new netlist, the full outline
in release 1.2's frozen outline and pins and the compact in release 3.0's outline and pin order,
with placement repaired on a trial clock tree, the repair after the tree limited to failing paths
and a routed repair stage on extracted wires ([runs/readout-layout.rst](runs/readout-layout.rst)).
Both are signed off, as `signoff/tusker_cge-f135.toml` and `signoff/tusker_cge.toml` (full) and
`signoff/tusker_cge-c135.toml` and `signoff/tusker_cge-c117.toml` (compact), with every project
check. The full outline stays the statement of work's product; the compact departs from its 53%
outline on purpose (specification, "The compact derivative (release 3.0)"). The release run on a
clean clone is in [runs/release-4.0.rst](runs/release-4.0.rst).

![Layout of the full outline, release 4.0](runs/readout-full-layout.png)

Release 3.0 (e586a76) added the compact outline ([runs/compact-layout.rst](runs/compact-layout.rst),
[runs/release-3.0.rst](runs/release-3.0.rst)), release 2.1 (384583b) the power recovery of the
135 MHz grade ([runs/power-layout.rst](runs/power-layout.rst)). Their figures stand in their
records.

The specification is [doc/specification.rst](doc/specification.rst) (the grade in its section "The
135 MHz grade", release 2.1 in "Power recovery (release 2.1)", release 3.0 in "The compact
derivative (release 3.0)", release 4.0 in "Edge point readout (release 4.0)"), the ports, registers
and words are in [doc/interface.rst](doc/interface.rst), the fit engine in
[doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid of both outlines
in [doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

Release 4.0's layouts, signed off by the four whole runs with `--record` in the working build at
107bb0f (the layouts of 6cf0abe, whose changes since are a label of the views and a comment),
with the project's own steps ([runs/readout-layout.rst](runs/readout-layout.rst)). A clean clone
of 6cf0abe gave the same DEFs and figures: `make signoff` SIGNOFF PASS on all four configurations
with every step, and `make release` SIGNOFF PASS with the release bars on `tusker_cge-f135` and
`tusker_cge-c135` ([runs/release-4.0.rst](runs/release-4.0.rst)). Power budgets are release 3.0's
figure of the same outline plus 1%, counted on release 2.1's workload (`tests/cases/power.hex`).

| Target (specification, release plan) | Full outline | Compact outline |
|---|---|---|
| Outline: full 1.6:1, long side north, 53% at the floorplan, release 1.2's outline and pins; compact at most 2,545,700 um2, release 1.2's pin order (a deliberate departure from the 53%) | 2,189.04 x 1,368.15 um, 53.97% at the floorplan (readout +1,317 um2, budget about 1,800); frozen pins, pin order and outline 3 of 3 | 2,018.16 x 1,261.35 um, 64.05% at the floorplan (its own band, 64 +- 1); pin order frozen |
| Power counted from the arrays' accesses, at most 1% above release 3.0's | 42.42 mW at 7.40 ns (release 3.0: 41.95, budget 42.37: **missed by 0.05 mW**), 37.48 mW at 8.51 ns (37.07, budget 37.44: **missed by 0.04 mW**), 55.89 mW during a memory test (55.65, met) | 41.69 mW (41.50, met), 36.83 mW (36.66, met), 55.58 mW (55.34, met) |
| Power as sign-off reports it | 30.80, 27.33 and 47.59 mW | 30.07, 26.68 and 47.28 mW |
| clk at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty, 7.40 ns | setup +0.188 ns (slow), +0.792 (typical), +1.071 (fast) | +0.171, +0.769, +1.068 |
| The 117.5 MHz product at 8.51 ns | +1.298, +1.902, +2.181 | +1.281, +1.879, +2.178 |
| Hold at slow and fast, 50 ps uncertainty | +0.234 ns (slow), +0.070 ns (fast) | +0.245, +0.082 |
| Sign-off's clock skew, no worse than release 3.0's of the same outline | 0.208 ns (release 3.0: 0.206, **missed by 1.7 ps**; the clocks check passes) | 0.130 ns (0.151) |
| Placement timed on a trial tree, within 5% of 7.40 ns at slow; few cells repaired after the tree | +0.026 ns (-0.471 before the placement repair, 74 cells sized); 4 resized and 247 hold buffers after the tree (3.0: 9,260 resized) | +0.055 ns (-0.423, 126 cells); 0 resized, 219 hold buffers |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | same |
| Port budgets: tile 5.53 ns, command and result 3.83, ring 20, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16; tile pin load at most 10.6 fF (limit 15); tile registers at most 102.4 um from their pins | same; 13.1 fF; 105.2 um |
| SRAM clock ahead of the flops at slow: 1.1 to 1.3 ns | 1.151 to 1.183 ns (0.465 to 0.522 at fast); SRAM input hold +0.456 ns slow, +0.124 fast | 1.165 to 1.202 ns (0.470 to 0.507); +0.525, +0.182 |
| Clock gating: at least 93% of clk flops | 8,636 of 8,936 (96.6%), 207 of 217 ring_clk flops | same netlist |
| Signals on Metal1 to Metal5, TopMetal2 empty; global route with no edge short | routing 6 of 6; 956 tracks over on 393 gcell edges, none short, tightest 175%; no detailed routing violation | routing 6 of 6; 48 on 41, none short, 116%; none |
| Every row segment has a TopMetal1 strap of each net | 766 segments | 650 segments |
| Static IR drop at most 2% a rail, at each outline's feed points | workload 0.152% VDD, 0.151% VSS (196 and 168 points); memory test 0.120%, 0.180% | workload 0.106%, 0.127% (156 and 156); memory test 0.128%, 0.144% |
| Sliced profile bins and moments on their sites after routing | 1,712 on their sites | same |
| 64x8 caliper at most 540 cycles; refit at most 250 + 24 per caliper; memory test at most 11,800 | 537; 224 for 8 calipers; 11,786 | same |
| About 31,000 cells; CALIPERS 16 to 48 | 36,793 logic cells synthesized (38,561 cells), CALIPERS = 16 | same netlist |
| Wire length | 3.52 m | 3.31 m |
| DRC and LVS with no waiver | 0 markers (main rules and the kit's extra rules), LVS 10 of 10 | same |
| Every result word of every case equal to release 3.0's | 31 of 31 runs, 127 words | same |
| Coverage 90% of lines and branches; mutants | 99.77% lines, 98.92% branches; mutants 29 of 30 and 19 of 20 | same RTL and bench |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow, typical and fast, slice-placement script | 27 files from `make views` | 27 files from `make views OUTLINE=compact` |

The SoC should budget power with the counted figures: sign-off prices each SRAM's clock energy
from the duties of its enables as if they were independent (run record power-baseline,
integration notes section "Changes from release 2.0").

## Closed and open

Closed in release 4.0:

- The edge point readout: RTL (the store's own read mux and the control unit's read data, an index
  load in the access cycle, a 4-bit run count), model, cases read every EDGE word after each run,
  four bench tests (a read swept across the cycles around a RUN, a readout interrupted by a run, reads
  and writes while busy, both resets), specification, interface, integration notes and review cases
  39 to 42 ([runs/verification.rst](runs/verification.rst)).
- The area budget: +1,317 um2 at the floorplan, checked at the first synthesis.
- Timing at its cause: the multiplier's and the sampler's paths lost 0.16 to 0.24 ns to the derate
  on clock branches behind different gates, which ideal clocks at placement hid. Placement is now
  timed and repaired on a trial tree, and the repair after the tree changes few cells on both
  outlines.
- Both outlines take the compact's practice: no repair at global route, the repair after the tree
  limited to failing paths, a routed repair stage (setup, slew, port buffers) and a power stage that
  recovers power, with a slew repair on the nets it routes again.
- A stage fails when its log holds a router error (`make stage-error-test`), and global and
  detailed routing have their own folders, so a rerun of one reruns the other in the same make call.
- The memory test bench's `status_resets` race is fixed and passes in both simulators.
- The kit's extra DRC rules on both outlines' layouts: 0 markers.

Open:

- The full outline's counted power is 1.13% (7.40 ns) and 1.10% (8.51 ns) above release 3.0's,
  against 1%, and sign-off's clock skew is 0.208 ns against 0.206. Both come from its clock tree,
  which is 7% longer than release 3.0's (277 against 260 mm of wire, 2,205 against 2,031
  buffers, +0.50 mW). A run without the placement repair built the same tree (2,213 buffers), and
  gates placed leaf first built 2,298; the cause was not found (run record readout-layout).
- The memory test bench's `race` run fails at 8.51 ns in the four-state simulator since its case
  gained the EDGE reads; it passes at 7.40 ns and in the sign-off command's simulator
  (verification record).
- `access_q` without its reset, and the reset terms of the access and answer gates, survive the
  control-only mutant draw; no port can show them (verification record). The two survivors of the
  main draws are release 1.0's.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- The design is 36,793 logic cells against the planned 31,000 (specification, "Size").
- SRAMs are black boxes in DRC and LVS, and density is not checked.
- The compact is a deliberate departure from the 53% outline (64.05% of its core).
- Releases 1.0 to 3.0 were not rebuilt from their commits for this release.

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Earlier releases

Releases 1.0 to 3.0 are rebuilt from their release commits, each in a clone of its own with
`build/` empty and no lock beside it: the lock now also holds the compact outline's limits files,
which those commits do not carry, and the lock check asks for a copy of every locked file (the
lock of their own release may stand beside them instead). These rebuilds were not run again for
releases 3.0 and 4.0. Main no longer builds release 2.1's layout: its full outline is release
4.0's, from the new netlist.

| Release | Commit | Rebuild |
|---|---|---|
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
| `make check` | The test command (CI): lock, design, bench, coverage and mutants of `signoff/tusker_cge-f135.toml`; the power logic checks (`make power-checks`); synthesis at 7.40 ns; the flow through global placement with its constraint and supply checks; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check; the compact outline's placement and floorplan check. Ends with `N passed, N failed`. |
| `make cases` | Regenerates `tests/cases` from the reference model (`model/`). |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make routed-repair`, `make power`, `make final`, `make views` | The flow stage by stage, for the full outline in `build/layout`, or with `OUTLINE=compact` for the compact one in `build/compact`. Each stage reruns only when the content of its inputs changes, and fails when the router's log holds an error. `make routed-repair` repairs setup and slew on the routed design's extracted wires and gives port buffers on long nets the tree buffers' size, and `make power` then downsizes cells off the critical paths. Each lists the cells that it changed in `repair/reports/ihp-sg13g2/tusker_cge/base/5_4_repair_cells.txt` and `power/reports/ihp-sg13g2/tusker_cge/base/5_5_power_cells.txt` of the build. `make views` writes the GDS, DEF, LEF with antenna figures, slow, typical and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner at 7.40 ns and at 8.51 ns, the slice placement script with its sites and the spare cell table into the build's `views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make floorplan-check`, `make sram-clock-final`, `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make feed-points`, `make clock-gating`, `make pin-loads` | The project's own checks, each for either outline (`OUTLINE=compact`): floorplan and scan targets on the placed design, each outline with its own band, with a VDD and a VSS strap over every row segment, the SRAM clock advance at A_CLK and A_BIST_CLK with the hold at all 960 SRAM inputs, a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, sign-off's feed points (`signoff/feed-full.toml`, `signoff/feed-compact.toml`) written again from the final DEF and equal to the committed list, clock gating (at least 93% of clk flops gated, and no register of either clock that holds under an enable without a gate unless it is listed in `scripts/ungated_registers.txt` with its reason), and the tile pins' load in the slow model (at most 15 fF). |
| `make signoff` | For each outline, everything from a clean checkout to GDS and the views, then the sign-off command's whole run on its two configurations (`signoff/tusker_cge-f135.toml` and `signoff/tusker_cge.toml`, `signoff/tusker_cge-c135.toml` and `signoff/tusker_cge-c117.toml`), one after the other on the same layout, and the project's own checks, with the array power counted for both power runs and the memory test's power and its count. `make signoff-outline OUTLINE=...` does one outline. |
| `make release` | The sign-off command's release run (`--release`) on `signoff/tusker_cge-f135.toml` and on `signoff/tusker_cge-c135.toml`. |
| `make mbist-power`, `make extra-drc`, `make control-mutants`, `make extra-bench-gates`, `make extra-bench-rtl` | Power and drop during the memory test (`signoff/tusker_cge-f135-mbist.toml`, `signoff/tusker_cge-c135-mbist.toml`), the kit's extra DRC rules (`signoff/tusker_cge-f135-extra-rules.toml`, with `OUTLINE=compact` `signoff/tusker_cge-c135-extra-rules.toml`), a mutant draw in the control unit alone (`signoff/tusker_cge-f135-control.toml`), and every run of the memory test and control benches on the RTL, synthesized and final netlists at 7.40 and 8.51 ns in the four-state simulator (on the RTL alone with `make extra-bench-rtl`); the last four are outside `make signoff`. |
| `make array-power`, `make power-checks`, `make reset-seeds`, `make straps-test` | The block's power with each SRAM's writes, reads and idle clocks counted in a sign-off power run's window (`ARRAY_POWER_RUN`, the grade's run of `make signoff` by default); the main bench with the capture word, array reuse and coarse gate checks bound in, and the tile buffer's own bench; the reset runs of the main, memory test and control benches over seeds 1 to 10 on the RTL and both netlists; the strap check refusing a 58 um gap. |
| `make stage-error-test` | A short router session on a script with a deliberate error, which the stages' log check must fail. |
| `python3 scripts/stage_changes.py BUILD [--reference BUILD]`, `python3 scripts/congestion_summary.py REPORT --row-top Y` | Cells and area that each layout stage added or changed, from a build's logs, beside those of another build (a release 3.0 build can be read too); congested gcell edges of a global route report in the SRAM row and the logic band. |
| `make pins-def PINS_SOURCE=...` | Writes `signoff/release-1.2-pins.def`, the frozen start of the grade, from release 1.2's final DEF. |
