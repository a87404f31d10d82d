# An 8 um gap leaves 1.74 um of the east VSS strap's TopMetal2 beside the VDD ring's via, under the
# layer's 2.0 um width.
dict set pad_straps::settings gap 8.0
