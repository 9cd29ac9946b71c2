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

# Reset release order, rst_reg_n alone in mid-traffic, and stops and RUN pulses with beats still at the beam output.
[[extra_bench]]
top = "ttdbf_reset_stop_tb"
files = ["tb/ttdbf_reset_stop_tb.sv"]
plusargs = ["+test=reset_order", "+test=reset_reg_flight +seed=21", "+test=stop_drain +seed=22", "+test=run_pulse +seed=23"]
