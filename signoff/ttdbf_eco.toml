include = ["signoff/ttdbf.limits.toml", "signoff/ttdbf.common.toml"]
design = "design.json"

[vars]
base = "build/ttdbf"
eco = "build/ttdbf/eco"

# The netlist is the base's synthesis, since the revision changes no RTL.
[files]
synth = "$base/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttdbf_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttdbf_shift.sdc"]

# The beam pins and the data cells move, so pins, pin_order, placement, netlist and base_layers cannot hold.
# scripts/check_eco.tcl holds the flops, the other pins, the beam pin order and the budgets.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "outline"]

# Cells added, removed, resized or moved, as a share of the base's placed cells. The base's count is no figure of this
# run, so it is taken as the revision's count less the cells added. New antenna diodes are not counted as added, so
# they stay in it.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 2
