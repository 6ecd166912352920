# the first NAND2 outside the spare cells becomes a NOR2 of the same size and threshold voltage
lassign $argv good bad
set source [open $good]
set text [read $source]
close $source

set found [regexp -indices -line {^\s*(NAND2(x\w+_ASAP7_75t_\w+))\s+(?!spare_)(\S+)\s*\(} $text -> master size name]
if {!$found} {
  error "no NAND2 outside the spare cells in $good"
}
puts "[string range $text {*}$name]: [string range $text {*}$master] made NOR2[string range $text {*}$size]"
set text [string replace $text {*}$master NOR2[string range $text {*}$size]]

set target [open $bad w]
puts -nonewline $target $text
close $target
