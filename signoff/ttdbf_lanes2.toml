# The two-lane derivative: the same RTL at READ_LANES = 2 through its own package file (designs/ttdbf_lanes2.json),
# with the base's macros, scan ports and crossings, in its own build folder.
include = ["signoff/ttdbf_lanes2.limits.toml", "signoff/ttdbf.common.toml"]
design = "designs/ttdbf_lanes2.json"

[files]
synth = "build/ttdbf_lanes2/1_synth.v"
odb = "build/ttdbf_lanes2/6_final.odb"
gds = "build/ttdbf_lanes2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttdbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttdbf_shift.sdc"]

# Review finding D1: whether the two lanes meet on one delay line is decided inside the block, so a lane that moves to
# its next tap without the grant must make the bench fail.
[[fault]]
name = "lane_advances_without_grant"
patch = "designs/ttdbf_lanes2/faults/lane_advances_without_grant.patch"
fails = "bench"

# Lane 1's own logic, which the testbench of release 1.0 never had to drive: page swaps while lane 1 runs behind lane 0
# on the old page, and lane 1 restarted behind lane 0 at offsets up to a whole job.
[[extra_bench]]
top = "ttdbf_lanes2_tb"
files = ["designs/ttdbf_lanes2/ttdbf_lanes2_tb.sv"]
plusargs = ["+test=swaps +seed=7", "+test=skew +seed=8"]

# Reset release order, rst_reg_n alone in mid-traffic, and stops and RUN pulses with beats still at the beam output.
[[extra_bench]]
top = "ttdbf_reset_stop_tb"
files = ["tb/ttdbf_reset_stop_tb.sv"]
plusargs = ["+test=reset_order", "+test=reset_reg_flight +seed=21", "+test=stop_drain +seed=22", "+test=run_pulse +seed=23"]
