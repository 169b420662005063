# Bump sites of one rail as {x y} pairs in um. Both rails sit on a square array
# of the given pitch, VSS half a pitch off VDD in x and y, and the combined
# array is centred on the block so that every edge is within a quarter pitch of
# a bump row or column.
proc bump_origin {size pitch} {
    set half [expr {$pitch / 2.0}]
    expr {($size - $half * floor($size / $half)) / 2.0}
}

proc bump_sites {net pitch width height} {
    set shift [expr {$net eq "VDD" ? 0.0 : $pitch / 2.0}]
    set sites {}
    for {set x [expr {[bump_origin $width $pitch] + $shift}]} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y [expr {[bump_origin $height $pitch] + $shift}]} {$y < $height} {set y [expr {$y + $pitch}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}
