include = ["signoff/piombino.limits.toml", "signoff/piombino.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# Release 1.4: the pad straps in fingers, as a metal-only ECO on release 1.3's final database.
[files]
synth = "build/eco/synth/piombino.v"
odb = "build/straps/final/piombino.odb"
gds = "build/straps/final/piombino.gds"

# The extra rules run in a configuration of their own (piombino_straps_drc.toml).
[decks]
extra_rules = false

# Only the straps' TopMetal1 and TopMetal2 stripes and their TopVia2 arrays change, so every cell,
# pin and layer from Metal1 to TopVia1 must equal release 1.3's.
[frozen]
start = "build/eco/final/piombino.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]

# ECO TARGETS
# No cell is added, removed, moved or resized. The check counts a net whose special wiring changed
# as rerouted, so VDD and VSS, whose straps are the change, make the two; every signal net is on
# the frozen layers or in a pad cell, so none can be among them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
