include = "signoff/mahogany_ffc.limits.toml"
design = "designs/mahogany_ffc.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
