# FUNCTIONAL MODE WITH THE TIE STAGE, FOR THE 1.1 GHZ GRADE'S LAYOUT
# make gives this file to the 1.1 GHz grade's placement, clock tree, routing and ECO stages in place of
# henc_func.sdc. Synthesis, sign-off, the hand-off views and the respin-room check read henc_func.sdc alone.
source [file join [file dirname [info script]] henc_func.sdc]

# RUNNING MINIMUM
# In the base, later_wins of u_seq.u_min is a constant 0, so synthesis leaves a tie-low cell on the gate that
# forms the tie term, and the timer, which takes the cell's 0, times no path through the equal compare. The
# respin's tie stage turns that input to 1, and the plan's closure targets of the grade ask the running minimum
# to keep at least 40 ps with the tie stage applied (section Speed grade 1.1 GHz). A 1 on each input of
# u_seq.u_min that a tie-low cell drives times the loop here as the tie stage has it, in every step that places,
# sizes or clocks it; every path of the base is still timed, since the less-than paths do not depend on the tie
# term. Where no such input is found, set_case_analysis names nothing and the layout stage stops.
set tie_inputs {}
foreach tie_low [get_cells -filter "ref_name =~ TIELO*" *] {
    set tie_net [get_nets -quiet -of_objects [get_pins -of_objects $tie_low -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $tie_net -filter "direction == input"] {
        if {[string match u_seq.u_min/* [get_full_name $load]]} {
            lappend tie_inputs $load
        }
    }
}
set_case_analysis 1 $tie_inputs
# The clock pins of the loop's registers take 40 ps more of setup uncertainty than the clock's 30 ps, so that
# the layout keeps the 40 ps in hand on every path into them.
set minimum_clock_pins [get_pins -of_objects [get_cells u_seq.minimum_*] -filter "is_clock"]
set_clock_uncertainty -setup [expr {30 + 40}] $minimum_clock_pins
