# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Routed layout of the preview sign-off of the closure flow (c2113f1 with the ECO of 44cd29d), not signed off](runs/layout.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from the run named in each row. The design is not signed off, and release 1.0 has not been made. The latest sign-off is a preview of the closure flow: a clean clone of c2113f1 built through fill, then the ECO, final stage and `signoff run` from the scripts of 44cd29d, on the clock tree of 57827f8 (`runs/closure_preview.rst`). It ended SIGNOFF FAIL with 21 checks passing, and belongs to no single commit. The last whole `make signoff` on a clean clone is that of 936ffbe (`runs/baseline_signoff.rst`). The tree's corrections (5edfd8c) and the frozen outline (27d229c) have not been through sign-off. `runs/signoff.csv` still holds the figures recorded at e341aef.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | not met: setup −0.089 ns at one endpoint, `cam_valid` to the memory gate's enable register (−3.762 ns at 936ffbe) | preview sign-off of the closure flow |
| hold at the fast corner | met | not met: −0.020 ns at two endpoints into a scan input of `u_frame_writer` (−0.032 ns at 936ffbe) | preview sign-off of the closure flow |
| clock tree (closure plan) | insertion 3.0 ns at most, 2.0 ns below the coarse gates, branch means within 0.15 ns | latest register 2.90 ns, branch means −0.066 to +0.053 ns, clock-pin slew 0.127 ns at most (slow); not met: 2.34 ns below the array gate at a lane register (placement estimate at the clock-tree stage; 4.7 ns mean insertion at e341aef) | own script clock_tree, clock-tree stage of 5edfd8c |
| port registers | within 0.5 ns of the mean clock arrival | not met: 0.531 ns, 5 of 125 registers, on the tree of 57827f8; the corrected tree of 5edfd8c estimates 0.228 ns at the clock-tree stage | preview sign-off of the closure flow |
| loop delay | 3,800 cycles at most | 3,663 cycles on the final netlist, every frame | own script loop_delay, preview sign-off of the closure flow |
| frame interval | 3,800 cycles at most | 3,656 cycles on the final netlist | own script loop_delay, preview sign-off of the closure flow |
| cells | about 31,000 (ceiling 62,000) | 40,287 logic cells, 46,906 cells at synthesis, `LANES` = 15 | baseline sign-off, 936ffbe |
| starting utilization | 46% | 46.13% in the frozen outline (core 1,884.00 × 1,349.46 µm) | floorplan stage of 27d229c |
| die area | 2,612,774 µm² (outline at RTL freeze) | 2,612,774 µm² from 27d229c (the floorplan sizes the outline from the frozen RTL); the preview's outline had grown to 2,618,000 µm² with the RTL | floorplan stage of 27d229c; preview sign-off |
| idle power | 15% of full load at most | 4.7% typical (3.193 of 68.174 mW), with the extracted wires; 9.2% at e341aef before the per-lane gates | own script idle_power, preview sign-off of the closure flow |
| static IR drop | 3% per rail | passed | preview sign-off of the closure flow |
| scan | every flip-flop, 9 chains | 8 chains of 723 and one of 490 shift through on the final netlist | own script scan_shift, preview sign-off of the closure flow |
| DRC, LVS, antennas | clean | DRC clean and no antenna net; not met: one Metal5 short at the reference channel's mouth (3 shorts and 79 antenna nets at 936ffbe) | preview sign-off of the closure flow |
| TopMetal2 | unused | no shape | own script no_topmetal2, preview sign-off of the closure flow |
| coverage | 90% of lines and branches | 100% of both, no exclusion | baseline sign-off, 936ffbe |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | nine views written and read back, 38 of 38 checks | `make handoff handoff-check`, e341aef database (`runs/handoff.rst`) |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`). Flat timing across levels does not apply, because the design is one level.

## RTL freeze

The RTL is frozen at commit 0c56f14. It gives 784,928 µm² of standard cells with scan flip-flops at the floorplan and 836,259 µm² of macros, so the outline at 46% starting utilization is a core of 1,884.00 × 1,349.46 µm (1.40 to 1) in a die of 1,904.16 × 1,372.14 µm, 2,612,774 µm². From here on CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12, S1 to S3, and C1 to C3 and K1 to K4 for the clock-tree closure; the bit-exact model and its cases; the whole RTL at full size, with one clock gate for each lane since fb23103; the self-checking testbench, whose 16 runs pass with 100% line and branch coverage and 26 of 30 mutants caught (control mutants: bar met); the constraints by mode; the whole flow from synthesis to GDS; the hand-off views and their read-back; the power grid's fix, confirmed on the committed flow (no supply short, no TV1.a at 936ffbe); RTL freeze; CI.

Open, each with its figure in `signoff/pending`:
- the reference channel's mouth. Every router marker of the closure flow, and the one short left at sign-off, lies in a 40 by 50 µm window there, which is full of cells from placement on: the step that moves logic out of the column piles 157 cells at the column's edge (`runs/closure_preview.rst`). Lowering the channels' density emptied the window to 74% but cost 3.7 ns of setup at global route, and was not kept.
- the clock tree on the routed layout. At the clock-tree stage the tree of 5edfd8c misses only the 2.0 ns limit below the array gate, but on the routed tree of 57827f8 the memory branch came 0.645 ns after the mean (0.134 ns on the estimate), since its nets reach the channels through the mouths; the trim reads only the placement estimate. Port registers (0.531 ns) and clock-pin slew (374 ps typical) failed on that tree; the corrections estimate 0.228 ns and 0.127 ns.
- the last timing and electrical misses of the preview: setup −0.089 ns at one endpoint, hold −0.020 ns at two, five SRAM write-data pins at 0.653 ns of slew (limit 0.595), one read-data pin at 65.8 fF (64), and eight clock buffers at a fanout of 16 or 32 (split since 5edfd8c).
- sign-off of one commit: the corrected tree and the frozen outline have not been through a whole `make signoff` on a clean clone. The clean clone of 5edfd8c stopped in its route stage, whose antenna rounds ran into the 90-minute limit at the mouth (`runs/clock_tree_closure.rst`). The flow takes four hours or more while the mouth is full, most of it in detailed routing.
- hand-off: the Liberty models read up to 0.61 ns optimistic for input setup against flat timing (`runs/handoff.rst`), cause not found; the views, the integration figures and the release record wait for a signed-off build.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the layout picture, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, scan and constraint checks (`make ci-flow`), and `signoff run --early` on the placed database. On this machine it takes about 14 minutes (831 s at 44cd29d).

## Build and sign-off

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `eco` and `final`; each writes a checkpoint database under `build/flow/` and is remade only when the contents of its inputs or settings change (`flow/README.rst`). `make signoff` builds the layout and then runs `signoff run signoff/chert_ct.toml` and the project's own scripts in `tests/signoff/` (`make signoff-scripts`); from a clean checkout it took 143 minutes on 8 threads at 936ffbe. The closure flow's route and ECO stages take longer: on a clean clone of c2113f1 the route stage took 103 minutes and the ECO's route of the changed nets 95. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff` writes the GDS, an abstract LEF, Liberty views at the slow and fast corners, the netlist, SPEF at the slow and fast corners and the SDC of both modes to `build/handoff/`, and `make handoff-check` reads them back (`tests/handoff/README.rst`).
