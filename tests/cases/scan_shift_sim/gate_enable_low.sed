/^ *sg13g2_slgcp_1 /,/;$/ {
  x
  /tied/ {
    x
    b
  }
  x
  s/\.SCE([^)]*)/.SCE(1'b0)/
  T
  x
  s/.*/tied/
  x
}
