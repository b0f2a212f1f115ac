# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Placed layout, commit a4ec24b](runs/place.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from the run named in each row. Nothing here is signed off: the design has been taken through placement, and the later stages are being brought up.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | WNS +0.244 ns in `func` at placement, ideal clocks | channel mouths, a4ec24b |
| loop delay | 3,800 cycles at most | 3,663 cycles (RTL bench, every frame) | bench `test=workload`, 0c56f14 |
| frame interval | 3,800 cycles at most | 3,656 cycles (RTL bench) | bench `test=workload`, 0c56f14 |
| cells | about 31,000 (ceiling 62,000) | 40,294 logic cells plus 6,619 ties and buffers, `LANES` = 15 | synthesis, 0c56f14 |
| starting utilization | 46% | 46.01% (core 1,884.00 × 1,349.46 µm) | floorplan, a4ec24b |
| channel-mouth overflow (R8) | none | 0 at every mouth (estimate at placement) | channel mouths, a4ec24b |
| hold at the fast corner | met | not yet repaired | |
| idle power | 15% of full load at most | 1.4% on the placed netlist, placement parasitics (estimate) | own script, development run |
| static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not routed | |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`).

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12 and S1 to S3; the bit-exact model and its cases; the whole RTL at full size; the self-checking testbench, whose 12 runs pass with 100% line and branch coverage and 26 of 30 mutants caught (control mutants: bar met) at 471a7ee; the constraints by mode; the flow through placement with scan, the macro column, pins by edge, the power grid and clear channel mouths; CI.

Open:
- clock tree, routing, GDS and the full sign-off run. The clock-tree stage exists but hangs the SRAM clock pins below fine clock gates, which breaks the function on its netlist; the final stage's netlist write fails. Hold repair at the SRAM inputs (R3) follows the tree.
- the project's own sign-off scripts (`make signoff-scripts`: scan shift, four-state reset, loop delay and idle power on the final netlist, utilization, clock tree, TopMetal2, clock slew) have run only on the placed database.
- RTL freeze.
- flat timing across levels does not apply, because the design is one level.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench,mutants`, the flow through placement with its floorplan, scan and constraint checks (`make ci-flow`), and `signoff run --early` on the placed database. On this machine it takes about 12 minutes.

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn` and `place`; each writes a checkpoint database under `build/flow/`.
