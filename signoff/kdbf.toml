# Each layout signs off at two grades of the core clock: 125, the specification's 8.0 ns (the default), and 133,
# 7.5 ns. signoff run signoff/kdbf.toml -D grade=133 runs the faster one, after the partition's run of the same grade;
# each grade's design description, modes and goals stand in signoff/kdbf.GRADE.toml
include = ["signoff/kdbf.limits.toml", "signoff/kdbf.function.toml", "signoff/kdbf.timing.toml", "signoff/kdbf.layout.toml",
  "signoff/kdbf.$grade.toml"]
name = "kdbf-$grade"

[vars]
grade = "125"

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

# release 1.5's layout, rebuilt from its commit by make release-1.5
[frozen]
start = "build/release-1.5/src/build/kdbf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is laid out afresh and keeps the abstract of release 1.5, which the SoC has integrated"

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

# release 1.3's run of rejected PULSEs that never ends, or is ignored
[[fault]]
patch = "tests/faults/run_never_clears.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/run_ignored.patch"
fails = "bench"

# the status queue's hold of the decoder, which must stand while a FRAMING or a window word is pending alone: both
# terms joined, or either one left out, loses a report taken in that cycle, and the unarmed run's status bursts fail
[[fault]]
patch = "tests/faults/hold_framing_and_window.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_without_framing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hold_without_window.patch"
fails = "bench"
