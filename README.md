# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Routed layout, commit e341aef](runs/layout.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

Figures come from the run named in each row. The design is not signed off: the whole sign-off was run once (`make signoff` on a clean clone of e341aef, record `runs/first_signoff.rst`) and failed, and every miss stands in `signoff/pending`. `runs/signoff.csv` holds the figures of a second run on the same database with `--record`, which gave the same verdict and figures. The later commits fix the power grid and the own utilization script; the grid's fix was seen to hold in a run at a006268 (`runs/eco_reroute.rst`).

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | not met: setup −11.333 ns in `func` on one net that the ECO's route detoured (−0.502 ns before it) | first whole sign-off, e341aef |
| hold at the fast corner | met | not met: −0.162 ns at the camera inputs, 61 endpoints | first whole sign-off, e341aef |
| loop delay | 3,800 cycles at most | 3,663 cycles on the final netlist, every frame | own script loop_delay, e341aef |
| frame interval | 3,800 cycles at most | 3,656 cycles on the final netlist | own script loop_delay, e341aef |
| cells | about 31,000 (ceiling 62,000) | 40,294 logic cells plus 6,619 ties and buffers at synthesis, `LANES` = 15 | synthesis, 0c56f14 |
| starting utilization | 46% | 46.01% (core 1,884.00 × 1,349.46 µm) | own script utilization, e341aef |
| idle power | 15% of full load at most | 9.6% (4.877 of 50.805 mW, typical corner, extracted parasitics) | own script idle_power, e341aef |
| static IR drop | 3% per rail | passed | first whole sign-off, e341aef |
| scan | every flip-flop, 9 chains | 8 chains of 719 and one of 490 shift through on the final netlist | own script scan_shift, e341aef |
| SRAM input hold (R3) | repaired, count recorded | no hold buffer at an SRAM input; 1,482 on register paths | first whole sign-off, e341aef |
| DRC, LVS, antennas | clean | not met: 93 TV1.a markers, one VDD-to-VSS short, 91 antenna nets | first whole sign-off, e341aef |
| TopMetal2 | unused | no shape | own script no_topmetal2, e341aef |
| coverage | 90% of lines and branches | 100% of both, no exclusion | first whole sign-off, e341aef |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`). Flat timing across levels does not apply, because the design is one level.

## RTL freeze

The RTL is frozen at commit 0c56f14. It gives 784,928 µm² of standard cells with scan flip-flops at the floorplan and 836,259 µm² of macros, so the outline at 46% starting utilization is a core of 1,884.00 × 1,349.46 µm (1.40 to 1) in a die of 1,904.16 × 1,372.14 µm, 2,612,774 µm². From here on CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12 and S1 to S3; the bit-exact model and its cases; the whole RTL at full size; the self-checking testbench, whose 12 runs pass with 100% line and branch coverage and 26 of 30 mutants caught (control mutants: bar met); the constraints by mode; the whole flow from synthesis to GDS with its ECO stage; the hand-off views (`make handoff`, all eight written from the final database of e341aef); the first whole sign-off run and the project's own scripts on the final netlist and layout; RTL freeze; CI.

Open, each with its figure in `signoff/pending`:
- the power-grid short and the TV1.a markers of e341aef, fixed in the grid since; both were gone in the run at a006268.
- setup, slew and antennas on nets that the ECO's route detoured. An ECO that routed from a full global route with antenna repair was tried at a006268 and made hold worse (−1.734 ns) with 17 router markers, so the ECO is back to the incremental route of e341aef (`runs/eco_reroute.rst`). The grid's fix held in that run: sign-off found no supply short and no TV1.a marker.
- port registers 0.87 ns after the mean clock arrival (limit 0.5 ns), which also gives the fast-corner hold misses at the camera inputs, and 898 ps of clock slew on one array branch at the typical corner. The clock tree is 4.5 to 5.5 ns deep (`runs/clock_tree.rst`).
- the own clock_tree script fails on the registers at the SRAM outputs, which end scan chains and so count as port registers, 1.354 ns from the mean.
- the flow as it now stands (the ECO of e341aef with the grid's fix) has not itself been through sign-off.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the layout picture, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan, scan and constraint checks (`make ci-flow`), and `signoff run --early` on the placed database. On this machine it takes about 13 minutes.

## Build and sign-off

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `eco` and `final`; each writes a checkpoint database under `build/flow/` and is remade only when the contents of its inputs or settings change (`flow/README.rst`). `make signoff` builds the layout and then runs `signoff run signoff/chert_ct.toml` and the project's own scripts in `tests/signoff/` (`make signoff-scripts`); from a clean checkout it took 113 minutes on 8 threads at e341aef. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. `make handoff` writes the GDS, an abstract LEF, Liberty views at the slow and fast corners, the netlist, the SPEF and the SDC of both modes to `build/handoff/`.
