include = "signoff/tpp.limits.toml"
design = "$design"

# the three-lane build is judged with -D design=build/design_lanes3.json (make bench-lanes3)
[vars]
design = "design.json"
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/tpp/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/tpp/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/tpp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
