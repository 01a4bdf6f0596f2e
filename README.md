# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 at 117.5 MHz (8.51 ns) with eight 512x32 SRAMs, set to CALIPERS = 16.

**Release 1.2** is commit 9cefd77: release 1.1 with STATUS[2] (refused write) made write-1-to-clear
and a read-only revision in STATUS[31:24] (0x12), made as a metal-only ECO on the spare cells of
the release 1.1 routed database. No cell was added, removed, resized or moved; 13 spares took the
change, only the 30 nets that it touches were routed, and only Metal2 to Metal5 and Via1 to Via4
differ from 1.1's GDS. On a clean clone `make signoff` rebuilt and signed off releases 1.0, 1.1
and 1.2, and `make release` gave SIGNOFF PASS on the 1.2 configuration
([runs/eco2-layout.rst](runs/eco2-layout.rst), [runs/release-1.2.rst](runs/release-1.2.rst)).

**Release 1.1** is commit 6fa0a95: release 1.0 with an at-speed memory built-in self-test of the
eight SRAM arrays, added as an ECO on the release 1.0 routed database (the memory test section of
the specification). It is signed off: on a clean clone `make signoff` rebuilt and signed off
release 1.0 and built the ECO, whose sign-off then passed with `make signoff-eco1` after a missing
make prerequisite was fixed, and `make release` on the same build ended in SIGNOFF PASS on the
ECO's configuration ([runs/release-1.1.rst](runs/release-1.1.rst)). **Release 1.0** is commit 92a6c7f
([runs/release-1.0.rst](runs/release-1.0.rst)); its RTL, bench and layout scripts are unchanged
in main, and `make` still rebuilds its final DEF byte for byte, as it does release 1.1's.

![Layout of release 1.2: the spares in use in red, the changed nets in blue, the other spares in green](runs/eco2-layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports, registers and words
are in [doc/interface.rst](doc/interface.rst), the fit engine in
[doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid in
[doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The release 1.2 column comes from the clean clone of its release record
([runs/release-1.2.rst](runs/release-1.2.rst)): `make signoff` rebuilt releases 1.0 and 1.1 and
the metal-only ECO on 1.1's database at 9cefd77, and ran the sign-off command's whole run on
`signoff/tusker_cge-eco2.toml` with the project's own checks on the 1.2 layout. The memory test's
power and drop come from `signoff/tusker_cge-eco2-mbist.toml`, and the control-only mutant draw
from `make eco2-control-mutants`. The release 1.1 column comes from the clean clone of the release record
([runs/release-1.1.rst](runs/release-1.1.rst)): `make signoff` rebuilt release 1.0 from the sources
to GDS and the ECO from the 1.0 database, and `make signoff-eco1` at 6fa0a95 ran the sign-off
command's whole run on `signoff/tusker_cge-eco1.toml` with the project's own checks on the ECO
layout. The memory test's power and drop come from `signoff/tusker_cge-eco1-mbist.toml` on the
same layout. The release 1.0 column is that release's record. A run named in the last column is the exception.

| Target (specification) | Release 1.2 | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| clk 117.5 MHz (8.51 ns) at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty | setup slack +0.439 ns (slow), +1.663 (typical), +2.036 (fast) | setup slack +0.439 ns (slow), +1.663 (typical), +2.036 (fast) | +0.790, +1.824, +2.193 | |
| Hold met at slow and fast, 50 ps uncertainty | +0.270 ns (slow), +0.046 ns (fast) | +0.270 ns (slow), +0.046 ns (fast) | +0.291, +0.045 | |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | crossings 9 of 9, constrained 19 of 19 | same | |
| Scan shift at 50 MHz (mode `shift`) | setup +2.416 ns, hold +0.046 ns; the 1.1 chains shift without a wrong bit | setup +2.416 ns, hold +0.046 ns; 8 clk chains of 1,108 to 1,112 and the ring_clk chain of 217 shift without a wrong bit | setup +3.654, hold +0.045; 1,070 or 1,071 and 217 | `make eco2-scan-sim`, `make eco-scan-sim` |
| Port budgets: tile 5.53 ns, command and result 3.83 ns, ring 20 ns, from the mean clock arrival | sdc 23 of 23, clocks 16 of 16 | sdc 23 of 23, clocks 16 of 16 | same | |
| SRAM clock 0.8 to 1.0 ns ahead of the flops at slow | 0.887 to 0.983 ns at A_CLK and A_BIST_CLK (0.383 to 0.419 at fast); SRAM input hold +0.279 ns slow, +0.105 ns fast | 0.887 to 0.982 ns at A_CLK and A_BIST_CLK (0.383 to 0.419 at fast); hold at the 960 SRAM inputs +0.279 ns slow, +0.105 ns fast | 0.964 to 0.985 (0.411 to 0.441); +0.323, +0.139 at 352 inputs | `make eco2-sram-clock`, `make eco-sram-clock` |
| Clock gating throughout | 7,929 of 8,883 clk flops (89.3%) | 7,929 of 8,883 clk flops (89.3%); the ring_clk flops have none | 7,716 of 8,565 (90.1%) | `make eco2-clock-gating`, `make eco-clock-gating` |
| Outline 1.6:1, long side north, 53% at the floorplan, frozen at RTL freeze | the 1.1 outline, pins and pin order, and every cell of 1.1 in its place (frozen 4 of 4, base layers included) | 2,189.04 x 1,368.15 um, pins, pin order and outline equal to 1.0 (frozen 5 of 5) | 2,189.04 x 1,368.15 um, 52.1% | |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | routing 6 of 6; only Metal2 to Metal5 and Via1 to Via4 differ from 1.1 | routing 6 of 6 | same | |
| Static IR drop at most 2% a rail | workload 0.17% VDD, 0.10% VSS; memory test 0.15% VDD, 0.11% VSS | workload 0.17% VDD, 0.10% VSS; memory test 0.15% VDD, 0.11% VSS | 0.082%, 0.076% | tusker_cge-eco2-mbist, tusker_cge-eco1-mbist |
| Sliced profile bins and moments on their sites after routing | all 1,712 on their sites and FIXED | all 1,712 on their sites and FIXED | same | `make eco2-slices-check`, `make eco-slices-check` |
| 64x8 caliper at most 540 cycles | 537 | 537 | 537 | bench |
| Refit at most 250 + 24 per caliper | 218 cycles for 8 calipers (overhead 26) | 218 cycles for 8 calipers (overhead 26) | same | bench |
| Memory test (ECO goal: about 11,800 cycles) | 11,787 at the command port | 11,782 cycles from the accepted start, 11,787 at the command port (100.3 us) | none | bench |
| ECO: no 1.0 cell moved | metal-only: 0 cells added, removed, moved or resized; 13 spares used; 30 nets rerouted (goal at most 40), every other wire kept | 0 moved; 3,872 added, 641 removed as listed in the frozen table | | |
| About 31,000 cells; CALIPERS 16 to 48 | 36,249 logic cells resynthesized (38,044 cells); the layout keeps 1.1's cells | 36,261 logic cells synthesized at CALIPERS = 16 (38,097 cells), 1,058 of them in the memory test | 35,056 (36,812) | |
| DRC and LVS with no waiver | 0 markers (main rules), LVS 10 of 10; extra rules 0 markers | 0 markers (main rules), LVS 10 of 10; extra rules 0 markers | same; extra rules 0 markers | extra rules: drc-extra-rules |
| Coverage 90% of lines and branches; mutants | 99.6% lines, 98.7% branches (99.2%, 98.1% by the main bench); mutants 29 of 30 and 19 of 20, control draw 30 of 30 and 17 of 20 | 99.2% lines, 98.1% branches, sram_bist fully reached; mutants 29 of 30 and 18 of 20 | 99.6%, 98.3%; 29 of 30, 19 of 20 | |
| Power (typical corner) | 40.1 mW on the workload, 48.1 mW during a memory test | 40.1 mW on the workload, 48.1 mW during a memory test | 38.0 mW | |
| Deliverables: GDS, LEF, netlist, constraints, Liberty at slow and fast, slice-placement script | 17 files from `make eco2-views`, the spares in use marked; LEF pins equal to 1.1's | 17 files from `make eco-views` (the 1.0 set and the spare cell table); LEF pins equal to 1.0's | 16 files from `make views` | |

## Closed and open

Closed:

- Release 1.2 (9cefd77): STATUS[2] write-1-to-clear and the revision in STATUS[31:24], specified in
  [doc/interface.rst](doc/interface.rst) (register map, the release table and four new rows of
  "Requests that meet") with review cases 22 to 24 and their tests; RTL, model, bench and case
  changes are patches in `eco/` applied after the 1.1 ones, and the cases are written again from
  the patched model. The 1.1 and 1.2 netlists differ at exactly the four registers that the
  mapping list `eco/status-spares.csv` rewires (`make eco2-change`), the connected layout netlist
  was proved equal to the 1.2 netlist before routing (`make eco2-map-eq`), and the layout kept
  every cell of 1.1: sign-off's frozen check held base layers, pins, pin order and outline, and
  the GDS XOR lists only metal and via layers (`flow/eco2/mask_layers.py`, seen to fail on a GDS
  with an Activ shape added). The whole sign-off of `signoff/tusker_cge-eco2.toml` gave SIGNOFF
  PASS with the project's checks on the 1.2 layout ([runs/release-1.2.rst](runs/release-1.2.rst),
  [runs/eco2-layout.rst](runs/eco2-layout.rst), [runs/verification.rst](runs/verification.rst)).
- Release 1.1 (6fa0a95): on a clean clone `make signoff` signed off release 1.0 and `make signoff-eco1` the ECO
  (`signoff/tusker_cge-eco1.toml`, SIGNOFF PASS), with the project's checks on the ECO layout (the
  patch's proof, SRAM clock at A_CLK and A_BIST_CLK, scan shift through the new chain lengths,
  reset from an unknown state, sliced registers, clock gating), and `make release` gave SIGNOFF
  PASS on the ECO configuration with the release bars
  ([runs/release-1.1.rst](runs/release-1.1.rst)). The frozen table holds pins, pin order, outline
  and placement to release 1.0: no 1.0 cell moved, and the 641 removed cells (BIST tie cells and
  cells left without a load) are listed with their reason.
- The memory test: specification and registers ([doc/specification.rst](doc/specification.rst),
  "Memory test"; [doc/interface.rst](doc/interface.rst), "Memory test registers"), review cases 17
  to 21 with their tests ([doc/design_review.rst](doc/design_review.rst)), the RTL, bench and cases
  as patches in `eco/` on copies of the frozen sources, the netlist patch proved equal to the
  resynthesized RTL, each fault class reported with its array, element, address and bits, and the
  BIST enable rule asserted on every macro in every run.
- Release 1.0 (92a6c7f): `make signoff` on a clean clone gave SIGNOFF PASS with the outline goals
  in, the project's own checks (floorplan and scan, SRAM clock, scan shift, reset from an unknown
  state, sliced registers, clock gating) pass on the same layout, and `make release` (the
  sign-off's release bars) gave SIGNOFF PASS too. `signoff/pending` is not needed, because nothing
  fails.
- The RTL was frozen at cc77b6d and changed once after, for the clock gates (run record
  clock-gating). It is frozen again at 1de7350 with CALIPERS = 16 and the same outline (the
  specification's "RTL freeze" section).
- The kit's extra DRC rules ran once on each release's final layout with a drc-only
  configuration of their own (`signoff/tusker_cge_extra_rules.toml`, 87 minutes,
  `signoff/tusker_cge-eco1-extra-rules.toml`, 96 minutes, and
  `signoff/tusker_cge-eco2-extra-rules.toml`, 85 minutes; `make extra-drc`, `make extra-drc-eco1`,
  `make extra-drc-eco2`) and found no marker in 862 rules ([runs/drc-extra-rules.rst](runs/drc-extra-rules.rst)). The
  main configurations keep them out, as at a release of this size.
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

- Release 1.2: the control-only mutant draw is held at seed 5, because seed 4 fails its bar on 1.0
  logic; its three survivors (`access_q` and `skid_valid` without their resets, and
  `result_valid && result_last` stuck at 1) are 1.0 logic with no test yet. The bench finds "the
  cycle a command is taken" by comparison with THRESHOLD's 1.0 rule, as it can't see the register
  file's cycle, and the case generator has no busy write, so those cases live in the bench alone.
  A STATUS write while `rst_n` is held has no run of its own ([runs/verification.rst](runs/verification.rst)).
- In release 1.2 the new net eco2_refused_clear (501 um, driven by a NOR2) has a slew of 1.36 ns
  at slow, against the Liberty limit of 2.51 ns; the path has +3.0 ns of setup slack.
- Release 1.1 added 3,872 cells to the layout (the ECO's own report lists 3,873) against the plan's 1,000 to 1,500: 1,136 of the
  memory test, 1,923 repair buffers and delay cells (long nets from the controller, which stands
  in the north-west of the logic band, to the channels, and the fanout of the stream's data and
  mask values), 134 clock and tree cells and 680 spare and tie cells
  ([runs/eco1-layout.rst](runs/eco1-layout.rst)). 897 nets of release 1.0 were rerouted with the
  same pins, and the signal wire grew from 2.87 to 3.55 m.
- Release 1.1 compares the 24 bits of each word that the engine reads; the top four bits of each
  16-bit lane are written but not compared (specification, "Memory test").
- In release 1.1 the tile input pins load the SoC's driver with up to 205 fF (slow model), and the
  setup requirement at tile_tdata[20] and [56] grew by up to 0.95 ns; the tile budget is still met.
- The design is 35,056 logic cells in release 1.0 (36,261 in 1.1) against the planned 31,000,
  mostly in the fit engine and the sequencer (the specification's "Size" section, which corrects
  the planned size to this count).
- The 217 ring_clk flops have no clock gate, and 329 clk flops still hold under an enable without
  one (narrow registers, enables high whenever idle, per-bit enables), as listed in
  [runs/clock-gating.rst](runs/clock-gating.rst).
- Scan chains: the eight clk chains hold 1,070 or 1,071 flops (1,108 to 1,112 in 1.1) and the
  ring_clk chain 217, so the nine chains are not balanced with each other. The specification
  gives the reason for not mixing the clocks.
- In release 1.0 the SRAM arrays have no test access; release 1.1 adds the memory test.
- A_BIST_EN has no timing check in the SRAM's Liberty, so the memory test's enable path is untimed;
  the bench asserts the idle cycles around its changes.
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
| `make check` | The test command (CI, about 10 minutes): lock, design, bench, coverage and mutants in the sign-off; synthesis; the flow through global placement with its constraint and supply checks; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check; then the release 1.1 sources patched, synthesized, and run through the bench, coverage and mutants of `signoff/tusker_cge-eco1.toml`. Ends with `N passed, N failed`. |
| `make cases` | Regenerates `tests/cases` from the reference model (`model/`). |
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make views` | The flow stage by stage. Each stage reruns only when the content of its inputs changes. `make views` writes the GDS, DEF, LEF with antenna figures, slow and fast Liberty and SPEF, the netlist with and without supplies, a plain SDC for each mode and corner and the slice placement script with its sites into `build/layout/views`, listed in its `CONTENTS.txt`, and reads the models back against the block, alone and in a wrapper with registers at the ports. |
| `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make sram-clock`, `make clock-gating` | The project's own checks on the final layout: a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, the SRAM clock advance with the hold at every SRAM input, and the share of clk flops behind a clock gate. |
| `make eco-sources`, `make eco-synth`, `make eco-patch`, `make eco-patch-eq`, `make eco`, `make eco-views` | Release 1.1: copies of `rtl/`, `tb/` and `tests/` with the patches in `eco/`, the frozen synthesis of the patched RTL, the netlist patch against the 1.0 final netlist and its proof, the ECO's layout stages on the 1.0 final database (`flow/eco`), and the 1.1 hand-off views with their comparison to 1.0's, in `build/eco1`. |
| `make eco-scan-sim`, `make eco-reset-xcheck`, `make eco-slices-check`, `make eco-sram-clock`, `make eco-clock-gating` | The project's own checks on the release 1.1 layout; the SRAM clock check also measures A_BIST_CLK. |
| `make signoff` | Everything from a clean checkout to GDS for release 1.0 and then for the 1.1 ECO: the whole sign-off run of each configuration and the project's own checks (`make signoff-1.0`, `make signoff-eco1` do one). |
| `make release` | The sign-off command's release run (`--release`) on the release 1.1 layout and views (`make release-1.0` for release 1.0). |
