[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/slink_pkg.sv", "tb/kdbf_write_probe.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "slink_phy"
lef = "views/slink_phy/slink_phy.lef"
lib = { slow = "views/slink_phy/slink_phy_slow.lib", typical = "views/slink_phy/slink_phy_typ.lib", fast = "views/slink_phy/slink_phy_fast.lib" }
model = ["tb/slink_pkg.sv", "tb/slink_phy_model.sv"]
