include = ["signoff/kdbf.limits.toml", "signoff/kdbf.function.toml", "signoff/kdbf.timing.toml"]
name = "kdbf-eco"

# release 1.3: the metal-only ECO on the routed top of release 1.2 (eco/plan.rst). It runs from the patched copy that
# make eco-source writes in build/eco/src, whose RTL, model and cases carry the change and whose build folder is the
# project's own
patience = 3

[files]
synth = "build/kdbf_eco/1_synth.v"
def = "build/kdbf_eco/6_final.def"
gds = "build/kdbf_eco/6_final.gds"

[[macro]]
name = "kdbf_part"
lef = "build/kdbf/part/kdbf_part.lef"
gds = "build/kdbf_part/6_final.gds"
lib = { slow = "build/kdbf/part/kdbf_part_slow.lib", typical = "build/kdbf/part/kdbf_part_typ.lib", fast = "build/kdbf/part/kdbf_part_fast.lib" }

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[rebuilt]]
committed = "views/slink_phy/slink_phy.lef"
built = "build/slink_phy/slink_phy.lef"

[[rebuilt]]
committed = "views/slink_phy/slink_phy_*.lib"
built = "build/slink_phy/slink_phy_*.lib"

# as for the 1.2 top, the kit's extra rules are left out of the deck at this size
[decks]
extra_rules = false

# the same cells in the same places as release 1.2's routed top, its ports, pins and clock tree. The plan's change
# lies on Metal1 to Metal3 with Via1 and Via2, so every metal and via layer above them is held as well
[frozen]
start = "build/kdbf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only ECO of release 1.3 on the routed top of release 1.2, with spare cells of cluster spare_c36"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the plan's 12 changed nets, the tie-high net among them, and 8 new ones
[[goal]]
figure = "nets_rerouted"
max = 20

# the run of rejected PULSEs that never ends, or is ignored, fails the bench's malformed run
[[fault]]
patch = "eco/faults/run_never_clears.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/run_ignored.patch"
fails = "bench"

# the faults of releases 1.1 and 1.2 still apply to the patched decoder
[[fault]]
patch = "tests/faults/pulse_short_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pulse_short_512.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dwell_or_rejected.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/check_every_cycle.patch"
fails = "bench"
