# the power sources come from the assumed chip TopMetal2 grid (scripts/power_sources.tcl); the checks that the
# base and its metal-only ECO share stand in signoff/tpp_common.toml
include = ["signoff/tpp.limits.toml", "signoff/tpp_power.toml", "signoff/tpp_common.toml"]
design = "$design"

# the three-lane build is judged with -D design=build/design_lanes3.json (make bench-lanes3)
[vars]
# the design with the copy of the locked bench that adds the saturation and reset-pulse tests (make bench-sources)
design = "build/bench/design.json"
flow = "build/flow"
# eco4: the routed database after the four post-route repair rounds (make eco4); base: the flow's own 6_final
variant = "eco4"

[files]
synth = "$flow/results/ihp-sg13g2/tpp/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/tpp/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/tpp/$variant/6_final.gds"
