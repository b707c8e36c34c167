# Skew schedule: intentional clock offsets, built after the tree

# Each entry names the offset, the sinks that it moves and the buffer
# that builds it. The schedule is empty while placed and tree timing show
# that no path needs an offset; runs/skew_schedule.rst gives the slack
# that shows it.
set ::skew_offsets {}

foreach offset $::skew_offsets {
    lassign $offset name pattern cell
    set pins [get_pins $pattern]
    if {![llength $pins]} {
        utl::error FLW 941 "skew offset $name matches no clock pin"
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name skew_$name -net_name skew_$name
    puts "Skew offset $name: [llength $pins] clock pins behind $cell"
}
