# Wenchi-ITQ instance traversal queue

The instance traversal queue sits between the upper-tree and lower-tree traversal units of a GPU ray-tracing core. It bins ray and instance pairs per instance, transforms each batch into the instance's object space with FP32 fused multiply-add pipelines, sends the rays to the lower-tree units, and merges their results into each ray's closest hit. It is built in ASAP7 as a top level (`itq_top`) with eight copies of one hardened slice (`itq_slice`), to be signed off at 870 MHz and taken to 900 MHz by timing ECO.

The design is not signed off. The RTL is frozen at commit `3dba0eb` (`doc/plan.rst`, section RTL freeze) and passes its testbench at both levels. The slice is routed to GDS, with a Vt-swap timing ECO as a step of its finish stage, and its latest whole `signoff` run fails only on static IR drop and its record. The top is placed on its floorplan, on the views of the routed slice, and has its clock tree, with its ready ports in skid buffers; its global route reaches no overflow and, with the project's delay cells, ends with hold met at its parasitics (`top-grt-8`); its detailed route was stopped at 17,913 markers (`top-droute-7`, taken up from `top-droute-6`'s snapshot) and taken through the finish stage to a first GDS and a first `signoff` run, so that every check of the top but drc, which was still running when these figures were written, has a figure (`top-signoff-1`). Three quarters of those markers lie in the 83 tiles of 8 um that the placement, the tree and the repairs had filled to 60% of cells and more, so the top's placement now spreads its cells further (35 such tiles after the tree in `top-density-probe-3`), and the top is to be built again from synthesis, on slice views rebuilt with the merged tree hooks, and routed from scratch.

![Routed slice](runs/itq_slice_route.png) ![Placed top](runs/itq_top_place.png)

## State

Each figure names the run that made it, as recorded in `runs/README.rst`. Timing is at the slow corner (SS) with 5% OCV and 30 ps of setup uncertainty. Placed figures use ideal clocks after global placement and the resizer; routed figures use the built tree and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice timing, routed | no negative slack at 1.149 ns | setup +12.1 ps at SS after four RVT to LVT swaps (estimate: SRAM read data to the final-hit FIFO); hold +11.7 ps at FF | `slice-signoff-4` |
| Slice routing and DRC | no router marker, no antenna violation, DRC clean | pass | `slice-signoff-4` |
| Slice power | stated in the sign-off configuration | 74.3 mW (estimate) | `slice-signoff-4` |
| Slice timing, placed with scan | WNS no worse than -57 ps | -62.5 ps (miss by 5.5 ps), +0.8 ps after the tree | `slice-place-5`, `slice-cts-3` |
| Top timing, placed with scan | WNS no worse than -57 ps | -144.3 ps, TNS -1,988 ps with ideal clocks (miss, from the slices' final-hit outputs, whose views hold the slice's clock insertion) | `top-place-25` |
| Top timing after the clock tree | no negative slack | setup -1.1 ps on 3 endpoints (miss); hold +13.8 ps | `top-cts-6` |
| Top global route | no overflow | 0 before the repair, 2 gcells one track over after its incremental routes; setup -4.2 ps (miss) and hold +13.9 ps at global-route parasitics, with 1,321 delay cells put in by the project's hook | `top-grt-8` |
| Top clock skew and insertion | port registers within 60 ps of the mean, slices within 30 ps | port registers spread 90.1 ps (miss); six of eight slices 34.3 to 89.3 ps early (miss); -1.8 to +19.9 ps with a chain at each slice's clock pin in `top-cts-probe-1` | `top-cts-6` |
| Sustained pairs per thousand cycles | at least 850 | 888 | `bench-2`, `+test=workload` |
| Last result to final hit | at most 10 cycles | 9 | `mutants-7`, `+test=latency` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `mutants-7`, `slice-mutants-3` |
| Mutants caught, top draw | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | `mutants-7` |
| Mutants caught, slice draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `slice-mutants-3` |
| Cells per slice | 27,000 planned | 60,695 routed (miss) | `slice-signoff-4` |
| Cells of the top's own | 18,000 required, 36,000 at most in the plan | 41,382 (miss) | `top-synth-4` |
| SLVT share of cells | at most 28%, 15% in the base database | 0% at both levels | `top-cts-6` targets run |
| Slice utilization at the start | 54% | 54.2% | `slice-place-4` |
| L outline, notch of the bounding box | 40% of W, 45% of H | 40.0% and 45.0% of 533.09 x 530.01 um | `top-place-3` |
| Channels between slices | at most 12 um | 11.664 um | `top-place-3` |
| Static IR drop, slice / top | 0.5% / 2.5% | 0.547% and 0.579% (miss, estimate, at two register-file clock buffers on one row; 0.431% and 0.437% with one moved two rows down in `slice-irprobe-1`) / no sign-off figure, since signoff's power check stops on the locked register-file power entry when the register files are inside the hardened slices (a tool row in `signoff/pending`); the flow's own analysis stands in and read 2.87% and 2.64% (miss, estimate) | `slice-signoff-4` / `top-finish-4` |
| Top detailed route | no router marker | 17,913 markers (miss), 76% of them in the 83 tiles of 8 um at 60% of cells and more | `top-droute-7` |
| Top timing, routed | no negative slack at 1.149 ns | setup -338.3 ps at SS on 205 of 31,029 endpoints, hold -7.9 ps at FF on 10 (miss, on the route above); flat across the hierarchy: setup -397.6 ps at SS and hold -6.4 ps at FF in func, shift met at both corners | `top-signoff-1`, `top-flat-1` |

Figures that involve an SRAM path rest on the kit's typical-only SRAM model and are estimates.

What is closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`), whose rows each name the bench run or flow run that covers them.
- The Python reference model (`model/itq_model.py`), bit-exact for the transform and the merge, with its tests, and two Murphi models of the completion protocol and the hit-state pipeline (`make model`).
- The full-size RTL of both levels. All eleven runs of the top-level testbench pass, the slice is tested where it stands through the top's bench, the mutation checks pass at both levels, and `signoff`'s coverage check passes at both levels in CI.
- A four-state Icarus simulation of the top (`make fourstate`), in which no control output is unknown after reset.
- The top's placement: after global placement, the directory, the descriptor response datapath and the request side are drawn into boxes of their own, the north pin registers, the response credit count and the request port's skid buffer sit under their pins, and the scan chains are stitched by the final locations (`top-place-20`).
- The slice from RTL to GDS: scan chains stitched by location, its own clock tree with the register files on the register tree, routing without markers, a post-route Vt-swap ECO as a step of its finish stage (`flow/scripts/eco_timing.tcl`, `slice-route-5`), and its timing views for the top, written one corner a session from the routed database.
- RTL freeze at commit `3dba0eb` (`doc/plan.rst`, section RTL freeze).

What is open, with its reason, stands in `signoff/pending`:

- The slice's latest `signoff` run (`slice-signoff-4`, on the finish stage with its Vt-swap ECO) passes 25 checks, among them slew, clock slew, DRC, routing and all 22 gate-level simulations; its slack items all pass (setup +12.1 ps at SS, hold +11.7 ps at FF), and the check failed only on the pending row of the old setup miss, which is now removed; static IR drop (0.547% and 0.579%, two register-file clock buffers on one row of a channel) and its record stay open in `signoff/pending`. A copy with one of those buffers two rows down read 0.431% and 0.437% (`slice-irprobe-1`); the change is in the clock-tree hook that the top's tree also reads, so it waits for the next rebuild of both levels from their trees. The same move as an ECO on the routed slice made this OpenROAD route the whole slice again, and was stopped above 20 GB (`slice-irprobe-2`).
- Both levels are over their planned cell counts. The cause is storage that has to hold its value, since ASAP7 has no enable flip-flop.
- Of the ten survivors of the last two mutant draws, one now fails a better test, eight change nothing that a port can see, and one changes only the order of lanes on `ray_out`, which the interface leaves free (`runs/README.rst`, section Bench and mutants).
- The top's ready ports `ray_out_ready` and `hit_ready` now load only skid buffers beside their pins, and its tree then missed setup by 1.1 ps on three endpoints (`top-cts-6`). Its port registers spread 90.1 ps against 60 ps and six of eight slices are clocked 34 to 89 ps early against 30 ps (`top-cts-6`). Its global route reaches no overflow once the router gives up the spacing rule of two of the ray merge's clock nets, and its repair then meets setup (+0.1 ps), but the flow's hold repair over global-route parasitics stalled in three runs (`top-grt-4` to `top-grt-6`) while the same repair on the placed tree met hold in two minutes; the flow now repairs setup only there and the project's hook puts delay cells in front of the inputs short of hold (`flow/scripts/pre_global_route.tcl`); in `top-grt-7` that took hold to +13.9 ps with 1,321 delay cells and setup to -4.2 ps at global-route parasitics, but the flow's antenna repair then turned the router's congestion flag off, and with two gcells one track over the last parasitics estimate failed (EST-0005). With the flag passed to that repair too, `top-grt-8` wrote the global-route database with the same figures. The top's finish stage now ends with the same Vt-swap ECO as the slice's. Its detailed route (`top-droute-1`) counted 94,649 markers after a first iteration of 1 hour 44 minutes at 8 threads, against 14,413 after 22 minutes on the slice, and had not ended when these figures were written; the stage now runs at 14 threads (1 hour 7 minutes for the same first iteration and the same count, `top-droute-2`) and keeps the router's database after each iteration, so that a later session takes the route up where it stopped (`top-droute-3`: 94,649, 46,824, 41,399 and 20,417 markers after its first four iterations, with M8's markers rising over the first three while every other layer's fell). Taken up from the fourth snapshot, the router stopped twice with DRT-1231 on scan flip-flops' SE pins, whose wires ended on the pins' M2 bars away from their access points (`top-droute-4`, `top-droute-5`); with the wires of the 128 nets that end so removed first, `top-droute-6` routed on. A driver and a short buffer chain at each slice's clock pin put all eight slices within 20 ps of the top's mean at equal slack in a scratch tree stage (`top-cts-probe-1`), and goes in with the next rebuild from the trees. The route was then taken up once more with a budget of one iteration (`make top-route TOP_DROUTE_ITERATIONS=1`; the router ran two), stopped at 17,913 markers and taken through the finish stage, once the final report had been taught to release the database's reserved obstructions over the notch and the Vt-swap ECO to leave out the resizer's last gasp and the cells whose Vt twins are barred (`top-finish-1` to `top-finish-4`). Its `signoff` run (`top-signoff-1`, every check but drc in one run and drc in another) and the own checks of its final netlist are recorded in `runs/README.rst`; its misses stand in `signoff/pending`: setup, slew, shorts and the bench on the gate-level top, whose slices run two clock edges on random state before their relayed reset arrives. `make signoff` end to end has not been run. The marker report placed the route's markers in the crowded middle of the strip, and the placement that follows spreads the cells of no fence with each fence's box, at a density of 0.45 and with a 210 um directory box; the tree hooks of the next rebuild are merged, so the next build of both levels starts from the slice's tree and the top's synthesis.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3 with pytest, ImageMagick for the layout pictures, and rumur (Debian package) for the protocol models.

## Test

    make test

This compares the locked limits with their copies and runs the model's tests. The continuous integration (`.ci/run`) runs it first, then, side by side, the `signoff` lock, design, bench, coverage and mutant checks of both levels, the four-state simulation, the slice flow through placement with its floorplan check and scan shift simulation, and the early sign-off checks of both levels.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench with Verilator and lists the verdict of every run |
| `make bench` | `signoff` lock, design and bench checks at both levels |
| `make mutants` | `signoff` mutation checks at both levels, 5 to 15 minutes each |
| `make fourstate` | four-state reset simulation of the top in Icarus |
| `make slice-place` | slice synthesis, floorplan, global placement with scan and the resizer, with its report and picture |
| `make slice-route` | the slice's clock tree, global and detailed routing, fill, final reports and GDS |
| `make slice-abstract` | the slice's LEF and one Liberty view a corner, from the routed database |
| `make slice-report-final` | timing of the routed slice at SS and at FF, one corner a session |
| `make floorplan-check-slice` | holds the placed slice to its floorplan and scan targets |
| `make scan-shift-slice` | simulates scan shift through every chain of the slice (`SCAN_STAGE=6_final` for the routed netlist) |
| `make early` | `signoff --early` on the placed slice and the synthesized top |
| `make top-place` | top synthesis, floorplan, global placement with scan and the resizer, on the slice's views |
| `make top-report` | timing, threshold mix and area of the placed top |
| `make top-route` | the top's clock tree, routing and GDS |
| `make targets` | the project's own checks of the SLVT share, slice utilization, channels, port clock arrivals and IR split |
| `make signoff` | rebuilds both levels to GDS, then runs `signoff` on both levels side by side with the project's own checks and flat timing, and adds the IR split last |
| `make model` | runs both Murphi models |

Every flow stage runs again when the content of its inputs changes, and is kept otherwise, whatever the file dates (`flow/scripts/stage.py`, stamps under `build/`). The top's detailed route runs longer than a working session: its script keeps the router's database after each iteration, and the stage, run again from the same global-route database, takes the route up from the newest (`flow/itq_top/detail_route.tcl`), after removing the wires of nets that end on a pin away from its access points, on which the router would stop (`flow/itq_top/off_access.tcl`). A route taken up spends its first three iterations keeping the routed nets (47, 49 and 32 minutes on the top, `top-droute-6`) before it repairs markers again, and the script has the router write its marker report after every iteration. The router's budget for a run is `TOP_DROUTE_ITERATIONS` (64, the flow's own); a smaller budget on make's command line lets the route end with the markers it has, so that the finish stage and sign-off run on it, and a later run with the full budget takes the route up again. `flow/scripts/marker_map.py` summarizes the router's marker report by rule, layer and place, and `flow/itq_top/tile_density.tcl` gives the cells' share of each 8 um tile of any placed database, to judge a placement before it is routed.
