include = "signoff/tsr.toml"

# the bench run that idles: the base's by default, a revision's (which
# names its cases) given by make signoff
[vars]
idle_run = "test=idle"

# the idle run's activity, for the idle power target
[power]
workload = "$idle_run"
