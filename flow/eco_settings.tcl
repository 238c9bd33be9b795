# threads of the leakage ECO and its reports, which run beside other jobs
set eco_threads 3

# slack in ps that every path through a swapped cell keeps, by the flow's timing with the constraints'
# full uncertainties; setup is held at SS, hold at SS and FF
# on the routed layout the flow read setup at SS up to 16.8 ps better than sign-off at the endpoints that
# sign-off puts under 200 ps, and hold up to 6.1 ps better at those under 60 ps
set eco_setup_margin 20.0
set eco_hold_margin 7.0

# groups that keep their flavour
# clock buffers and gates set the insertion delays that the port budgets count from, and the hand-off
# views carry the port registers' timing, so none of them changes after routing
set eco_swap_clock_tree 0
set eco_swap_clock_gates 0
set eco_swap_port_registers 0

# passes of batch swaps, each taking every remaining cell one flavour up
set eco_passes 4
