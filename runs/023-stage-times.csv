lpm_level,synth,2026-12-28T07:34:59Z,10,12
lpm_level,scan,2026-12-28T07:35:00Z,1,12
lpm_level,floorplan,2026-12-28T07:35:01Z,1,12
lpm_level,pdn,2026-12-28T07:35:02Z,1,12
lpm_top,synth,2026-12-28T07:35:18Z,29,12
lpm_level,place,2026-12-28T07:36:02Z,60,12
lpm_level,cts,2026-12-28T07:37:44Z,102,12
lpm_level,grt,2026-12-28T07:39:08Z,84,12
lpm_level,route,2026-12-28T08:28:45Z,2976,12
lpm_level,eco,2026-12-28T08:54:20Z,1535,12
lpm_level,gds,2026-12-28T08:54:23Z,3,12
lpm_level,views_slow,2026-12-28T08:54:38Z,18,12
lpm_level,views_typ,2026-12-28T08:54:53Z,15,12
lpm_level,views_fast,2026-12-28T08:55:04Z,11,12
lpm_level,views_antenna,2026-12-28T08:55:05Z,1,1
lpm_top,scan,2026-12-28T08:55:06Z,1,12
lpm_top,floorplan,2026-12-28T08:55:07Z,1,12
lpm_top,pdn,2026-12-28T08:55:15Z,8,12
lpm_top,place,2026-12-28T08:57:57Z,162,12
lpm_top,cts,2026-12-28T08:59:02Z,65,12
lpm_top,grt,2026-12-28T09:02:42Z,220,12
lpm_level,signoff,2026-12-28T09:04:09Z,544,3
lpm_top,route,2026-12-28T09:27:08Z,1466,12
lpm_top,eco,2026-12-28T09:46:30Z,1162,12
lpm_top,gds,2026-12-28T09:46:43Z,13,12
lpm_top,views_slow,2026-12-28T09:47:01Z,31,12
lpm_top,views_typ,2026-12-28T09:47:27Z,26,12
lpm_top,views_fast,2026-12-28T09:47:52Z,25,12
lpm_top,views_antenna,2026-12-28T09:47:53Z,1,1
lpm_top,signoff,2026-12-28T10:02:44Z,889,12
check,check-counters,2026-12-28T10:03:18Z,34,12
check,check-sram-model,2026-12-28T10:03:34Z,16,12
check,check-reset-rtl,2026-12-28T10:03:35Z,1,12
check,check-scan-lpm_level,2026-12-28T10:03:51Z,16,12
check,check-reset-lpm_level,2026-12-28T10:03:55Z,4,12
check,check-scan-lpm_top,2026-12-28T10:08:24Z,269,12
check,check-reset-lpm_top,2026-12-28T10:08:42Z,18,12
check,check-bist-netlist,2026-12-28T10:17:58Z,556,12
check,check-flat-timing,2026-12-28T10:22:35Z,277,12
check,check-clock-skew,2026-12-28T10:23:57Z,82,12
check,check-util-lpm_level,2026-12-28T10:23:58Z,1,12
check,check-em-lpm_level,2026-12-28T10:24:04Z,6,12
check,check-em-lpm_top,2026-12-28T10:24:13Z,9,12
check,check-clock-width-lpm_level,2026-12-28T10:25:19Z,66,12
check,check-clock-width-lpm_top,2026-12-28T10:26:01Z,42,12
check,check-tm2-spacing,2026-12-28T10:26:04Z,3,12
check,check-taps,2026-12-28T10:26:06Z,2,12
check,check-spef-units,2026-12-28T10:26:07Z,1,12
check,check-partition-feed,2026-12-28T10:26:10Z,3,12
check,power-report,2026-12-28T10:26:10Z,0,12
lpm_level,antenna-strict,2026-12-28T10:31:18Z,307,4
check,antenna-strict-lpm_level,2026-12-28T10:31:18Z,308,12
lpm_top,antenna-strict,2026-12-28T10:49:41Z,1102,4
check,antenna-strict-lpm_top,2026-12-28T10:49:41Z,1103,12
