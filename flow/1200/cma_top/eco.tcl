# Timing ECO settings of the 1.2 GHz grade's top: the released settings
# (flow/release/cma_top/eco.tcl), and the nets of the input ports held
# untouched. The first round's setup repair began at
# u_eq_port.eq_rdata_q[27]_reg/D and stopped at once with GRT-0703 (no
# routed segment reaches the pin position) while the router updated a net
# that it had changed next to the port; the port buffers stay as placed.
source flow/release/cma_top/eco.tcl
set input_port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend input_port_nets [sta::find_net [$net getName]]
    }
}
set_dont_touch $input_port_nets
puts "eco: [llength $input_port_nets] input port nets held untouched"

# The setup repair removes no buffer here: with the port nets held it still
# stopped with GRT-0703 on its first move, which the repair sequence makes a
# buffer removal (UnbufferMove). It repairs to a margin of 8 ps: on the
# placement estimates of the nets that it changes, both rounds ended their
# setup repair at +0.1 ps, and the routed, extracted result read 3.4 and
# 3.0 ps short at SS, on the eq_rdata inputs' hold-buffer chains (run
# record grade-3). The settings are read again once the SPEF is in, so the
# wrapper is made once.
if {[info commands released_repair_timing] eq ""} {
    rename repair_timing released_repair_timing
    proc repair_timing {args} {
        if {"-setup" in $args} {
            lappend args -skip_buffer_removal -setup_margin 8
        }
        released_repair_timing {*}$args
    }
}
