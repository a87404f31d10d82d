include = ["signoff/piombino.limits.toml", "signoff/piombino.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# Release 1.4: the pad straps in fingers, as a metal-only ECO on release 1.3's final database.
[files]
synth = "build/eco/synth/piombino.v"
odb = "build/straps/final/piombino.odb"
gds = "build/straps/final/piombino.gds"

# The kit's extra DRC rules, run once on the 1.4 GDS with --only drc.
[decks]
extra_rules = true
