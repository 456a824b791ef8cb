source [file join [file dirname [info script]] top_regions.tcl]

# TOP_END_REGIONS = 0 leaves the end logic free, as before the regions, to
# compare the two floorplans on one RTL and grid.
if {![info exists ::env(TOP_END_REGIONS)] || $::env(TOP_END_REGIONS)} {
    region_create ends
} else {
    puts "top_regions: end regions left out (TOP_END_REGIONS = 0)"
}
