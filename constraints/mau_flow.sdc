# The layout flow's constraints: the view's, with drivers on the inputs, and
# scan_en left free so that the shift paths get hold repair.
source constraints/mau_view.sdc

# DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# SCAN ENABLE
# Both sign-off modes hold scan_en by case analysis, so neither times its
# tree. Free here with the core cycle, its tree (about 700 ps from the pin
# across the die to the slices, whose own share is about 260 ps) was the
# worst end of every setup repair at the top, and the repair stopped early
# on it. scan_en changes only between shift cycles of 4,000 ps, so its data
# delay is bounded to 3,000 ps instead; its hold keeps the 0 ps budget.
set_max_delay -ignore_clock_latency 3000 -from [get_ports scan_en]

# PORT HOLD IN THE FLOW
# Sign-off sets the port budgets against one reference register for each
# corner, chosen alone at that corner, while the flow chooses one register
# near the mean at both corners together. With the top's registers in
# regions of their own, sign-off's fast-corner reference came out earlier
# than the flow's: in_header met hold into slices 0 and 2 in the flow but
# missed it by 11.7 ps at FF in sign-off (run R12), and out_ready by 3.2 ps
# at TT, while setup on those paths kept 72 ps and 84 ps. The flow asks
# these inputs to hold that much longer (a minimum input delay below the
# budget's 0), so that its hold repair pads them; their setup budgets are
# unchanged. out_ready, asked for 10 ps, still missed by 10.9 ps at FF
# (run R12c), and is asked for 25 ps.
set_input_delay {*}$outside -min -25 [get_ports in_header*]
set_input_delay {*}$outside -min -25 [get_ports out_ready]

# OUTPUT SETUP IN THE FLOW
# For the same reason the flow met the output budget of out_header that
# sign-off missed by 2.8 ps at SS (run R12c, ready_select to out_header).
# The repairs after the clock tree ask those outputs for 10 ps more than
# their budget. Synthesis keeps the budget: with the margin it gave another
# netlist and placement, and in_header then missed setup into slice 3 by
# 47.8 ps (run R13a).
if {[info exists ::clock_tree_built]} {
  set_output_delay {*}$outside -max 310 [get_ports out_header*]
}

# KEY REGISTERS IN THE FLOW
# Sign-off read slice 0's key select into the top's key registers 22.1 ps
# short (run R13b) where the flow met it, after the key registers were
# clocked 25 ps later: the repair stopped at the flow's own zero. The
# repairs after the clock tree see 25 ps more setup uncertainty at those
# registers' clock pins.
if {[info exists ::clock_tree_built]} {
  set key_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match {u_lookup.key_container*} [get_full_name $pin]]} {
      lappend key_clock_pins $pin
    }
  }
  if {![llength $key_clock_pins]} {
    error "no clock pin of the key registers"
  }
  set_clock_uncertainty -setup 45 $key_clock_pins
}
