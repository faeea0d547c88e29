include = "signoff/lpm_level.limits.toml"
design = "designs/lpm_level.json"

[files]
synth = "build/lpm_level/synth/lpm_level.v"
odb = "build/lpm_level/final.odb"
gds = "build/lpm_level/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# The kit's extra rules are left out, as the command's release bar leaves them out of a design of
# over 10,000 cells; both levels are over it. On the top they took most of a 5 h drc run and
# about 40 GB. They run once on each level's final database, alone on the machine, and their
# markers are recorded with the release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/lpm_level/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_level/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lpm_level/bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL declares the ports with the outputs tied low"

[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# partition budgets: 8.445 ns after uncertainty, 2.5 ns inside each partition, 3.445 ns across the channel
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "constant_output"
names = ["out_key[0]", "out_key[1]", "out_key[2]", "out_key[3]", "out_key[4]", "out_key[5]"]
reason = "each level consumes the key's top six bits and passes the rest up by six places, so the six low bits leave every partition as zeros (Sancerre-LPM interface, Partition ports)"
