proc read_arrivals {path} {
  if {![file exists $path]} {
    error "$path not found"
  }
  set file [open $path]
  set rows {}
  set parasitics ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {parasitics (.*)$} $line -> parasitics]} {
      continue
    }
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lappend rows $line
  }
  close $file
  return [list $parasitics $rows]
}
