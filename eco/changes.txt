# the changes of the release 1.3 ECO against the routed top of release 1.2, as eco/plan.rst gives them; the ECO stage
# holds its layout to this list (flow/kdbf/eco_compare.py)
layers Metal1 Via1 Metal2 Via2 Metal3
net _20071_ changed
net _05283_ changed
net _00851_ changed
net _04848_ changed
net _20651_ changed
net u_dec.in_phy changed
net net4804 changed
net net7517 changed
net spare_c36_lo_net_0 changed
net spare_c36_lo_net_1 changed
net spare_c36_lo_net_2 changed
net spare_c36_hi_net_0 changed
net u_dec.param_run new
net u_dec.param_run_n new
net u_dec.param_run_next new
net u_dec.param_run_keep new
net u_dec.param_run_end new
net u_dec.param_run_stop new
net u_dec.pulse_status_n new
net u_dec.pulse_offer new
