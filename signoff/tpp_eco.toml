# Release 1.2: saturating counters made by a metal-only ECO (make eco-metal) on the base's final database. It runs
# at commit c8a3a0d, where make has the eco-sources, eco-synth and eco-metal targets; from release 1.3 the counters
# are in the RTL, and this file is kept outside the build and CI. The
# design is the patched copy of the RTL and bench (make eco-sources), and files.synth its own synthesis, so that
# equivalence proves the edited netlist against the new RTL.
include = ["signoff/tpp.limits.toml", "signoff/tpp_power.toml", "signoff/tpp_common.toml"]
design = "build/eco/design.json"

[vars]
flow = "build/flow"
variant = "metal"
base = "eco4"

[files]
synth = "build/eco/flow/results/ihp-sg13g2/tpp/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/tpp/$variant/6_final.odb"
gds = "$flow/results/ihp-sg13g2/tpp/$variant/6_final.gds"

# the change may use spare gates and route wires, nothing else
[frozen]
start = "$flow/results/ihp-sg13g2/tpp/$base/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "after mask release only the metal and via layers can change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
