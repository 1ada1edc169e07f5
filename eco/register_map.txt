# the release 1.3 ECO's register: the spare flip-flop of the layout and the register of the synthesized patched RTL
# that the equivalence proof pairs it with
spare_c36_sdfrbp_1_0 u_dec.param_run$_DFFE_PP0P_
