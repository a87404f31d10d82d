include = ["signoff/piombino.limits.toml", "signoff/piombino.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/piombino/synth/piombino.v"
odb = "build/piombino/final/piombino.odb"
gds = "build/piombino/final/piombino.gds"

# The kit's extra DRC rules, run on the final GDS with --only drc (make drc-extra).
[decks]
extra_rules = true
