include = "signoff/malanga_tof.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/malanga_tof/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/malanga_tof/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/malanga_tof/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# POWER

[power]
workload = "test=workload"
