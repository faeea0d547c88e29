# build/stage_times.csv of run 022 (release 1.1, 7851146): make signoff, then the two --release sign-off runs and the two extra-DRC runs on the same build; level, step, end time, wall time (s), threads. The two synthesis lines' wall time is the clock's epoch seconds, a fault of the release commit's synthesis rule (fixed in main at af59b25); their end times are right (the run started at 2026-12-27T18:52:44Z)
lpm_level,synth,2026-12-27T18:52:58Z,1798397578,10
lpm_level,scan,2026-12-27T18:52:59Z,1,10
lpm_level,floorplan,2026-12-27T18:53:00Z,1,10
lpm_level,pdn,2026-12-27T18:53:01Z,1,10
lpm_top,synth,2026-12-27T18:53:22Z,1798397602,10
lpm_level,place,2026-12-27T18:54:34Z,93,10
lpm_level,cts,2026-12-27T18:56:42Z,128,10
lpm_level,grt,2026-12-27T18:58:45Z,123,10
lpm_level,route,2026-12-27T20:19:05Z,4820,10
lpm_level,eco,2026-12-27T20:47:46Z,1721,10
lpm_level,gds,2026-12-27T20:47:49Z,3,10
lpm_level,views_slow,2026-12-27T20:48:07Z,21,10
lpm_level,views_typ,2026-12-27T20:48:23Z,16,10
lpm_level,views_fast,2026-12-27T20:48:41Z,18,10
lpm_level,views_antenna,2026-12-27T20:48:42Z,1,1
lpm_top,scan,2026-12-27T20:48:44Z,2,10
lpm_top,floorplan,2026-12-27T20:48:45Z,1,10
lpm_top,pdn,2026-12-27T20:48:57Z,12,10
lpm_top,place,2026-12-27T20:53:36Z,279,10
lpm_top,cts,2026-12-27T20:55:29Z,113,10
lpm_top,grt,2026-12-27T20:57:32Z,123,10
lpm_level,signoff,2026-12-27T20:58:44Z,602,5
lpm_top,route,2026-12-27T21:47:54Z,3022,10
lpm_top,eco,2026-12-27T22:22:13Z,2058,10
lpm_top,gds,2026-12-27T22:22:28Z,14,10
lpm_top,views_slow,2026-12-27T22:22:43Z,29,10
lpm_top,views_typ,2026-12-27T22:23:16Z,33,10
lpm_top,views_fast,2026-12-27T22:23:54Z,38,10
lpm_top,views_antenna,2026-12-27T22:23:56Z,2,1
lpm_top,signoff,2026-12-27T22:41:44Z,1065,10
check,check-counters,2026-12-27T22:42:12Z,28,10
check,check-sram-model,2026-12-27T22:42:25Z,13,10
check,check-reset-rtl,2026-12-27T22:42:26Z,1,10
check,check-scan-lpm_level,2026-12-27T22:42:37Z,11,10
check,check-reset-lpm_level,2026-12-27T22:42:42Z,5,10
check,check-scan-lpm_top,2026-12-27T22:46:11Z,209,10
check,check-reset-lpm_top,2026-12-27T22:46:33Z,22,10
check,check-bist-netlist,2026-12-27T22:56:13Z,580,10
check,check-flat-timing,2026-12-27T23:02:30Z,377,10
check,check-clock-skew,2026-12-27T23:04:31Z,121,10
check,check-util-lpm_level,2026-12-27T23:04:33Z,2,10
check,check-em-lpm_level,2026-12-27T23:04:45Z,12,10
check,check-em-lpm_top,2026-12-27T23:05:06Z,21,10
check,check-clock-width-lpm_level,2026-12-27T23:06:45Z,99,10
check,check-clock-width-lpm_top,2026-12-27T23:07:33Z,48,10
check,check-tm2-spacing,2026-12-27T23:07:36Z,3,10
check,check-taps,2026-12-27T23:07:39Z,3,10
check,check-spef-units,2026-12-27T23:07:39Z,0,10
check,check-partition-feed,2026-12-27T23:07:42Z,3,10
check,power-report,2026-12-27T23:07:43Z,1,10
lpm_level,antenna-strict,2026-12-27T23:14:47Z,423,4
check,antenna-strict-lpm_level,2026-12-27T23:14:47Z,424,10
lpm_top,antenna-strict,2026-12-27T23:34:47Z,1198,4
check,antenna-strict-lpm_top,2026-12-27T23:34:47Z,1200,10
lpm_level,signoff,2026-12-27T23:43:21Z,511,10
lpm_top,signoff,2026-12-28T00:01:39Z,1095,10
lpm_level,extra-drc,2026-12-28T00:20:19Z,1119,9
lpm_top,extra-drc,2026-12-28T00:51:41Z,1880,9
