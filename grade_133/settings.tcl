# synthesis at the grade's period
set synth(clock_period_ps) 7500
set synth(abc_script) {+strash;dch,-f;map,-D,7500;topo;stime,-c;upsize,-c,-D,7500;dnsize,-c,-D,7500;stime,-c}

# the strip's rows near the camera bus were 95% full after the move west (y 850 to 900 um), and
# the ECO stage's hold buffers on the port registers' nets landed 150 to 950 um away on the
# clean build of 5747a2f. Spread to the placement density, the strip holds at most 65% in any
# 50 um of y.
set place(strip_density) 0.60

# clock ECO on the routed layout (grade_133/clock_eco.tcl)
set eco(clock_mean_late_ns) 0.05
set eco(clock_reach_um) 300.0
set eco(clock_tolerance_ns) 0.03
# 1.95 ns, the closure plan's 2.0 ns less a margin, as a late arrival with the 5% derate
set eco(clock_below_ns) 2.05
set eco(clock_chain_trims) 3

# second repair round on the ECO stage's routed wires (grade_133/repair_eco.tcl). Sign-off read
# 0.03 ns more hold than the flow's extraction on the working build (+0.099 against +0.069 ns).
set eco(repair_hold_margin_ns) 0.03

# no new sg13g2_buf_1 in the repairs on routed wires: in the release run's build of c4ed719 the
# ECO stage's fanout buffer fanout12208 and the second round's fanout12840, both sg13g2_buf_1,
# drove 0.30 and 0.35 pF of routed wire (limit 0.30 pF) that their estimates had put lower
set eco(dont_use) {sg13g2_buf_1}

# the ECO stage starts from the clock ECO's database, and the final stage from the second
# repair round's
set eco(start) clock_eco
set final(start) repair_eco
