# build/stage_times.csv of run 021's make signoff at commit 5b87a36, as far as it had run when recorded: level, step, end time, wall time (s), threads
lpm_level,synth,2026-12-27T13:24:41Z,18,10
lpm_level,scan,2026-12-27T13:24:43Z,2,10
lpm_level,floorplan,2026-12-27T13:24:44Z,1,10
lpm_level,pdn,2026-12-27T13:24:46Z,2,10
lpm_top,synth,2026-12-27T13:25:09Z,46,10
lpm_level,place,2026-12-27T13:26:18Z,92,10
lpm_level,cts,2026-12-27T13:28:22Z,124,10
lpm_level,grt,2026-12-27T13:30:44Z,142,10
lpm_level,route,2026-12-27T14:50:51Z,4807,10
lpm_level,eco,2026-12-27T15:20:23Z,1772,10
lpm_level,gds,2026-12-27T15:20:26Z,3,10
lpm_level,views_slow,2026-12-27T15:20:42Z,19,10
lpm_level,views_typ,2026-12-27T15:21:01Z,19,10
lpm_level,views_fast,2026-12-27T15:21:25Z,24,10
lpm_top,scan,2026-12-27T15:21:29Z,2,10
lpm_top,floorplan,2026-12-27T15:21:30Z,1,10
lpm_top,pdn,2026-12-27T15:21:48Z,18,10
lpm_top,place,2026-12-27T15:25:40Z,232,10
lpm_top,cts,2026-12-27T15:27:30Z,110,10
lpm_top,grt,2026-12-27T15:29:32Z,122,10
lpm_level,signoff,2026-12-27T15:31:00Z,573,5
lpm_top,route,2026-12-27T16:19:53Z,3020,10
lpm_top,eco,2026-12-27T16:58:12Z,2299,10
lpm_top,gds,2026-12-27T16:58:28Z,15,10
lpm_top,views_slow,2026-12-27T16:58:45Z,32,10
lpm_top,views_typ,2026-12-27T16:59:14Z,29,10
lpm_top,views_fast,2026-12-27T16:59:43Z,30,10
lpm_top,signoff,2026-12-27T17:22:27Z,1359,10
check,check-counters,2026-12-27T17:23:06Z,39,10
check,check-sram-model,2026-12-27T17:23:29Z,23,10
check,check-reset-rtl,2026-12-27T17:23:31Z,2,10
check,check-scan-lpm_level,2026-12-27T17:23:50Z,19,10
check,check-reset-lpm_level,2026-12-27T17:23:57Z,7,10
check,check-scan-lpm_top,2026-12-27T17:28:43Z,286,10
check,check-reset-lpm_top,2026-12-27T17:29:18Z,35,10
