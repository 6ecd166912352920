# 30 ps added to both tables of the first setup arc in the model, which belongs to a port timed
# against its own clock
lassign $argv good bad
set source [open $good]
set text [read $source]
close $source
set from [string first "timing_type : setup_rising;" $text]
set to [string first "timing()" $text $from]
set group [string range $text $from [expr {$to - 1}]]
set later [subst -nobackslashes -novariables [regsub -all {(-?[0-9]+\.?[0-9]*)(?=[,"])} $group {[expr {\1 + 30}]}]]
set target [open $bad w]
puts -nonewline $target [string replace $text $from [expr {$to - 1}] $later]
close $target
