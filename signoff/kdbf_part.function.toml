design = "designs/kdbf_part.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "slink_phy"
model = ["tb/slink_pkg.sv", "tb/slink_phy_model.sv"]
