include = ["signoff/piombino.limits.toml", "signoff/piombino.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/piombino/synth/piombino.v"
odb = "build/piombino/final/piombino.odb"
gds = "build/piombino/final/piombino.gds"

# The kit's extra DRC rules are left out, as a release run of over 10,000 cells
# leaves them out: on this 2.93 x 2.93 mm die they ran over two hours on two
# tiles without finishing (run r06). The main rules and the density rules run.
[decks]
extra_rules = false
