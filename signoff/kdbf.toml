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
