# CLOCK PORTS
# The timing model adds a clock port's driving cell to every arc, which makes the chip read hold at the block
# too optimistically. The functional constraints are therefore read with set_driving_cell limited to the other
# inputs, and the chip's own clock tree drives clk_core and clk_fabric.
set view_clock_ports {clk_core clk_fabric}
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
    global view_clock_ports
    set ports [lmap port [lindex $args end] {
        if {[get_name $port] in $view_clock_ports} continue
        set port
    }]
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}

# FUNCTIONAL MODE
source [file join [file dirname [info script]] henc_func.sdc]

rename set_driving_cell {}
rename set_driving_cell_on_ports set_driving_cell
