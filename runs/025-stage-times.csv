lpm_level,synth,2026-12-28T19:04:45Z,7,12
lpm_level,scan,2026-12-28T19:04:46Z,0,12
lpm_level,floorplan,2026-12-28T19:04:47Z,1,12
lpm_level,pdn,2026-12-28T19:04:48Z,1,12
lpm_top,synth,2026-12-28T19:04:59Z,21,12
lpm_level,place,2026-12-28T19:05:44Z,56,12
lpm_level,cts,2026-12-28T19:07:24Z,100,12
lpm_level,grt,2026-12-28T19:08:40Z,76,12
lpm_level,route,2026-12-28T19:52:29Z,2629,12
lpm_level,eco,2026-12-28T20:15:21Z,1372,12
lpm_level,gds,2026-12-28T20:15:23Z,2,12
lpm_level,views_slow,2026-12-28T20:15:34Z,13,12
lpm_level,views_typ,2026-12-28T20:15:49Z,15,12
lpm_level,views_fast,2026-12-28T20:16:03Z,14,12
lpm_level,views_antenna,2026-12-28T20:16:04Z,1,1
lpm_top,scan,2026-12-28T20:16:05Z,1,12
lpm_top,floorplan,2026-12-28T20:16:06Z,1,12
lpm_top,pdn,2026-12-28T20:16:16Z,10,12
lpm_top,place,2026-12-28T20:19:28Z,192,12
lpm_top,cts,2026-12-28T20:20:42Z,74,12
lpm_top,grt,2026-12-28T20:23:58Z,196,12
lpm_level,signoff,2026-12-28T20:24:16Z,492,3
lpm_top,route,2026-12-28T20:45:37Z,1298,12
lpm_top,eco,2026-12-28T21:22:59Z,2242,12
lpm_top,gds,2026-12-28T21:23:06Z,7,12
lpm_top,views_slow,2026-12-28T21:23:19Z,20,12
lpm_top,views_typ,2026-12-28T21:23:38Z,19,12
lpm_top,views_fast,2026-12-28T21:23:56Z,18,12
lpm_top,views_antenna,2026-12-28T21:23:57Z,1,1
lpm_top,signoff,2026-12-28T21:34:07Z,609,12
check,check-counters,2026-12-28T21:34:32Z,25,12
check,check-sram-guard,2026-12-28T21:34:44Z,12,12
check,check-sram-model,2026-12-28T21:34:55Z,11,12
check,check-reset-rtl,2026-12-28T21:34:56Z,1,12
check,check-scan-lpm_level,2026-12-28T21:35:09Z,13,12
check,check-reset-lpm_level,2026-12-28T21:35:13Z,4,12
check,check-scan-lpm_top,2026-12-28T21:39:30Z,258,12
check,check-reset-lpm_top,2026-12-28T21:39:51Z,20,12
check,check-bist-netlist,2026-12-28T21:46:58Z,427,12
check,check-flat-timing,2026-12-28T21:50:57Z,239,12
check,check-clock-skew,2026-12-28T21:52:25Z,88,12
check,check-util-lpm_level,2026-12-28T21:52:26Z,1,12
check,check-em-lpm_level,2026-12-28T21:52:33Z,7,12
check,check-em-lpm_top,2026-12-28T21:52:45Z,12,12
check,check-clock-width-lpm_level,2026-12-28T21:54:01Z,76,12
check,check-clock-width-lpm_top,2026-12-28T21:54:37Z,36,12
check,check-tm2-spacing,2026-12-28T21:54:40Z,3,12
check,check-taps,2026-12-28T21:54:42Z,2,12
check,check-spef-units,2026-12-28T21:54:42Z,0,12
check,check-partition-feed,2026-12-28T21:54:45Z,3,12
check,power-report,2026-12-28T21:54:46Z,1,12
lpm_level,antenna-strict,2026-12-28T21:58:39Z,233,4
check,antenna-strict-lpm_level,2026-12-28T21:58:39Z,233,12
lpm_top,antenna-strict,2026-12-28T22:09:54Z,674,4
check,antenna-strict-lpm_top,2026-12-28T22:09:54Z,675,12
