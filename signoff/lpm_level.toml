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

# The partition is fed where the top's TopVia2 arrays land on its TopMetal1 supply pins, one
# point at the centre of each array, in the partition's own coordinates. All four placements
# give the same 22 points per rail. check/partition_feed.py writes these lines from the top's
# final database and make check-partition-feed holds them to it.
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal1", 66.760, 370.440], ["TopMetal1", 142.360, 370.440], ["TopMetal1", 217.960, 370.440], ["TopMetal1", 293.560, 370.440], ["TopMetal1", 369.160, 370.440], ["TopMetal1", 444.760, 370.440], ["TopMetal1", 520.360, 370.440], ["TopMetal1", 595.960, 370.440], ["TopMetal1", 671.560, 370.440], ["TopMetal1", 747.160, 370.440], ["TopMetal1", 822.760, 370.440], ["TopMetal1", 898.360, 370.440], ["TopMetal1", 973.960, 370.440], ["TopMetal1", 1049.560, 370.440], ["TopMetal1", 1125.160, 370.440], ["TopMetal1", 1200.760, 370.440], ["TopMetal1", 1276.360, 370.440], ["TopMetal1", 1351.960, 370.440], ["TopMetal1", 1427.560, 370.440], ["TopMetal1", 1503.160, 370.440], ["TopMetal1", 1578.760, 370.440], ["TopMetal1", 1654.360, 370.440]]
sources.VSS = [["TopMetal1", 28.960, 370.440], ["TopMetal1", 104.560, 370.440], ["TopMetal1", 180.160, 370.440], ["TopMetal1", 255.760, 370.440], ["TopMetal1", 331.360, 370.440], ["TopMetal1", 406.960, 370.440], ["TopMetal1", 482.560, 370.440], ["TopMetal1", 558.160, 370.440], ["TopMetal1", 633.760, 370.440], ["TopMetal1", 709.360, 370.440], ["TopMetal1", 784.960, 370.440], ["TopMetal1", 860.560, 370.440], ["TopMetal1", 936.160, 370.440], ["TopMetal1", 1011.760, 370.440], ["TopMetal1", 1087.360, 370.440], ["TopMetal1", 1162.960, 370.440], ["TopMetal1", 1238.560, 370.440], ["TopMetal1", 1314.160, 370.440], ["TopMetal1", 1389.760, 370.440], ["TopMetal1", 1465.360, 370.440], ["TopMetal1", 1540.960, 370.440], ["TopMetal1", 1616.560, 370.440]]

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
