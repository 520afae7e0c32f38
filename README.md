# Wenchi-ITQ instance traversal queue

The instance traversal queue sits between the upper-tree and lower-tree traversal units of a GPU ray-tracing core. It bins ray and instance pairs per instance, transforms each batch into the instance's object space with FP32 fused multiply-add pipelines, sends the rays to the lower-tree units, and merges their results into each ray's closest hit. It is built in ASAP7 as a top level (`itq_top`) with eight copies of one hardened slice (`itq_slice`), to be signed off at 870 MHz and taken to 900 MHz by timing ECO.

The design is not signed off. The full RTL passes its testbench at both levels, and the slice is placed. Neither level has been routed.

![Placed slice](runs/itq_slice_place.png)

## State

Each figure names the run that made it, as recorded in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, placed at SS | WNS no worse than -57 ps at 1.149 ns | -40.3 ps, TNS -3,335 ps | `slice-place-1` |
| Core clock, top, placed at SS | WNS no worse than -57 ps at 1.149 ns | see `runs/README.rst` | `top-place-1` |
| Sustained pairs per thousand cycles | at least 850 | 888 | `bench-2`, `+test=workload` |
| Last result to final hit | at most 10 cycles | 8 | `bench-2`, `+test=latency` |
| Cells per slice | 27,000 planned | 61,542 (miss) | `slice-synth-2` |
| Cells of the top's own | 18,000 required, 36,000 at most | 79,120 (miss, before the merges were slimmed) | `top-synth-1` |
| SLVT share of cells | at most 28%, 15% in the base database | 0% in the placed slice | `slice-place-1` |
| Slice utilization at the start | 54% | 53.8% | `slice-place-1` |
| Static IR drop, slice / top | 0.5% / 2.5% | not run | none |

Figures that involve an SRAM path rest on the kit's typical-only SRAM model and are estimates.

What is closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`), whose rows each name the bench run or flow run that covers them.
- The Python reference model (`model/itq_model.py`), bit-exact for the transform and the merge, with its tests, and two Murphi models of the completion protocol and the hit-state pipeline (`make model`).
- The full-size RTL of both levels. All eleven runs of the top-level testbench pass, and the slice is tested where it stands, through the top's bench (`make bench` runs `signoff` with `--only lock,design,bench` at both levels).
- The slice flow through global placement, with the floorplan check (`make floorplan-check-slice`).

What is open, with its reason, stands in `signoff/pending`:

- The mutation score of the bench is below the bars (24 of 30 and 12 of 20 in the first run), and better tests are being added.
- Both levels are more than twice their planned cell counts. The cause is storage that has to hold its value, since ASAP7 has no enable flip-flop.
- Scan insertion, clock trees, routing, GDS and the full sign-off have not been run.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, Verilator, Python 3 with pytest, ImageMagick for the layout pictures, and rumur (Debian package) for the protocol models.

## Test

    make test

This compares the locked limits with their copies and runs the model's tests. The continuous integration (`.ci/run`) runs it first, then the bench at both levels, the slice flow through global placement with its floorplan check, and the early sign-off checks of both levels.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench with Verilator and lists the verdict of every run |
| `make bench` | `signoff` lock, design and bench checks at both levels |
| `make mutants` | `signoff` mutation checks at both levels, about 20 minutes each |
| `make slice-place` | slice synthesis, floorplan and global placement, with its report and picture |
| `make floorplan-check-slice` | holds the placed slice to its floorplan and scan targets |
| `make early` | `signoff --early` on the placed slice and the synthesized top |
| `make top-place` | top synthesis, floorplan and global placement on the slice's views |
| `make model` | runs both Murphi models |
