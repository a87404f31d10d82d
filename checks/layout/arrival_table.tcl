proc read_arrivals {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set file [open $path]
  set rows {}
  set parasitics ""
  set high_ns -
  foreach line [split [read $file] "\n"] {
    regexp {high phase ([0-9.]+) ns} $line -> high_ns
    if {[regexp {parasitics (.*)$} $line -> parasitics]} {
      continue
    }
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lappend rows $line
  }
  close $file
  return [list $parasitics $rows $high_ns]
}
