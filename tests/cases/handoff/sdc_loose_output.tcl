# every -max output delay 20 ps shorter than resolved, which would make the file looser than sign-off
lassign $argv good bad
set source [open $good]
set lines {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set_output_delay (\S+) (.*-max.*)$} $line -> delay rest]} {
    set line [format "set_output_delay %.3f %s" [expr {$delay - 20}] $rest]
  }
  lappend lines $line
}
close $source
set target [open $bad w]
puts -nonewline $target [join $lines "\n"]
close $target
