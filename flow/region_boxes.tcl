# Boxes of the west-zone regions once the pins stand

# Region boxes, leaving the strip along the west pins to the input stage. Each region still
# reaches the west edge over a band of the strip's width at its ends.
set pins_y0 $core_y1
set pins_y1 $margin_y
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [[$block getDieArea] xMin]} {
            set pins_y0 [expr {min($pins_y0, [to_um [$box yMin]])}]
            set pins_y1 [expr {max($pins_y1, [to_um [$box yMax]])}]
        }
    }
}
set band $floorplan::pin_strip
set strip_x [expr {$margin_x + $band}]
dict for {name span} $region_box {
    lassign $span region_y0 region_y1
    set region [$block findRegion ${name}_region]
    set strip_y0 [expr {max($pins_y0, $region_y0 + $band)}]
    set strip_y1 [expr {min($pins_y1, $region_y1 - $band)}]
    if {$strip_y1 <= $strip_y0} {
        odb::dbBox_create $region [um $margin_x] [um $region_y0] [um $west_x1] [um $region_y1]
        continue
    }
    odb::dbBox_create $region [um $strip_x] [um $region_y0] [um $west_x1] [um $region_y1]
    odb::dbBox_create $region [um $margin_x] [um $region_y0] [um $strip_x] [um $strip_y0]
    odb::dbBox_create $region [um $margin_x] [um $strip_y1] [um $strip_x] [um $region_y1]
    puts [format "%s region leaves the west strip from %.0f to %.0f um to the input stage" $name $strip_y0 $strip_y1]
}
