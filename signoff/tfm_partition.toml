# the partition at the 120 MHz grade: the specification's 8.333 ns core clock
include = ["signoff/tfm_partition.limits.toml", "signoff/tfm_partition.settings.toml"]
design = "designs/tfm_partition.json"

# the functional SDC takes its own period, 8.333 ns, where PERIOD is unset
[[mode]]
name = "func"
sdc = ["constraints/tfm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfm_partition.shift.sdc"]

# release 1.3 power recovery: 10% below release 1.2's 21.63 mW on the locked workload
[[goal]]
figure = "power_mw"
max = 19.4
