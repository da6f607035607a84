# the library memory's master, clock pins, Liberty and LEF from the row of flow/top/memories.tsv that MEMORY
# names, else from the first row
proc read_memory {name} {
  global kit_dir memory_master memory_clock_pins memory_lib memory_lef
  set path flow/top/memories.tsv
  set stream [open $path]
  set rows [lmap line [split [read $stream] "\n"] {
    expr {$line eq "" || [string index $line 0] eq "#" ? [continue] : [split $line "\t"]}
  }]
  close $stream
  if {$name eq ""} {
    set name [lindex $rows 0 0]
  }
  foreach row $rows {
    if {[lindex $row 0] ne $name} continue
    if {[llength $row] != 5} {
      error "read_memory: $path: bad line '[join $row \t]'"
    }
    lassign $row memory_master pins lib lef
    set memory_clock_pins [split $pins ,]
    set memory_lib $kit_dir/$lib
    set memory_lef $kit_dir/$lef
    return
  }
  error "read_memory: MEMORY $name is not a row of $path"
}

read_memory [expr {[info exists ::env(MEMORY)] ? $::env(MEMORY) : ""}]
