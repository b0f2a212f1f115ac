# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Routed layout of release 1.1 (75474fd)](runs/layout.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

Release 1.1 is commit 3ec75b3, signed off, and later commits change only the README and records. Its layout is that of commit 75474fd, whose clean clone ran `make signoff SIGNOFF_FLAGS=--record` on 8 threads (`runs/release_1_1.rst`; the layout took 142 minutes and the sign-off command 59 on a machine shared with other runs): SIGNOFF PASS with 29 checks passing, and every own script passing (clock_slew does not apply, since no SDC limits clock-path slew). The commits after 75474fd change only the hand-off scripts and their checks, the mutant proofs with their make target, and the records, and the hand-off views of release 1.1 were written and read back from that build (`runs/handoff.rst`). Figures come from that run unless a row says otherwise. Release 1.0 is commit 64cad52 (`runs/release_1_0.rst`), and it stays buildable from that commit.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | met: setup +0.642 ns | sign-off of 75474fd |
| hold at the fast corner | met | met: +0.114 ns fast, +0.206 ns typical, +0.331 ns slow | sign-off of 75474fd |
| clock tree (closure plan) | insertion 3.0 ns at most, 2.0 ns below the coarse gates, branch means within 0.15 ns | met: latest register 2.666 ns, 1.903 ns below the array gate (97 ps margin), branch means −0.097 to +0.055 ns; delay cells 0.691 ns at most (limit 1.0) | own script clock_tree, sign-off of 75474fd |
| port registers | within 0.5 ns of the mean clock arrival (0.25 ns in the plan) | 0.163 ns slow, 0.070 ns fast | sign-off of 75474fd (fast corner: read-back of the same build) |
| clock-pin slew | 150 ps at the typical corner | 76 ps | sign-off of 75474fd |
| slew and capacitance | the Liberty limits | met | sign-off of 75474fd |
| loop delay | 3,800 cycles at most | 3,663 cycles on the final netlist, every frame | own script loop_delay, sign-off of 75474fd |
| frame interval | 3,800 cycles at most | 3,656 cycles on the final netlist | own script loop_delay, sign-off of 75474fd |
| cells | about 31,000 (ceiling 62,000) | 40,259 logic cells, 46,878 cells at synthesis, `LANES` = 15 | sign-off of fe37069 |
| starting utilization | 46% | 46.13% in the frozen outline (core 1,884.00 × 1,349.46 µm) | own script utilization, sign-off of 75474fd |
| die area | 2,612,774 µm² (outline at RTL freeze) | 2,612,774 µm² | sign-off of 75474fd |
| idle power | 15% of full load at most | 4.3% typical (2.910 of 67.325 mW) and 4.3% slow, with the extracted wires; judged at the typical corner | own script idle_power, sign-off of 75474fd |
| static IR drop | 3% per rail | 0.092% (1.10 mV) | sign-off of 75474fd |
| scan | every flip-flop, 9 chains | 8 chains of 723 and one of 490 shift through on the final netlist | own script scan_shift, sign-off of 75474fd |
| DRC, LVS, antennas | clean | clean | sign-off of 75474fd |
| TopMetal2 | unused | no shape | own script no_topmetal2, sign-off of 75474fd |
| coverage | 90% of lines and branches | 100% of both, no exclusion | sign-off of 75474fd |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | GDS, LEF with antenna data, Liberty late and early models of `func` and `shift` at the slow and fast corners (at most 0.008 ns optimistic against flat timing), netlist, netlists with supplies (Verilog, CDL), SPEF, SDC, scan chains; read back with 87 checks passing | `make handoff handoff-check` on the build of 75474fd (`runs/handoff.rst`) |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`). Flat timing across levels does not apply, because the design is one level.

## RTL freeze

The RTL is frozen at commit 0c56f14. It gives 784,928 µm² of standard cells with scan flip-flops at the floorplan and 836,259 µm² of macros, so the outline at 46% starting utilization is a core of 1,884.00 × 1,349.46 µm (1.40 to 1) in a die of 1,904.16 × 1,372.14 µm, 2,612,774 µm². From here on CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12, S1 to S3, C1 to C3 and K1 to K5 for the clock-tree closure, and V1 to V11 of the review of release 1.0; the bit-exact model and its cases; the whole RTL at full size, with one clock gate for each lane since fb23103; the self-checking testbench, whose 12 runs pass with 100% line and branch coverage (the bench check counts 16 items: the 12 runs, the design instance, the two clocks and the reset); the mutants check, with 26 of 30 caught over all modules and 19 of 20 in control logic, and SBY proofs that mutants 0, 14, 17 and 31 change no output (`make formal`, `runs/mutants.rst`); the constraints by mode; the whole flow from synthesis to GDS; the clock tree against the closure plan's limits; SIGNOFF PASS with every own script passing on a clean clone of 75474fd; the hand-off views and their read-back; releases 1.0 and 1.1; RTL freeze; CI. `signoff/pending` is empty.

Open: nothing is listed. Mutant 91 survives and is a listed miss: it answers a score read one core cycle sooner after a fit, which the interface leaves open, so no test written from it can catch it (`runs/mutants.rst`). Known limits of the hand-off are in `doc/integration.rst`: each early model holds only beside its late one, and the CDL netlist is compared with the netlist, not with the layout.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the layout picture, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. `HOME` must name a folder (an empty one will do), since Magic, which the sign-off's LVS runs, exits on signal 11 without it; `make signoff` stops at once with that message when `HOME` is unset.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, scan and constraint checks (`make ci-flow`), and `signoff run --early` on the placed database. On this machine it takes about 15 minutes (889 s at c0458f7).

## Build and sign-off

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `eco` and `final`; each writes a checkpoint database under `build/flow/` and is remade only when the contents of its inputs or settings change (`flow/README.rst`). `make signoff` builds the layout and then runs `signoff run signoff/chert_ct.toml` and the project's own scripts in `tests/signoff/` (`make signoff-scripts`); from a clean checkout it took 85 minutes on 8 threads at 64cad52, 49 minutes of it the layout, on a machine without other runs. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff` writes the GDS, an abstract LEF with antenna data, Liberty models of both modes at the slow and fast corners (late and early), the netlist and the netlists with supplies (Verilog and CDL), SPEF at the slow and fast corners, the SDC of both modes and the scan chains to `build/handoff/`, and `make handoff-check` reads them back (`tests/handoff/README.rst`). `make check-loads` finds outputs that drive nothing on any database, and `make formal` runs the mutant proofs.
