# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one flat hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers on one shared 18x18 multiply-accumulate. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

![Routed layout of release 1.1's level, release 2.1's build with the SRAM pins' diodes (layout inputs of 15acbd8)](runs/layout.png)

The specification is `doc/specification.rst`, the ports, registers and ring protocol are in `doc/interface.rst`, and the design review is `doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets and results

### Release 2.1, maintenance

Release 2.1 changes no clock, outline, pin or limit. It mends the camera port at every level so that a refused word counts as the word on offer only while `cam_valid` stays high, as the interface requires (`runs/camera_hold.rst`), it makes every level rebuild the same layout and lets the sign-off show it, and it adds the tests that the locked testbench held back during release 2.0 (`doc/specification.rst`, section *Maintenance release 2.1*; `doc/design_review.rst`, M1 to M8).

The mend changes the RTL that every level shares, so every level has a new layout. Release 1.1's level is placed and routed anew, the edge-hold ECO runs on that layout, and the grade is placed and routed anew. Placement runs without `optimize_mirroring` at every level, the thread count is set by make for every stage, the GDS is written without time stamps, and each level's LEF, Liberty models and final-file checksums are committed in `views/` and compared by the sign-off's `rebuilt` check. The grade's camera strip spreads to the placement density before legalization (`place(strip_density)`), because the ECO stage's hold buffers had landed up to 950 µm from the port registers of a strip filled to 95%; with it the grade's ECO stage ended at +0.008 ns in the flow's extraction instead of -1.881 ns. The testbench's camera run checks the withdrawn last word in four cases, which fail on the RTL before the mend at every level.

The first layouts of release 2.1 (`runs/camera_hold.rst`) missed capacitance at one net of each level and the clock-tree limits of release 1.1's memory branch. The grade's changes on the routed layout are now stages of every level's flow: a clock ECO, which since then also moves a far subtree up one tree level, an ECO stage without `sg13g2_buf_1`, and repair rounds on the ECO stage's extracted wires that repeat while a capacitance miss remains (`flow/README.rst`, section *Changes on the routed layout*; `runs/routed_ecos.rst`). Those layouts still missed the limit below the memory gate at release 1.1's level by 0.025 ns, because the clock ECO judged its level skips in the session that made them, where a moved subtree's net has no wire. The clock ECO now makes its level skips in rounds, each routed and extracted before the next, and stops 0.1 ns inside the limit to leave room for the ECO stage's route (`runs/clock_eco_rounds.rst`).

Two faults of those layouts are mended (`runs/macro_diodes.rst`). The ECO level's hold repair recorded the names it asked `insert_buffer` for, not the names it got, so the route of the repaired nets skipped a delay cell's output net and left it open; it now reads each new net back from its pin, and the ECO route stops on a listed net that the database does not hold. And the SRAMs' inputs could exceed the kit's antenna limit when their own metal and gates are counted and a diode joins only from the metal that reaches it, which `check_antennas` and the sign-off's antenna check do not see (the grade had `A_ADDR[0]` and `A_ADDR[1]` of the score SRAM at 229 and 227 against 200): every level now has a diode beside each SRAM input and each input that an SRAM output drives, placed in the global route stage and checked at every later stage (`flow/README.rst`), and the own script `antenna_strict` measures the final GDS in that reading.

Release 2.1 is commit 990f2d8, signed off. A clean clone of it, with `HOME` set to an empty folder and no other run on the machine, ran `make -j3 signoff SIGNOFF_FLAGS=--record` in 144.0 minutes: all three levels were built anew with 8 threads for each layout, and each level's LEF, Liberty models and final netlist, DEF and GDS equal the committed views (layout inputs of 15acbd8). It gave SIGNOFF PASS at release 1.1's level (30 checks), the ECO level (31, `frozen` among them) and the grade (30), with recorded figures equal to those already in `runs/signoff.csv`, and every own script passed at every level, `antenna_strict` included (`clock_slew` not applicable). `make signoff-release` on the same build then gave SIGNOFF PASS at all three levels (31, 32 and 31 checks, each `record` 20 of 20) in 17.8 minutes, and the hand-off read-back passed at every level (87, 87 and 88 checks; `runs/release_2_1.rst`). `antenna_strict` flags no gate at release 1.1's level or the ECO level, and two gates of one register of the grade at 200.1 (a gate at 200 to 220 stands in that reading, one above fails). The ECO level's layout needed no hold delay cell (0.119 ns of hold at the least in the flow, margin 0.10 ns), so its open net is gone but the mended naming did not act in the build; it was tried on the same database with a raised margin, where all 37 delay cells' nets were routed (`runs/macro_diodes.rst`). Later commits change the model tests' choice of Python for `tests/test_scripts.py` (4ec2f55), which no sign-off check reads, and the README, the documents and the records.

| target | specification | release 1.1's level (`chert_ct`) | ECO level (`chert_ct_edge_hold`) | 133 MHz grade (`chert_ct_133`) |
| --- | --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 30 checks with `rebuilt` | PASS, 31 checks with `rebuilt` and `frozen` | PASS, 30 checks with `rebuilt` |
| core clock | 8.47 ns (grade 7.50 ns), slow corner with OCV | met: +0.253 ns | met: +0.253 ns | met: +0.224 ns |
| hold | met at every corner | met: +0.110 ns fast | met: +0.110 ns fast | met: +0.115 ns fast |
| clock tree | 3.0 ns insertion, 2.0 ns below the coarse gates, branch means within 0.15 ns | met: 2.574 ns insertion, 1.932 ns below the array gate and 1.878 ns below the memory gate, branch means within 0.044 ns | met: 2.575 ns insertion, 1.932 ns below the array gate, branch means within 0.043 ns | met: 2.884 ns insertion, 1.885 ns below the memory gate, branch means within 0.072 ns; SRAM read lead 0.631 ns (at least 0.2) |
| loop delay, frame interval | 3,800 cycles at most | 3,663 and 3,656 cycles | 3,663 and 3,656 cycles | 3,665 and 3,660 cycles |
| power, idle power | idle 15% of full load at most | 73.821 mW (sign-off); idle 3.9% (2.608 of 66.878 mW typical) | 73.825 mW (sign-off); idle 3.9% (2.609 of 66.882 mW typical) | 82.984 mW (sign-off); idle 4.1% (3.121 of 75.369 mW typical) |
| utilization | 60% at most, final | 46.20% starting, 56.44% final | 46.20% starting, 56.49% final | 46.42% starting, 56.75% final |
| static IR drop | 3% per rail | 0.111% (1.33 mV) | 0.111% (1.33 mV) | 0.117% (1.41 mV) |
| scan | every flip-flop, 9 chains | eight chains of 723 and one of 490 shift through | seven chains of 723, one of 724 and one of 492 shift through | six chains of 728, two of 727 and one of 492 shift through |
| antennas | the kit's limit (200) | sign-off clean; `antenna_strict` no gate flagged | sign-off clean; `antenna_strict` no gate flagged | sign-off clean; `antenna_strict` two gates at 200.1 (standing) |
| DRC, LVS | clean | clean | clean | clean |
| function | the interface's | bench 16 of 16, coverage 100%, mutants passed | bench, coverage, mutants and gatesim passed | bench, coverage, mutants and gatesim passed |

The figures come from the clean-clone `make signoff` of 990f2d8 (`runs/release_2_1.rst`), whose figures and final files equal those of the first build of the same layout inputs (`runs/macro_diodes.rst`). The releases below keep their own signed-off figures.

### Release 2.0, the 133 MHz grade

Release 2.0 is a faster speed grade of release 1.2: the same function with `clk` at 7.50 ns (133.3 MHz), in the same outline and with the same pins (`doc/specification.rst`, section *Speed grade: 133 MHz (release 2.0)*; `grade_133/README.rst`). It is a third sign-off level, `chert_ct_133` (`signoff/chert_ct_133.toml`, with the locked `signoff/chert_ct_133.limits.toml`), built beside the released levels, which stay as they are. Release 1.2's layout timed at 7.50 ns failed on 66 endpoints in six classes, and five were closed in the RTL (`runs/grade_133_release_timing.rst`). The grade's first routed layout missed the slack on camera-strip nets that the ECO stage's route detoured, and the clock-tree limits on the memory branch (`runs/grade_133_layout.rst`), which two stages of the grade's own closed: a clock ECO ahead of the ECO stage and a second repair round on the ECO stage's routed wires after it (`runs/grade_133_clock_eco.rst`).

Release 2.0 is commit f63ffa5, signed off. A clean clone of it ran `make -j3 signoff SIGNOFF_FLAGS=--record` in 180.6 minutes with 8 threads for each layout and the machine to itself: SIGNOFF PASS at `chert_ct` (29 checks), `chert_ct_edge_hold` (30) and `chert_ct_133` (29), every own script passing at all three levels, and release 1.1's final netlist and DEF byte for byte as in its record. `make signoff-release` then passed at all three levels (30, 31 and 30 checks) in 24.1 minutes (`runs/release_2_0.rst`). Later commits change the README, the documents and the records, and the grade's hand-off rule (02cdaad), which no sign-off check reads. The grade's picture, `runs/grade_133.png`, is of release 2.1's working build of the grade.

The table's figures come from that run unless a row says otherwise.

| target | specification | measured, release 2.0 | run |
| --- | --- | --- | --- |
| core clock | 7.50 ns, slow corner with OCV | met: setup +0.298 ns (release 1.2: +0.568 ns at 8.47 ns) | sign-off of f63ffa5 |
| hold | met at both corners | met: +0.080 ns fast, +0.339 ns slow | sign-off of f63ffa5 |
| power | about 84 mW typical at 7.50 ns (estimate of the plan) | 84.240 mW (sign-off's power figure) | sign-off of f63ffa5 |
| slew, capacitance, fanout | the kit's limits | met; worst SRAM input 0.477 ns in the flow's timing (limit 0.595 ns) | sign-off of f63ffa5 |
| clock tree | 3.0 ns insertion, 2.0 ns below the coarse gates, branch means within 0.15 ns | met: latest register 2.957 ns, 1.944 ns below the array gate, branch means within 0.072 ns | own script clock_tree, sign-off of f63ffa5 |
| SRAM read lead (512-word macros) | 0.2 ns at least, slow corner, capture hold met fast | 0.703 ns; capture hold +1.269 ns fast at least | own script clock_tree, sign-off of f63ffa5 |
| port registers | within 0.5 ns of the mean clock arrival | 0.307 ns slow, 0.157 ns fast | sign-off of f63ffa5 |
| loop delay, frame interval | 3,800 cycles at most (28.5 µs) | 3,665 and 3,660 cycles on the final netlist (27.49 and 27.45 µs) | own script loop_delay, sign-off of f63ffa5 |
| idle power | 15% of full load at most | 4.4% typical (3.400 of 76.803 mW) | own script idle_power, sign-off of f63ffa5 |
| utilization | starting recorded, final 60% at most | 46.47% starting, 56.30% final | own script utilization, sign-off of f63ffa5 |
| cells | about 31,000 (ceiling 62,000) | 40,828 logic cells, 47,466 cells at synthesis | sign-off of f63ffa5 |
| static IR drop | 3% per rail | 0.108% (1.29 mV) | sign-off of f63ffa5 |
| scan | every flip-flop, 9 chains | six chains of 728, two of 727 and one of 492 shift through on the final netlist | own script scan_shift, sign-off of f63ffa5 |
| DRC, LVS, antennas | clean | clean | sign-off of f63ffa5 |
| pins | identical to release 1.2's | every signal and supply pin equal to release 1.2's LEF (`lef/pins_as_reference`: 151 pins, 212 port shapes), 88 read-back checks passing | `make handoff-grade handoff-check-grade` on the release clone of f63ffa5 |
| function | release 1.2's, bit-exact | the locked testbench passes all 12 runs at 7.50 ns; coverage 100%; mutants 26 of 30 and 18 of 20 | sign-off of f63ffa5 |

### Release 1.2

Release 1.2 adds `CTRL` bit 1 `EDGE_HOLD`, with which an axis whose minimum lies on the search edge, or whose curvature is zero, coasts in the predictor and holds its controller and command (`doc/specification.rst`, section *Edge hold (release 1.2)*). It is made as a functional ECO on the routed database of release 1.1 (`eco/edge_hold/README.rst`, `runs/eco_edge_hold.rst`): release 1.1's RTL, testbench, model, flow and layout stay as they are and rebuildable, and the change is a second sign-off level, `chert_ct_edge_hold` (`signoff/chert_ct_edge_hold.toml`), with the same locked limits and a `[frozen]` table against release 1.1's final database. Release 1.2 is commit 7ba9603, signed off: both levels gave SIGNOFF PASS with `--record` (release level 29 checks, ECO level 30 with `frozen`) and again with `--release` (30 and 31 checks), and every own script passed at both (`runs/release_1_2.rst`). Later commits change only the README and records. Release 1.1 is commit 3ec75b3 (layout of 75474fd, `runs/release_1_1.rst`) and release 1.0 commit 64cad52 (`runs/release_1_0.rst`); both stay buildable from their commits.

The table gives the ECO level, release 1.2. Its figures come from the sign-off of 7ba9603 (the two commands of `make signoff SIGNOFF_FLAGS=--record`, then `make signoff-release`, on a clone whose build began empty) unless a row says otherwise; release 1.1's own figures are in its record.

| target | specification | measured, release 1.2 | run |
| --- | --- | --- | --- |
| core clock | 8.47 ns, slow corner with OCV | met: setup +0.568 ns (release 1.1: +0.642 ns) | sign-off of 7ba9603 |
| hold at the fast corner | met | met: +0.114 ns fast | sign-off of 7ba9603 |
| ECO size (goals of the ECO level) | from the plan: at most 432 cells added, 290 removed, none moved | 412 added, 284 removed, 0 resized, 0 moved; 1,219 nets rerouted | frozen check, sign-off of 7ba9603 |
| frozen | ports, pins, pin order, outline, placement and clock tree of release 1.1 | kept, with the removed cells of the old cones and the three new flip-flops as listed exceptions | frozen check, sign-off of 7ba9603 |
| clock tree (closure plan) | insertion 3.0 ns at most, 2.0 ns below the coarse gates, branch means within 0.15 ns | met: latest register 2.666 ns, 1.903 ns below the array gate, branch means within 0.093 ns | own script clock_tree, sign-off of 7ba9603 |
| port registers | within 0.5 ns of the mean clock arrival | 0.162 ns slow, 0.070 ns fast | sign-off of 7ba9603 |
| loop delay | 3,800 cycles at most | 3,663 cycles on the final netlist | own script loop_delay, sign-off of 7ba9603 |
| frame interval | 3,800 cycles at most | 3,656 cycles on the final netlist | own script loop_delay, sign-off of 7ba9603 |
| cells | about 31,000 (ceiling 62,000) | 40,209 logic cells, 46,829 cells at synthesis, `LANES` = 15 | sign-off of 7ba9603 |
| starting utilization | 46% | 46.13% (release 1.1's floorplan, whose outline the ECO keeps); 55.62% final | own script utilization, sign-off of 7ba9603 |
| die area | 2,612,774 µm² (outline at RTL freeze) | 2,612,774 µm² | sign-off of 7ba9603 |
| idle power | 15% of full load at most | 4.3% typical (2.911 of 67.329 mW), judged at the typical corner | own script idle_power, sign-off of 7ba9603 |
| static IR drop | 3% per rail | 0.092% (1.10 mV) | sign-off of 7ba9603 |
| scan | every flip-flop, 9 chains | 7 chains of 723, one of 724 and one of 492 shift through on the final netlist | own script scan_shift, sign-off of 7ba9603 |
| DRC, LVS, antennas | clean | clean | sign-off of 7ba9603 |
| TopMetal2 | unused | no shape | own script no_topmetal2, sign-off of 7ba9603 |
| coverage | 90% of lines and branches | 100% of both, no exclusion | sign-off of 7ba9603 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | the views of release 1.1's kinds, written and read back with 87 checks passing | `make handoff-edge-hold handoff-check-edge-hold` (`runs/handoff.rst`) |

`LANES` is 15 because a search with fewer lanes takes 30 passes (7,200 cycles), which misses the loop-delay goal. The cell count is therefore 30% over the plan and stays within the ceiling (`runs/trial_placement.rst`). Flat timing across levels does not apply, because each level is one flat block.

## RTL freeze

The RTL is frozen at commit 0c56f14. It gives 784,928 µm² of standard cells with scan flip-flops at the floorplan and 836,259 µm² of macros, so the outline at 46% starting utilization is a core of 1,884.00 × 1,349.46 µm (1.40 to 1) in a die of 1,904.16 × 1,372.14 µm, 2,612,774 µm². From here on CI also runs coverage, and an RTL change needs a reason from a report, a review or a failing test, given in its commit.

## Closed and open

Closed: the specification, interface and review documents, with the design review's R1 to R12, S1 to S3, C1 to C3 and K1 to K5 for the clock-tree closure, V1 to V11 of the review of release 1.0 and E1 to E3 of the edge-hold ECO; the bit-exact model with unit tests of release 1.1 (`tests/test_model.py`) and of the edge-hold change (`tests/test_model_edge_hold.py`), and its cases; the whole RTL at full size, with one clock gate for each lane since fb23103; the self-checking testbench, whose 12 runs pass with 100% line and branch coverage at both levels (the bench check counts 16 items: the 12 runs, the design instance, the two clocks and the reset); at the ECO level its eleven edge-hold tests run inside five of those runs after release 1.1's own tests; the mutants check at both levels, with 26 of 30 caught over all modules and 19 of 20 in control logic, and SBY proofs that mutants 0, 14, 17 and 31 change no output (`make formal`, and on the patched modules `make formal-edge-hold`; `runs/mutants.rst`); the constraints by mode; the whole flow from synthesis to GDS; the edge-hold ECO as scripted stages on release 1.1's database; the clock tree against the closure plan's limits; SIGNOFF PASS at both levels with every own script passing on a clean clone; the hand-off views of both releases and their read-back; releases 1.0, 1.1 and 1.2; RTL freeze; CI. For release 2.0: the timing of release 1.2's layout at 7.50 ns with the fix for each class, the grade's RTL patch with the locked testbench passing, its constraints by mode, settings, make rules and flow tree, its layout through the final database and GDS with the clock ECO and the repair round on routed wires as stages of its own, release 2.0 itself (SIGNOFF PASS at all three levels with `--record` and `--release` on a clean clone of f63ffa5, every own script passing), its hand-off views with the pin comparison against release 1.2's LEF, the clock-tree script's SRAM read lead (seen to fail at 1.0 ns on release 1.2's layout), the mutant proofs on its RTL (`make formal-grade`), the design review's G1 to G3, and CI on all three levels.

For release 2.1: the cause of the grade's build-to-build difference and its fix, the thread count set by make, the GDS without time stamps, the committed views and final-file checksums of every level with the `rebuilt` check (seen to fail on a changed checksum), the clock ECO and repair stages as stages of every level's flow in place of the grade tree's text edits, the new tests and proofs for every survivor of three mutant draws at every level, the unit tests of the edge-hold model, coverage and mutants in CI at every level, and the design review's M1 to M8.

Also for release 2.1: the camera port's mend at every level with the bench's withdrawn-last-word cases (failing before the mend at every level), the mutant proofs rerun on the mended RTL (`make formal`, `formal-edge-hold`, `formal-grade`, `formal-grade-idle`), placement without mirroring at every level, the grade's strip spread, the routed-layout stages at every level with the clock ECO's level skip and repeated repair rounds, and new layouts of all three levels with their views committed and SIGNOFF PASS at each in the working build.

Also for release 2.1: the clock ECO's level skips in routed and extracted rounds, with which release 1.1's level meets every clock-tree limit (1.923 ns below the memory gate, was 2.025 ns), and the grade's layout built again from a clean clone equal to its committed views.

Also for release 2.1: the ECO level's hold-repair net naming (the open net of 44602ee), the diodes beside every SRAM pin at every level with their stage checks, the own script `antenna_strict` (seen to fail on a generated inverter at ratios of 441.7 and 230.8) with absolute paths for KLayout, whose test `tests/test_scripts.py` runs it as `make signoff` does (it failed before the paths were made absolute), all three levels built again with them from an empty build folder (layout inputs of 15acbd8), and release 2.1 itself: SIGNOFF PASS at all three levels with `--record` and `--release` on a clean clone of 990f2d8, every own script passing, and the hand-off views read back.

Open: nothing of release 2.1. Releases 1.2 (7ba9603) and 2.0 (f63ffa5) keep the camera-port defect, which release 2.1 mends at both of their levels, and their layouts were not measured with `antenna_strict`. Every ECO and metal-change script in the tree is a stage of the current build, so none of them runs only at an older commit. `grade_133/scripts/release_timing.tcl`, an analysis outside the build and CI, times release 1.2's layout at 7.50 ns and was run at 8a04516 (`runs/grade_133_release_timing.rst`). The weaknesses below stay listed.

These weaknesses are known and stay open:

- Mutant 91 at every level, and 21 of the draw `--seed 3`, answer a score read one core cycle sooner after a fit. The interface gives where the fit ends but not the exact answer time of a core access, so no test written from it can catch them, and they are listed misses (`runs/mutants.rst`).
- The draw `--seed 3` catches 25 of 30 over all modules at every level, one under the bar, because the check counts proved mutants as survivors. Proofs show that 10, 11, 15, 18 and 102 change no output, and 21 is the listed miss above. Mutant 103 of `--seed 2` (104 at the ECO level) is proved for a `clk` edge in every `ring_clk` interval, which the interface's clock periods give (`runs/mutants.rst`). The default draw and `--seed 2` pass at every level.
- The SRAM pins' diodes are held within 80 µm of their pins, not beside them in every case: legalization put some 61 to 62 µm away at the crowded ends of the 64-bit SRAMs' edges. Whether a diode joins the pin's wire below the metal that carries the net away is left to the router, and `antenna_strict` is the measure.
- The ECO level's mended hold-repair naming was tried on one database, not exercised in the level's build, which needed no delay cell.
- In release 1.2 the ECO moved three existing loads behind new buffers where every copy of a signal was at the fanout limit, and the router moved wires of neighbouring nets, so the block's worst setup fell from +0.642 to +0.568 ns, now on the filter's shared adder (`runs/eco_edge_hold.rst`).
- Known limits of the hand-off are in `doc/integration.rst`: each early model holds only beside its late one, and the CDL netlist is compared with the netlist, not with the layout.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick's `convert` for the layout picture, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`. `HOME` must name a folder (an empty one will do), since Magic, which the sign-off's LVS runs, exits on signal 11 without it; `make signoff` stops at once with that message when `HOME` is unset.

## Test

    make test

runs, in two lanes side by side, the 133 MHz grade's flow through placement with its floorplan, scan and constraint checks (`make grade-133-check-flow`) and `signoff run --early` on its placed database, and beside it the model's unit tests with the test of `antenna_strict`'s paths (`tests/test_scripts.py`), `signoff run signoff/chert_ct.toml --only lock,design,bench,coverage,mutants` with `signoff run --early` of release 1.1 on its synthesized netlist, `signoff run signoff/chert_ct_edge_hold.toml --only lock,design,bench,coverage,mutants` on the patched copies with `signoff run --early` of the ECO level on its resynthesized netlist, and `signoff run signoff/chert_ct_133.toml --only lock,design,bench,coverage,mutants` on the grade's RTL. The released layouts do not change, so their flow runs in `make signoff` alone (`make test-flow-lane` runs release 1.1's flow through placement with its checks). The testbench that every level shares is no longer frozen, so coverage and mutants run at every level. Rehearsals of `.ci/run` from clean clones with an empty `HOME` and the lanes' default threads, 8 and 6 (`CI_GRADE_THREADS`, `CI_BENCH_THREADS`), passed at 4863446 in 22.7 minutes, at 8865cd0 in 16 minutes and at 7c7c684 in 20 minutes, each while a layout of the grade shared the machine, with coverage and mutants at every level, at 8759b8e in 13.8 minutes while a hand-off ran, at 6136e8a in 16.7 minutes, at c4ed719 in 24.7 minutes while the release run's two layouts and a sign-off shared the machine, and at 3f2308c in 13.3 minutes with the machine to itself (69 model and script tests passing).

| check | release 1.1 (`chert_ct`) | release 1.2 ECO level (`chert_ct_edge_hold`) | 133 MHz grade (`chert_ct_133`) |
| --- | --- | --- | --- |
| lock, design, bench | CI and `make signoff` | CI and `make signoff` | CI and `make signoff` |
| coverage, mutants | CI and `make signoff` | CI and `make signoff` | CI and `make signoff` |
| views and final-file checksums against `views/` (`rebuilt`) | `make signoff` | `make signoff` | `make signoff` |
| design file of the ECO level against release 1.1's | not applicable | CI | not applicable |
| flow through placement with the floorplan, scan and constraint checks | `make test-flow-lane` | not applicable (an ECO on the routed layout) | CI |
| early check | CI, on the synthesized netlist | CI, on the resynthesized netlist | CI, on the placed database |
| every other check of the command, and the own scripts | `make signoff` | `make signoff` | `make signoff` |

## Build and sign-off

The flow's stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `fill`, `clock-eco`, `eco`, `repair-eco` and `final`; each writes a checkpoint database under `build/flow/` and is remade only when the contents of its inputs or settings change (`flow/README.rst`). `make eco-edge-hold` applies the patches of `eco/edge_hold/` to copies in `build/eco_edge_hold/src/`, synthesizes the patched RTL with the release's own script, and runs the ECO's stages on `build/flow/final.odb` to `build/eco_edge_hold/flow/` (`eco/edge_hold/README.rst`). `make grade-133` builds the 133 MHz grade: it applies `grade_133/rtl.patch` to release 1.2's patched RTL in `build/grade_133/src/` and runs the release's own flow scripts, with the grade's constraints and settings, in a tree of their own that writes to `build/grade_133/flow/` (`grade_133/README.rst`). With `make -j3 signoff` the layouts are built side by side. Every layout stage runs on the 8 threads that `LAYOUT_THREADS` in the Makefile sets, whatever the environment holds, because the tools repeat a layout only at one thread count, and `make signoff` prints that count and the versions of the tools and the kit first. `make views` writes each level's LEF, its Liberty models of both modes at the slow and fast corners and the SHA-256 checksums of its final netlist, DEF and GDS to `build/views/`, and `make views-commit` copies them into `views/`, which the sign-off's `rebuilt` check compares with every build (`views/README.rst`); `make signoff` fails where `views/` differs from the checked-out commit. `make signoff` builds the three levels, runs the three sign-off commands side by side and then the project's own scripts in `tests/signoff/` on each level (`make signoff-scripts`, `make signoff-scripts-edge-hold`, `make signoff-scripts-grade`); `SIGNOFF_FLAGS=--record` renews every level's rows of `runs/signoff.csv`, and `make signoff-release` runs `signoff run --release` on every level of the build at hand. From a clean checkout release 1.1 alone took 85 minutes on 8 threads at 64cad52, 49 minutes of it the layout, on a machine without other runs; at 7ba9603 the ECO level's build took 28 minutes, each sign-off command 42 and the own scripts of both levels 22 (`runs/release_1_2.rst`). `make handoff` writes the GDS, an abstract LEF with antenna data, Liberty models of both modes at the slow and fast corners (late and early), the netlist and the netlists with supplies (Verilog and CDL), SPEF at the slow and fast corners, the SDC of both modes and the scan chains to `build/handoff/`, and `make handoff-check` reads them back (`tests/handoff/README.rst`); `make handoff-edge-hold` and `make handoff-check-edge-hold` do the same for the ECO level in `build/handoff_edge_hold/`, and `make handoff-grade` and `make handoff-check-grade` for the grade in `build/grade_133/handoff/`, where the read-back also compares every pin of the grade's LEF with release 1.2's (`lef/pins_as_reference`). `make check-loads` finds outputs that drive nothing on any database, and `make formal`, `make formal-edge-hold`, `make formal-grade` and `make formal-grade-idle` run the mutant proofs.
