Runs
====

Each run that decided something has its record in this folder (NNN-name.rst), and runs.csv holds one row per stage reached (WNS, TNS, hold, overflow, DRC count, area). The table below lists every row with its stage in words. Slack is at the slow corner with 5% derates and 0.25 ns uncertainty, hold at the fast corner, and areas are standard-cell areas. Figures before detailed routing are read with placement or global-route parasitics and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - 001-level-first-placement
     - uncommitted
     - lpm_level
     - place
     - -5.005
     - -1391.45
     - -0.591
     -  
     -  
     - 300,318
   * - 002-level-outline
     - uncommitted
     - lpm_level
     - place
     - -3.631
     - -801.80
     - -0.556
     -  
     -  
     - 318,458
   * - 003-level-registered-bist-select
     - d3db1da
     - lpm_level
     - place
     - +0.134
     - 0
     - -0.567
     -  
     -  
     - 305,160
   * - 004-top-placement
     - d3db1da
     - lpm_top
     - place
     - +0.098
     - 0
     - -0.701
     -  
     -  
     - 361,042
   * - 005-level-clock-tree
     - uncommitted
     - lpm_level
     - cts
     - +0.059
     - 0
     - +0.037
     -  
     -  
     - 366,694
   * - 006-level-route
     - uncommitted
     - lpm_level
     - global route
     - -0.209
     - -0.97
     - +0.048
     - 0
     -  
     - 368,359
   * - 006-level-route
     - uncommitted
     - lpm_level
     - detailed route, first pass (stopped)
     - -0.209
     - -0.97
     - +0.048
     - 0
     - 27,479 markers
     - 368,359
   * - 007-window-depth
     - d3db1da
     - lpm_level
     - synth
     -  
     -  
     -  
     -  
     -  
     - 234,812
   * - 008-level-outline-and-pins
     - bb358fa
     - lpm_level
     - global route
     - +0.023
     - 0
     - +0.013
     - 0
     -  
     - 347,543
   * - 008-level-outline-and-pins
     - bb358fa
     - lpm_level
     - detailed route, ninth pass (stopped)
     - +0.023
     - 0
     - +0.013
     - 0
     - 130 markers
     - 347,543
   * - 008-level-outline-and-pins
     - 5aa53fd
     - lpm_level
     - global route
     - +0.066
     - 0
     - +0.050
     - 0
     -  
     - 348,227
   * - 009-top-route
     - 1232763
     - lpm_top
     - global route
     - -2.231
     - -130.78
     - +0.058
     - 0
     -  
     - 386,473
   * - 010-top-walker-register
     - 95568d1
     - lpm_top
     - global route
     - -4.165
     - -341.44
     - +0.083
     - 0
     -  
     - 387,612
   * - 010-top-walker-register
     - 95568d1 + second repair round
     - lpm_top
     - global route, trial
     - +0.047
     - 0
     - +0.083
     - 0
     -  
     - 388,002
   * - 011-first-full-pass
     - 5aa53fd flow, 642c7f5 route stage
     - lpm_level
     - detailed route, 14 passes
     -  
     -  
     -  
     -  
     - 16 markers
     -  
   * - 011-first-full-pass
     - 0fa39a3
     - lpm_level
     - final, flow
     - -0.774
     - -7.57
     - -0.019
     -  
     - 16 markers
     - 348,358
   * - 011-first-full-pass
     - 0fa39a3
     - lpm_level
     - ``signoff run --record``, FAIL
     - -1.342
     -  
     - -0.043
     -  
     - 2 DRC, 3 LVS shorts
     - 348,358
   * - 011-first-full-pass
     - 8ff6a41
     - lpm_level
     - ``signoff run``, OPEN
     - -1.342
     -  
     - -0.043
     -  
     - 2 DRC, 3 LVS shorts
     - 348,358
   * - 011-first-full-pass
     - 642c7f5 route stage
     - lpm_top
     - detailed route, eleventh pass (stopped with the session)
     -  
     -  
     -  
     -  
     - 990 markers
     -  
   * - 012-eco-and-top
     - b17dda7
     - lpm_level
     - ECO, first form: repair and 14 passes
     - -0.129
     - -0.31
     - -0.185
     -  
     - 3 markers
     -  
   * - 012-eco-and-top
     - b17dda7
     - lpm_level
     - ``signoff run`` on the first form, FAIL (235 clock nets open)
     - -0.515
     -  
     - -0.131
     -  
     - 365 DRC
     - 351,540
   * - 012-eco-and-top
     - 49be680
     - lpm_level
     - ``signoff run --record`` on run 011's final database, OPEN
     - -1.342
     -  
     - -0.043
     -  
     - 2 DRC, 3 LVS shorts
     - 348,358
   * - 012-eco-and-top
     - b17dda7
     - lpm_top
     - detailed route, 10 passes
     -  
     -  
     -  
     -  
     - 1,797 markers
     -  
   * - 012-eco-and-top
     - b17dda7
     - lpm_top
     - final, flow
     - -0.657
     - -52.34
     - +0.082
     -  
     - 1,797 markers
     -  
   * - 012-eco-and-top
     - 49be680
     - lpm_top
     - ``signoff run --record``, FAIL (drc stopped out of memory)
     - -1.283
     -  
     - met
     -  
     - 497 shorts
     -  
   * - 013-wire-estimates-and-grid
     - bd3a3fd
     - lpm_top
     - ``signoff run --record`` on run 012's database, FAIL (drc stopped out of memory)
     - -1.283
     -  
     - +0.084
     -  
     - 93 LVS shorts
     - 388,111
   * - 013-wire-estimates-and-grid
     - 1dbcfab
     - lpm_level
     - global route
     - -0.021
     - -0.02
     - +0.097
     - 0
     -  
     - 356,660
   * - 013-wire-estimates-and-grid
     - 1dbcfab
     - lpm_level
     - detailed route, 14 passes
     -  
     -  
     -  
     -  
     - 40 markers
     -  
   * - 013-wire-estimates-and-grid
     - 1dbcfab
     - lpm_level
     - final, flow
     - +0.088
     - 0
     - -0.005
     -  
     - 40 markers
     - 356,747
   * - 013-wire-estimates-and-grid
     - 1dbcfab
     - lpm_level
     - ``signoff run --record``, FAIL (a pending row matched nothing)
     - -0.176
     -  
     - -0.035
     -  
     - 6 DRC, 8 LVS shorts
     - 356,747
   * - 013-wire-estimates-and-grid
     - 9cac783
     - lpm_top
     - place
     - -0.019
     - -0.02
     - -0.666
     -  
     -  
     - 368,140
   * - 013-wire-estimates-and-grid
     - 9cac783
     - lpm_top
     - cts
     - +0.069
     - 0
     - +0.051
     -  
     -  
     - 386,347
   * - 013-wire-estimates-and-grid
     - 9cac783
     - lpm_top
     - global route
     - -0.334
     - -7.92
     - +0.059
     - 0
     -  
     - 397,640
   * - 013-wire-estimates-and-grid
     - 9cac783
     - lpm_top
     - detailed route, 10 passes
     -  
     -  
     -  
     -  
     - 383 markers
     -  
   * - 013-wire-estimates-and-grid
     - 9cac783
     - lpm_top
     - final, flow
     - -0.055
     - -0.11
     - +0.037
     -  
     - 383 markers
     - 397,810
   * - 013-wire-estimates-and-grid
     - 9cac783
     - lpm_top
     - ``signoff run --only``, every layout check but drc
     - -0.543
     -  
     - +0.047
     -  
     - 29 LVS shorts
     - 397,810
   * - 014-fence-stage-and-corner-rc
     - f7be3a8
     - lpm_level
     - global route
     - +0.054
     - 0
     - +0.106
     - 0
     -  
     - 373,151
   * - 014-fence-stage-and-corner-rc
     - f7be3a8
     - lpm_level
     - detailed route, 14 passes
     -  
     -  
     -  
     -  
     - 1 marker
     -  
   * - 014-fence-stage-and-corner-rc
     - f7be3a8
     - lpm_level
     - final, flow (sign-off's corner capacitance)
     - -0.279
     - -0.28
     - +0.011
     -  
     - 1 marker
     - 373,277
   * - 014-fence-stage-and-corner-rc
     - f7be3a8
     - lpm_level
     - ``signoff run --only``, every check but drc, FAIL (three pending rows matched nothing)
     - -0.279
     -  
     - +0.011
     -  
     - routing and LVS clean
     - 373,277
   * - 014-fence-stage-and-corner-rc
     - f7be3a8 flow, a3825b1 RTL
     - lpm_top
     - global route, trial on run 013's partition, old fence table
     - -0.242
     - -6.76
     - +0.051
     - 0
     -  
     - 400,817
   * - 014-fence-stage-and-corner-rc
     - f7be3a8
     - lpm_top
     - global route, trial on run 013's partition
     - +0.318
     - 0
     - +0.093
     - 0
     -  
     - 397,775
   * - 014-fence-stage-and-corner-rc
     - f7be3a8
     - lpm_top
     - global route, on run 014's partition
     - +0.315
     - 0
     - +0.063
     - 0
     -  
     - 398,299
   * - 015-pin-field-and-eco
     - ba83618, on run 014's database
     - lpm_level
     - ECO stage, ``signoff run --only routing,antenna,lvs,slack,electrical,parasitics``
     - +0.072
     -  
     - +0.027
     -  
     - routing and LVS clean, no antenna net
     -  
   * - 015-pin-field-and-eco
     - 3bf2c68
     - lpm_level
     - place
     - +0.167
     - 0
     - -0.581
     -  
     -  
     - 312,463
   * - 015-pin-field-and-eco
     - 3bf2c68
     - lpm_level
     - global route
     - +0.121
     - 0
     - +0.143
     - 0
     -  
     - 374,140
   * - 015-pin-field-and-eco
     - 3bf2c68, 400 um wire cap
     - lpm_level
     - global route, trial (not adopted)
     - +0.019
     - 0
     - +0.140
     - 0
     -  
     - 390,481
   * - 015-pin-field-and-eco
     - 3bf2c68
     - lpm_top
     - global route, trial on the partition's abstract
     - -0.813
     - -0.81
     - +0.072
     - 0
     -  
     - 400,424
   * - 015-pin-field-and-eco
     - 3bf2c68
     - lpm_top
     - detailed route, 10 passes, trial on the partition's abstract
     -  
     -  
     -  
     -  
     - 63 markers
     -  
   * - 015-pin-field-and-eco
     - b1381f3
     - lpm_top
     - global route, second trial on the partition's abstract
     - -0.876
     - -0.88
     - +0.055
     - 0
     -  
     - 401,340
   * - 015-pin-field-and-eco
     - b1381f3
     - lpm_top
     - detailed route, 10 passes, second trial on the partition's abstract
     -  
     -  
     -  
     -  
     - 2 markers
     -  
   * - 015-pin-field-and-eco
     - 3bf2c68
     - lpm_level
     - detailed route, 14 passes (4 h 45 min)
     -  
     -  
     -  
     -  
     - 80 markers
     -  
   * - 016-link-pins-straps-chains
     - e516fee
     - lpm_level
     - clock tree
     - +0.103
     - 0.00
     - +0.045
     -  
     -  
     - 352,119
   * - 016-link-pins-straps-chains
     - e516fee
     - lpm_level
     - global route, after repair
     - -0.098
     - -0.17
     - +0.147
     - 0
     -  
     - 375,693
   * - 016-link-pins-straps-chains
     - e516fee
     - lpm_level
     - detailed route, 14 passes (1 h 50 min)
     -  
     -  
     -  
     -  
     - 4 markers
     -  
   * - 016-link-pins-straps-chains
     - e516fee
     - lpm_level
     - ECO stage, routed wires extracted before repair
     - -0.234
     - -0.77
     - -0.025
     -  
     -  
     -  
   * - 016-link-pins-straps-chains
     - e516fee
     - lpm_level
     - ECO stage, final database extracted
     - -0.247
     - -0.49
     - +0.036
     -  
     - 0 markers
     -  
   * - 016-link-pins-straps-chains
     - f00fd7c with the top's north pins of e516fee
     - lpm_top
     - trial on run 015's partition abstract, global route after repair
     - -0.686
     - -30.28
     - +0.065
     - 0
     -  
     - 403,588
   * - 016-link-pins-straps-chains
     - f00fd7c with the floorplans of e516fee
     - lpm_top
     - trial on the partition's abstract, global route after repair
     - +0.317
     - 0.00
     - +0.016
     - 0
     -  
     - 400,754
   * - 016-link-pins-straps-chains
     - f00fd7c with the floorplans of e516fee
     - lpm_top
     - trial on the partition's abstract, detailed route (1 h 22 min at 4 threads)
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 016-link-pins-straps-chains
     - f00fd7c with the floorplans of e516fee
     - lpm_top
     - trial on the partition's abstract, ECO stage, final database extracted
     - +0.200
     - 0.00
     - +0.011
     -  
     - 0 markers
     -  
   * - 016-link-pins-straps-chains
     - 8055bb0
     - lpm_level
     - ECO stage with the flow's 1.0 ns transition limit, final database extracted
     - -0.722
     - -3.17
     - +0.041
     -  
     - 3 markers
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 00ad752
     - lpm_level
     - clock tree
     - +0.103
     - 0.00
     - +0.045
     -  
     -  
     - 352,119
   * - 017-weak-drivers-and-clock-spacing
     - 00ad752
     - lpm_level
     - global route, after repair (81 weak drivers buffered)
     - +0.237
     - 0.00
     - +0.147
     - 0
     -  
     - 376,102
   * - 017-weak-drivers-and-clock-spacing
     - 00ad752
     - lpm_level
     - detailed route, 14 passes (1 h 23 min)
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_level
     - ECO stage, routed wires extracted before repair
     - -0.028
     - -0.06
     - -0.003
     -  
     -  
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_level
     - ECO stage, final database extracted
     - +0.137
     - 0.00
     - +0.049
     -  
     - 0 markers
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_level
     - sign-off with --record, SIGNOFF PASS
     - +0.187
     -  
     - +0.049
     -  
     - 0
     - 376,546
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_top
     - clock tree
     - -0.003
     - -0.00
     - +0.042
     -  
     -  
     - 391,609
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_top
     - global route, after repair (52 weak drivers buffered)
     - +0.321
     - 0.00
     - +0.057
     - 0
     -  
     - 401,322
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_top
     - detailed route, 9 passes (51 min)
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_top
     - ECO stage, routed wires extracted before repair
     - +0.110
     - 0.00
     - +0.072
     -  
     -  
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 4e7c6a2
     - lpm_top
     - ECO stage, final database extracted (a buf_1 it could not judge)
     - -0.755
     - -37.21
     - +0.072
     -  
     - 0 markers
     -  
   * - 017-weak-drivers-and-clock-spacing
     - e1dbf09
     - lpm_top
     - ECO stage with buf_1 and buf_2 left out, final database extracted
     - -0.641
     - -25.52
     - +0.072
     -  
     - 0 markers
     -  
   * - 017-weak-drivers-and-clock-spacing
     - e1dbf09
     - lpm_top
     - sign-off, failed slack and electrical on one ECO cell
     - -0.641
     -  
     - +0.072
     -  
     - 0
     -  
   * - 017-weak-drivers-and-clock-spacing
     - 9c42331
     - lpm_top
     - ECO stage with buffers and delay cells left out, final database extracted
     - +0.109
     - 0.00
     - +0.072
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_level
     - clock tree
     - +0.103
     - 0.00
     - +0.045
     -  
     -  
     - 352,119
   * - 018-release
     - 755efb3
     - lpm_level
     - global route, after repair
     - +0.237
     - 0.00
     - +0.147
     - 0
     -  
     - 376,102
   * - 018-release
     - 755efb3
     - lpm_level
     - detailed route, 14 passes
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_level
     - ECO stage, routed wires extracted before repair
     - -0.028
     - -0.06
     - -0.003
     -  
     -  
     -  
   * - 018-release
     - 755efb3
     - lpm_level
     - ECO stage, final database extracted
     - +0.137
     - 0.00
     - +0.049
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_level
     - make signoff from a clean checkout: SIGNOFF PASS
     - +0.187
     -  
     - +0.049
     -  
     - drc, routing, LVS clean
     - 376,546
   * - 018-release
     - 755efb3
     - lpm_top
     - clock tree
     - -0.003
     - -0.00
     - +0.042
     -  
     -  
     - 391,609
   * - 018-release
     - 755efb3
     - lpm_top
     - global route, after repair
     - +0.321
     - 0.00
     - +0.057
     - 0
     -  
     - 401,322
   * - 018-release
     - 755efb3
     - lpm_top
     - detailed route, 9 passes
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_top
     - ECO stage, routed wires extracted before repair
     - +0.110
     - 0.00
     - +0.072
     -  
     -  
     -  
   * - 018-release
     - 755efb3
     - lpm_top
     - ECO stage, final database extracted
     - +0.109
     - 0.00
     - +0.072
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_top
     - make signoff from a clean checkout: SIGNOFF PASS
     - +0.109
     -  
     - +0.081
     -  
     - drc, routing, LVS clean
     - 402,078
   * - 018-release
     - 755efb3
     - lpm_level
     - signoff run --release on the same build: SIGNOFF PASS
     - +0.187
     -  
     - +0.049
     -  
     - drc, routing, LVS clean
     - 376,546
   * - 018-release
     - 755efb3
     - lpm_top
     - signoff run --release on the same build: SIGNOFF PASS
     - +0.109
     -  
     - +0.081
     -  
     - drc, routing, LVS clean
     - 402,078
   * - 018-release
     - 755efb3
     - lpm_top
     - the kit's extra DRC rules, alone on the machine
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_level
     - the kit's extra DRC rules, alone on the machine
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 018-release
     - 755efb3
     - lpm_top
     - strict antenna deck, partition inside
     -  
     -  
     -  
     -  
     - 92 markers (8 nets)
     -  
   * - 018-release
     - 755efb3
     - lpm_level
     - strict antenna deck
     -  
     -  
     -  
     -  
     - 72 markers (6 nets)
     -  
   * - 019-antenna-eco
     - 4ada94b
     - lpm_level
     - ECO stage with antenna margin, final database extracted
     - +0.121
     - 0.00
     - +0.049
     -  
     - 0 markers
     -  
   * - 019-antenna-eco
     - 4ada94b
     - lpm_level
     - make signoff on a copy of run 018's build: SIGNOFF PASS
     - +0.170
     -  
     - +0.049
     -  
     - drc, routing, LVS clean
     - 376,688
   * - 019-antenna-eco
     - 4ada94b
     - lpm_level
     - strict antenna deck
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 020-handoff-trials
     - 615406d
     - lpm_top
     - global route, after repair, partition LEF with antenna figures
     - +0.316
     - 0.00
     - +0.060
     - 0
     -  
     - 397,058
   * - 020-handoff-trials
     - 615406d
     - lpm_top
     - ECO stage on run 018's routed top, final database extracted
     - +0.110
     - 0.00
     - +0.072
     -  
     - 0 markers
     -  
   * - 021-release-candidate
     - 5b87a36
     - lpm_level
     - global route, after repair
     - +0.237
     - 0.00
     - +0.147
     - 0
     -  
     - 376,102
   * - 021-release-candidate
     - 5b87a36
     - lpm_level
     - ECO stage, final database extracted
     - +0.099
     - 0.00
     - +0.049
     -  
     - 0 markers
     -  
   * - 021-release-candidate
     - 5b87a36
     - lpm_level
     - make signoff from a clean checkout: SIGNOFF PASS
     - +0.149
     -  
     - +0.049
     -  
     - drc, routing, LVS clean
     - 376,693
   * - 021-release-candidate
     - 5b87a36
     - lpm_top
     - global route, after repair
     - +0.327
     - 0.00
     - +0.051
     - 0
     -  
     - 397,085
   * - 021-release-candidate
     - 5b87a36
     - lpm_top
     - ECO stage, final database extracted
     - +0.300
     - 0.00
     - +0.067
     -  
     - 0 markers
     -  
   * - 021-release-candidate
     - 5b87a36
     - lpm_top
     - make signoff from a clean checkout: SIGNOFF FAIL on the record check alone
     - +0.300
     -  
     - +0.082
     -  
     - drc, routing, LVS clean
     - 398,018
   * - 022-release
     - 7851146
     - lpm_level
     - global route, after repair
     - +0.237
     - 0.00
     - +0.147
     - 0
     -  
     - 376,102
   * - 022-release
     - 7851146
     - lpm_level
     - detailed route, 14 passes
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 022-release
     - 7851146
     - lpm_level
     - ECO stage, final database extracted
     - +0.099
     - 0.00
     - +0.049
     -  
     - 0 markers
     -  
   * - 022-release
     - 7851146
     - lpm_level
     - make signoff from a clean clone: SIGNOFF PASS, lock and record passed
     - +0.149
     -  
     - +0.049
     -  
     - drc, routing, LVS clean
     - 376,693
   * - 022-release
     - 7851146
     - lpm_top
     - global route, after repair
     - +0.327
     - 0.00
     - +0.051
     - 0
     -  
     - 397,085
   * - 022-release
     - 7851146
     - lpm_top
     - detailed route, 10 passes
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 022-release
     - 7851146
     - lpm_top
     - ECO stage, final database extracted
     - +0.300
     - 0.00
     - +0.067
     -  
     - 0 markers
     -  
   * - 022-release
     - 7851146
     - lpm_top
     - make signoff from a clean clone: SIGNOFF PASS, lock and record passed
     - +0.300
     -  
     - +0.082
     -  
     - drc, routing, LVS clean
     - 398,018
   * - 022-release
     - 7851146
     - lpm_level
     - signoff run --release on the same build: SIGNOFF PASS
     - +0.149
     -  
     - +0.049
     -  
     - drc, routing, LVS clean
     - 376,693
   * - 022-release
     - 7851146
     - lpm_top
     - signoff run --release on the same build: SIGNOFF PASS
     - +0.300
     -  
     - +0.082
     -  
     - drc, routing, LVS clean
     - 398,018
   * - 022-release
     - 7851146
     - lpm_level
     - strict antenna deck
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 022-release
     - 7851146
     - lpm_top
     - strict antenna deck, partitions inside
     -  
     -  
     -  
     -  
     - 20 markers
     -  
   * - 022-release
     - 7851146
     - lpm_level
     - the kit's extra DRC rules
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 022-release
     - 7851146
     - lpm_top
     - the kit's extra DRC rules, partitions as black boxes
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 023-bist-mode
     - 8e43f15
     - lpm_level
     - global route, after repair
     - +0.231
     - 0.00
     - +0.131
     - 0
     -  
     - 375,526
   * - 023-bist-mode
     - 1aa04c9
     - lpm_level
     - detailed route, 14 passes
     -  
     -  
     -  
     -  
     - 6 markers, routed again by the ECO stage
     -  
   * - 023-bist-mode
     - 1aa04c9
     - lpm_level
     - ECO stage, final database extracted
     - +0.118
     - 0.00
     - +0.054
     -  
     - 0 markers
     -  
   * - 023-bist-mode
     - 1aa04c9
     - lpm_level
     - make signoff from a clean clone with --record: SIGNOFF PASS, lock passed
     - +0.118
     -  
     - +0.054
     -  
     - drc, routing, LVS clean
     - 376,091
   * - 023-bist-mode
     - 1aa04c9
     - lpm_top
     - global route, after repair
     - +0.338
     - 0.00
     - +0.088
     - 0
     -  
     - 397,649
   * - 023-bist-mode
     - 1aa04c9
     - lpm_top
     - detailed route, 9 passes
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 023-bist-mode
     - 1aa04c9
     - lpm_top
     - ECO stage, final database extracted
     - +0.303
     - 0.00
     - +0.081
     -  
     - 0 markers
     -  
   * - 023-bist-mode
     - 1aa04c9
     - lpm_top
     - make signoff from a clean clone with --record: SIGNOFF PASS, lock passed
     - +0.303
     -  
     - +0.077
     -  
     - drc, routing, LVS clean
     - 398,596
   * - 023-bist-mode
     - 1aa04c9
     - lpm_level
     - strict antenna deck
     -  
     -  
     -  
     -  
     - 0 markers
     -  
   * - 023-bist-mode
     - 1aa04c9
     - lpm_top
     - strict antenna deck, partitions inside
     -  
     -  
     -  
     -  
     - 50 markers: 10 gate shapes of 5 cells
     -  
   * - 024-repeat
     - db446e9
     - lpm_level
     - make signoff from a clean clone with --record, repeat of run 023: SIGNOFF PASS, lock passed
     - +0.118
     -  
     - +0.054
     -  
     - drc, routing, LVS clean
     - 376,091
   * - 024-repeat
     - db446e9
     - lpm_top
     - make signoff from a clean clone with --record, repeat of run 023: SIGNOFF PASS, lock passed
     - +0.303
     -  
     - +0.077
     -  
     - drc, routing, LVS clean
     - 398,596
   * - 024-repeat
     - db446e9
     - lpm_top
     - strict antenna deck, partitions inside
     -  
     -  
     -  
     -  
     - 50 markers, as run 023
     -  
   * - 025-antenna-layers
     - aaf44b8
     - lpm_level
     - make signoff from a clean clone with --record: SIGNOFF PASS, lock passed; byte-identical to run 024
     - +0.118
     -  
     - +0.054
     -  
     - drc, routing, LVS clean
     - 376,091
   * - 025-antenna-layers
     - aaf44b8
     - lpm_top
     - ECO stage, final database extracted, three antenna margin rounds
     - +0.212
     -  
     - +0.081
     -  
     - 0 markers
     - 
   * - 025-antenna-layers
     - aaf44b8
     - lpm_top
     - make signoff from a clean clone with --record: SIGNOFF PASS, lock passed
     - +0.212
     -  
     - +0.078
     -  
     - drc, routing, LVS clean
     - 400,414
   * - 025-antenna-layers
     - aaf44b8
     - lpm_level
     - strict antenna deck
     - 
     -  
     - 
     -  
     - 0 markers
     - 
   * - 025-antenna-layers
     - aaf44b8
     - lpm_top
     - strict antenna deck, partitions inside
     - 
     -  
     - 
     -  
     - 8 markers: 2 gate shapes of 1 cell
     - 
   * - 026-gate-trial
     - fadf92b
     - lpm_top
     - top only on a copy of run 025's build, ECO stage, final database extracted
     - +0.278
     -  
     - +0.084
     -  
     - 0 markers; check_antennas 1 net
     - 
   * - 026-gate-trial
     - fadf92b
     - lpm_top
     - strict antenna deck, partitions inside
     - 
     -  
     - 
     -  
     - 20 markers: 4 gate shapes of 2 cells
     - 
