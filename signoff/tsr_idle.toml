include = "signoff/tsr.toml"

# the idle run's activity, for the idle power target
[power]
workload = "test=idle"
