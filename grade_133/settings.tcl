# synthesis at the grade's period
set synth(clock_period_ps) 7500
set synth(abc_script) {+strash;dch,-f;map,-D,7500;topo;stime,-c;upsize,-c,-D,7500;dnsize,-c,-D,7500;stime,-c}
