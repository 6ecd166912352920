# 30 ps added to both tables of the first setup arc in the model, which belongs to a port timed
# against its own clock
lassign $argv good bad
set source [open $good]
set text [read $source]
close $source
set from [string first "timing_type : setup_rising;" $text]
set to [string first "timing()" $text $from]
# the group ends at the next pin where it is its pin's last, so the next pin's loads stay as they are
set next [string first "pin(\"" $text $from]
if {$next >= 0 && $next < $to} {
  set to $next
}
set group [string range $text $from [expr {$to - 1}]]
set later [subst -nobackslashes -novariables [regsub -all {(-?[0-9]+\.?[0-9]*)(?=[,"])} $group {[expr {\1 + 30}]}]]
set target [open $bad w]
puts -nonewline $target [string replace $text $from [expr {$to - 1}] $later]
close $target
