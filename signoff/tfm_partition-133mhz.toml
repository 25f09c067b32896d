# the partition at the 133 MHz grade (the plan, section Speed grade): the core clock at 7.5 ns on
# the same database as the 120 MHz grade, the bench at 7.5 ns by its design description
include = ["signoff/tfm_partition.limits.toml", "signoff/tfm_partition.settings.toml"]
design = "designs/tfm_partition-133mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/tfm_partition.func.sdc"]
vars = { PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/tfm_partition.shift.sdc"]

[[goal]]
figure = "period_ns"
max = 7.5

# release 1.3's 19.4 mW goal scaled by the clock, 8.333 / 7.5, on the locked workload at 7.5 ns
[[goal]]
figure = "power_mw"
max = 21.5
