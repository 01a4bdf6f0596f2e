# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 2.0** is commit 2c75ab3, the 135 MHz grade: release 1.2's function rebuilt from RTL to GDS
with `clk` at 7.40 ns, in release 1.2's outline and pin places, so that it drops into the same place
of the SoC floorplan. The same layout is signed off against the 117.5 MHz limits too. On a clean
clone `make signoff` gave SIGNOFF PASS on both configurations with every project check passing, and
`make release` gave SIGNOFF PASS on the grade's configuration. Main carries the grade
from this release on; its RTL, model, bench and cases are release 1.2's with the 1.1 and 1.2 patches
merged in, proved equal to release 1.2's netlist before any timing change
([runs/grade-sources.rst](runs/grade-sources.rst)). Its figures below come from the grade's layout
record ([runs/grade-layout.rst](runs/grade-layout.rst)) and its release record
([runs/release-2.0.rst](runs/release-2.0.rst)).

![Layout of the 135 MHz grade](runs/grade-layout.png)

The specification is [doc/specification.rst](doc/specification.rst) (the grade in its section "The
135 MHz grade"), the ports, registers and words are in [doc/interface.rst](doc/interface.rst), the
fit engine in [doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid in
[doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The release 2.0 column is the clean clone of the release record at 2c75ab3
([runs/release-2.0.rst](runs/release-2.0.rst)): the grade's layout, signed off by
`signoff/tusker_cge-f135.toml` (7.40 ns, the grade's limits) and `signoff/tusker_cge.toml` (the
specification's 117.5 MHz limits, the bench at 8.51 ns), with the project's own checks on the same
layout; the memory test's power and drop come from `make mbist-power` on the same layout. The release 1.2 column is that release's
record ([runs/release-1.2.rst](runs/release-1.2.rst)), at 8.51 ns.

| Target (specification) | Release 2.0 | Release 1.2 |
|---|---|---|
| clk at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty | 7.40 ns (135.1 MHz): setup slack +0.284 ns (slow), +0.906 (typical), +1.158 (fast) | 8.51 ns: +0.439, +1.663, +2.036 |
| The same layout against the 117.5 MHz limits | SIGNOFF PASS on `tusker_cge` (31 passed; its SDC is the grade's, its bench at 8.51 ns) | |
| Hold at slow and fast, 50 ps uncertainty | +0.319 ns (slow), +0.091 ns (fast) | +0.270, +0.046 |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | same |
| Scan shift at 50 MHz (mode `shift`) | setup +3.191 ns, hold +0.091 ns; 8 clk chains of 1,110 or 1,111 and the ring_clk chain of 217 shift without a wrong bit | +2.416, +0.046; 1,108 to 1,112 and 217 |
| Port budgets in ns: tile 5.53, command and result 3.83, ring 20, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16; the block keeps 1.615 ns (tile) and 3.315 ns (command and result); tile output setup +0.726 ns | same budgets, 2.725 and 4.425 ns kept |
| Port registers | every tile register within 102.4 um of its pin, command and result registers at the east edge; tile pin load at most 10.5 fF in the slow model | tile registers about 1 mm from their pins, up to 205 fF |
| SRAM clock ahead of the flops at slow: 1.1 to 1.3 ns (grade), 0.8 to 1.0 ns (1.0 to 1.2) | 1.263 to 1.278 ns at A_CLK and A_BIST_CLK (0.516 to 0.527 at fast); SRAM input hold +0.577 ns slow, +0.216 ns fast | 0.887 to 0.983 ns; +0.279, +0.105 |
| Design max transition 0.74 ns on data (grade) | 0 pins over at every corner, worst 0.736 ns | none set; up to 1.08 ns |
| Clock gating throughout, at least release 1.2's share | 7,929 of 8,883 clk flops (89.3%) | 7,929 of 8,883 (89.3%) |
| Outline 1.6:1, long side north, 53% at the floorplan, release 1.2's outline and pins | 2,189.04 x 1,368.15 um, 53.78% at the floorplan; frozen pins, pin order and outline 3 of 3 against release 1.2 | 2,189.04 x 1,368.15 um |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | routing 6 of 6 | routing 6 of 6 |
| Static IR drop at most 2% a rail | workload 0.157% VDD, 0.110% VSS; memory test 0.117%, 0.085% | workload 0.17%, 0.10%; memory test 0.15%, 0.11% |
| Sliced profile bins and moments on their sites after routing | all 1,712 on their sites and FIXED | same |
| 64x8 caliper at most 540 cycles | 537 | 537 |
| Refit at most 250 + 24 per caliper | 224 cycles for 8 calipers (overhead 32) | 218 (26) |
| Memory test at most 11,800 cycles | 11,786 at the command port (11,787 at 8.51 ns) | 11,787 |
| About 31,000 cells; CALIPERS 16 to 48 | 36,681 logic cells synthesized (38,443 cells), 520 spare cells in 40 fixed islands | 36,249 (38,044) |
| DRC and LVS with no waiver | 0 markers (main rules), LVS 10 of 10; extra rules 0 markers ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)) | same; extra rules 0 markers |
| Coverage 90% of lines and branches; mutants | 99.73% lines, 98.90% branches; mutants 29 of 30 and 19 of 20 | 99.6%, 98.7%; 29 of 30, 19 of 20 |
| Power (typical corner) | 45.45 mW on the workload, 52.65 mW during a memory test, at 7.40 ns | 40.1 and 48.1 mW at 8.51 ns |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow and fast, slice-placement script | 17 files from `make views`, the spare table among them; LEF pins and outline equal to release 1.2's | 17 files |

## Closed and open

Closed:

- Release 2.0: sources merged and proved ([runs/grade-sources.rst](runs/grade-sources.rst)); the
  specification, floorplan, review (cases 25 to 28) and integration notes describe the grade; the
  fit engine's microcode fetch ahead took the worst placed path from -1.087 ns to -0.107 ns at
  7.40 ns, and the RTL is frozen at 416b9f1 (specification, "RTL freeze"); the layout is signed off
  in both configurations with the project's checks ([runs/grade-layout.rst](runs/grade-layout.rst)).
- Release 1.2's three control-unit survivors got tests through the ports in an extra bench
  (`tests/bench`): `skid_valid` without its reset and `result_valid && result_last` stuck at 1 are
  caught, and `access_q` without its reset changes no output in any run, as the verification
  record shows ([runs/verification.rst](runs/verification.rst)). The main draw runs at the sign-off
  command's own seed.
- The memory test controller and the spare islands are placed by the floorplan script, and the
  tile inputs' long nets of releases 1.0 to 1.2 are gone.
- The flow's extraction takes the technology LEF's via resistances, as sign-off does.
- The kit's extra DRC rules ran once on the grade's final layout with a drc-only configuration of
  their own (`make extra-drc`, 91 minutes) and found no marker in 862 rules
  ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)). The main configurations keep them out, as
  at a release of this size.

Open:

- `access_q` without its reset survives the control-only draw at the default seed; no port can show
  it (verification record). The other survivors are listed there with their reasons.
- The SRAM clock advance at sign-off's extraction is 1.263 to 1.278 ns, 22 ps under the top of its
  range. The tree builder takes the SRAM pins from whole tree levels, so the flow asks 1.25 ns.
- The 217 ring_clk flops have no clock gate, and 341 clk flops hold under an enable without one.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- The design is 36,681 logic cells against the planned 31,000 (specification, "Size").
- The memory test bench's `status_resets` run fails in the four-state simulator of
  `make extra-bench-gates` on the RTL and both netlists (84 of 90 runs pass): the bench starts a ring
  write in the same time step as a ring_clk edge, and that simulator loses the frame's first byte.
  It passes in the sign-off command's simulator. The bench is locked, so the run stays as a listed
  miss ([runs/verification.rst](runs/verification.rst)).

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Earlier releases

Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits, each in a clone of its own with
no locked files beside it (the lock now holds the grade's bench, which those commits do not carry),
with `build/` empty:

| Release | Commit | Rebuild |
|---|---|---|
| 1.2 (STATUS write-1-to-clear and revision, metal-only on 1.1) | 9cefd77 | `git checkout 9cefd77`, then `make signoff` (rebuilds and signs off 1.0, 1.1 and 1.2) and `make release` |
| 1.1 (memory test, ECO on 1.0) | 6fa0a95 | `git checkout 6fa0a95`, then `make signoff` and `make release` |
| 1.0 (117.5 MHz) | 92a6c7f | `git checkout 92a6c7f`, then `make signoff` and `make release` |

Their records are [runs/release-1.0.rst](runs/release-1.0.rst),
[runs/release-1.1.rst](runs/release-1.1.rst) and [runs/release-1.2.rst](runs/release-1.2.rst).

## Build and test

The project needs the installed `signoff` command (the sign-off; only its SIGNOFF PASS signs the block
off), the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs each step. `build/` holds
every result and is never committed.

| Command | What it does |
|---|---|
| `make check` | The test command (CI): lock, design, bench, coverage and mutants of `signoff/tusker_cge-f135.toml`; synthesis at 7.40 ns; the flow through global placement with its constraint and supply checks; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check. Ends with `N passed, N failed`. |
| `make cases` | Regenerates `tests/cases` from the reference model (`model/`). |
| `make synth`, `make place`, `make cts`, `make grt`, `make route`, `make power`, `make final`, `make views` | The flow stage by stage. Each stage reruns only when the content of its inputs changes. `make power` downsizes the routed design's cells off the critical paths and lists them in `build/layout/power/reports/ihp-sg13g2/tusker_cge/base/5_4_power_cells.txt`. `make views` writes the GDS, DEF, LEF with antenna figures, slow and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner at 7.40 ns, the slice placement script with its sites and the spare cell table into `build/layout/views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make floorplan-check`, `make sram-clock-final`, `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make clock-gating`, `make pin-loads` | The project's own checks: floorplan and scan targets on the placed design, the SRAM clock advance at A_CLK and A_BIST_CLK with the hold at all 960 SRAM inputs, a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, the share of clk flops behind a clock gate (at least release 1.2's), and the tile pins' load in the slow model (at most 15 fF). |
| `make signoff` | Everything from a clean checkout to GDS and the views, then the sign-off command's whole run on `signoff/tusker_cge-f135.toml` and on `signoff/tusker_cge.toml`, one after the other on the same layout, and the project's own checks. |
| `make release` | The sign-off command's release run (`--release`) on `signoff/tusker_cge-f135.toml`. |
| `make mbist-power`, `make extra-drc`, `make control-mutants`, `make extra-bench-gates` | Power and drop during the memory test (`signoff/tusker_cge-f135-mbist.toml`), the kit's extra DRC rules (`signoff/tusker_cge-f135-extra-rules.toml`), a mutant draw in the control unit alone (`signoff/tusker_cge-f135-control.toml`), and every run of the memory test and control benches on the RTL, synthesized and final netlists at 7.40 and 8.51 ns in the four-state simulator, outside `make signoff`. |
| `make pins-def PINS_SOURCE=...` | Writes `signoff/release-1.2-pins.def`, the frozen start of the grade, from release 1.2's final DEF. |
