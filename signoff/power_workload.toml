[power]
workload = "test=workload"
