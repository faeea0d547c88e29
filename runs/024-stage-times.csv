lpm_level,synth,2026-12-28T15:03:30Z,10,12
lpm_level,scan,2026-12-28T15:03:31Z,1,12
lpm_level,floorplan,2026-12-28T15:03:31Z,0,12
lpm_level,pdn,2026-12-28T15:03:32Z,1,12
lpm_top,synth,2026-12-28T15:03:44Z,24,12
lpm_level,place,2026-12-28T15:04:27Z,55,12
lpm_level,cts,2026-12-28T15:05:56Z,89,12
lpm_level,grt,2026-12-28T15:07:07Z,71,12
lpm_level,route,2026-12-28T15:55:29Z,2902,12
lpm_level,eco,2026-12-28T16:17:13Z,1304,12
lpm_level,gds,2026-12-28T16:17:15Z,2,12
lpm_level,views_slow,2026-12-28T16:17:26Z,13,12
lpm_level,views_typ,2026-12-28T16:17:39Z,13,12
lpm_level,views_fast,2026-12-28T16:17:53Z,14,12
lpm_level,views_antenna,2026-12-28T16:17:54Z,1,1
lpm_top,scan,2026-12-28T16:17:55Z,1,12
lpm_top,floorplan,2026-12-28T16:17:56Z,1,12
lpm_top,pdn,2026-12-28T16:18:04Z,8,12
lpm_top,place,2026-12-28T16:20:59Z,175,12
lpm_top,cts,2026-12-28T16:21:56Z,57,12
lpm_top,grt,2026-12-28T16:24:59Z,183,12
lpm_level,signoff,2026-12-28T16:26:09Z,495,3
lpm_top,route,2026-12-28T16:45:09Z,1210,12
lpm_top,eco,2026-12-28T17:00:36Z,927,12
lpm_top,gds,2026-12-28T17:00:49Z,13,12
lpm_top,views_slow,2026-12-28T17:01:06Z,30,12
lpm_top,views_typ,2026-12-28T17:01:32Z,26,12
lpm_top,views_fast,2026-12-28T17:01:56Z,24,12
lpm_top,views_antenna,2026-12-28T17:01:57Z,2,1
lpm_top,signoff,2026-12-28T17:14:11Z,732,12
check,check-counters,2026-12-28T17:14:36Z,25,12
check,check-sram-model,2026-12-28T17:14:46Z,10,12
check,check-reset-rtl,2026-12-28T17:14:47Z,1,12
check,check-scan-lpm_level,2026-12-28T17:14:57Z,10,12
check,check-reset-lpm_level,2026-12-28T17:15:00Z,3,12
check,check-scan-lpm_top,2026-12-28T17:18:42Z,222,12
check,check-reset-lpm_top,2026-12-28T17:18:57Z,15,12
check,check-bist-netlist,2026-12-28T17:31:26Z,749,12
check,check-flat-timing,2026-12-28T17:36:21Z,295,12
check,check-clock-skew,2026-12-28T17:38:03Z,102,12
check,check-util-lpm_level,2026-12-28T17:38:04Z,1,12
check,check-em-lpm_level,2026-12-28T17:38:11Z,7,12
check,check-em-lpm_top,2026-12-28T17:38:23Z,12,12
check,check-clock-width-lpm_level,2026-12-28T17:39:34Z,71,12
check,check-clock-width-lpm_top,2026-12-28T17:40:14Z,40,12
check,check-tm2-spacing,2026-12-28T17:40:16Z,2,12
check,check-taps,2026-12-28T17:40:19Z,3,12
check,check-spef-units,2026-12-28T17:40:19Z,0,12
check,check-partition-feed,2026-12-28T17:40:21Z,2,12
check,power-report,2026-12-28T17:40:22Z,1,12
lpm_level,antenna-strict,2026-12-28T17:45:36Z,314,4
check,antenna-strict-lpm_level,2026-12-28T17:45:36Z,314,12
lpm_top,antenna-strict,2026-12-28T18:00:18Z,881,4
check,antenna-strict-lpm_top,2026-12-28T18:00:19Z,883,12
