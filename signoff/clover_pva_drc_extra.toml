# Clover-PVA DRC with the kit's extra rules
# The extra rules take over an hour on this die, so they run apart from the main configuration, once on a
# release layout: signoff run signoff/clover_pva_drc_extra.toml --only drc
include = "signoff/clover_pva.limits.toml"
name = "clover_pva"
design = "design.json"
patience = 3

[files]
synth = "build/clover_pva/synth/clover_pva.v"
def = "build/clover_pva/results/6_final.def"
gds = "build/clover_pva/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "tb/sram/clover_pva_sram_model.v"]

[decks]
extra_rules = true
