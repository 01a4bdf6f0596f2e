# Tusker-CGE

Tusker-CGE is the caliper edge-gauging engine of a shaft-measurement camera SoC. It takes 64x64-pixel
tiles of a backlit frame from the frame-store DMA, samples each caliper of a model across its tile,
finds one sub-pixel edge point per caliper and fits a circle or a line through the points with Tukey
weights, up to four iterations, re-placing the calipers on the fitted contour between them. It is one
flat hard macro in IHP SG13G2 at 117.5 MHz (8.51 ns) with eight 512x32 SRAMs, set to CALIPERS = 16.

![Final layout, CALIPERS = 16](runs/signoff-full.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports, registers and words
are in [doc/interface.rst](doc/interface.rst), the fit engine in
[doc/fit_engine.rst](doc/fit_engine.rst), the floorplan, clock tree and power grid in
[doc/floorplan.rst](doc/floorplan.rst), what the SoC must provide in
[doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in [runs/](runs/README.rst).

## Targets and results

The figures come from the complete sign-off run of the frozen RTL (cc77b6d) on the layout built at
3a1dd7e with the configuration at 41d9178 ([runs/signoff-full.rst](runs/signoff-full.rst)), which
ended in **SIGNOFF PASS**, unless the last column names another run.

| Target (specification) | Measured | Run |
|---|---|---|
| clk 117.5 MHz (8.51 ns) at slow, 1.08 V, 125 C, 5% OCV, 255 ps setup uncertainty | setup slack +0.483 ns (slow), +1.932 (typical), +2.209 (fast) | signoff-full |
| Hold met at slow and fast, 50 ps uncertainty | +0.253 ns (slow), +0.059 ns (fast) | signoff-full |
| ring_clk 25 MHz, asynchronous; crossings by listed schemes | crossings 9 of 9, constrained 19 of 19 | signoff-full |
| Scan shift at 50 MHz (mode `shift`) | setup +4.267 ns, hold +0.059 ns; 9 chains (8 x 1,070 or 1,071 on clk, 217 on ring_clk) shift without a wrong bit | signoff-full, `make scan-sim` |
| Port budgets: tile 5.53 ns, command and result 3.83 ns, ring 20 ns, from the mean clock arrival | sdc 23 of 23; port registers within 66 ps of the mean arrival (limit 300) | signoff-full |
| SRAM clock 0.8 to 1.0 ns ahead of the flops at slow | 0.848 to 0.880 ns (0.357 to 0.393 at fast); hold at the 352 SRAM inputs +0.188 ns slow, +0.080 ns fast | `make sram-clock` on the same layout |
| Outline 1.6:1, long side north, 53% at the floorplan, frozen at RTL freeze | 2,189.04 x 1,368.15 um (1.6000), 52.9% | `make floorplan-check` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 empty | routing 6 of 6, nothing above Metal5 for signals or on TopMetal2 | signoff-full |
| Static IR drop at most 2% a rail | 0.093% VDD, 0.126% VSS (SoC feed assumed in the integration notes) | signoff-full |
| Sliced profile bins and moments within one row of their sites after routing | all 1,712 on their sites (0.00 rows) | `make slices-check` |
| 64x8 caliper at most 540 cycles | 537 | signoff-full (bench) |
| Refit at most 250 + 24 per caliper | 218 cycles for 8 calipers (overhead 26) | signoff-full (bench) |
| About 31,000 cells; CALIPERS 16 to 48 | 37,613 logic cells at CALIPERS = 16 (21% over, nothing padded or cut) | signoff-full |
| DRC and LVS with no waiver | 0 markers (main rules), LVS 10 of 10 | signoff-full |
| Coverage 90% of lines and branches; mutants | 99.5% lines, 98.2% branches; mutants 29 of 30 and 19 of 20 | signoff-full |

## Closed and open

Closed:

- The RTL is frozen at cc77b6d with CALIPERS = 16 and the outline above (see the specification's
  "RTL freeze" section). Every later RTL change needs a reason from a report, a review finding or a
  failing test.
- `make signoff` on a clean clone of main (c8e1c33) rebuilt the block to GDS and gave SIGNOFF PASS
  with every figure within 2% of runs/signoff.csv.
- One complete sign-off run of every group, both modes and three corners gave SIGNOFF PASS, and the
  project's own checks (floorplan and scan, SRAM clock, scan shift, reset from an unknown state,
  sliced registers) pass on the same layout. `signoff/pending` is not needed, because nothing fails.
- Every finding of the plan's review and of its second reading has a test or run
  ([doc/design_review.rst](doc/design_review.rst)).
- The floorplan routes without overflow at CALIPERS 16, 32 and 48
  ([runs/calipers-sweep.rst](runs/calipers-sweep.rst)).

Open:

- The design is 37,613 logic cells against the planned 31,000, mostly in the fit engine, the
  sequencer and the register ports (the specification's "Size" section). The locked limits give
  62,000 as the planned size, twice the requirements' figure.
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`, as at a release of this
  size), because two of their parts ran past 30 minutes.
- The ring_clk scan chain holds the 217 ring_clk flops and the eight clk chains 1,070 or 1,071, so
  the chains are balanced within 10% among the clk chains only. Balancing all nine would mix the
  clocks in one chain.
- The IR drop rests on the SoC's TopMetal2 feed as assumed in the integration notes, and power on
  the typical corner and the workload run.
- Mutant survivors without a test are listed with their reasons in
  [runs/verification.rst](runs/verification.rst).

The design is flat, so there is no timing across a hierarchy to check, and the IR-drop limit is not
shared between levels.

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
| `make synth`, `make place`, `make cts`, `make route`, `make final`, `make views` | The flow stage by stage. Each stage reruns only when the content of its inputs changes. `make views` writes GDS, LEF, slow and fast Liberty, netlist, SPEF and SDC into `build/layout/views`. |
| `make scan-sim`, `make reset-xcheck`, `make slices-check`, `make sram-clock` | The project's own checks on the final layout: a shift through every scan chain, no unknown output after both resets, the sliced registers on their sites, and the SRAM clock advance with the hold at every SRAM input. |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks. |
