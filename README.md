# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Routed layout, commit 936ffbe](runs/layout.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from the run named in each row. The design is not signed off, and release 1.0 has not been made. The latest whole sign-off is `make signoff` on a clean clone of 936ffbe (record `runs/baseline_signoff.rst`): SIGNOFF FAIL, 22 checks passing, every miss in `signoff/pending`. The flow has since changed at the clock tree, the wire model, the route stage and the ECO (57827f8 to 44cd29d, `runs/clock_tree_closure.rst`, `runs/wire_model.rst`, `runs/eco_incremental.rst`). Clean clones of that flow have been run through the detailed route and the ECO, but not yet through sign-off. `runs/signoff.csv` still holds the figures recorded at e341aef.

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | not met: setup −3.762 ns in `func` at an SRAM write-data pin on a net that the ECO's re-route detoured | baseline sign-off, 936ffbe |
| hold at the fast corner | met | not met: −0.032 ns from `scan_in[1]`, 4 endpoints; removal −0.005 ns at the core reset synchronizer | baseline sign-off, 936ffbe |
| clock tree (closure plan) | insertion 3.0 ns at most, 2.0 ns below the coarse gates, branch means within 0.15 ns | latest register 2.90 ns, branch means −0.066 to +0.053 ns, clock-pin slew 0.127 ns at most (slow); not met: 2.34 ns below the array gate at a lane register (placement estimate at the clock-tree stage; 4.7 ns mean insertion at e341aef) | own script clock_tree, clock-tree stage of 5edfd8c |
| port registers | within 0.5 ns of the mean clock arrival | not met: 0.606 ns on the padded tree | baseline sign-off, 936ffbe |
| loop delay | 3,800 cycles at most | 3,663 cycles on the final netlist, every frame | own script loop_delay, 936ffbe |
| frame interval | 3,800 cycles at most | 3,656 cycles on the final netlist | own script loop_delay, 936ffbe |
| cells | about 31,000 (ceiling 62,000) | 40,287 logic cells, 46,906 cells at synthesis, `LANES` = 15 | baseline sign-off, 936ffbe |
| starting utilization | 46% | 46.01% (core 1,884.00 × 1,349.46 µm) | own script utilization, 936ffbe |
| die area | 2,612,774 µm² (outline at RTL freeze) | 2,612,774 µm² | baseline sign-off, 936ffbe |
| idle power | 15% of full load at most | 9.2% typical, 9.0% slow, with the extracted wires (6.086 of 66.106 mW typical) | own script idle_power as now committed, on the final layout of e341aef |
| static IR drop | 3% per rail | passed | baseline sign-off, 936ffbe |
| scan | every flip-flop, 9 chains | 8 chains of 719 and one of 490 shift through on the final netlist | own script scan_shift, 936ffbe |
| DRC, LVS, antennas | clean | not met: no VDD-VSS short and no TV1.a any more, but 3 signal shorts, one M5.b and 79 antenna nets from the ECO's re-route | baseline sign-off, 936ffbe |
| TopMetal2 | unused | no shape | own script no_topmetal2, e341aef |
| coverage | 90% of lines and branches | 100% of both, no exclusion | baseline sign-off, 936ffbe |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | nine views written and read back, 38 of 38 checks | `make handoff handoff-check`, e341aef database (`runs/handoff.rst`) |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`). Flat timing across levels does not apply, because the design is one level.

## RTL freeze

The RTL is frozen at commit 0c56f14. It gives 784,928 µm² of standard cells with scan flip-flops at the floorplan and 836,259 µm² of macros, so the outline at 46% starting utilization is a core of 1,884.00 × 1,349.46 µm (1.40 to 1) in a die of 1,904.16 × 1,372.14 µm, 2,612,774 µm². From here on CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12, S1 to S3, and C1 to C3 and K1 to K4 for the clock-tree closure; the bit-exact model and its cases; the whole RTL at full size, with one clock gate for each lane since fb23103; the self-checking testbench, whose 16 runs pass with 100% line and branch coverage and 26 of 30 mutants caught (control mutants: bar met); the constraints by mode; the whole flow from synthesis to GDS; the hand-off views and their read-back; the power grid's fix, confirmed on the committed flow (no supply short, no TV1.a at 936ffbe); RTL freeze; CI.

Open, each with its figure in `signoff/pending`:
- sign-off of the closure flow. The clock tree now has a trunk, one root buffer, the coarse gates with a buffer each, and three corrections after the build (far sinks, fanout, branch means, 5edfd8c); at the clock-tree stage it misses only the 2.0 ns limit below the array gate. The route stage repairs antennas in a session of its own: on a clean clone of c2113f1 it left 0 router markers and 0 antenna nets, and on a clean clone of 5edfd8c its first detailed route ended with 15 markers. Every marker of both runs, and of the ECO's route on the c2113f1 clone, lies at the reference channel's mouth, a window that is full of cells from placement on (`runs/clock_tree_closure.rst`). The mouth's density comes next; then the ECO and sign-off on that layout.
- the ECO: since 1a8af5a it keeps untouched wires and extracts in a separate session; on e341aef's fill database it left 0 router markers, 0 antenna nets and one endpoint each at −0.043 ns setup and hold (`runs/eco_incremental.rst`). On the c2113f1 clone it routed 639 changed nets in 95 minutes to 11 markers, all at the reference mouth.
- the faults at 936ffbe, which came from the ECO's full re-route: three signal shorts, an M5.b error, 79 antenna nets, setup −3.762 ns on a detoured net, hold −0.032 ns at the fast corner, removal −0.005 ns at the core reset synchronizer, 73 slew pins, port skew 0.606 ns and clock slew 570 ps.
- the own clock_tree script fails on the e341aef tree (21 limits) and on the tree of 5edfd8c at the clock-tree stage (1 limit).
- hand-off: the Liberty models read up to 0.61 ns optimistic for input setup against flat timing (`runs/handoff.rst`), cause not found; the release record waits for a signed-off build.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the layout picture, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, scan and constraint checks (`make ci-flow`), and `signoff run --early` on the placed database. On this machine it takes about 14 minutes (831 s at 44cd29d).

## Build and sign-off

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `eco` and `final`; each writes a checkpoint database under `build/flow/` and is remade only when the contents of its inputs or settings change (`flow/README.rst`). `make signoff` builds the layout and then runs `signoff run signoff/chert_ct.toml` and the project's own scripts in `tests/signoff/` (`make signoff-scripts`); from a clean checkout it took 143 minutes on 8 threads at 936ffbe. The closure flow's route and ECO stages take longer: on a clean clone of c2113f1 the route stage took 103 minutes and the ECO's route of the changed nets 95. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff` writes the GDS, an abstract LEF, Liberty views at the slow and fast corners, the netlist, SPEF at the slow and fast corners and the SDC of both modes to `build/handoff/`, and `make handoff-check` reads them back (`tests/handoff/README.rst`).
