# the top's word clock comes out of the PHY's box, so both jobs of the top's proof leave the guard against
# pulses off. the job against the RTL starts from rst_n and lets registers that no reset sets take any value
EQUIV_KEYS_kdbf = control_rule: off;reset: {rst_n: 0};reset_cycles: 4;unset_registers: chosen_after_reset
EQUIV_LAYOUT_KEYS_kdbf = control_rule: off
EQUIV_BUDGET_kdbf = 1200
