# lines of a sign-off configuration and of the files it includes, paths from the project's root
proc config_lines {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*include\s*=\s*(.*)$} $line -> value]} {
      foreach included [regexp -all -inline {"[^"]*"} $value] {
        lappend lines {*}[config_lines $::env(PROJECT_DIR)/[string trim $included {"}]]
      }
      continue
    }
    lappend lines $line
  }
  return $lines
}
