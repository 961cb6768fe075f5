cd . && bench +test=workload +case=workload +case_root=tests/cases/ +period_ns=0.833
