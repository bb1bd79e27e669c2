lassign $argv source target
file mkdir [file dirname $target]

# FILL LAYERS
# Fill shapes reach the stream as metN.FILL. The platform's map has no such names, so each is
# mapped here to the kit's fill layer of that metal (36/28 for met1, as Magic writes it), which
# the drawing rules do not read. Pins stay on datatype 16.
set fill {}
foreach {layer number} {met1 36 met2 41 met3 34 met4 51 met5 59} {
    lappend fill "'$layer.FILL : $number/28'"
}

set input [open $source]
set text [read $input]
close $input
set count [regsub -all {<layer-map>layer_map\(('areaid[^<]*)\)</layer-map>} $text \
    "<layer-map>layer_map([join $fill {;}];\\1)</layer-map>" text]
if {$count != 1} {
    error "klayout_tech: expected one layer map in $source, found $count"
}
if {![regexp {<special-pins-datatype-string>16</special-pins-datatype-string>} $text]} {
    error "klayout_tech: pins are not on datatype 16 in $source"
}
set output [open $target w]
puts -nonewline $output $text
close $output
puts "$target: fill layers mapped for met1 to met5"
