# the top at the 133 MHz grade (the plan, section Speed grade): the core clock at 7.5 ns on the
# same database as the 120 MHz grade, the bench at 7.5 ns by its design description
include = ["signoff/greenstone_tfm.limits.toml", "signoff/greenstone_tfm.settings.toml"]
design = "designs/greenstone_tfm-133mhz.json"

[files]
synth = "build/greenstone_tfm/synth/greenstone_tfm.v"
def = "build/greenstone_tfm/final/greenstone_tfm.def"
gds = "build/greenstone_tfm/final/greenstone_tfm.gds"

[[macro]]
name = "tfm_partition"
lef = "build/tfm_partition/final/tfm_partition.lef"
gds = "build/tfm_partition/final/tfm_partition.gds"
lib = { slow = "build/tfm_partition/final/tfm_partition_slow.lib", typical = "build/tfm_partition/final/tfm_partition_typ.lib", fast = "build/tfm_partition/final/tfm_partition_fast.lib" }
report = "build/signoff/tfm_partition-133mhz/report.json"

[[mode]]
name = "func"
sdc = ["constraints/greenstone_tfm.func.sdc"]
vars = { PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/greenstone_tfm.shift.sdc"]

[[goal]]
figure = "period_ns"
max = 7.5

# release 1.3's 141.7 mW goal scaled by the clock, 8.333 / 7.5, on the locked workload at 7.5 ns
[[goal]]
figure = "power_mw"
max = 157.4
