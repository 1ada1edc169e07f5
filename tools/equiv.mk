# the top's word clock comes out of the PHY's box, so the proof of the top leaves the guard
# against pulses off, starts from rst_n and lets registers that no reset sets take any value
EQUIV_KEYS_kdbf = control_rule: off;reset: {rst_n: 0};reset_cycles: 4;unset_registers: chosen_after_reset
EQUIV_BUDGET_kdbf = 1200
