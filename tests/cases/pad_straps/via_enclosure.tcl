# TopVia2 cuts at the arrays' own 0.5 um enclosure, so the cuts beside the finger gap come within
# 0.5 um of it.
dict set pad_straps::settings via_enclosure 0.5
