# grade 133: the core clock at 7.5 ns (133 MHz); the design description differs from grade 125's only in the
# clock's period, at which the bench and the workload run
design = "designs/kdbf_part.133.json"

[[mode]]
name = "func"
sdc = ["constraints/kdbf_part.func.sdc"]
vars = { PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/kdbf_part.shift.sdc"]
vars = { PERIOD = "7.5" }

[[goal]]
figure = "period_ns"
max = 7.5

[[goal]]
figure = "power_mw"          # grade 125's goal at 8/7.5 of its cycles' time, and the faster grade's larger cells
max = 34.6
