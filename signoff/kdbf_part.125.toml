# grade 125: the core clock at the specification's 8.0 ns (125 MHz)
design = "designs/kdbf_part.json"

[[mode]]
name = "func"
sdc = ["constraints/kdbf_part.func.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/kdbf_part.shift.sdc"]
vars = { PERIOD = "8.0" }

[[goal]]
figure = "power_mw"          # release 1.4's 31.547 mW, about 3% over per cycle
max = 32.5

[[goal]]
figure = "workload_ns"       # release 1.4's workload
max = 1002332
