mbist_fails_rtl.patch
mbist_fails_constraints.patch
mbist_fails_bench.patch
export_framing_rtl.patch
walk_idle_rtl.patch
export_idle_bench.patch
