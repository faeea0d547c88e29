# build/stage_times.csv of run 018's make signoff at commit 755efb3: level, stage, end (UTC), wall time (s), threads
lpm_level,scan,2026-12-26T23:16:06Z,2,8
lpm_level,floorplan,2026-12-26T23:16:07Z,1,8
lpm_level,pdn,2026-12-26T23:16:08Z,1,8
lpm_level,place,2026-12-26T23:17:41Z,93,8
lpm_level,cts,2026-12-26T23:19:49Z,128,8
lpm_level,grt,2026-12-26T23:22:16Z,147,8
lpm_level,route,2026-12-27T00:48:18Z,5162,8
lpm_level,eco,2026-12-27T01:18:45Z,1827,8
lpm_top,scan,2026-12-27T01:20:07Z,2,8
lpm_top,floorplan,2026-12-27T01:20:08Z,1,8
lpm_top,pdn,2026-12-27T01:20:20Z,12,8
lpm_top,place,2026-12-27T01:26:07Z,347,8
lpm_top,cts,2026-12-27T01:28:37Z,150,8
lpm_level,signoff,2026-12-27T01:30:48Z,643,6
lpm_top,grt,2026-12-27T01:31:39Z,182,8
lpm_top,route,2026-12-27T02:35:08Z,3809,8
lpm_top,eco,2026-12-27T02:57:26Z,1337,8
lpm_top,signoff,2026-12-27T03:19:49Z,1238,8
