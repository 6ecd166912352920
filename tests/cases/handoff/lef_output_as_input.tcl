# the first output pin declared as an input
lassign $argv good bad
set source [open $good]
set text [read $source]
close $source
set target [open $bad w]
puts -nonewline $target [regsub {DIRECTION OUTPUT ;} $text {DIRECTION INPUT ;}]
close $target
