# Wenchi-ITQ instance traversal queue

The instance traversal queue sits between the upper-tree and lower-tree traversal units of a GPU ray-tracing core. It bins ray and instance pairs per instance, transforms each batch into the instance's object space with FP32 fused multiply-add pipelines, sends the rays to the lower-tree units, and merges their results into each ray's closest hit. It is built in ASAP7 as a top level (`itq_top`) with eight copies of one hardened slice (`itq_slice`), to be signed off at 870 MHz and taken to 900 MHz by timing ECO.

The design is not signed off. The RTL is frozen at commit `3dba0eb`, with three later changes, each with its reason (the plan, section RTL freeze), and passes its testbench at both levels. The slice is signed off: built again from synthesis to GDS in an empty build folder, it gives the same route and figures as before (`slice-route-7`), and its whole `signoff` run ends in SIGNOFF PASS (`slice-signoff-7`; figures recorded in `slice-signoff-6`). The top, on the repaired register crossings, with a 110 um strip and its signals on M1 to M7, is routed in detail with no router marker, no antenna violation and no wire on M8 (`top-droute-18`), on a global route with no overflow, setup at -1.4 ps and hold at +4.3 ps after its repair and hold mend (`top-grt-18`), and a tree whose stage moves far clock pins to a near leaf of their tree (`top-cts-16`). Its finish stage, the ECOs, GDS and sign-off have not run on this route, so no delivered top database carries the repair yet, and the routed top figures below that name `top-signoff-1` come from the first routed top, on a 70 um strip with signals on M8 and the RTL before the change. A clean-checkout `make signoff` of commit `796c6eb`, reported but not run here, failed signoff's clocks check on two register clock pins of its routed top, 102.57 ps of slew at TT against 60 ps; that route did not have the tree stage's leaf step (`runs/README.rst`, section Clock-pin slew at the top). The record of the top's rebuilds and routes is in `runs/README.rst`.

![Routed slice](runs/itq_slice_route.png) ![Placed top, top-place-31](runs/itq_top_place.png)

## State

Each figure names the run that made it, as recorded in `runs/README.rst`. Timing is at the slow corner (SS) with 5% OCV and 30 ps of setup uncertainty. Placed figures use ideal clocks after global placement and the resizer; routed figures use the built tree and extracted parasitics.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice timing, routed | no negative slack at 1.149 ns | setup +15.4 ps at SS after nine RVT to LVT swaps (estimate, SRAM paths); hold +12.0 ps at FF | `slice-signoff-7` |
| Slice routing and DRC | no router marker, no antenna violation, DRC clean | pass | `slice-signoff-5` |
| Slice power | stated in the sign-off configuration | 74.3 mW (estimate) | `slice-signoff-5` |
| Slice timing, placed with scan | WNS no worse than -57 ps | -62.5 ps (miss by 5.5 ps), +0.8 ps after the tree | `slice-place-5`, `slice-cts-3` |
| Top timing, placed with scan | WNS no worse than -57 ps | -144.3 ps, TNS -1,988 ps with ideal clocks (miss, from the slices' final-hit outputs, whose views hold the slice's clock insertion) | `top-place-25` |
| Top timing after the clock tree | no negative slack | setup -7.1 ps at `directory/input_stage/pair_ready` (miss); hold -8.9 ps at `hit_merge/out_data[56]` after 407 hold buffers (miss), on the 110 um strip | `top-strip-probe-3` |
| Top global route | no overflow | 0 at 15% derating, with M8 closed to signals in the 110 um strip, M8 empty; setup -1.4 ps and hold +4.3 ps after the repair and the hold mend's 654 delay cells, on the tree with the leaf step (miss; -9.7 ps and +14.2 ps with 782 cells before the step in `top-grt-17`) | `top-grt-18` |
| Top clock skew and insertion | port registers and slices within 30 ps of the mean | port registers on `clk` -32.4 to +59.6 ps about the flip-flop mean (miss), on `ring_clk` -3.5 to +3.3 ps; slices -7.2 to +20.9 ps; the tree's database with placement parasitics | `top-targets-5` |
| Top clock-pin slew | at most 60 ps at TT on register clock pins | 102.57 ps on 2 of 13,204 pins on the routed top of commit `796c6eb` (miss, as reported for a clean-checkout `make signoff` not run here); with the leaf step, the two registers at 20.2 and 15.4 ps against 64.0 and 56.7 ps without it, and 54.0 ps at worst elsewhere, with global-route parasitics (estimate, not routed) | `top-cts-16`, `top-clock-slew-2` |
| Core clock after the timing ECO | 900 MHz (1.111 ns) at both levels, no negative slack | not run (miss): the ECO has not been started | none |
| Sustained pairs per thousand cycles | at least 850 | 888 | `bench-2`, `+test=workload` |
| Last result to final hit | at most 10 cycles | 9 | `mutants-9`, `+test=latency` |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | `mutants-9`, `slice-mutants-5` |
| Mutants caught, top draw | 26 of 30 and 14 of 20 | 27 of 30 and 17 of 20 | `mutants-9` |
| Mutants caught, slice draw | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `slice-mutants-5` |
| Gate-level bench, top | every run passes | 22 of 22 on the first routed top's synthesized and final netlists | `top-gatesim-3` |
| Cells per slice | 27,000 planned | 60,695 routed (miss) | `slice-signoff-5` |
| Cells of the top's own | 18,000 required, 36,000 at most in the plan | 41,382 (miss) | `top-synth-4` |
| SLVT share of cells | at most 28%, 15% in the base database | 0% at both levels | `top-cts-6` targets run |
| Slice utilization at the start | 54% | 54.2% | `slice-place-4` |
| L outline, notch of the bounding box | 40% of W, 45% of H | 40.0% and 45.0% of 533.09 x 603.99 um, with the 110 um strip | `top-place-31` |
| Channels between slices | at most 12 um | 11.664 um | `top-place-3` |
| Static IR drop, slice / top | 0.5% / 2.5% | 0.416% and 0.435% (estimate) / no sign-off figure, since signoff's power check stops on the locked register-file power entry when the register files are inside the hardened slices (a tool row in `signoff/pending`); the flow's own analysis stands in and read 2.87% and 2.64% on the first routed top (miss, estimate) | `slice-signoff-5` / `top-finish-4` |
| Top detailed route | no router marker, signals on M1 to M7 | none after 16 iterations taken up from the snapshots of two earlier routes of the same global route, no antenna violation, no wire on M8 (pass for the route; not yet signed off); 17,913 markers and 4,579 nets on M8 on the first routed top | `top-droute-18`, `top-droute-7` |
| Top timing, routed | no negative slack at 1.149 ns | on the new route before its ECOs: setup -121.9 ps at `hit_merge/out_data[0]`, TNS -5,570.6 ps, hold -20.8 ps (miss; the hold ECO, the Vt swaps and sign-off have not run); setup -338.3 ps at SS on 205 of 31,029 endpoints, hold -7.9 ps at FF on 10 (miss, on the first routed top); flat across the hierarchy: setup -397.6 ps at SS and hold -6.4 ps at FF in func, shift met at both corners | `top-finish-5`, `top-signoff-1`, `top-flat-1` |

Figures that involve an SRAM path rest on the kit's typical-only SRAM model and are estimates.

What is closed:

- The specification (`doc/interface.rst`, `doc/plan.rst`) and the review table (`doc/design_review.rst`), whose rows each name the bench run or flow run that covers them.
- The Python reference model (`model/itq_model.py`), bit-exact for the transform and the merge, with its tests, and two Murphi models of the completion protocol and the hit-state pipeline (`make model`).
- The full-size RTL of both levels. All twelve runs of the top-level testbench pass, the slice is tested where it stands through the top's bench, the mutation checks pass at both levels, and `signoff`'s coverage check passes at both levels in CI (`mutants-12` at the top).
- A four-state Icarus simulation of the top (`make fourstate`), in which no control output is unknown after reset.
- A testbench of the register link's word handshake alone (`make handshake`), at both clock ratios and with each synchronized line in turn resolving an edge late. No word lands twice, no error bit set after a landing is lost, no word counts as taken unless it landed or the source restarted, and the captured word reads 0 while the source is in reset (`handshake-1`).
- The top's placement: after global placement, the directory, the descriptor response datapath and the request side are drawn into boxes of their own, the north pin registers, the response credit count and the request port's skid buffer sit under their pins, and the scan chains are stitched by the final locations (`top-place-20`).
- The slice from RTL to GDS: scan chains stitched by location, its own clock tree with the register files on the register tree and their clock buffers on rows of their own, routing without markers, a post-route Vt-swap ECO as a step of its finish stage (`flow/scripts/eco_timing.tcl`), and its timing views for the top, written one corner a session from the routed database (`slice-route-6`). Its whole `signoff` run ends in SIGNOFF PASS with 27 checks passed, and `runs/signoff.csv`, which `signoff run --record` writes, holds its figures for later runs (`slice-signoff-6`).
- RTL freeze at commit `3dba0eb` (the plan, section RTL freeze). Three changes since have a reason each: the slice's simulation checks wait for their reset, for the gate-level bench at the top, and leave the synthesized netlist as it was; the top's result router and skid buffers no longer load their data words under an enable from an input port, for the setup misses after the top's tree (`top-cts-7`, `mutants-10`); and the word handshakes of the register link restart without landing a word twice and clear the status mirror while the core is in reset, for two faults that `+test=reset_reads` and `make handshake` show on the frozen RTL (`reset-reads-1`, `handshake-1`).
- The top's floorplan for signals on M1 to M7: a 110 um strip, M8 closed to signals in the global route, and the detailed route stopped at M7 (`top-strip-probe-1`, `top-strip-probe-3`, `top-cutline-2`).
- The top's detailed route on the 110 um strip: no router marker, no antenna violation and no wire on M8 (`top-droute-18`). The route's script keeps M6 to M7 vias off the edges of the slices' M6 obstruction and widens the global route's guides that end on a sliver beside it (`flow/itq_top/slice_edges.tcl`; `runs/README.rst`, section Router markers at the slices' edges). The route is not yet finished or signed off.

What is open, with its reason, stands in `signoff/pending`:

- Both levels are over their planned cell counts. The cause is storage that has to hold its value, since ASAP7 has no enable flip-flop.
- Of the ten survivors of the last two mutant draws, one fails a better test, eight change nothing that a port can see, and one changes only the order of lanes on `ray_out`, which the interface leaves free (`runs/README.rst`, section Bench and mutants). The same survivors came back in `mutants-9` and `slice-mutants-5`.
- The top's port registers. The top's flip-flops are balanced to the slices' registers, 275 ps inside the slices. The tree stage delays the early branches that hold a port register (`flow/itq_top/balance_ports.tcl`), and on the 110 um strip's tree the port registers on `clk` sit -32.4 to +59.6 ps about the flip-flop mean, against 30 ps either side (-26.6 to +41.6 ps on the 90 um strip, `top-targets-4`); the hook cannot mend late registers, since it only delays early branches. The slices sit within their 30 ps there (`top-targets-5`). The first routed top read -64.2 to +4.9 ps with its extraction (`top-clock-calib-1`), so the routed figure will decide.
- The top's tree on the repaired RTL needed 7,783 hold buffers on the 90 um strip (`top-cts-13`), and 5,897 after the grid's change (`top-cts-14`), against 214 on the RTL before; 142 of the 151 worst endpoints that the repair's log names are scan inputs. On the 110 um strip it needed 407 (`top-strip-probe-3`). Why the narrower strip needed so many more was not found: only 1,528 of 13,171 scan hops capture more than 10 ps after they launch there (`top-scan-probe-2`), and the derate on each leaf's own branch of the tree, which a hop between two leaves keeps, is a likely cause that no path report has confirmed (`runs/README.rst`, section Top on the slice's real abstract).
- The top's hold after routing. The global route's mend left +14.2 ps on the 110 um strip (`top-grt-17`), -18.4 ps on the 90 um strip (`top-grt-15`). The top's finish stage mends hold on the routed, extracted database with delay cells, which it places and routes (`flow/scripts/eco_hold.tcl`), ahead of the Vt swaps; it has run only on a copy of the routed slice, where it routed its cells to no marker (`slice-eco-hold-probe-1`), and not yet on the top.
- The finish of the new route (`top-finish-5`): at the final extraction, before its ECOs, setup reads -121.9 ps at `hit_merge/out_data[0]`, where the capture clock arrives 115 ps before the launch clock and an AO221x1 drives 25 fF at 327 ps of slew, and the next seven endpoints are hit merge outputs too; hold reads -20.8 ps. The hold ECO had inserted 36 delay cells and was routing them when the stage was stopped. The Vt swaps, GDS, `make signoff`, the gate-level bench and the own checks have not run on this route, so the clocks check on the leaf step's tree is not yet judged.
- The first routed top (`top-droute-7`, `top-signoff-1`): setup, slew, shorts, routing (its markers and its M8 wires), levels and record stand in `signoff/pending` with their figures, until the next routed top replaces them. Its drc run did not end within its session, so the top has no drc figure yet.
- The top's clock-pin slew. On the routed top of commit `796c6eb`, two input registers of the ray merge's third input read 102.57 ps at TT against 60 ps (signoff's clocks check, as reported for a clean-checkout `make signoff` that was not run here). The tree builder had hung them on one leaf with 145 um of wire; the top's tree stage now moves register and clock gate pins more than 40 um from their leaf buffer to a leaf of the same tree within 20 um (`flow/itq_top/clock_leaves.tcl`), and with global-route parasitics the two registers read 20.2 and 15.4 ps, against 64.0 and 56.7 ps without the step, while the hit merge's fifth input registers on one leaf, which the step does not touch, read up to 54.0 ps, a small margin (`top-cts-16`, `top-clock-slew-2`). No routed top has been built with the step, so the miss stays in `signoff/pending` with its figure. Five clock gates keep leaves of 42 to 96 um, four of them the only leaves of their tree; the worst, `hit_merge/g_input[3].gate`, reads 108.8 ps at TT with the platform's clock wire estimate (61.6 ps with M5's), a weakness of the tree whether or not signoff counts clock gates among the pins it judges (`runs/README.rst`, section Clock-pin slew at the top).
- The top's power and ir: signoff's power check stops on the register files inside the hardened slices (a tool row); the flow's own drop analysis stands in for the top's IR figure.
- The register link needs 20 ring cycles between a release of `rst_n` and the next core reset (the interface, section Resets). Without that gap, the handshake testbench's soak still lands a status word twice on 7 of 9 seeds, since a core reset during the link's restart can take a stale answer (`handshake-1`).
- The timing ECO to 900 MHz has not been started, and nothing in the constraints or the sign-off configurations holds 1.111 ns yet.
- `make signoff` end to end has not been run.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang front end, Verilator, Icarus Verilog, OpenSTA (`sta`), Python 3 with pytest, ImageMagick for the layout pictures, and rumur (Debian package) for the protocol models.

## Test

    make test

This compares the locked limits with their copies and runs the model's tests. The continuous integration (`.ci/run`) runs it first, then, side by side, the `signoff` lock, design, bench, coverage and mutant checks of both levels, the four-state simulation, the handshake testbench, the slice flow through placement with its floorplan check and scan shift simulation, and the early sign-off checks of both levels.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench with Verilator and lists the verdict of every run |
| `make bench` | `signoff` lock, design and bench checks at both levels |
| `make mutants` | `signoff` mutation checks at both levels, 5 to 15 minutes each |
| `make fourstate` | four-state reset simulation of the top in Icarus |
| `make handshake` | testbench of the register link's word handshake in Icarus, with skewed synchronizers and random resets |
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

Every flow stage runs again when the content of its inputs changes, and is kept otherwise, whatever the file dates (`flow/scripts/stage.py`, stamps under `build/`). The top's detailed route runs longer than a working session: its script keeps the router's database after each iteration, and the stage, run again from the same global-route database, takes the route up from the newest (`flow/itq_top/detail_route.tcl`), after removing the wires of nets that end on a pin away from its access points, on which the router would stop (`flow/itq_top/off_access.tcl`). It also puts V6 obstructions along the slices' M6 obstruction edges and widens the M6 and M7 guides that reach less than 0.3 um past them (`flow/itq_top/slice_edges.tcl`). A route taken up spends its first three iterations keeping the routed nets (47, 49 and 32 minutes on the top, `top-droute-6`) before it repairs markers again, and the script has the router write its marker report after every iteration. The router's budget for a run is `TOP_DROUTE_ITERATIONS` (64, the flow's own); a smaller budget on make's command line lets the route end with the markers it has, so that the finish stage and sign-off run on it, and a later run with the full budget takes the route up again. `flow/scripts/marker_map.py` summarizes the router's marker report by rule, layer and place, and `flow/itq_top/tile_density.tcl` gives the cells' share of each 8 um tile of any placed database, to judge a placement before it is routed.
