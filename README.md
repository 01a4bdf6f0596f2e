# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 2.1** is commit 384583b, the power recovery of the 135 MHz grade: release 2.0's function,
cycle figures, outline, pins and limits, rebuilt from RTL with less power. Each bank reuses the word
that its read capture already holds (half of the array reads gone), an idle array takes no clock,
every register with a hold is behind a clock gate on clk and ring_clk (coarse gates above the fit
engine and the loader), and the steering selects are one-hot for each pixel. Counted from the
arrays' accesses, the block takes 41.95 mW on the workload at 7.40 ns against release 2.0's
51.12 mW (-17.9%) and 37.07 mW at 8.51 ns against 45.14 mW (-17.9%). One layout is signed off as
the grade (`signoff/tusker_cge-f135.toml`, 7.40 ns) and as the 117.5 MHz product
(`signoff/tusker_cge.toml`, now with its own SDC at 8.51 ns). Its figures below come from the
layout record ([runs/power-layout.rst](runs/power-layout.rst)) and the release record
([runs/release-2.1.rst](runs/release-2.1.rst)); release 2.0's power is counted again the same way
in [runs/power-baseline.rst](runs/power-baseline.rst).

![Layout of release 2.1](runs/power-layout.png)

The specification is [doc/specification.rst](doc/specification.rst) (the grade in its section "The
135 MHz grade", release 2.1 in "Power recovery (release 2.1)"), the ports, registers and words are in [doc/interface.rst](doc/interface.rst), the
fit engine in [doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid in
[doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The release 2.1 column is its layout signed off by `signoff/tusker_cge-f135.toml` (7.40 ns, the
grade's limits) and `signoff/tusker_cge.toml` (the 117.5 MHz product's limits and its own SDC at
8.51 ns) with the project's own checks ([runs/power-layout.rst](runs/power-layout.rst), working
build at ed3861c; clean clone in [runs/release-2.1.rst](runs/release-2.1.rst)). The release 2.0
column is its release record at 2c75ab3 ([runs/release-2.0.rst](runs/release-2.0.rst)), with its
power counted again in [runs/power-baseline.rst](runs/power-baseline.rst).

| Target (specification) | Release 2.1 | Release 2.0 |
|---|---|---|
| Power, typical corner, counted from the arrays' accesses (what the SoC budgets) | 41.95 mW on the workload at 7.40 ns, 37.07 mW at 8.51 ns, 55.65 mW during a memory test | 51.12, 45.14 and 60.96 mW |
| Power as sign-off reports it (arrays priced from independent pin duties) | 30.33 mW at 7.40 ns, 26.92 mW at 8.51 ns, 47.35 mW during a memory test | 45.45, 40.12 and 52.65 mW |
| Power target: 10% under release 2.0 counted, the memory test not above it | 45.9 mW or less at 7.40 ns: met (-17.9%); 40.6 mW or less at 8.51 ns: met (-17.9%); memory test -8.7% | |
| clk at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty | 7.40 ns: setup slack +0.179 ns (slow), +0.762 (typical), +1.054 (fast) | +0.284, +0.906, +1.158 |
| The 117.5 MHz product, its own SDC at 8.51 ns | setup +1.289 ns (slow), +1.872 (typical), +2.164 (fast) | +1.394 at slow with the same SDC on its layout |
| Hold at slow and fast, 50 ps uncertainty | +0.317 ns (slow), +0.061 ns (fast) | +0.319, +0.091 |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | same |
| Scan shift at 50 MHz (mode `shift`) | setup +1.662 ns, hold +0.061 ns; 8 clk chains of 1,116 or 1,117 and the ring_clk chain of 217 shift without a wrong bit | +3.191, +0.091; 1,110 or 1,111 and 217 |
| Port budgets in ns: tile 5.53, command and result 3.83, ring 20, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16; tile pin load at most 10.3 fF in the slow model | same; at most 10.5 fF |
| SRAM clock ahead of the flops at slow: 1.1 to 1.3 ns | 1.188 to 1.235 ns at A_CLK and A_BIST_CLK (0.508 to 0.531 at fast); SRAM input hold +0.521 ns slow, +0.215 ns fast | 1.263 to 1.278 ns; +0.577, +0.216 |
| Clock gating throughout: every register with a hold gated or listed with its reason, at least 93% of clk flops (release 2.1) | 8,631 of 8,931 clk flops (96.6%), 207 of 217 ring_clk flops; 9 one-bit registers listed with their reasons | 7,929 of 8,883 (89.3%), no ring_clk flop |
| Outline 1.6:1, long side north, 53% at the floorplan, release 1.2's outline and pins | 2,189.04 x 1,368.15 um, 53.93% at the floorplan; frozen pins, pin order and outline 3 of 3 | 53.78%; 3 of 3 |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | routing 6 of 6 | routing 6 of 6 |
| Static IR drop at most 2% a rail | workload 0.152% VDD, 0.130% VSS; memory test 0.145%, 0.117% | 0.157%, 0.110%; 0.117%, 0.085% |
| Sliced profile bins and moments on their sites after routing | all 1,712 on their sites and FIXED | same |
| 64x8 caliper at most 540 cycles; refit at most 250 + 24 per caliper; memory test at most 11,800 | 537; 224 for 8 calipers; 11,786 (11,787 at 8.51 ns) | same |
| About 31,000 cells; CALIPERS 16 to 48 | 36,632 logic cells synthesized (38,526 cells), 520 spare cells in 40 fixed islands | 36,681 (38,443) |
| DRC and LVS with no waiver | 0 markers (main rules), LVS 10 of 10; extra rules 0 markers ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)) | same; extra rules 0 markers |
| Coverage 90% of lines and branches; mutants | 99.77% lines, 98.91% branches; mutants 29 of 30 and 19 of 20 | 99.73%, 98.90%; 29 of 30, 19 of 20 |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow and fast, slice-placement script | 21 files from `make views`: SDCs for each mode and corner at 7.40 and at 8.51 ns; LEF pins and outline equal to release 1.2's | 17 files |

The SoC should budget power with the counted figures: sign-off prices each SRAM's clock energy
from the duties of its enables as if they were independent, which under-prices release 2.0's
arrays by 5.7 mW at 7.40 ns and would reward changes of pin duty that save no energy (run record
power-baseline, integration notes section "Changes from release 2.0").

## Closed and open

Closed:

- Release 2.1: power counted from the arrays' accesses by `make array-power`, with release 2.0's
  baseline at both clocks and in the memory test and the read enable alone measured
  ([runs/power-baseline.rst](runs/power-baseline.rst)); the specification ("Power recovery
  (release 2.1)") and the review (cases 29 to 33) describe the changes; the RTL is frozen at
  92c53f2; the layout is signed off in both configurations with the project's checks, and the
  power targets are met at both clocks ([runs/power-layout.rst](runs/power-layout.rst)).
- The 117.5 MHz configuration reads its own SDC at 8.51 ns, and the views carry SDCs for each mode
  and corner at both periods.
- The kit's extra DRC rules ran once on release 2.1's final layout (`make extra-drc`, 97 minutes)
  and found no marker in 862 rules ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)).
- The benches of the new logic (capture word, array reuse and coarse gate checks, and a tile buffer
  bench) run with the main bench in sign-off's coverage and mutant draws and in `make
  power-checks`; each was seen to fail on a fault ([runs/verification.rst](runs/verification.rst)).
- The reset runs of the main, memory test and control benches over seeds 1 to 10 pass on the RTL
  and both netlists (`make reset-seeds`: 80 runs on the RTL, 160 on the netlists).
- Every clock gate opens while its domain's reset is asserted. Release 2.0's RTL gave a wrong first
  result in about 1% of random starts of the locked bench's reset runs (seed 82 of 100, for example),
  from registers behind gates that stayed closed in reset; release 2.1 gave none in 100 seeds of
  each run (verification record).
- Release 2.0's open items on clock gating (341 clk flops holding under an enable without a gate,
  217 ring_clk flops without one) and on the SRAM advance (22 ps under the top of its range) are
  closed by this layout.

Open:

- `access_q` without its reset survives the control-only draw at the default seed; no port can show
  it (verification record). The two survivors of the main draws are release 1.0's.
- Sign-off's clock skew figure is 0.206 ns (release 2.0 0.177 ns) against the tree builder's
  150 ps target; the clocks check passes.
- The setup repair after the clock tree still sizes the whole design, as in release 2.0: it found
  809 endpoints at -0.723 ns (release 2.0: 28 at -1.242 ns), mostly in the fit engine behind its
  two levels of gates, and resized 9,260 cells (6,506 up) and inserted 1,500 buffers. The power
  recovery stage then downsized 1,852 cells. Limiting the repair to failing paths left -1.06 ns on
  release 2.0's netlist, so the plan's "no design-wide upsizing" is not met.
- The placed design's worst path into the sampler now starts at a read capture register (-0.495 ns
  placed, +0.200 ns routed), and the repair cells in the sampler's fan-in rose from 473 to 574.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run. No typical-corner timing view is written.
- The design is 36,632 logic cells against the planned 31,000 (specification, "Size").
- The memory test bench's `status_resets` run fails in the four-state simulator of
  `make extra-bench-gates` (the bench starts a ring write in the same time step as a ring_clk
  edge); it passes in the sign-off command's simulator. The bench is locked, so the run stays a
  listed miss ([runs/verification.rst](runs/verification.rst)).
- SRAMs are black boxes in DRC and LVS, and density is not checked.

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Earlier releases

Releases 1.0 to 2.0 are rebuilt from their release commits, each in a clone of its own with
`build/` empty. Releases 1.0 to 1.2 take no locked files beside them (the lock holds the grade's
bench, which those commits do not carry); release 2.0 takes the same lock as release 2.1:

| Release | Commit | Rebuild |
|---|---|---|
| 2.0 (the 135 MHz grade) | 2c75ab3 | `git checkout 2c75ab3` with the lock beside it, then `make signoff` and `make release` ([runs/release-2.0.rst](runs/release-2.0.rst)) |
| 1.2 (STATUS write-1-to-clear and revision, metal-only on 1.1) | 9cefd77 | `git checkout 9cefd77`, then `make signoff` (rebuilds and signs off 1.0, 1.1 and 1.2) and `make release` |
| 1.1 (memory test, ECO on 1.0) | 6fa0a95 | `git checkout 6fa0a95`, then `make signoff` and `make release` |
| 1.0 (117.5 MHz) | 92a6c7f | `git checkout 92a6c7f`, then `make signoff` and `make release` |

Their records are [runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst), [runs/release-1.2.rst](runs/release-1.2.rst) and
[runs/release-2.0.rst](runs/release-2.0.rst).

## Build and test

The project needs the installed `signoff` command (the sign-off; only its SIGNOFF PASS signs the block
off), the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs each step. `build/` holds
every result and is never committed.

| Command | What it does |
|---|---|
| `make check` | The test command (CI): lock, design, bench, coverage and mutants of `signoff/tusker_cge-f135.toml`; the power logic checks (`make power-checks`); synthesis at 7.40 ns; the flow through global placement with its constraint and supply checks; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check. Ends with `N passed, N failed`. |
| `make cases` | Regenerates `tests/cases` from the reference model (`model/`). |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make power`, `make final`, `make views` | The flow stage by stage. Each stage reruns only when the content of its inputs changes. `make power` downsizes the routed design's cells off the critical paths and lists them in `build/layout/power/reports/ihp-sg13g2/tusker_cge/base/5_4_power_cells.txt`. `make views` writes the GDS, DEF, LEF with antenna figures, slow and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner at 7.40 ns and at 8.51 ns, the slice placement script with its sites and the spare cell table into `build/layout/views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make floorplan-check`, `make sram-clock-final`, `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make feed-points`, `make clock-gating`, `make pin-loads` | The project's own checks: floorplan and scan targets on the placed design with a VDD and a VSS strap over every row segment, the SRAM clock advance at A_CLK and A_BIST_CLK with the hold at all 960 SRAM inputs, a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, sign-off's feed points (`signoff/feed-full.toml`) written again from the final DEF and equal to the committed list, clock gating (at least 93% of clk flops gated, and no register of either clock that holds under an enable without a gate unless it is listed in `scripts/ungated_registers.txt` with its reason), and the tile pins' load in the slow model (at most 15 fF). |
| `make signoff` | Everything from a clean checkout to GDS and the views, then the sign-off command's whole run on `signoff/tusker_cge-f135.toml` and on `signoff/tusker_cge.toml`, one after the other on the same layout, and the project's own checks, with the array power counted for both power runs. |
| `make release` | The sign-off command's release run (`--release`) on `signoff/tusker_cge-f135.toml`. |
| `make mbist-power`, `make extra-drc`, `make control-mutants`, `make extra-bench-gates` | Power and drop during the memory test (`signoff/tusker_cge-f135-mbist.toml`), the kit's extra DRC rules (`signoff/tusker_cge-f135-extra-rules.toml`), a mutant draw in the control unit alone (`signoff/tusker_cge-f135-control.toml`), and every run of the memory test and control benches on the RTL, synthesized and final netlists at 7.40 and 8.51 ns in the four-state simulator, outside `make signoff`. |
| `make array-power`, `make power-checks`, `make reset-seeds` | The block's power with each SRAM's writes, reads and idle clocks counted in a sign-off power run's window (`ARRAY_POWER_RUN`, the grade's run of `make signoff` by default); the main bench with the capture word, array reuse and coarse gate checks bound in, and the tile buffer's own bench; the reset runs of the main, memory test and control benches over seeds 1 to 10 on the RTL and both netlists. |
| `make pins-def PINS_SOURCE=...` | Writes `signoff/release-1.2-pins.def`, the frozen start of the grade, from release 1.2's final DEF. |
