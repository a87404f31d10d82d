include = ["signoff/piombino.limits.toml", "signoff/piombino.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# Release 1.3: the NO-DATA FDF change as an ECO on release 1.2's final database.
[files]
synth = "build/eco/synth/piombino.v"
odb = "build/eco/final/piombino.odb"
gds = "build/eco/final/piombino.gds"

# The extra rules run in a configuration of their own (piombino_eco_drc.toml).
[decks]
extra_rules = false

# Filler cells are not counted by the placement item, so those that the new cells replace need no
# exception.
[frozen]
start = "build/piombino/final/piombino.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ECO TARGETS
# 15 new cells on filler sites, no cell moved or resized, and 36 nets with new wires: the 14 new
# nets and 22 existing ones (16 routed anew, six packet_fmt nets with a branch to a new pin).
[[goal]]
figure = "cells_added"
max = 15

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
max = 36

# FAULTS OF THE NEW CONDITION
# Each edits the RTL patch, and the bench must fail on the copy that make builds from it.
[[fault]]
patch = "tests/cases/eco_faults/nodata_fmt_bit4.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/nodata_count_low_bits.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_faults/nodata_any_fmt.patch"
build = "make eco-src"
fails = "bench"
