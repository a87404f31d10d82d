include = ["signoff/piombino.limits.toml", "signoff/piombino.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# Release 1.3: the NO-DATA FDF change as an ECO on release 1.2's final database.
[files]
synth = "build/eco/synth/piombino.v"
odb = "build/eco/final/piombino.odb"
gds = "build/eco/final/piombino.gds"

# The kit's extra DRC rules, run once on the ECO's GDS with --only drc.
[decks]
extra_rules = true

