# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Routed layout of release 1.0 (64cad52)](runs/layout.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

Release 1.0 is commit 64cad52, signed off. A clean clone of it ran `make signoff` on 8 threads in 85 minutes (`runs/release_1_0.rst`): SIGNOFF PASS with 29 checks passing, and every own script passing (clock_slew does not apply, since no SDC limits clock-path slew). The same build passes the command again with its release bars (`signoff run --release`, 30 checks). Later commits change only records. Figures come from that run unless a row says otherwise. One own limit has only 1 ps of margin: the part of the clock tree below the array gate is 1.999 ns against 2.0 ns.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | met: setup +0.531 ns | sign-off of 64cad52 |
| hold at the fast corner | met | met: +0.110 ns fast, +0.211 ns typical, +0.361 ns slow | sign-off of 64cad52 |
| clock tree (closure plan) | insertion 3.0 ns at most, 2.0 ns below the coarse gates, branch means within 0.15 ns | met: latest register 2.763 ns, 1.999 ns below the array gate, branch means −0.080 to +0.109 ns; delay cells 0.696 ns at most (limit 1.0) | own script clock_tree, sign-off of 64cad52 |
| port registers | within 0.5 ns of the mean clock arrival (0.25 ns in the plan) | 0.203 ns slow, 0.107 ns fast | sign-off of 64cad52 |
| clock-pin slew | 150 ps at the typical corner | 75 ps | sign-off of 64cad52 |
| slew and capacitance | the Liberty limits | met | sign-off of 64cad52 |
| loop delay | 3,800 cycles at most | 3,663 cycles on the final netlist, every frame | own script loop_delay, sign-off of 64cad52 |
| frame interval | 3,800 cycles at most | 3,656 cycles on the final netlist | own script loop_delay, sign-off of 64cad52 |
| cells | about 31,000 (ceiling 62,000) | 40,259 logic cells, 46,878 cells at synthesis, `LANES` = 15 | sign-off of fe37069 |
| starting utilization | 46% | 46.13% in the frozen outline (core 1,884.00 × 1,349.46 µm) | own script utilization, sign-off of 64cad52 |
| die area | 2,612,774 µm² (outline at RTL freeze) | 2,612,774 µm² | sign-off of 64cad52 |
| idle power | 15% of full load at most | 4.4% typical (2.958 of 67.419 mW) and 4.4% slow, with the extracted wires; judged at the typical corner | own script idle_power, sign-off of 64cad52 |
| static IR drop | 3% per rail | 0.100% | sign-off of 64cad52 |
| scan | every flip-flop, 9 chains | 8 chains of 723 and one of 490 shift through on the final netlist | own script scan_shift, sign-off of 64cad52 |
| DRC, LVS, antennas | clean | clean | sign-off of 64cad52 |
| TopMetal2 | unused | no shape | own script no_topmetal2, sign-off of 64cad52 |
| coverage | 90% of lines and branches | 100% of both, no exclusion | sign-off of 64cad52 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | see `runs/handoff.rst` | `make handoff handoff-check` |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`). Flat timing across levels does not apply, because the design is one level.

## RTL freeze

The RTL is frozen at commit 0c56f14. It gives 784,928 µm² of standard cells with scan flip-flops at the floorplan and 836,259 µm² of macros, so the outline at 46% starting utilization is a core of 1,884.00 × 1,349.46 µm (1.40 to 1) in a die of 1,904.16 × 1,372.14 µm, 2,612,774 µm². From here on CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12, S1 to S3, and C1 to C3 and K1 to K5 for the clock-tree closure; the bit-exact model and its cases; the whole RTL at full size, with one clock gate for each lane since fb23103; the self-checking testbench, whose 16 runs pass with 100% line and branch coverage and 26 of 30 mutants caught (control mutants: bar met); the constraints by mode; the whole flow from synthesis to GDS; the clock tree against the closure plan's limits; SIGNOFF PASS with every own script passing on a clean clone of 64cad52; the hand-off views and their read-back; release 1.0; RTL freeze; CI. `signoff/pending` is empty.

Open: nothing is listed. Known limits of the release are in `doc/integration.rst`: the Liberty models' output hold is up to 0.156 ns optimistic (release build), a limit of the model writer, and the part of the clock tree below the array gate meets its own limit by 1 ps.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the layout picture, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. `HOME` must name a folder (an empty one will do), since Magic, which the sign-off's LVS runs, exits on signal 11 without it; `make signoff` stops at once with that message when `HOME` is unset.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, scan and constraint checks (`make ci-flow`), and `signoff run --early` on the placed database. On this machine it takes about 15 minutes (889 s at c0458f7).

## Build and sign-off

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `eco` and `final`; each writes a checkpoint database under `build/flow/` and is remade only when the contents of its inputs or settings change (`flow/README.rst`). `make signoff` builds the layout and then runs `signoff run signoff/chert_ct.toml` and the project's own scripts in `tests/signoff/` (`make signoff-scripts`); from a clean checkout it took 85 minutes on 8 threads at 64cad52, 49 minutes of it the layout. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff` writes the GDS, an abstract LEF, Liberty views at the slow and fast corners, the netlist, SPEF at the slow and fast corners and the SDC of both modes to `build/handoff/`, and `make handoff-check` reads them back (`tests/handoff/README.rst`).
