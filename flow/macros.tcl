# Macro placement: three rows of three 512x32 macros in the east part, ram0 to the west, and the vote macro in the west zone
# The previous strip is mirrored so that its read port, on the macro's top edge, faces the read channel below it.

foreach {insts y orient} [list \
    $prev $y_prev $floorplan::prev_orient \
    $stripe $y_stripe $floorplan::stripe_orient \
    $next $y_next $floorplan::next_orient] {
    foreach inst $insts x [list $x_col0 $x_col1 $x_col2] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    }
}
place_macro -macro_name [[lindex $vote 0] getName] -location [list $x_vote $y_vote] \
    -orientation $floorplan::vote_orient -exact

# Each macro must stand where it was put, whatever the orientation does to its origin
foreach inst [concat $prev $stripe $next $vote] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-34s %-3s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
foreach {insts y} [list $prev $y_prev $stripe $y_stripe $next $y_next $vote $y_vote] {
    foreach inst $insts {
        if {abs([to_um [[$inst getBBox] yMin]] - $y) > 0.001} {
            fail "[$inst getName] lies at y [to_um [[$inst getBBox] yMin]], not $y"
        }
    }
}
