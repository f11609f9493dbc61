include = ["signoff/keila_dnp_13taps.limits.toml", "signoff/block.toml"]
design = "designs/keila_dnp_13taps.json"

[files]
synth = "build/keila_dnp_13taps/synth/keila_dnp.v"
def = "build/keila_dnp_13taps/flow/final.def"
gds = "build/keila_dnp_13taps/flow/final.gds"
