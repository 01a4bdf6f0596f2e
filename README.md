# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 at 117.5 MHz (8.51 ns) with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 1.0** is commit 92a6c7f. It is signed off: `make signoff` and `make release` on a clean
clone of that commit both ended in SIGNOFF PASS, and the hand-off views are built by `make views`
([runs/release-1.0.rst](runs/release-1.0.rst)).

![Final layout of release 1.0, CALIPERS = 16](runs/signoff-final.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports, registers and words
are in [doc/interface.rst](doc/interface.rst), the fit engine in
[doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid in
[doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The figures come from `make signoff` on a clean clone of 92a6c7f, the release commit (the gated
RTL, frozen at 1de7350), which rebuilt the block from the sources to GDS and the hand-off views and
ended in **SIGNOFF PASS** with every project check passing, and from `make release` on the same
build, which also ended in **SIGNOFF PASS** ([runs/release-1.0.rst](runs/release-1.0.rst)). The
layout is the one of run record signoff-final (the same DEF, byte for byte). A run named in the
last column is the exception.

| Target (specification) | Measured | Run |
|---|---|---|
| clk 117.5 MHz (8.51 ns) at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty | setup slack +0.790 ns (slow), +1.824 (typical), +2.193 (fast) | release-1.0 |
| Hold met at slow and fast, 50 ps uncertainty | +0.291 ns (slow), +0.045 ns (fast) | release-1.0 |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | release-1.0 |
| Scan shift at 50 MHz (mode `shift`) | setup and recovery +3.654 ns, hold +0.045 ns; 9 chains (8 x 1,070 or 1,071 on clk, 217 on ring_clk) shift without a wrong bit | release-1.0, `make scan-sim` |
| Port budgets: tile 5.53 ns, command and result 3.83 ns, ring 20 ns, from the mean clock arrival | sdc 23 of 23; port registers within 68 ps of the mean arrival (limit 500) | release-1.0 |
| SRAM clock 0.8 to 1.0 ns ahead of the flops at slow | 0.964 to 0.985 ns (0.411 to 0.441 at fast); hold at the 352 SRAM inputs +0.323 ns slow, +0.139 ns fast | release-1.0, `make sram-clock-final` |
| Clock gating throughout | 7,716 of 8,565 clk flops (90.1%) behind a gate; the ring_clk flops have none | release-1.0, `make clock-gating` |
| Outline 1.6:1, long side north, 53% at the floorplan, frozen at RTL freeze | 2,189.04 x 1,368.15 um (1.6000), 52.1%; the outline goals of the limits pass | release-1.0, `make floorplan-check` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | routing 6 of 6, nothing above Metal5 for signals or on TopMetal2 | release-1.0 |
| Static IR drop at most 2% a rail | 0.082% VDD, 0.076% VSS (SoC feed assumed in the integration notes) | release-1.0 |
| Sliced profile bins and moments on their sites after routing | all 1,712 on their sites and FIXED | release-1.0, `make slices-check` |
| 64x8 caliper at most 540 cycles | 537 | release-1.0 (bench) |
| Refit at most 250 + 24 per caliper | 218 cycles for 8 calipers (overhead 26) | release-1.0 (bench) |
| About 31,000 cells; CALIPERS 16 to 48 | 35,056 logic cells at CALIPERS = 16 (13% over, nothing padded or cut); 36,812 synthesized, against the size check's ceiling of 93,000 (1.5 times the limits' 62,000) | release-1.0 |
| DRC and LVS with no waiver | 0 markers (main rules), LVS 10 of 10; extra rules (862 rules) 0 markers | release-1.0, drc-extra-rules |
| Coverage 90% of lines and branches; mutants | 99.6% lines, 98.3% branches; mutants 29 of 30 and 19 of 20 | release-1.0 |
| Power on the workload run (typical corner) | 38.0 mW (macros 19.3, clock 5.7) | release-1.0 |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow and fast, slice-placement script | 16 files from `make views`, listed in `CONTENTS.txt`; read from the kit and the views alone in a wrapper with registers at the ports, within 7 ps of the models' read-back | release-1.0, views-integration |

## Closed and open

Closed:

- Release 1.0 (92a6c7f): `make signoff` on a clean clone gave SIGNOFF PASS with the outline goals
  in, the project's own checks (floorplan and scan, SRAM clock, scan shift, reset from an unknown
  state, sliced registers, clock gating) pass on the same layout, and `make release` (the
  sign-off's release bars) gave SIGNOFF PASS too. `signoff/pending` is not needed, because nothing
  fails.
- The RTL was frozen at cc77b6d and changed once after, for the clock gates (run record
  clock-gating). It is frozen again at 1de7350 with CALIPERS = 16 and the same outline (the
  specification's "RTL freeze" section).
- The kit's extra DRC rules ran once on the final layout with their own configuration
  (`signoff/tusker_cge_extra_rules.toml`) and found no marker in 87 minutes
  ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)). The main configuration keeps them out,
  as at a release of this size.
- Hand-off views: each Liberty model is written from its own RC corner's SPEF and read back as a
  cell against the block's own timing, the hand-off SDCs are plain SDC with numbers, the LEF
  carries the antenna figures of every signal pin, both netlists match the final DEF, and a
  wrapper with kit registers at the ports on the budgets reads the views from the kit and the
  views folder alone, through the models and flat through the netlist and SPEF
  ([runs/views-corners.rst](runs/views-corners.rst), [runs/lef-antenna.rst](runs/lef-antenna.rst),
  [runs/views-integration.rst](runs/views-integration.rst)). The integration notes cover the
  views, pins, supply, resets, budgets, scan and the checks that the SoC runs at its level.
- Every finding of the plan's review and of its second reading has a test or run
  ([doc/design_review.rst](doc/design_review.rst)).
- The floorplan routes without overflow at CALIPERS 16, 32 and 48
  ([runs/calipers-sweep.rst](runs/calipers-sweep.rst)).

Open:

- The design is 35,056 logic cells against the planned 31,000, mostly in the fit engine and the
  sequencer (the specification's "Size" section, which corrects the planned size to this count).
- The 217 ring_clk flops have no clock gate, and 329 clk flops still hold under an enable without
  one (narrow registers, enables high whenever idle, per-bit enables), as listed in
  [runs/clock-gating.rst](runs/clock-gating.rst).
- Scan chains: the eight clk chains hold 1,070 or 1,071 flops and the ring_clk chain 217, so the
  nine chains are not balanced with each other and a shift takes 1,071 cycles. The specification
  gives the reason for not mixing the clocks.
- The SRAM arrays have no test access: their BIST ports are tied off inside the block and scan
  stops at the registers around them (integration notes, "SRAM test").
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- The views were read back by the router's own reader and timer only, with no typical-corner
  view. The shift-mode hand-off SDCs were not compared port by port, and the wrapper is timed in
  functional mode only. No LVS tool has read the supply netlist.
- The flow's extraction after routing takes the platform's via resistances, a tenth of the
  technology LEF's, so the flow's routed repair and its own final report see too little wire
  resistance (run record views-corners). Sign-off, the views and the SRAM clock check extract
  with the LEF's values.
- The tile inputs' nets run about 1 mm from the north pins to the loader's registers beside the
  SRAM channels, so their pins load the SoC's driver with 78 to 187 fF in the slow model (the
  timing models give each pin's capacitance). Sign-off times them with the budgets' driver and passes.
- Mutant survivors without a test are listed with their reasons in
  [runs/verification.rst](runs/verification.rst).

The design is flat, so there is no timing across a hierarchy inside it. At the SoC the 2% IR-drop
limit is shared between the SoC's grid and the block (integration notes, "Static drop").

## Build and test

The project needs the installed `signoff` command (the sign-off; only its SIGNOFF PASS signs the block
off), the IHP SG13G2 kit at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME`, Verilator, Yosys,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), which also says which program runs each step. `build/` holds
every result and is never committed.

| Command | What it does |
|---|---|
| `make check` | The test command (CI, about 5 minutes): lock, design, bench, coverage and mutants in the sign-off; synthesis; the flow through global placement with its constraint and supply checks; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check. Ends with `N passed, N failed`. |
| `make cases` | Regenerates `tests/cases` from the reference model (`model/`). |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make views` | The flow stage by stage. Each stage reruns only when the content of its inputs changes. `make views` writes the GDS, DEF, LEF with antenna figures, slow and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner and the slice placement script with its sites into `build/layout/views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make sram-clock`, `make clock-gating` | The project's own checks on the final layout: a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, the SRAM clock advance with the hold at every SRAM input, and the share of clk flops behind a clock gate. |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks. |
| `make release` | The sign-off command's release run (`--release`) on the same layout and views. |
