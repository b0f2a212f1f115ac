Wire model against extraction
=============================

The flow estimates wires before routing in two ways: ``estimate_parasitics -placement`` with
``place(signal_rc)`` and ``place(clock_rc)`` (placement and clock tree stages) and
``estimate_parasitics -global_routing`` with ``grt(layer_rc)`` (global route stage). Their values
had not been compared with extraction. In the first routed pass setup fell from +0.060 ns after
the clock tree to −0.846 ns at the global route and −0.502 ns on the flow's own extraction after
detailed route. This record measures the wires of the routed block of commit e341aef, compares
both estimates with sign-off's extraction net by net and path by path, and sets the three values
from the measurement.

Data
----

- **final**: the sign-off layout of e341aef
  (``build/signoff/chert_ct/layout/final.odb``, the flow's ``final.odb`` as sign-off exported it)
  with sign-off's own SPEF, ``parasitics/slow_1p08V_125C.spef`` in the slow corner and
  ``fast_1p32V_m40C.spef`` in the fast one. 56,283 nets, 2,323 of them in the clock network.
- **route**: the flow's ``route.odb`` of e341aef (detailed route before the ECO, same netlist as
  ``grt.odb``, same guides), extracted here with sign-off's recipe
  (``parasitics/slow_1p08V_125C.tcl``: the kit's ``IHP_rcx_patterns.rules``, 20 Ω per via,
  22 Ω per contact) and given sign-off's corner scaling. This pair carries no ECO detour, and its
  global-route estimate is the grt stage's own: with the e341aef values it gives −0.846 ns, the
  figure of ``reports/grt.txt``.

Sign-off writes one extraction three times and scales it by ``*C_UNIT`` alone: **1.12 pF** in
the slow SPEF, 1 in the typical, **0.88** in the fast (below the header the three files are the
same, and the same as the flow's ``final.spef``). Resistance is not scaled. All
capacitances here are the slow corner's, 1.12 times the raw extraction, unless marked otherwise.

Coupling: the SPEF holds coupling capacitances (couplings under 0.1 fF were grounded by the
extractor). OpenSTA without SI, as in sign-off, takes each coupling capacitance to ground at
factor 1, and so does this measurement: a net's C is its ground plus its coupling capacitance.

Timing is the flow's: ``flow/sdc/chert_ct.sdc`` with the tree built, slow and fast corners as
``read_corners`` defines them, the same database and netlist for every source of parasitics;
only the parasitics change. Sign-off's own STA (``func.sdc``, OCV derates) was not used, so
absolute slacks differ from ``runs/signoff.csv``; the differences between sources do not depend
on that.

27 nets of *final* were detoured by the ECO's re-route (23 whose routed length grew by more than
30% and 50 µm since ``route.odb`` to over 1.5 times their Steiner length, and 4 new ones; up to
5,035 µm for a 955 µm Steiner tree). No wire model predicts them; the figures for *final* leave
out the endpoints whose worst extracted path crosses one ("clean"), and the fits leave out the
nets. Without that, the worst setup slack on the SPEF is −11.435 ns on ``u_cam_if`` and every
comparison is dominated by those few paths.

How to rebuild
--------------

``flow/scripts/correlate_rc.py`` runs ``flow/scripts/correlate_rc.tcl`` in OpenROAD and writes the
tables below to ``OUT/correlation.rst`` and the fitted values to ``OUT/fitted_rc.tcl`` (about
5 minutes on 4 threads), from the checkout of a clean clone after ``make signoff``::

    S=build/signoff/chert_ct
    F=build/flow
    python3 flow/scripts/correlate_rc.py --odb $S/layout/final.odb \
        --spef $S/parasitics/slow_1p08V_125C.spef --spef-fast $S/parasitics/fast_1p32V_m40C.spef \
        --earlier-odb $F/route.odb --before e341aef --out build/correlation/final --threads 4

For *route*, the SPEFs were made with sign-off's script on ``route.odb`` (write ``typ.spef``, then
``slow.spef`` and ``fast.spef`` with ``*C_UNIT 1.12 PF`` and ``0.88 PF``) and the same command run
with ``--odb $F/route.odb`` and without ``--earlier-odb``. The fit from *route* gives the same
values within 2.5% (Metal2 1.28e-4 instead of 1.25e-4, the rest within 1%).

Per layer
---------

Least squares over all routed nets of *final* of the extracted C against the routed length on
each layer (lengths from ``report_wire_length -detailed_route``), and of the extracted R against
the routed length per layer and the via count. "single" is C/L over the nets with 90% of their
length on that layer (signal: 932, 2,160, 636 and 493 nets). No net is routed on Metal1 beyond
pin access, and none above Metal5.

.. list-table::
   :header-rows: 1

   * - layer
     - routed, signal
     - R (kΩ/µm)
     - C slow (pF/µm)
     - of it ground / coupling (fF/µm)
     - C typical (pF/µm)
     - single-layer nets C slow (pF/µm)
     - clock nets C slow (pF/µm)
   * - Metal2
     - 717,937 µm
     - 4.43e-4
     - 1.66e-4
     - 0.130 / 0.036
     - 1.48e-4
     - 1.64e-4
     - 1.57e-4
   * - Metal3
     - 1,337,662 µm
     - 4.41e-4
     - 2.31e-4
     - 0.084 / 0.147
     - 2.06e-4
     - 2.11e-4
     - 2.38e-4
   * - Metal4
     - 837,064 µm
     - 4.37e-4
     - 1.91e-4
     - 0.121 / 0.070
     - 1.70e-4
     - 1.93e-4
     - 1.52e-4
   * - Metal5
     - 643,171 µm
     - 4.41e-4
     - 2.18e-4
     - 0.081 / 0.137
     - 1.95e-4
     - 2.07e-4
     - 2.10e-4
   * - via
     - 343,003 vias
     - 20.0 Ω each
     -
     -
     -
     -
     -

Resistance is 0.44 Ω/µm on every layer (clock nets alike, 0.434 to 0.449), 10% below the tech
LEF's 0.103 Ω/sq over 0.21 µm that the flow had. Capacitance is mostly coupling on the horizontal
layers Metal3 and Metal5, where the long buses run side by side, and mostly ground on Metal2 and
Metal4. It varies with the neighbourhood far more than between layers: over the signal nets
longer than 200 µm with 80% of their length on one layer, the 10th to 90th percentile is 0.13 to
0.27 fF/µm on Metal5 (553 nets), 0.14 to 0.24 on Metal4 (388) and 0.17 to 0.27 on Metal3 (508).
For example ``net856`` of ``u_cam_if``, 791 µm of Metal5, has 0.24 fF/µm of which 0.16 is
coupling (0.27 and 0.20 in ``route.odb``), and the fanout nets of ``u_score_unit`` have 0.13 to
0.17 fF/µm on Metal4 with hardly any coupling.

Clock nets do not keep to Metal4 and Metal5: 49% of their routed length (141,069 of 288,462 µm) is
on Metal2 and Metal3. 1,300 of the 2,323 clock nets have most of their routed length there, 1,200
of them ``clknet_*`` nets of the tree, and 1,202 have most of their global-route guide there
already. ``set_routing_layers -clock
Metal4-Metal5`` evidently does not hold for them; this was not looked into further.

The lengths behind the two estimates, signal nets of *final* routed within 1.5 times their
Steiner length plus 50 µm:

.. list-table::
   :header-rows: 1

   * - Steiner length of the net
     - nets
     - routed / Steiner
     - global-route estimate / routed
   * - under 20 µm
     - 33,316
     - 1.047
     - 1.471
   * - 20 to 50 µm
     - 8,264
     - 1.037
     - 1.143
   * - 50 to 100 µm
     - 4,608
     - 1.043
     - 1.063
   * - 100 to 200 µm
     - 3,623
     - 1.032
     - 1.031
   * - 200 to 500 µm
     - 2,753
     - 1.028
     - 1.010
   * - over 500 µm
     - 1,259
     - 1.069
     - 1.004

The placement's Steiner tree is the routed length within 3 to 7%. The global-route estimate
(segments between gcell centres and a stub from each pin to its gcell centre) is right on long
nets but 47% long on short ones, and the excess is on Metal2: the estimate lays 930,943 µm there
against 717,937 µm routed, and within 5% of the routed length on Metal3 to Metal5.

Chosen values
-------------

.. list-table::
   :header-rows: 1

   * - setting
     - e341aef (R kΩ/µm, C pF/µm)
     - now
     - from
   * - ``place(signal_rc)``
     - 1.0e-3, 2.0e-4
     - 9.85e-4, 2.05e-4
     - C: extracted C over Steiner length, summed over the 3,481 signal nets on the 1,000 worst
       setup paths. R: the Elmore delay summed over the 2,622 nets above 10 ps is 2.23 times the
       estimate's at the wire's own 4.41e-4 (via stacks of 20 Ω at each pin and the routed tree's
       shape), so 2.23 × 4.41e-4
   * - ``place(clock_rc)``
     - 8.0e-4, 1.8e-4
     - 1.08e-3, 1.68e-4
     - C: load-weighted fit (each net weighted by one over its extracted wire and pin
       capacitance) over the 1,545 clock nets on the worst setup and hold paths; summed it would
       be 1.88e-4. R: as for signals, 2.50 × 4.34e-4
   * - ``grt(layer_rc)`` Metal2
     - 4.9e-4, 2.0e-4
     - 4.43e-4, 1.25e-4
     - R: measured. C: load-weighted fit of the extracted C of the 5,026 nets on the worst paths
       over the length the estimate itself lays on each layer (one probe estimate per layer)
   * - Metal3
     - 4.9e-4, 2.0e-4
     - 4.41e-4, 1.87e-4
     - as Metal2
   * - Metal4
     - 4.9e-4, 2.0e-4
     - 4.37e-4, 1.82e-4
     - as Metal2
   * - Metal5
     - 4.9e-4, 2.0e-4
     - 4.41e-4, 1.68e-4
     - as Metal2
   * - Metal1
     - 8.4e-4, 2.0e-4
     - unchanged
     - no routed wire and no estimated one (the probe lays 0 µm there)

The global-route values are not the physical ones of the table above: they are per micron of
the estimate's own length, which runs long on short nets, hence Metal2 at 1.25e-4 against
1.66e-4 measured. The load weighting makes the relative error of each cell's load small,
which is what sets its delay. The global-route estimate adds its own vias (20 Ω each, from the
tech LEF, as sign-off), so its layer resistance is the wire's; its Elmore delay then comes to
0.96 of extraction summed over the nets above 10 ps.

Choosing between fits went by the slack of the 200 worst clean endpoints (mean of estimate minus
SPEF, *final* / *route*):

- global route: e341aef values −0.613 / −0.505; the measured per-layer C of the table −0.570 /
  not run; that times 0.85 −0.134, times 0.7 +0.293; Metal2 cut to the routed length and
  Metal3 to Metal5 measured −0.389 / −0.283; the chosen fit −0.082 / +0.009.
- placement, signal C: 1.7e-4 +0.371; 1.9e-4 +0.110 / +0.189 (the load-weighted fit); 2.0e-4
  −0.021 / +0.064; 2.05e-4 −0.085 / +0.001; 2.1e-4 −0.138 / −0.048; 2.2e-4 −0.252 / −0.157.
  The signal resistance hardly matters there: 5e-4 and 1e-3 differ by 0.004 ns.

Net by net
----------

Estimate over extraction on *final*, nets not detoured (53,921 signal, 2,323 clock). Load is wire
plus pin capacitance; Elmore is the worst driver-to-sink delay with the pin loads, summed over the
nets above 10 ps extracted (2,622 signal, 130 clock).

.. list-table::
   :header-rows: 1

   * - estimate
     - values
     - class
     - C summed
     - C per net, median
     - load per net, median / 90th percentile
     - Elmore summed / median
   * - placement
     - e341aef
     - signal
     - 0.947
     - 1.086
     - 1.024 / 1.137
     - 0.993 / 1.025
   * - placement
     - now
     - signal
     - 0.971
     - 1.113
     - 1.031 / 1.151
     - 1.000 / 1.030
   * - placement
     - e341aef
     - clock
     - 0.949
     - 1.071
     - 1.028 / 1.146
     - 0.845 / 0.590
   * - placement
     - now
     - clock
     - 0.936
     - 1.066
     - 1.025 / 1.149
     - 0.934 / 0.720
   * - global route
     - e341aef
     - signal
     - 1.079
     - 1.348
     - 1.115 / 1.354
     - 1.144 / 1.098
   * - global route
     - now
     - signal
     - 0.902
     - 1.027
     - 1.009 / 1.201
     - 0.950 / 0.930
   * - global route
     - e341aef
     - clock
     - 1.141
     - 1.253
     - 1.103 / 1.248
     - 1.419 / 1.235
   * - global route
     - now
     - clock
     - 0.942
     - 0.984
     - 0.992 / 1.117
     - 1.187 / 1.112

*route* gives the same C and load ratios within 0.02.

Path by path
------------

Slack at the slow corner (hold also at the fast one), estimate against SPEF. "worst" is the
worst slack over the endpoints counted, by the estimate and on the SPEF (not always the same
endpoint). For the 200 worst endpoints on the SPEF: mean and rms of estimate minus SPEF and the
mean over the 10 worst of them; "by est." is the mean difference over the 200 worst by the
estimate instead. Negative: the estimate is pessimistic.

.. list-table::
   :header-rows: 1

   * - database
     - estimate
     - values
     - setup worst, est. / SPEF
     - 200 worst: mean, rms
     - 10 worst
     - by est.
     - hold slow worst, est. / SPEF; 200 mean
     - hold fast worst, est. / SPEF; 200 mean, rms
   * - final
     - placement
     - e341aef
     - −1.567 / −0.627
     - −0.021, 0.319
     - −0.811
     - −0.070
     - +0.087 / −0.098; +0.099
     - +0.040 / −0.168; +0.175, 0.188
   * - final
     - placement
     - now
     - −1.701 / −0.627
     - −0.085, 0.347
     - −0.944
     - −0.136
     - +0.136 / −0.098; +0.124
     - +0.014 / −0.168; +0.183, 0.198
   * - final
     - global route
     - e341aef
     - −1.968 / −0.627
     - −0.613, 0.702
     - −1.246
     - −0.747
     - +0.093 / −0.098; +0.249
     - −0.150 / −0.168; +0.163, 0.179
   * - final
     - global route
     - now
     - −1.255 / −0.627
     - −0.082, 0.275
     - −0.494
     - −0.172
     - −0.037 / −0.098; +0.169
     - −0.049 / −0.168; +0.100, 0.112
   * - route
     - placement
     - e341aef
     - −0.311 / −0.996
     - +0.064, 0.270
     - +0.356
     - −0.003
     - +0.034 / −0.200; +0.173
     - −0.012 / −0.191; +0.185, 0.188
   * - route
     - placement
     - now
     - −0.398 / −0.996
     - +0.001, 0.269
     - +0.278
     - −0.067
     - +0.071 / −0.200; +0.172
     - −0.054 / −0.191; +0.194, 0.197
   * - route
     - global route
     - e341aef
     - −0.846 / −0.996
     - −0.505, 0.597
     - −0.156
     - −0.664
     - +0.019 / −0.200; +0.181
     - −0.171 / −0.191; +0.159, 0.167
   * - route
     - global route
     - now
     - −0.113 / −0.996
     - +0.009, 0.262
     - +0.410
     - −0.103
     - −0.129 / −0.200; +0.114
     - −0.078 / −0.191; +0.106, 0.114

With the new values the global-route estimate is within 0.1 ns of sign-off on average over the
200 worst setup endpoints of both databases (it was 0.5 to 0.6 ns pessimistic), and its own 200
worst are 0.10 to 0.17 ns pessimistic rather than 0.66 to 0.75. The placement estimate was
already within 0.1 ns on that average and stays so; its signal values moved by under 3%, the
clock capacitance by 7% and the clock resistance by 35%.

What the values cannot reach is the spread between path families, which comes from the
neighbourhood of single long nets (rms 0.26 to 0.35 ns with every set of values tried): the
``u_score_unit`` fanout paths (worst on *final*, −0.627 ns) run long Metal4 nets with hardly any
coupling and are 0.5 ns (global route) and 0.9 ns (placement) pessimistic; the ``u_cam_if``
``sof_q`` to ``claim_search_q`` path (worst on *route*, −0.996 ns) runs ``net856`` and other
nets of high coupling and is now 0.6 ns (placement, −0.398) and 0.9 ns (global route, −0.113)
optimistic, and the ``u_corr_seq.window_shift_q`` broadcasts by 0.2 to 0.4 ns. The e341aef
global-route values met that path (−0.846 against −0.996) only because they overestimated every
net by 8 to 35%. No set of global-route values tried brought the 10 worst of both databases
within 0.4 ns; the chosen one has the smallest larger of the two (0.49 ns on *final*, 0.41 on
*route*; 0.73 to 1.25 for the others).

Hold at the fast corner stays 0.1 to 0.2 ns optimistic over its 200 worst endpoints, because the
estimates give the fast corner the slow corner's capacitance while sign-off gives it 0.88/1.12
of it. With ``-corner fast`` values at 0.786 times these (run ``fitted_fast`` of the script) the
global-route estimate comes to +0.023 ns (rms 0.042) on *final* and +0.039 ns (rms 0.056) on
*route*, and the placement to +0.100 and +0.118. That change belongs in ``set_wire_parasitics``
and ``set_layer_parasitics`` (``flow/scripts/common.tcl``) and is not made here.

The stages on one netlist
-------------------------

Worst setup slack of ``route.odb`` at the slow corner, flow SDC:

.. list-table::
   :header-rows: 1

   * - parasitics
     - e341aef values
     - values now
   * - placement estimate
     - −0.311
     - −0.398
   * - global-route estimate (the grt stage's figure)
     - −0.846
     - −0.113
   * - extraction read as ``eco.tcl`` and ``final_report.tcl`` read it (``*C_UNIT 1`` in both
       corners)
     - −0.502
     -
   * - extraction with sign-off's corner scaling (1.12 slow, 0.88 fast)
     - −0.996
     -

The −0.50 ns "after detailed route" of the first pass is itself 0.49 ns better than what
sign-off sees on the same wires, because the flow's own extraction reads one SPEF into both
corners unscaled. The ECO stage repairs on that view. Scaling the flow's extraction as sign-off
does (or reading sign-off-scaled SPEFs) is a change to ``eco.tcl`` and ``final_report.tcl`` and
is not made here.

Not checked
-----------

- The flow was not run again with the new values; how repair acts on them, and what setup and
  hold then come to after routing, is not known yet.
- One block, one routing (two databases of the same placement). The values are fitted on the
  nets of its worst paths; another placement may weight the layers differently.
- The typical corner, the ``shift`` mode, and sign-off's own STA setup (``func.sdc``, OCV
  derates) were not used; SI is not modelled in sign-off either.
- Metal1 and the TopMetal layers carry no signal wire, so their values are not measured.
- The estimate's length on short nets cannot be corrected by these settings; a per-net term (or
  a smaller gcell for the estimate) was not tried.
- Why 1,202 clock nets have guides on Metal2 and Metal3 under ``-clock Metal4-Metal5``.
