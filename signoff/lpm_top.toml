include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top.json"
patience = 3

[files]
synth = "build/lpm_top/synth/lpm_top.v"
odb = "build/lpm_top/final.odb"
gds = "build/lpm_top/final.gds"

# The peak workload is the workload run's rebuild, with lookups back to back and planted errors
# keeping the scrubs busy. The supply enters at the five taps per rail on the ring's north and
# south sides, as the power grid stage writes them to build/lpm_top/reports/power_sources.toml.
[power]
from_ns = "rebuild_start_ns"
to_ns = "rebuild_end_ns"
sources.VDD = [["TopMetal2", 348.850, 3.120], ["TopMetal2", 1043.820, 3.120], ["TopMetal2", 1738.800, 3.120], ["TopMetal2", 2433.780, 3.120], ["TopMetal2", 3128.750, 3.120], ["TopMetal2", 348.850, 1856.640], ["TopMetal2", 1043.820, 1856.640], ["TopMetal2", 1738.800, 1856.640], ["TopMetal2", 2433.780, 1856.640], ["TopMetal2", 3128.750, 1856.640]]
sources.VSS = [["TopMetal2", 388.850, 10.120], ["TopMetal2", 1083.820, 10.120], ["TopMetal2", 1778.800, 10.120], ["TopMetal2", 2473.780, 10.120], ["TopMetal2", 3168.750, 10.120], ["TopMetal2", 388.850, 1849.640], ["TopMetal2", 1083.820, 1849.640], ["TopMetal2", 1778.800, 1849.640], ["TopMetal2", 2473.780, 1849.640], ["TopMetal2", 3168.750, 1849.640]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "lpm_level"
lef = "build/lpm_level/views/lpm_level.lef"
gds = "build/lpm_level/final.gds"
lib = { slow = "build/lpm_level/views/lpm_level_slow.lib", typical = "build/lpm_level/views/lpm_level_typ.lib", fast = "build/lpm_level/views/lpm_level_fast.lib" }

# The kit's extra rules are left out, as the command's release bar leaves them out of a design of
# over 10,000 cells; both levels are over it. On the top they took most of a 5 h drc run and
# about 40 GB. They run once on each level's final database, alone on the machine, and their
# markers are recorded with the release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/lpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lpm_top/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_level2/scan_in[0]" = 0, "u_level2/scan_in[1]" = 0, "u_level2/scan_in[2]" = 0, "u_level2/scan_in[3]" = 0, "u_level2/scan_in[4]" = 0, "u_level2/scan_in[5]" = 0, "u_level2/scan_in[6]" = 0, "u_level2/scan_in[7]" = 0, "u_level3/scan_in[0]" = 0, "u_level3/scan_in[1]" = 0, "u_level3/scan_in[2]" = 0, "u_level3/scan_in[3]" = 0, "u_level3/scan_in[4]" = 0, "u_level3/scan_in[5]" = 0, "u_level3/scan_in[6]" = 0, "u_level3/scan_in[7]" = 0, "u_level4/scan_in[0]" = 0, "u_level4/scan_in[1]" = 0, "u_level4/scan_in[2]" = 0, "u_level4/scan_in[3]" = 0, "u_level4/scan_in[4]" = 0, "u_level4/scan_in[5]" = 0, "u_level4/scan_in[6]" = 0, "u_level4/scan_in[7]" = 0, "u_level5/scan_in[0]" = 0, "u_level5/scan_in[1]" = 0, "u_level5/scan_in[2]" = 0, "u_level5/scan_in[3]" = 0, "u_level5/scan_in[4]" = 0, "u_level5/scan_in[5]" = 0, "u_level5/scan_in[6]" = 0, "u_level5/scan_in[7]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by location after global placement; the RTL declares the ports with the outputs tied low, and ties the partitions' scan inputs to zero, where the layout drives them from the lockup latches; with scan_en at 0 the partitions do not read them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "host_data[57]", "host_data[58]", "host_data[59]"]
reason = "ignored by definition: the APB address is a byte address whose bits 1:0 are ignored (Sancerre-LPM interface, Top-level ports), and host_data[59:57] are zero in a header and ignored in every data beat (Sancerre-LPM interface, Host stream)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, open while the core clock is low, between each chain's segments at the entry of every partition; the flow adds them with the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req"]
reason = "transfer request, a level held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.ack", "u_core_reset.stage[1]"]
reason = "acknowledge of the transfer, and the core reset state seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
reason = "transfer held stable in pclk registers while the request is high; the core samples it after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.resp_rdata", "u_apb_bridge.resp_error"]
reason = "answer held stable in clk registers while the acknowledge is high; the APB side samples it after its acknowledge synchronizer"

# In func and bist the scan ports are wired like any other port, so the SDC keeps them under the
# budget of their clock's neighbours: the core clock's host budget for the core chains and the
# APB budget for the APB chain.
[[timing.port]]
name = "scan_in[8]"
modes = ["func", "bist"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# shift mode keeps the mission-mode budgets on the functional ports, so that no path is left unconstrained
[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
