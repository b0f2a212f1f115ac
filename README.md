# Chert-CT

Chert-CT is the correlation tracker engine of a solar image-stabilization controller, built as one hard macro in IHP SG13G2 at 118 MHz. It stores 80 by 80 pixel camera frames in double-buffered SRAM, finds the shift of a 48 by 48 pixel reference at 225 integer positions by the sum of absolute differences in fifteen correlator lanes, refines it to a Q8.8 sub-pixel offset, predicts the next search centre with a steady-state Kalman filter and drives the tip and tilt mirror through two biquad controllers. Configuration and status travel over an 8-bit register ring on its own 25 MHz clock.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Status

Work in progress: RTL, testbench and flow through placement are being brought up. No figure below is signed off.

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 with numpy and pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test

    make test

runs the model's unit tests, `signoff run signoff/chert_ct.toml --only lock,design,bench`, the flow through placement, and `signoff run --early` on the placed database.
