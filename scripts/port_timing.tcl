# ===========================================================================
# port_timing.tcl : boundary figures of a few ports, flat or modelled
# ===========================================================================

# Ports of every edge and of both clocks, outputs first. The update and
# enqueue words run to and from the register-file macros, whose view is
# typical only, so their figures are estimates.
set port_clocks {
    redirect_valid      core_clk
    decode0_valid       core_clk
    update0_startpc[0]  core_clk
    s_axi_rdata[0]      axi_clk
    fetch0_valid        core_clk
    exec0_valid         core_clk
    enq0_startpc[0]     core_clk
    s_axi_wdata[0]      axi_clk
}
set macro_ports {update0_startpc[0] enq0_startpc[0]}

# An output gives its latest and earliest arrival after the clock edge at
# the block's pin. An input gives the latest and earliest arrival that meet
# setup and hold, which are the edge less the model's setup and the edge
# plus its hold. Both hold whatever port delay the session has set.
proc port_figures {} {
    global port_clocks
    set figures {}
    foreach {name clock} $port_clocks {
        set port [get_ports $name]
        if {[get_property $port direction] eq "output"} {
            foreach side {max min} {
                set path  [find_timing_paths -to $port -path_delay $side]
                set point [lindex [get_property $path points] end]
                dict set figures $name $side [get_property $point arrival]
            }
        } else {
            foreach {side sign} {max 1 min -1} {
                set path  [find_timing_paths -from $port -path_delay $side]
                set start [lindex [get_property $path points] 0]
                dict set figures $name $side \
                    [expr {[get_property $start arrival] + $sign * [get_property $path slack]}]
            }
        }
    }
    return $figures
}
