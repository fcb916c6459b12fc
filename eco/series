mbist_fails_rtl.patch
mbist_fails_constraints.patch
mbist_fails_bench.patch
