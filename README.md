# Wenchi-ITQ instance traversal queue

The instance traversal queue sits between the upper-tree and lower-tree traversal units of a GPU ray-tracing core. It bins ray and instance pairs per instance, transforms each batch into the instance's object space with FP32 fused multiply-add pipelines, sends the rays to the lower-tree units, and merges their results into each ray's closest hit. It is built in ASAP7 as a top level (`itq_top`) with eight copies of one hardened slice (`itq_slice`), to be signed off at 870 MHz and taken to 900 MHz by timing ECO.

The design is not signed off. The full RTL passes its testbench at both levels, and both levels are placed on their floorplans with scan inserted. Neither level has a clock tree or routing yet.

![Placed top](runs/itq_top_place.png) ![Placed slice](runs/itq_slice_place.png)

## State

Each figure names the run that made it, as recorded in `runs/README.rst`. Timing is at the slow corner with 5% OCV and 30 ps of uncertainty, with ideal clocks, after global placement and the resizer.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice timing, placed with scan | WNS no worse than -57 ps at 1.149 ns | -19.8 ps, TNS -47.1 ps | `slice-place-4` |
| Top timing, placed with scan | WNS no worse than -57 ps at 1.149 ns | -213.5 ps, TNS -22,343 ps (miss) | `top-place-6` |
| Sustained pairs per thousand cycles | at least 850 | 888 | `bench-2`, `+test=workload` |
| Last result to final hit | at most 10 cycles | 8 | `bench-2`, `+test=latency` |
| Mutants caught, top draw | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20 | `mutants-3` |
| Mutants caught, slice draw | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `slice-mutants-1` |
| Cells per slice | 27,000 planned | 61,550 (miss) | `slice-synth-2` |
| Cells of the top's own | 18,000 required, 36,000 at most in the plan | 42,204 (miss) | `top-place-6` |
| SLVT share of cells | at most 28%, 15% in the base database | 0% at both levels | `slice-place-4`, `top-place-6` |
| Slice utilization at the start | 54% | 54.2% | `slice-place-4` |
| L outline, notch of the bounding box | 40% of W, 45% of H | 40.0% and 45.0% of 533.09 x 530.01 um | `top-place-3` |
| Channels between slices | at most 12 um | 11.664 um | `top-place-3` |
| Static IR drop, slice / top | 0.5% / 2.5% | not run | none |

Figures that involve an SRAM path rest on the kit's typical-only SRAM model and are estimates.

What is closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`), whose rows each name the bench run or flow run that covers them.
- The Python reference model (`model/itq_model.py`), bit-exact for the transform and the merge, with its tests, and two Murphi models of the completion protocol and the hit-state pipeline (`make model`).
- The full-size RTL of both levels. All eleven runs of the top-level testbench pass, the slice is tested where it stands through the top's bench, and the mutation checks pass at both levels.
- Both levels through global placement and the resizer, with scan flip-flops stitched into chains by location, the floorplan check of the slice, and a scan shift simulation of the placed slice.

What is open, with its reason, stands in `signoff/pending`:

- The placed top misses its timing target by 156 ps on the directory's decision loop, whose wires cross the strip (`top-place-6`). Keeping the directory together and taking the credit counters off the loop are the next steps.
- Both levels are over their planned cell counts. The cause is storage that has to hold its value, since ASAP7 has no enable flip-flop. Clock-gating the remaining FIFOs, the link table and the descriptor buffers is the way left.
- Clock trees, routing, GDS and the full sign-off have not been run.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, Verilator, Python 3 with pytest, ImageMagick for the layout pictures, and rumur (Debian package) for the protocol models.

## Test

    make test

This compares the locked limits with their copies and runs the model's tests. The continuous integration (`.ci/run`) runs it first, then, side by side, the `signoff` lock, design, bench and mutant checks of both levels, the slice flow through placement with its floorplan check and scan shift simulation, and the early sign-off checks of both levels. It takes about 25 minutes.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench with Verilator and lists the verdict of every run |
| `make bench` | `signoff` lock, design and bench checks at both levels |
| `make mutants` | `signoff` mutation checks at both levels, 5 to 15 minutes each |
| `make scan-shift-slice` | simulates scan shift through every chain of the placed slice |
| `make slice-place` | slice synthesis, floorplan, global placement with scan and the resizer, with its report and picture |
| `make floorplan-check-slice` | holds the placed slice to its floorplan and scan targets |
| `make early` | `signoff --early` on the placed slice and the synthesized top |
| `make top-place` | top synthesis, floorplan, global placement with scan and the resizer, on the slice's views (`make slice-abstract` first) |
| `make top-report` | timing, threshold mix and area of the placed top |
| `make model` | runs both Murphi models |
