# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 3.0** is commit e586a76, the compact derivative. Release 2.1's synthesized netlist,
unchanged, is laid out a second time in an outline 15% smaller (2,018.16 x 1,261.35 um,
2,545,606 um2), with the SRAM pairs turned a quarter to face vertical channels that open north
into the logic band. Its function, cycle figures, pins and their order on each edge, clocks,
modes and supplies are release 2.1's. It is signed off as `signoff/tusker_cge-c135.toml` (7.40 ns)
and `signoff/tusker_cge-c117.toml` (8.51 ns). Main still builds release 2.1's full outline beside
it, byte for byte (final DEF sha256 1540592a...), signed off as `signoff/tusker_cge-f135.toml` and
`signoff/tusker_cge.toml`; the full outline stays the statement of work's product, and the compact
departs from its 53% outline on purpose (specification, "The compact derivative (release 3.0)").
The compact's figures come from its layout record ([runs/compact-layout.rst](runs/compact-layout.rst)),
the arrangement trials from [runs/compact-trials.rst](runs/compact-trials.rst), and the release run
from [runs/release-3.0.rst](runs/release-3.0.rst).

![Layout of the compact outline, release 3.0](runs/compact-layout.png)

**Release 2.1** is commit 384583b, the power recovery of the 135 MHz grade, whose layout is the full
outline of release 3.0: release 2.0's function, cycle figures, outline, pins and limits, rebuilt
from RTL with less power ([runs/power-layout.rst](runs/power-layout.rst),
[runs/release-2.1.rst](runs/release-2.1.rst)).

The specification is [doc/specification.rst](doc/specification.rst) (the grade in its section "The
135 MHz grade", release 2.1 in "Power recovery (release 2.1)", release 3.0 in "The compact
derivative (release 3.0)"), the ports, registers and words are in [doc/interface.rst](doc/interface.rst), the
fit engine in [doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid of
both outlines in [doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The compact column is its layout signed off by `signoff/tusker_cge-c135.toml` (7.40 ns) and
`signoff/tusker_cge-c117.toml` (8.51 ns) with the project's own checks
([runs/compact-layout.rst](runs/compact-layout.rst), working build at 5bdfe1d; clean clone in
[runs/release-3.0.rst](runs/release-3.0.rst)). The full outline column is release 2.1's layout,
which main rebuilds byte for byte, signed off by `signoff/tusker_cge-f135.toml` and
`signoff/tusker_cge.toml` ([runs/power-layout.rst](runs/power-layout.rst),
[runs/release-2.1.rst](runs/release-2.1.rst), and again in [runs/release-3.0.rst](runs/release-3.0.rst)).

| Target (specification) | Compact outline (release 3.0) | Full outline (releases 2.1 and 3.0) |
|---|---|---|
| Outline: full 1.6:1, long side north, 53% at the floorplan, release 1.2's outline and pins; compact at most 2,545,700 um2, 1.59 to 1.61, release 1.2's pin order (a deliberate departure from the 53%, for the compact levels only) | 2,018.16 x 1,261.35 um, 2,545,606 um2, ratio 1.600, 64.00% at the floorplan (its own band, 64 +- 1); pin order on every edge equal to release 1.2's (frozen pin_order) | 2,189.04 x 1,368.15 um, 53.93% at the floorplan; frozen pins, pin order and outline 3 of 3 |
| Power, typical corner, counted from the arrays' accesses (what the SoC budgets); not above release 2.1 | 41.50 mW on the workload at 7.40 ns, 36.66 mW at 8.51 ns, 55.34 mW during a memory test (target: at most 41.95, 37.07 and 55.65 mW: met) | 41.95 mW on the workload at 7.40 ns, 37.07 mW at 8.51 ns, 55.65 mW during a memory test |
| Power as sign-off reports it | 29.88 mW at 7.40 ns, 26.51 mW at 8.51 ns, 47.04 mW during a memory test | 30.33 mW at 7.40 ns, 26.92 mW at 8.51 ns, 47.35 mW during a memory test |
| clk at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty | 7.40 ns: setup slack +0.177 ns (slow), +0.756 (typical), +1.059 (fast) | +0.179, +0.762, +1.054 |
| The 117.5 MHz product, its own SDC at 8.51 ns | setup +1.287 ns (slow), +1.866 (typical), +2.169 (fast) | +1.289, +1.872, +2.164 |
| Hold at slow and fast, 50 ps uncertainty | +0.306 ns (slow), +0.100 ns (fast) | +0.317, +0.061 |
| Clock tree: 150 ps among the flops; sign-off's clock skew figure, the compact's no worse than 0.206 ns | tree builder 127.6 ps; sign-off 0.151 ns | 143.0 ps; 0.206 ns |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | same |
| Port budgets in ns: tile 5.53, command and result 3.83, ring 20, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16; tile pin load at most 10.0 fF in the slow model; tile registers at most 105.2 um from their pins | same; at most 10.3 fF |
| SRAM clock ahead of the flops at slow: 1.1 to 1.3 ns | 1.165 to 1.184 ns at A_CLK and A_BIST_CLK (0.476 to 0.498 at fast); SRAM input hold +0.513 ns slow, +0.174 ns fast | 1.188 to 1.235 ns; +0.521, +0.215 |
| Clock gating: every register with a hold gated or listed, at least 93% of clk flops | 8,631 of 8,931 clk flops (96.6%), 207 of 217 ring_clk flops (same netlist) | same |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | routing 6 of 6; global route 66 tracks over on 56 gcell edges, none short, tightest 102% | routing 6 of 6; global route 1,826 tracks over on 837 edges, none short, tightest 121% |
| Every row segment has a TopMetal1 strap of each net over it | 650 segments, the narrowest 96.48 um | 766 segments, the narrowest 83.52 um |
| Static IR drop at most 2% a rail, at each outline's own feed points | workload 0.128% VDD, 0.095% VSS (156 and 156 points); memory test 0.162%, 0.102% | workload 0.152% VDD, 0.130% VSS (196 and 168 points); memory test 0.145%, 0.117% |
| Sliced profile bins and moments on their sites after routing | all 1,712 on their sites and FIXED | same |
| 64x8 caliper at most 540 cycles; refit at most 250 + 24 per caliper; memory test at most 11,800 | 537; 224 for 8 calipers; 11,786 (11,787 at 8.51 ns) | same |
| About 31,000 cells; CALIPERS 16 to 48 | release 2.1's netlist: 36,632 logic cells synthesized (38,526 cells); 49,110 instances in the final layout without SRAMs and fill | 48,638 instances |
| Wire length and repair | 3.27 m; after placement about 2,700 cells changed or added (run record compact-layout) | 3.44 m; about 14,600 |
| DRC and LVS with no waiver | 0 markers (main rules), LVS 10 of 10 | same; extra rules 0 markers ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)) |
| Coverage 90% of lines and branches; mutants | 99.77% lines, 98.91% branches; mutants 29 of 30 and 19 of 20 (same RTL and bench) | same |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow, typical and fast, slice-placement script | 27 files from `make views OUTLINE=compact`, with the typical view that release 3.0 adds | 27 files from `make views` |

The SoC should budget power with the counted figures: sign-off prices each SRAM's clock energy
from the duties of its enables as if they were independent (run record power-baseline,
integration notes section "Changes from release 2.0").

## Closed and open

Closed in release 3.0:

- The SRAM arrangement was decided by three trials, each a floorplan, global placement and global
  route of release 2.1's netlist in the compact core: the row of facing pairs fails (23 gcell
  edges short of tracks, tightest 149%); the pairs turned a quarter across vertical channels pass
  with 80 um channels (106%) and with the gaps closed and 100.68 um channels (108%), the one chosen,
  which routed with no violation ([runs/compact-trials.rst](runs/compact-trials.rst)).
- The compact is signed off as `tusker_cge-c135` and `tusker_cge-c117` with every project check,
  the full outline stays release 2.1's final DEF byte for byte and is signed off as before, and
  `make signoff` and `make release` build and judge both outlines
  ([runs/release-3.0.rst](runs/release-3.0.rst)).
- Every row segment has a TopMetal1 strap of each net over it, checked in `make floorplan-check`
  and seen to fail on a 58 um gap (`make straps-test`).
- One feed list per outline, written from the built grid (`scripts/feed_points.py`, checked by
  `make feed-points`); the full outline's list is the old one point for point, so its drop figures
  stay.
- The compact's clock skew (sign-off 0.151 ns) is better than the full outline's 0.206 ns, and the
  tree keeps its 150 ps target among the flops.
- The views carry a typical-corner Liberty, SPEF and SDCs for both outlines.
- The compact's repair after the clock tree changed no cell but 235 hold buffers (release 2.1:
  9,260 resized, 1,500 buffers in, 1,463 out).
- Release 2.1's layout record now says that its global route ended over the derated capacity
  (837 gcell edges, tightest 121%) before detailed routing cleared it, and its release record says
  that the Makefile's reset-seeds target and the bench runner changed after 384583b.

Open:

- The compact is a deliberate departure from the statement of work's outline (53% of the core at
  the floorplan, fixed at RTL freeze): it fills 64.00% of its core, against its own goal. The full
  outline keeps the 53% +- 1 band and stays the product.
- The setup repair on many cells moved rather than went away: in the compact the power recovery
  stage, which times the views' slow RC corner, upsized 1,418 cells and added 551 buffers
  (run record compact-layout). Placement timing is read with ideal clocks, not with the clock
  gates' latency in view as the plan asked; a placement repair limited to failing paths changed
  nothing.
- `access_q` without its reset survives the control-only draw at the default seed; no port can show
  it (verification record). The two survivors of the main draws are release 1.0's.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- The design is 36,632 logic cells against the planned 31,000 (specification, "Size").
- The memory test bench's `status_resets` run fails in the four-state simulator of
  `make extra-bench-gates` (the bench starts a ring write in the same time step as a ring_clk
  edge); it passes in the sign-off command's simulator. The bench is locked, so the run stays a
  listed miss ([runs/verification.rst](runs/verification.rst)).
- SRAMs are black boxes in DRC and LVS, and density is not checked. The kit's extra DRC rules were
  run on the full outline only (release 2.1), not on the compact.
- The full outline's open items of release 2.1 stand for it: sign-off's clock skew 0.206 ns against
  the 150 ps target (the clocks check passes), and its repair after the clock tree sizes the whole
  design.

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Earlier releases

Releases 1.0 to 2.1 are rebuilt from their release commits, each in a clone of its own with
`build/` empty and no lock beside it: the lock now also holds the compact outline's limits files,
which those commits do not carry, and the lock check asks for a copy of every locked file (the
lock of their own release may stand beside them instead). These rebuilds were not run again for
release 3.0. Main builds release 2.1's layout
itself, as the full outline of release 3.0.

| Release | Commit | Rebuild |
|---|---|---|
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
| `make mbist-power`, `make extra-drc`, `make control-mutants`, `make extra-bench-gates` | Power and drop during the memory test (`signoff/tusker_cge-f135-mbist.toml`, `signoff/tusker_cge-c135-mbist.toml`), the kit's extra DRC rules (`signoff/tusker_cge-f135-extra-rules.toml`), a mutant draw in the control unit alone (`signoff/tusker_cge-f135-control.toml`), and every run of the memory test and control benches on the RTL, synthesized and final netlists at 7.40 and 8.51 ns in the four-state simulator; the last three are outside `make signoff`. |
| `make array-power`, `make power-checks`, `make reset-seeds`, `make straps-test` | The block's power with each SRAM's writes, reads and idle clocks counted in a sign-off power run's window (`ARRAY_POWER_RUN`, the grade's run of `make signoff` by default); the main bench with the capture word, array reuse and coarse gate checks bound in, and the tile buffer's own bench; the reset runs of the main, memory test and control benches over seeds 1 to 10 on the RTL and both netlists; the strap check refusing a 58 um gap. |
| `make stage-error-test` | A short router session on a script with a deliberate error, which the stages' log check must fail. |
| `python3 scripts/stage_changes.py BUILD [--reference BUILD]`, `python3 scripts/congestion_summary.py REPORT --row-top Y` | Cells and area that each layout stage added or changed, from a build's logs, beside those of another build (a release 3.0 build can be read too); congested gcell edges of a global route report in the SRAM row and the logic band. |
| `make pins-def PINS_SOURCE=...` | Writes `signoff/release-1.2-pins.def`, the frozen start of the grade, from release 1.2's final DEF. |
