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

# release 1.2 is laid out afresh from the 1.1 RTL with spare cells, and keeps the abstract that the SoC has integrated:
# its ports, pins, pin order and outline equal those of release 1.1's final layout, which `make release-1.1` rebuilds
# from the repository's history
[frozen]
start = "build/release-1.1/src/build/kdbf_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
