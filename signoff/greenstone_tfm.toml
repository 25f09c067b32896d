include = ["signoff/greenstone_tfm.limits.toml", "signoff/greenstone_tfm.settings.toml"]
design = "designs/greenstone_tfm.json"

[files]
synth = "build/greenstone_tfm/synth/greenstone_tfm.v"
def = "build/greenstone_tfm/final/greenstone_tfm.def"
gds = "build/greenstone_tfm/final/greenstone_tfm.gds"
