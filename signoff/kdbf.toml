include = ["signoff/kdbf.limits.toml", "signoff/kdbf.function.toml", "signoff/kdbf.timing.toml", "signoff/kdbf.layout.toml"]

# the PHY's views are written by scripts/phy_views.py, and the committed copies must equal a fresh build
[[rebuilt]]
committed = "views/slink_phy/slink_phy.lef"
built = "build/slink_phy/slink_phy.lef"

[[rebuilt]]
committed = "views/slink_phy/slink_phy_*.lib"
built = "build/slink_phy/slink_phy_*.lib"

# the kit's extra rules run on one core and take over an hour on a die of 7 mm2; a release over
# 10,000 cells leaves them out too
[decks]
extra_rules = false

# the ECO of release 1.1 starts from the routed top of release 1.0.1, which the flow rebuilds in build/kdbf. Its plan
# (eco/plan.rst) adds 6 logic cells, and routes 11 changed nets and 6 new ones; the fill that makes room for the
# cells is not counted here, so only the logic cells are
[frozen]
start = "build/kdbf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 17

# the PULSE short-gate check of release 1.1, dropped or made strict at 512, fails the bench's malformed run
[[fault]]
patch = "tests/faults/pulse_short_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pulse_short_512.patch"
fails = "bench"

# a rejected dwell PULSE that gives its flag to the armed one, and a parameter check that loads every cycle
[[fault]]
patch = "tests/faults/dwell_or_rejected.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/check_every_cycle.patch"
fails = "bench"
