# Hold at the partitions' pins in the timing ECO
# The top times its paths into the partitions from their views. Flat
# timing of top-5 read hold at FF on three of those links 4.7 to 7.9 ps
# worse than the top's own view did (u_cap0.cap_valid_reg to u_lane0,
# u_cap3.cap_valid_reg to u_lane3, cap_data[199]_reg to u_lane0; run
# record top-5), and missed by up to 3.4 ps. The partitions' clock pins
# therefore carry 18 ps of hold uncertainty in the ECO, 10 over the
# constraints' 8, so that a round repairs those links to the top's margin
# plus 10 ps, and a round whose input leaves one under 10 ps repairs it.
# Setup and every other endpoint keep the constraints' uncertainty.
set partition_hold_uncertainty 18
set partition_clock_pins {}
foreach partition $partitions {
    foreach inst [get_cells -filter "ref_name == $partition" *] {
        lappend partition_clock_pins [get_pins [get_full_name $inst]/clk]
    }
}
if {[llength $partition_clock_pins] != 5} {
    utl::error FLW 10 "[llength $partition_clock_pins] partition clock pins found, 5 expected"
}
set_clock_uncertainty -hold $partition_hold_uncertainty $partition_clock_pins

# The moving cells get no padding at the top. With a site on each side, the
# legalizer stopped on signal 11 in its padding check while it placed the
# fenced cells of the first round (run record signoff-8).
if {[info commands released_set_placement_padding] eq ""} {
    rename set_placement_padding released_set_placement_padding
    proc set_placement_padding {args} {
        if {"-instances" in $args} {
            puts "eco: the moving cells are not padded at the top"
            return
        }
        released_set_placement_padding {*}$args
    }
}
