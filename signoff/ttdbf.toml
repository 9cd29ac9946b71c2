include = ["signoff/ttdbf.limits.toml", "signoff/ttdbf.common.toml"]
design = "design.json"

[files]
synth = "build/ttdbf/1_synth.v"
odb = "build/ttdbf/6_final.odb"
gds = "build/ttdbf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttdbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttdbf_shift.sdc"]

# Reset release order, rst_reg_n alone in mid-traffic, and stops and RUN pulses with beats still at the beam output.
[[extra_bench]]
top = "ttdbf_reset_stop_tb"
files = ["tb/ttdbf_reset_stop_tb.sv"]
plusargs = ["+test=reset_order", "+test=reset_reg_flight +seed=21", "+test=stop_drain +seed=22", "+test=run_pulse +seed=23"]
