run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001-power-grid,floorplan,,,,,,
002-test-modes-in-placement-before,detailed placement,-558.1,-328715.0,-4.6,not read,not routed,16401
002-test-modes-in-placement-after,detailed placement,19.8,0.0,-5.0,0,not routed,16401
003-early-port-budgets,detailed placement,52.5,0.0,-10.2,0,not routed,16403
004-lanes-5,detailed placement,20.3,0.0,-10.2,0,not routed,16987
005-hold-cells-barred,detailed placement,18.4,0.0,-10.2,0,not routed,16372
006-memory-clocks-taken-off,clock tree,36.9,0.0,10.0,not routed,not routed,not read
006-memory-clocks-balanced,clock tree,44.5,0.0,10.0,not routed,not routed,not read
006-memory-clocks-lead,clock tree,43.1,0.0,10.0,not routed,not routed,not read
007-routing-track-gap,detailed route,not extracted,not extracted,not extracted,8,6,16510
007-routing-row-gap,detailed route,38.3,0.0,5.2,1,0,17133
008-first-sign-off,detailed route,47.2,0.0,9.4,0,0,17183
007-routing-committed-floorplan,detailed route,27.6,0.0,9.2,1,6,17208
009-static-drop-old-grid,detailed route,30.7,0.0,9.1,2,0,17261
009-static-drop-m8-on-rails,detailed route,47.8,0.0,10.7,0,0,17234
009-static-drop-m8-between-rails,detailed route,42.7,0.0,10.3,0,0,17233
009-static-drop-committed,detailed route,38.4,0.0,9.3,2,0,17209
011-static-drop-memory-straps,detailed route,34.1,0.0,10.3,2,0,17210
012-whole-sign-off,detailed route,47.1,0.0,10.2,0,0,17003
013-eco-stage-default-margins,eco,30.1,0.0,10.3,0,0,not read
013-eco-stage-larger-margins,eco,39.5,0.0,21.9,7,0,not read
014-peak-drop-grid,detailed route,48.8,0.0,10.0,0,0,17217
014-peak-drop-grid-second-m8,eco,42.9,0.0,12.6,2,0,not read
017-whole-sign-off,eco,57.1,0.0,12.4,2,0,17037
018-register-clock-gates,eco,37.4,0.0,12.5,0,0,not read
019-clock-tree-leaves,eco,37.0,0.0,12.8,0,0,not read
020-data-enables-and-outline,eco,32.0,0.0,12.9,0,0,not read
021-power-recovery,eco,47.3,0.0,13.3,1,0,not read
022-whole-sign-off,eco,44.8,0.0,12.1,0,0,16740
023-capture-eco,capture eco,44.8,0.0,12.1,0,0,16740
024-whole-sign-off,capture eco,44.8,0.0,12.1,0,0,16740
025-speed-grade,eco,32.4,0.0,13.4,3,0,not read
026-whole-sign-off,eco,44.9,0.0,13.1,3,0,16742
027-release-1.3-sign-off,eco,44.9,0.0,13.1,2,0,16742
028-release-1.4-test-collateral,eco,44.9,0.0,13.1,2,0,16742
029-area-derivative-a1,eco,31.3,0.0,12.5,4,2,not read
029-area-derivative-b,eco,40.4,0.0,12.7,0,312,not read
029-area-derivative-a2,eco,32.8,0.0,12.8,15,0,not read
029-area-derivative-a2-ring-wide-straps,eco,26.4,0.0,12.7,14,0,not read
030-release-1.5-sign-off,eco,34.7,0.0,12.3,14,0,16715
031-release-1.5-sign-off-timed-fix,eco,34.7,0.0,12.3,14,0,16715
032-minimum-score-eco-round-2,eco,-32.0,,12.7,,0,not read
032-minimum-score-eco-round-3,eco,26.8,0.0,12.7,,0,not read
032-minimum-score-eco-round-4,eco,26.7,0.0,12.7,,0,not read
032-minimum-score-eco-round-5,eco,12.1,0.0,12.7,,0,not read
032-minimum-score-eco-round-6,eco,11.9,0.0,12.7,,0,not read
032-minimum-score-eco-final,eco,9.7,0.0,12.7,,0,not read
033-release-1.6-sign-off,eco,34.7,0.0,12.3,,0,16715
034-release-1.6-corrected-eco,eco,15.3,0.0,12.3,,0,16731
035-release-1.5-rebuild,eco,34.7,0.0,12.3,14,0,16715
035-release-1.6-clean-sign-off,eco,15.3,0.0,12.3,,0,16731
036-release-1.7-first-sign-off,eco,42.9,0.0,12.3,,0,16748
037-release-1.7-grid-alignment,eco,36.9,0.0,12.2,,0,16663
038-release-1.7-sign-off,eco,39.0,0.0,12.3,,0,16661
