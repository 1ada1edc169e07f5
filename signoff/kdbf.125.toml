# grade 125: the core clock at the specification's 8.0 ns (125 MHz)
design = "designs/kdbf.json"

[[mode]]
name = "func"
sdc = ["constraints/kdbf.func.sdc"]
vars = { PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/kdbf.shift.sdc"]
vars = { PERIOD = "8.0" }

[[goal]]
figure = "power_mw"          # release 1.4's 183.95 mW, about 3% over per cycle with the PHY's 42.0 mW apart
max = 188.2

[[goal]]
figure = "workload_ns"       # release 1.4's workload
max = 1002332
