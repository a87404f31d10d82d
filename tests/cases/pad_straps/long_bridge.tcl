# Bridges of 10.5 um make the solid end at each ring leg 30.5 um deep.
dict set pad_straps::settings bridge 10.5
