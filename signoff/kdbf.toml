include = ["signoff/kdbf.limits.toml", "signoff/kdbf.function.toml", "signoff/kdbf.timing.toml", "signoff/kdbf.layout.toml"]

# the PHY's views are written by scripts/phy_views.py, and the committed copies must equal a fresh build
[[rebuilt]]
committed = "views/slink_phy/slink_phy.lef"
built = "build/slink_phy/slink_phy.lef"

[[rebuilt]]
committed = "views/slink_phy/slink_phy_*.lib"
built = "build/slink_phy/slink_phy_*.lib"
