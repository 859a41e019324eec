include = "signoff/ffc_stripe.limits.toml"
design = "designs/ffc_stripe.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
