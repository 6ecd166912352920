# the last signal pin left out
lassign $argv good bad
set source [open $good]
set text [read $source]
close $source
set starts [regexp -all -indices -inline {\n  PIN (\S+)\n    DIRECTION \w+ ;\n    USE SIGNAL ;} $text]
lassign [lindex $starts end-1] from
set name [string range $text {*}[lindex $starts end]]
set to [string first "END $name\n" $text $from]
set target [open $bad w]
puts -nonewline $target [string replace $text $from [expr {$to + [string length "END $name"]}] ""]
close $target
