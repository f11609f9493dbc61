include = ["signoff/keila_dnp.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/keila_dnp/synth/keila_dnp.v"
def = "build/keila_dnp/flow/final.def"
gds = "build/keila_dnp/flow/final.gds"
