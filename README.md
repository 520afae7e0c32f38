# Wenchi-ITQ instance traversal queue

The instance traversal queue sits between the upper-tree and lower-tree traversal units of a GPU ray-tracing core. It bins ray and instance pairs per instance, transforms each batch into the instance's object space with FP32 fused multiply-add pipelines, sends the rays to the lower-tree units, and merges their results into each ray's closest hit. It is built in ASAP7 as a top level (`itq_top`) with eight copies of one hardened slice (`itq_slice`), to be signed off at 870 MHz and taken to 900 MHz by timing ECO.

The design is not signed off, and it is not yet built. No layout picture exists yet, because no level has been placed.

## State

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.149 ns | not run | none |
| Sustained pairs per thousand cycles | at least 850 | not run | none |
| Last result to final hit | at most 10 cycles | not run | none |
| Planned cells, slice / top | 27,000 / 18,000 | not synthesized | none |
| SLVT share of cells | at most 28% | not run | none |
| Static IR drop, slice / top | 0.5% / 2.5% | not run | none |

What exists:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`).
- The Python reference model (`model/itq_model.py`), bit-exact for the transform and the merge, with its tests (`tests/test_model.py`) and the FMA vectors it generates (`tests/cases/fma_vectors.hex`, made by `model/gen_fma_vectors.py`).
- Two Murphi models (`model/completion.m`, `model/hit_pipeline.m`). They have not been run through `make model` yet.
- The RTL wrappers (SRAM, clock gate, synchronizers, FIFO, skid buffer) and the pipelined FP32 FMA (`rtl/itq_fma.sv`). The FMA matched an exact rational reference on 20,000 vectors in a unit run. It has not been synthesized or timed.
- The top-level testbench (`tb/itq_tb.sv`). It builds under Verilator but has not run against the design, because `itq_top` and `itq_slice` are not written.

What is missing: the directory, distribution, merges, descriptor arbiter and ring node of the top, the slice's bin queue, descriptor fetcher, transform scheduler and hit state, constraints, the flow, and every sign-off run. The open items stand in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, Python 3 with pytest, and rumur (Debian package) for the protocol models.

## Test

    make test

This compares the locked limits with their copies and runs the model's tests.
