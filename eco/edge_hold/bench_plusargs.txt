+test=workload +seed=1
+test=idle +seed=2
+test=roles +seed=3
+test=apply +seed=4
+test=scores +seed=5
+test=camera +seed=6
+test=ring +seed=7
+test=reset +seed=8
+test=reset_read +seed=9
+test=reset_apply +seed=10
+test=cases_a +seed=11
+test=cases_b +seed=12
