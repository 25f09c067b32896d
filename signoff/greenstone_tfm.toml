# the top at the 120 MHz grade: the specification's 8.333 ns core clock
include = ["signoff/greenstone_tfm.limits.toml", "signoff/greenstone_tfm.settings.toml"]
design = "designs/greenstone_tfm.json"

[files]
synth = "build/greenstone_tfm/synth/greenstone_tfm.v"
def = "build/greenstone_tfm/final/greenstone_tfm.def"
gds = "build/greenstone_tfm/final/greenstone_tfm.gds"

[[macro]]
name = "tfm_partition"
lef = "build/tfm_partition/final/tfm_partition.lef"
gds = "build/tfm_partition/final/tfm_partition.gds"
lib = { slow = "build/tfm_partition/final/tfm_partition_slow.lib", typical = "build/tfm_partition/final/tfm_partition_typ.lib", fast = "build/tfm_partition/final/tfm_partition_fast.lib" }
report = "build/signoff/tfm_partition/report.json"

# the functional SDC takes its own period, 8.333 ns, where PERIOD is unset
[[mode]]
name = "func"
sdc = ["constraints/greenstone_tfm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greenstone_tfm.shift.sdc"]

# release 1.3 power recovery: 10% below release 1.2's 157.48 mW on the locked workload
[[goal]]
figure = "power_mw"
max = 141.7
