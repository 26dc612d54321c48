include = "signoff/pcl_engine.limits.toml"
design = "designs/pcl_engine.json"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's hit counters, which the bench simulates around the engine
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
