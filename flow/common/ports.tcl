# port names matching the patterns, each pattern's in index order
proc sorted_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
