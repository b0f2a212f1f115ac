# synthesis at the grade's period
set synth(clock_period_ps) 7500
set synth(abc_script) {+strash;dch,-f;map,-D,7500;topo;stime,-c;upsize,-c,-D,7500;dnsize,-c,-D,7500;stime,-c}

# the strip's rows near the camera bus were 95% full after the move west (y 850 to 900 um), and
# the ECO stage's hold buffers on the port registers' nets landed 150 to 950 um away on the
# clean build of 5747a2f. Spread to the placement density, the strip holds at most 65% in any
# 50 um of y.
set place(strip_density) 0.60

# the clock ECO as the grade's layout was built with it. Its deepest branch ends 1.876 ns below
# the array gate, and no level skip starts.
set eco(clock_below_ns) 2.05
set eco(clock_level_skips) 1
