# A 3 um gap meets the slit width but leaves 18.5 um fingers under 5 um apart, against TM2.bR.
dict set pad_straps::settings gap 3.0
